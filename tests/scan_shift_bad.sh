#!/usr/bin/env bash
# ============================================================================
# scan_shift_bad.sh: scan shift simulation against broken slice chains
# ============================================================================
set -uo pipefail

netlist=${1:-build/shadow_slice/final.v}
chains=${2:-build/shadow_slice/scan_chains.txt}
work=${3:-build/scan_sim/bad}
mkdir -p "$work"

for file in "$netlist" "$chains"; do
  if [[ ! -f $file ]]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done

simulate() {
  python3 scripts/scan_shift.py shadow_slice --netlist "$1" --chains "$chains" \
    --work "$work/$2" > "$work/$2.log" 2>&1
}

# The good netlist must pass, or the broken ones prove nothing.
if ! simulate "$netlist" good; then
  echo "FAIL: the good netlist fails, see $work/good.log"
  exit 1
fi
echo "good netlist: passes"

# Each broken copy must fail on its chain, for a reason the simulation saw.
status=0
while read -r case chain position reason; do
  broken=$work/$case.v
  if ! python3 - "$case" "$netlist" "$chains" "$chain" "$position" "$broken" \
         > "$work/$case.make.log" 2>&1 <<'BREAK'
import re
import sys

case, netlist, chains, chain, position, broken = sys.argv[1:]
stages = {}
with open(chains) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 5 and fields[0] == chain:
            stages[int(fields[2])] = fields[3].replace("\\", "")
with open(netlist) as handle:
    text = handle.read()

def scan_in(name):
    token = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "
    start = re.search(re.escape(token) + r"\s*\(", text).end()
    end = text.index(";", start)
    match = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
    return match.start(1), match.end(1)

stage = stages[int(position)]
begin, end = scan_in(stage)
if case == "bypass_stage":
    # The next stage takes the scan input of this one, so this one drops out.
    net = text[begin:end]
    begin, end = scan_in(stages[int(position) + 1])
    text = text[:begin] + net + text[end:]
elif case == "open_scan_in":
    text = text[:begin] + text[end:]
else:
    sys.exit(f"unknown case {case}")
with open(broken, "w") as handle:
    handle.write(text)
print(f"{case}: chain {chain} stage {position} ({stage})")
BREAK
  then
    echo "FAIL: $case could not be made, see $work/$case.make.log"
    status=1
    continue
  fi
  if simulate "$broken" "$case"; then
    echo "FAIL: $case passes the simulation"
    status=1
  elif ! grep -Eq "^$chain +[a-z_]+ +[-0-9]+ +[0-9]+  FAIL .*($reason)" "$work/$case.log"; then
    echo "FAIL: $case does not fail chain $chain on '$reason', see $work/$case.log"
    status=1
  elif grep -Eq "^[0-9]+ .* FAIL" <(grep -Ev "^$chain " "$work/$case.log"); then
    echo "FAIL: $case fails other chains too, see $work/$case.log"
    status=1
  else
    echo "$case: chain $chain fails as it must"
    grep -E "^$chain " "$work/$case.log"
  fi
done <<'CASES'
bypass_stage  1  500  delay [0-9]+ cycles, expected
open_scan_in  2  500  X samples|no shifted copy
CASES

exit $status
