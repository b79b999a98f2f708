#!/usr/bin/env bash
# ============================================================================
# xprop_bad.sh: X check against RTL with lost resets
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
work=build/xprop/bad
rm -rf "$work"
mkdir -p "$work"

# The real RTL must pass, or the failures below prove nothing.
if ! scripts/xprop_sim.sh "$PWD" build/xprop > "$work/good.log" 2>&1; then
  echo "FAIL: the real RTL fails the X check, see $work/good.log"
  exit 1
fi
echo "real RTL: passes"

# Each damaged copy must fail, on the output that its damage reaches.
status=0

damage() {
  local name=$1 file=$2 edit=$3 signal=$4
  local copy=$work/$name

  mkdir -p "$copy/source"
  cp -r design.json rtl models "$copy/source/"
  sed -i "$edit" "$copy/source/$file"
  if cmp -s "$file" "$copy/source/$file"; then
    echo "FAIL: $name: the edit of $file changed nothing"
    status=1
    return
  fi

  if scripts/xprop_sim.sh "$copy/source" "$copy" > "$copy/run.log" 2>&1; then
    echo "FAIL: $name passes the X check"
    status=1
  elif ! grep -q "^XPROP FAIL: $signal " "$copy/sim.log" 2> /dev/null; then
    echo "FAIL: $name fails, but not on $signal, see $copy/run.log"
    status=1
  else
    echo "$name: caught, $(grep -m1 "^XPROP FAIL" "$copy/sim.log")"
  fi
}

# Each edit takes the reset away from one flop, so it powers up unknown.
damage err_trigger   rtl/top/error_collector.sv \
  "s/if (!reset_n) begin/if (1'b0) begin/" err_trigger
damage request_valid rtl/top/request_agent.sv \
  "0,/request_valid <= 1'b0;/s//request_valid <= request_valid;/" req0_valid
damage ring_valid    rtl/common/ring_node.sv \
  "s/ring_out_valid <= 1'b0;/ring_out_valid <= ring_out_valid;/" ring_out_valid

# The port-open flops keep the stream logic's own ready off the pin, so the
# reset is taken from those flops. The pin is then unknown from edge 3 of
# the first reset, where it must be low.
damage trace_ready   rtl/top/stress_engine.sv \
  "s/trace_open\[stream\] <= 1'b0;/trace_open[stream] <= trace_open[stream];/" trace0_ready

exit $status
