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

# The good database must pass, or the damaged ones prove nothing.
if ! check "$good" "$work/good.log"; then
  echo "FAIL: the good database fails the check, see $work/good.log"
  exit 1
fi
echo "good database: passes"

# Each damaged copy must fail, on the rule that its damage breaks.
status=0
while read -r case rule; do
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
CASES

exit $status
