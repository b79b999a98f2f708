#!/usr/bin/env bash
# ============================================================================
# floorplan_check_bad.sh: floorplan check against damaged databases
# ============================================================================
set -uo pipefail

good=${1:-build/stress_engine/10_place.odb}
work=${2:-build/stress_engine/floorplan_check_bad}
mkdir -p "$work"

check() {
  openroad -python -exit scripts/check_floorplan.py --level stress_engine --db "$1" > "$2" 2>&1
}

if [[ ! -f $good ]]; then
  echo "FAIL: $good is missing"
  exit 1
fi

# The good database must pass, or the damaged ones prove nothing. A rule
# that it fails fails this test, and the cases on that rule are not run.
status=0
check "$good" "$work/good.log"
code=$?
good_failed=$(sed -n 's/^check \([a-z_0-9]*\): FAIL.*/\1/p' "$work/good.log")
if ((code == 0)); then
  echo "good database: passes"
elif [[ -z $good_failed ]] || ! grep -q '^floorplan check failed:' "$work/good.log"; then
  echo "FAIL: the good database does not run through the check, see $work/good.log"
  exit 1
else
  echo "FAIL: the good database fails on" $good_failed", see $work/good.log"
  status=1
fi

# Each damaged copy must fail, on the rule that its damage breaks.
while read -r case rule; do
  if grep -qx "$rule" <<< "$good_failed"; then
    echo "FAIL: $case not run, because the good database fails on $rule"
    status=1
    continue
  fi
  if ! openroad -python -exit tests/floorplan_bad_inputs.py --case "$case" \
         --in "$good" --out "$work/$case.odb" > "$work/$case.make.log" 2>&1; then
    echo "FAIL: $case could not be made, see $work/$case.make.log"
    status=1
    continue
  fi
  if check "$work/$case.odb" "$work/$case.log"; then
    echo "FAIL: $case passes the check"
    status=1
  elif ! grep -q "^check $rule: FAIL" "$work/$case.log"; then
    echo "FAIL: $case fails, but not on $rule, see $work/$case.log"
    status=1
  else
    echo "$case: fails on $rule as it must"
  fi
done <<'CASES'
rotate_slice           macro_orientation
widen_channel          macro_row
move_trace_buffer      trace_ports
cell_in_keepout        keepouts
request_pin_south      pin_sides
trace_pin_east_end     pin_positions
open_scan_input        scan_inputs
stream3_west_register  stream3_east
agent_off_stop         agents_over_stops
configuration_off_stop agents_over_stops
CASES

exit $status
