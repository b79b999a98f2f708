#!/usr/bin/env bash
# ============================================================================
# xprop_sim.sh: four-state Icarus run of the X check
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source=${1:-$root}
out=${2:-$root/build/xprop}
bench=$root/tb/xprop/xprop_tb.sv
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
time_limit=${XPROP_TIME_LIMIT:-120}

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"

# Sources
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
          "$source/design.json") || fail "cannot read $source/design.json"

sources=("$bench")
for file in $files models/fakeregfile_128x64.sv; do
  sources+=("$source/$file")
done
# The kit's models of the reset synchronizer flop and the clock gate go last,
# because they carry their own timescale.
sources+=("$cells")

for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done

mkdir -p "$out"
rm -f "$out/xprop_tb.vvp" "$out/compile.log" "$out/sim.log"

# Compile
timeout "$time_limit" iverilog -g2012 -s xprop_tb -o "$out/xprop_tb.vvp" "${sources[@]}" \
  > "$out/compile.log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "compile timed out after $time_limit s"
[[ $status -eq 0 ]] || fail "compile failed with status $status, see $out/compile.log"

# Run
timeout "$time_limit" vvp -n "$out/xprop_tb.vvp" > "$out/sim.log" 2>&1
status=$?
grep "^XPROP" "$out/sim.log"
[[ $status -eq 124 ]] && fail "simulation timed out after $time_limit s"
[[ $status -eq 0 ]] || fail "simulation ended with status $status, see $out/sim.log"
grep -q "^XPROP FAIL" "$out/sim.log" && fail "see $out/sim.log"
grep -q "^XPROP PASS" "$out/sim.log" || fail "no end message in $out/sim.log"
exit 0
