#!/usr/bin/env bash
# ============================================================================
# eco_checks_bad.sh: ECO checks against damaged inputs
# ============================================================================
set -uo pipefail

base_db=build/stress_engine/final.odb
eco_db=build/stress_engine_eco/final.odb
base_run=build/signoff/stress_engine
eco_run=build/signoff/stress_engine_eco
work=build/eco_checks/bad
while (($#)); do
  (($# >= 2)) || { echo "FAIL: $1 needs a value"; exit 1; }
  case $1 in
    --base_db)  base_db=$2 ;;
    --eco_db)   eco_db=$2 ;;
    --base_run) base_run=$2 ;;
    --eco_run)  eco_run=$2 ;;
    --work)     work=$2 ;;
    *) echo "FAIL: unknown argument $1"; exit 1 ;;
  esac
  shift 2
done
mkdir -p "$work"
status=0

ok()    { echo "ok:   $1"; }
wrong() { echo "FAIL: $1"; status=1; }

# A damaged case must exit non-zero with the failure that the damage causes.
expect_fail() {
  local name=$1 pattern=$2 log=$work/$1.log
  shift 2
  "$@" > "$log" 2>&1
  local code=$?
  if ((code == 0)); then
    wrong "$name passes, see $log"
  elif ! grep -Eq "$pattern" "$log"; then
    wrong "$name fails, but not with /$pattern/, see $log"
  else
    ok "$name fails (exit $code): $(grep -m1 -E '^[a-z_]+: FAIL|Aborted' "$log")"
  fi
}

# A good case must pass and reach its table, or the damaged cases prove
# nothing.
expect_pass() {
  local name=$1 summary=$2 log=$work/$1.log
  shift 2
  rm -f "$summary"
  "$@" > "$log" 2>&1
  local code=$?
  if ((code != 0)); then
    wrong "$name fails on the good inputs (exit $code), see $log"
  elif ! grep -q '^Verdict: PASS' "$summary" 2>/dev/null; then
    wrong "$name passes without a PASS table in $summary"
  else
    ok "$name passes"
  fi
}

for file in "$base_db" "$eco_db" "$base_run/report.json" "$eco_run/report.json"; do
  [[ -f $file ]] || { echo "FAIL: good input $file is missing"; exit 1; }
done

# ----------------------------------------------------------------------------
# Changes and moves
# ----------------------------------------------------------------------------
changes() {
  openroad -python -no_splash -exit scripts/eco_changes.py --base "$1" --eco "$2" --summary "$work/$3.md"
}

# Copies of the ECO database: MODE is move (one kept cell 20 um east) or
# resize (6% of the base's instances to another drive strength).
damage() {
  openroad -python -no_splash -exit /dev/stdin "$base_db" "$eco_db" "$work/$1.odb" "$1" \
    > "$work/$1.make.log" 2>&1 <<'EOF'
import re
import sys
import odb
base_path, eco_path, out_path, mode = sys.argv[1:]
base = odb.dbDatabase.create()
odb.read_db(base, base_path)
kept = {inst.getName(): inst.getMaster().getName() for inst in base.getChip().getBlock().getInsts()
        if inst.getMaster().getType() != "CORE_SPACER"}
db = odb.dbDatabase.create()
odb.read_db(db, eco_path)
block = db.getChip().getBlock()
cells = [inst for inst in block.getInsts() if inst.getName() in kept
         and inst.getMaster().getName() == kept[inst.getName()] and inst.getMaster().getType() == "CORE"]
if mode == "move":
    inst = cells[len(cells) // 2]
    x, y = inst.getLocation()
    inst.setLocation(x + 20 * block.getDbUnitsPerMicron(), y)
    print(f"moved {inst.getName()} by 20 um")
else:
    drives = {}
    for lib in db.getLibs():
        for master in lib.getMasters():
            stem = re.sub(r"x\d+[a-z]*(?=_ASAP7)", "", master.getName())
            drives.setdefault(stem, []).append(master)
    wanted, done = int(0.06 * len(kept)) + 1, 0
    for inst in cells:
        if done >= wanted:
            break
        name = inst.getMaster().getName()
        others = [master for master in drives[re.sub(r"x\d+[a-z]*(?=_ASAP7)", "", name)]
                  if master.getName() != name]
        if others and not inst.isDoNotTouch() and inst.swapMaster(others[0]):
            done += 1
    print(f"resized {done} of {len(kept)}")
    if done < wanted:
        sys.exit(f"only {done} cells could be resized, {wanted} wanted")
odb.write_db(db, out_path)
EOF
}

expect_pass changes_good "$work/changes_good.md" changes "$base_db" "$eco_db" changes_good

damage move || wrong "no moved copy of the ECO database could be made, see $work/move.make.log"
expect_fail changes_moved 'moved over 15 um' changes "$base_db" "$work/move.odb" changes_moved

damage resize || wrong "no resized copy of the ECO database could be made, see $work/resize.make.log"
expect_fail changes_resized 'added, resized or removed, over' changes "$base_db" "$work/resize.odb" changes_resized

# A truncated database stops OpenROAD's reader with an abort, which must
# still leave the check failed and without a table.
head -c 100000 "$eco_db" > "$work/truncated.odb"
expect_fail changes_truncated "can't be read|Aborted" changes "$base_db" "$work/truncated.odb" changes_truncated
[[ ! -e $work/changes_truncated.md ]] || wrong "changes_truncated wrote a table"
expect_fail changes_missing 'is missing' changes "$work/none.odb" "$eco_db" changes_missing

# ----------------------------------------------------------------------------
# Port register skew
# ----------------------------------------------------------------------------
skew() {
  python3 scripts/eco_port_skew.py --base_run "$1" --base_db "$base_db" --eco_run "$2" --eco_db "$eco_db" \
    --summary "$work/$3.md"
}

# A copy of a run's report, changed by Python statements that see the copy
# as 'report', its port_skew items as 'items' and the base run as 'base'.
edit_run() {
  local from=$1 name=$2 change=$3
  mkdir -p "$work/$name"
  python3 - "$from/report.json" "$work/$name/report.json" "$base_run/report.json" "$change" <<'EOF'
import json, sys
source, target, base_path, change = sys.argv[1:]
report = json.load(open(source))
base = json.load(open(base_path))
items = [item for item in report["checks"]["clocks"]["items"] if item["name"].startswith("port_skew/")]
exec(change)
json.dump(report, open(target, "w"))
EOF
}

expect_pass skew_good "$work/skew_good.md" skew "$base_run" "$eco_run" skew_good

# The first item of the ECO is made 1 ps worse than the base's.
edit_run "$eco_run" worse_skew '
first = items[0]
value = next(float(item["text"].split()[0]) for item in base["checks"]["clocks"]["items"]
             if item["name"] == first["name"]) + 0.001
first["text"] = f"{value:.6f} ns" + first["text"].split(" ns", 1)[1]' \
  || wrong "no worse copy of the ECO run could be made"
expect_fail skew_worse 'FAIL: port_skew/' skew "$base_run" "$work/worse_skew" skew_worse

edit_run "$eco_run" lost_item 'report["checks"]["clocks"]["items"].remove(items[0])'
expect_fail skew_lost_item 'missing from the ECO run' skew "$base_run" "$work/lost_item" skew_lost_item

edit_run "$eco_run" clocks_error 'report["checks"]["clocks"]["status"] = "error"'
expect_fail skew_not_run 'did not run' skew "$base_run" "$work/clocks_error" skew_not_run

edit_run "$base_run" other_base 'report["inputs"] = {}'
expect_fail skew_other_base 'was not run on' skew "$work/other_base" "$eco_run" skew_other_base

edit_run "$eco_run" unread_item 'items[0]["text"] = "n/a"'
expect_fail skew_unread 'gives no skew' skew "$base_run" "$work/unread_item" skew_unread

expect_fail skew_missing "can't be read" skew "$work/none" "$eco_run" skew_missing

echo
if ((status)); then
  echo "eco_checks_bad: FAIL"
else
  echo "eco_checks_bad: PASS"
fi
exit $status
