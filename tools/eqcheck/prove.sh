#!/usr/bin/env bash
# Proves the flow's stitched netlist equal to the RTL in functional mode: scan_en is held at 0
# and the scan outputs, which the RTL ties low, are taken off both designs.
set -euo pipefail

for name in DESIGN RTL LIBS THREADS NETLIST WORK STAGES; do
  if [ -z "${!name:-}" ]; then
    echo "prove.sh: $name is not set" >&2
    exit 2
  fi
done
CLOCKS=${CLOCKS:-core_clk rx_fwd_clk scan_clk}
WALL=${WALL:-1800}
here=$(cd "$(dirname "$0")" && pwd)
root=$(pwd)

# The checker refuses paths through links and inputs in its own folder
mkdir -p "$WORK"
work=$(realpath "$WORK")
rm -rf "$work/ref" "$work/net" "$work/stages" "$work/libs"
mkdir -p "$work/ref" "$work/net" "$work/libs"

# Reference without the scan outputs
sources=()
for file in $RTL; do sources+=("$root/$file"); done
gatesyn ref --top "$DESIGN" $(for lib in $LIBS; do echo --lib "$lib"; done) \
  --remove-port scan_out --findings "$work/ref/findings.txt" \
  -o "$work/ref/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
  || { tail -5 "$work/ref.log"; exit 2; }

# Netlist copy without the scan outputs
python3 "$here/drop_ports.py" scan_out < "$root/$NETLIST" > "$work/net/net.v"

# Synthesis stages guide the search; plain copies, since the checker refuses links
cp -r "$(realpath "$STAGES")" "$work/stages"

# Libraries unpacked
names=()
for lib in $LIBS; do
  base=$(basename "$lib" .gz)
  case "$lib" in
    *.gz) gzip -dc "$lib" > "$work/libs/$base" ;;
    *) cp "$lib" "$work/libs/$base" ;;
  esac
  names+=("'libs/$base'")
done

# An unknown or undriven value of the RTL lets any value pass only where the findings show one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/ref/findings.txt"; then
  golden_x=dont_care
fi

joined=$(IFS=,; echo "${names[*]}")
clock_list=$(echo $CLOCKS | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")
sed -e "s|@TOP@|$DESIGN|g" -e "s|@LIBS@|$joined|" -e "s|@CLOCKS@|$clock_list|" \
    -e "s|@THREADS@|$THREADS|" -e "s|@WALL@|$WALL|" -e "s|@GOLDEN_X@|$golden_x|" \
    "$here/job.yaml.in" > "$work/job.yaml"

cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
case $status in
  0) echo "equivalent: $NETLIST and the RTL of $DESIGN (scan_en held at 0, golden_x $golden_x)" ;;
  1) echo "NOT equivalent: see $work/eqcheck.log and report.json" ;;
  *) echo "no answer (exit $status): see $work/eqcheck.log" ;;
esac
exit $status
