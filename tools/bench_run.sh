#!/usr/bin/env bash
# One run of the bench outside sign-off: tools/bench_run.sh NAME +test=... [plusargs].
# Exits 0 only on the simulator's exit 0, a last line of BENCH PASS, the link monitor's and
# the descriptor map check's lines aside, and the map check's count.
set -euo pipefail
FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
cd "$(dirname "$0")/.."
name="$1"
shift

out="build/bench_$name"
mkdir -p "$out"

# As in the four-state run: the kit's descriptor and wheel SRAM models with the write made
# whole, and the bench's own bank model
for ram in fakeram_256x64 fakeram7_256x32; do
    src="$FLOW_HOME/platforms/asap7/verilog/$ram.v"
    [ -f "$src" ] || { echo "$name: FAIL: missing $src"; exit 1; }
    sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$src" > "$out/$ram.v"
    grep -q 'mem\[addr_in\] <= wd_in;' "$out/$ram.v" \
        || { echo "$name: FAIL: could not correct the write of $ram"; exit 1; }
done

python3 - "$out/files.f" <<'PY'
import json, sys
design = json.load(open("designs/fhr_top.json"))
files = design["files"] + design["bench"]["files"]
with open(sys.argv[1], "w") as listing:
    listing.write("\n".join(["tb/fhr_bank_model.sv"] + files + ["tb/fhr_link_monitor.sv", "tb/fhr_desc_map_check.sv", "tb/fhr_close_probe.sv"]) + "\n")
PY
ls "$out"/fakeram*.v >> "$out/files.f"

set +e
poppy sim --threads 1 --timescale 1ns/1ps -nospecify -f "$out/files.f" --top fhr_tb \
    "$@" +period_ns=0.964506 > "$out/run.log" 2> "$out/run.err"
status=$?
set -e
grep -E '^(cut|fragments|drop_tails|commit_hold|FIGURE)' "$out/run.log" | tail -n 14 || true
grep -E '^link_monitor: .*(first word lost|cycles before|top )' "$out/run.log" || true
grep -E '^close_probe: ' "$out/run.log" || true
grep -E '^desc_map_check: ' "$out/run.log" || echo "$name: the descriptor map check printed no count"
last=$(grep -v -e '^\s*$' -e '^link_monitor: ' -e '^desc_map_check: ' -e '^close_probe: ' "$out/run.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || ! grep -q '^desc_map_check: ' "$out/run.log"; then
    echo "$name: FAIL (exit $status, log $out/run.log)"
    exit 1
fi
echo "$name: PASS"
