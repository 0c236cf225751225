#!/usr/bin/env bash
# Proves the flow's stitched netlist equal to the RTL in functional mode, in two steps whose
# chain covers the whole: the RTL against the synthesized netlist, guided by the synthesis
# stages, then the synthesized netlist against the stitched one. scan_en is held at 0, and
# the scan outputs, which the RTL ties low, are taken off every design.
set -euo pipefail

for name in DESIGN RTL LIBS THREADS SYNTH_NETLIST NETLIST WORK STAGES; do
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

# Netlist copies without the scan outputs
python3 "$here/drop_ports.py" scan_out < "$root/$SYNTH_NETLIST" > "$work/net/synth.v"
python3 "$here/drop_ports.py" scan_out < "$root/$NETLIST" > "$work/net/layout.v"

# Synthesis stages guide the first step; plain copies, since the checker refuses links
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
joined=$(IFS=,; echo "${names[*]}")
clock_list=$(echo $CLOCKS | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")

# An unknown or undriven value of the RTL lets any value pass only where the findings show one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/ref/findings.txt"; then
  golden_x=dont_care
fi

# job NAME GOLDEN GOLDEN_X CANDIDATE COARSE_CELLS HINTS
job() {
  sed -e "s|@TOP@|$DESIGN|g" -e "s|@LIBS@|$joined|" -e "s|@CLOCKS@|$clock_list|" \
      -e "s|@THREADS@|$THREADS|" -e "s|@WALL@|$WALL|" -e "s|@GOLDEN_X@|$3|" \
      -e "s|@NAME@|$1|g" -e "s|@GOLDEN@|$2|" -e "s|@CANDIDATE@|$4|" -e "s|@COARSE@|$5|" \
      -e "s|@HINTS@|$6|" "$here/job.yaml.in" > "$work/$1.yaml"
  (cd "$work" && eqcheck --config "$1.yaml")
}

status=0
job rtl_synth "'ref/ref.v', 'ref/ref.v.boxes'" "$golden_x" "'net/synth.v', 'ref/ref.v.boxes'" true "'stages'" || status=$?
if [ $status -eq 0 ]; then
  job synth_layout "'net/synth.v'" free "'net/layout.v'" false "" || status=$?
fi
case $status in
  0) echo "equivalent: $NETLIST and the RTL of $DESIGN (scan_en held at 0, golden_x $golden_x for the RTL)" ;;
  1) echo "NOT equivalent: see the logs in $work" ;;
  *) echo "no answer (exit $status): see the logs in $work" ;;
esac
exit $status
