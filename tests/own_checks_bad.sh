#!/usr/bin/env bash
# ============================================================================
# own_checks_bad.sh: own sign-off scripts against damaged inputs
# ============================================================================
set -uo pipefail

slice_run=build/signoff/shadow_slice
top_run=build/signoff/stress_engine
slice_db=build/shadow_slice/final.odb
top_db=build/stress_engine/final.odb
supply=0.7
work=build/own_checks/bad
sections="flat skew ir stats"
while (($#)); do
  (($# >= 2)) || { echo "FAIL: $1 needs a value"; exit 1; }
  case $1 in
    --slice_run) slice_run=$2 ;;
    --top_run)   top_run=$2 ;;
    --slice_db)  slice_db=$2 ;;
    --top_db)    top_db=$2 ;;
    --supply)    supply=$2 ;;
    --work)      work=$2 ;;
    --sections)  sections=$2 ;;
    *) echo "FAIL: unknown argument $1"; exit 1 ;;
  esac
  shift 2
done
mkdir -p "$work"
status=0

ok()    { echo "ok:   $1"; }
wrong() { echo "FAIL: $1"; status=1; }

# A damaged case must exit non-zero, and where a pattern is given, the
# failure must be the one that the damage causes.
expect_fail() {
  local name=$1 pattern=$2 log=$work/$1.log
  shift 2
  "$@" > "$log" 2>&1
  local code=$?
  if ((code == 0)); then
    wrong "$name passes, see $log"
  elif [[ -n $pattern ]] && ! grep -Eq "$pattern" "$log"; then
    wrong "$name fails, but not with /$pattern/, see $log"
  else
    ok "$name fails (exit $code): $(grep -m1 -E '^[a-z_]+: FAIL|^Error|ERROR|what\(\)' "$log")"
  fi
}

# A good case must run to its table, and the row that the damaged cases
# break must pass there, or those cases prove nothing.
expect_row() {
  local name=$1 summary=$2 row=$3 log=$work/$1.log
  shift 3
  rm -f "$summary"
  "$@" > "$log" 2>&1
  if [[ ! -s $summary ]]; then
    wrong "$name did not run to its table, see $log"
  elif ! grep -Eq "$row" "$summary"; then
    wrong "$name: no passing row /$row/ in $summary"
  else
    ok "$name runs, $(grep -m1 -E '^Verdict' "$summary")"
  fi
}

# Sections can be left out while a level has no sign-off run, and every
# one left out is named in the verdict.
wanted() { [[ " $sections " == *" $1 "* ]]; }
inputs=()
for section in $sections; do
  case $section in
    flat|skew) inputs+=("$slice_run/layout/final.v" "$top_run/layout/final.v" "$slice_run/parasitics/SS.spef"
                        "$slice_run/parasitics/FF.spef" "$top_run/parasitics/SS.spef" "$top_run/parasitics/FF.spef") ;;
    ir)        inputs+=("$slice_run/report.json" "$top_run/report.json") ;;
    stats)     inputs+=("$slice_db" "$top_db") ;;
    *)         echo "FAIL: unknown section $section"; exit 1 ;;
  esac
done
for file in "${inputs[@]}"; do
  [[ -f $file ]] || { echo "FAIL: good input $file is missing"; exit 1; }
done
skipped=""
for section in flat skew ir stats; do
  wanted $section || skipped+=" $section"
done

# ----------------------------------------------------------------------------
# Flat timing: period cut in shift mode at the slow corner
# ----------------------------------------------------------------------------
flat() {
  local corner=$1 mode=$2 sdc=$3 top_spef=$4 slice_spef=$5 name=$6
  shift 6
  scripts/flat_timing.tcl -corner "$corner" -mode "$mode" -sdc "$sdc" \
    -top_netlist "$top_run/layout/final.v" -slice_netlist "$slice_run/layout/final.v" \
    -top_spef "$top_spef" -slice_spef "$slice_spef" \
    -report "$work/$name.rpt" -summary "$work/$name.md" "$@"
}

if wanted flat; then
expect_row flat_good "$work/flat_good.md" '^\| setup \|.*\| pass \|' \
  flat slow shift constraints/stress_engine/shift.sdc "$top_run/parasitics/SS.spef" "$slice_run/parasitics/SS.spef" flat_good

sed -E 's/(create_clock -name core_clk -period )[0-9.]+/\1500/' constraints/stress_engine/shift.sdc > "$work/short.sdc"
grep -q 'period 500 ' "$work/short.sdc" || wrong "the shift SDC has no core_clk period to cut"
expect_fail flat_short_period 'FAIL.*setup slack' \
  flat slow shift "$work/short.sdc" "$top_run/parasitics/SS.spef" "$slice_run/parasitics/SS.spef" flat_short_period

# The first net of the slice's SPEF is renamed to one the netlist lacks.
awk '!done && /^\*D_NET / { $2 = "no_such_net"; done = 1 } { print }' \
  "$slice_run/parasitics/SS.spef" > "$work/renamed.spef"
expect_fail flat_renamed_net 'SPEF not clean' \
  flat slow shift constraints/stress_engine/shift.sdc "$top_run/parasitics/SS.spef" "$work/renamed.spef" flat_renamed_net

# The register files' 10% derate must be read back at both sides. An
# instance derate of 5% on the files outranks the script's own setting.
for side in late early; do
  if grep -Eq "^\| $side derate of the register file \|.*\| pass \|" "$work/flat_good.md"; then
    ok "flat_good reads back the register files' $side derate"
  else
    wrong "flat_good: no passing $side derate row of the register file in $work/flat_good.md"
  fi
done
{ cat constraints/stress_engine/shift.sdc
  echo 'set_timing_derate -late -cell_delay 1.05 [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]'
} > "$work/file_derate.sdc"
expect_fail flat_register_file_derate 'FAIL.*register file late derate' \
  flat slow shift "$work/file_derate.sdc" "$top_run/parasitics/SS.spef" "$slice_run/parasitics/SS.spef" flat_register_file_derate

expect_fail flat_missing_netlist 'missing or unreadable' \
  scripts/flat_timing.tcl -corner slow -mode shift -sdc constraints/stress_engine/shift.sdc \
    -top_netlist "$work/none.v" -slice_netlist "$slice_run/layout/final.v" \
    -top_spef "$top_run/parasitics/SS.spef" -slice_spef "$slice_run/parasitics/SS.spef" \
    -report "$work/missing.rpt" -summary "$work/missing.md"
fi

# ----------------------------------------------------------------------------
# Flat skew: slow slice clock pins, zero limits, no west agents
# ----------------------------------------------------------------------------
# Each resistor on one slice's clock pin in the top's SPEF is raised to
# 100 kohm, as an open via there would be. A fixed value is used because
# the pin's own segment can be a few ohms, and a name map, if any, is
# followed.
slow_pin() {
  python3 - "$@" <<'EOF'
import re, sys
good, bad, instance, pin = sys.argv[1:]
lines = open(good).read().split("\n")
names = {instance}
ohms = None
for line in lines:
    found = re.match(r"^(\*\d+)\s+(\S+)$", line)
    if found and found.group(2) == instance:
        names.add(found.group(1))
    found = re.match(r"^\*R_UNIT\s+(\S+)\s+(OHM|KOHM|MOHM)$", line)
    if found:
        ohms = float(found.group(1)) * {"OHM": 1, "KOHM": 1e3, "MOHM": 1e6}[found.group(2)]
if ohms is None:
    sys.exit("the SPEF has no *R_UNIT")
targets = {f"{name}:{pin}" for name in names}
section, changed = None, 0
for number, line in enumerate(lines):
    if line.startswith("*"):
        section = line.split()[0] if line.split() else None
        continue
    fields = line.split()
    if section == "*RES" and len(fields) == 4 and (fields[1] in targets or fields[2] in targets):
        fields[3] = repr(1e5 / ohms)
        lines[number] = " ".join(fields)
        changed += 1
open(bad, "w").write("\n".join(lines))
sys.exit(0 if changed else f"no resistor on {instance}:{pin}")
EOF
}

# Rows of the good case's skew budget that the damaged cases break.
budget_rows=("ring_clk \| spread over both levels" "core_clk \| top flops' mean less slice flops' mean"
             "core_clk \| top flop from the top flops' mean" "core_clk \| slice flop from the slice flops' mean"
             "core_clk \| spread over both levels")

if wanted skew; then
expect_row skew_good "$work/skew_good.md" "^\| ${budget_rows[0]} \| .* \| pass \| " \
  flat fast func constraints/stress_engine/func.sdc "$top_run/parasitics/FF.spef" "$slice_run/parasitics/FF.spef" skew_good
for row in "${budget_rows[@]:1}"; do
  if grep -Eq "^\| $row \| .* \| pass \| " "$work/skew_good.md" 2> /dev/null; then
    ok "skew_good: /$row/ passes"
  else
    wrong "skew_good: no passing row /$row/ in $work/skew_good.md"
  fi
done

slow_pin "$top_run/parasitics/FF.spef" "$work/slow_ring.spef" u_slice3 ring_clk ||
  wrong "the top's SPEF has no resistor on u_slice3's ring_clk pin"
expect_fail skew_slow_slice 'ring_clk latency spread' \
  flat fast func constraints/stress_engine/func.sdc "$work/slow_ring.spef" "$slice_run/parasitics/FF.spef" skew_slow_slice

slow_pin "$top_run/parasitics/FF.spef" "$work/slow_core.spef" u_slice5 core_clk ||
  wrong "the top's SPEF has no resistor on u_slice5's core_clk pin"
expect_fail skew_slow_core_slice "core_clk slice flop \+[0-9.]+ ps from the slice flops' mean" \
  flat fast func constraints/stress_engine/func.sdc "$work/slow_core.spef" "$slice_run/parasitics/FF.spef" skew_slow_core_slice

# No clock tree meets limits of 0 ps, so every budget row fails.
expect_fail skew_zero_limits \
  "core_clk level means .* apart, core_clk top flop .*, core_clk slice flop .*, core_clk latency spread .*, ring_clk latency spread" \
  flat fast func constraints/stress_engine/func.sdc "$top_run/parasitics/FF.spef" "$slice_run/parasitics/FF.spef" skew_zero_limits \
  -level_offset_limit 0 -top_deviation_limit 0 -slice_deviation_limit 0 -skew_limit 0

# The west agents are renamed in the top's netlist and SPEF alike, so both
# read cleanly and the group is empty.
sed 's/u_agent\([0-3]\)\./u_agentw\1./g' "$top_run/layout/final.v" > "$work/no_west.v"
sed 's/u_agent\([0-3]\)\./u_agentw\1./g' "$top_run/parasitics/FF.spef" > "$work/no_west.spef"
grep -q 'u_agentw0\.' "$work/no_west.v" || wrong "the top's netlist has no u_agent0 to rename"
expect_fail skew_no_west_agents 'no west agents found on core_clk' \
  scripts/flat_timing.tcl -corner fast -mode func -sdc constraints/stress_engine/func.sdc \
    -top_netlist "$work/no_west.v" -slice_netlist "$slice_run/layout/final.v" \
    -top_spef "$work/no_west.spef" -slice_spef "$slice_run/parasitics/FF.spef" \
    -report "$work/no_west.rpt" -summary "$work/no_west.md"
fi

# ----------------------------------------------------------------------------
# IR sum: a hot spot in the top's ground, unreadable and missing files
# ----------------------------------------------------------------------------
ir() { python3 scripts/ir_sum.py --slice "$1" --top "$2" --supply "$supply" --summary "$work/$3.md"; }

if wanted ir; then

expect_row ir_good "$work/ir_good.md" '^\| VSS \| .* \| pass \| ' ir "$slice_run" "$top_run" ir_good

copy_run() {
  mkdir -p "$work/$1/ir"
  cp "$top_run/report.json" "$work/$1/"
  cp "$top_run"/ir/*.csv "$work/$1/ir/"
}

# One ground node of the top rises to 3% of the supply.
copy_run hot_ground
python3 - "$work/hot_ground/ir/VSS.voltage.csv" "$supply" <<'EOF'
import csv, sys
path, supply = sys.argv[1], float(sys.argv[2])
rows = list(csv.reader(open(path)))
column = next(i for i, name in enumerate(rows[0]) if "voltage" in name.lower())
rows[1][column] = f"{0.03 * supply:.6f}"
csv.writer(open(path, "w", newline="")).writerows(rows)
EOF
expect_fail ir_hot_ground 'FAIL.*VSS' ir "$slice_run" "$work/hot_ground" ir_hot_ground

copy_run unreadable
sed -i '2s/[^,]*$/n\/a/' "$work/unreadable/ir/VDD.voltage.csv"
expect_fail ir_unreadable 'is no number' ir "$slice_run" "$work/unreadable" ir_unreadable

copy_run missing_csv
rm "$work/missing_csv/ir/VDD.voltage.csv"
expect_fail ir_missing_csv "can't be read" ir "$slice_run" "$work/missing_csv" ir_missing_csv

copy_run ir_error
python3 - "$work/ir_error/report.json" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
report["checks"]["ir"]["status"] = "error"
json.dump(report, open(sys.argv[1], "w"))
EOF
expect_fail ir_not_run 'did not run' ir "$slice_run" "$work/ir_error" ir_not_run
fi

# ----------------------------------------------------------------------------
# Level statistics: SLVT swap, a lost register file, broken databases
# ----------------------------------------------------------------------------
stats() {
  openroad -python -no_splash -exit scripts/level_stats.py --slice "$1" --top "$2" --summary "$work/$3.md"
}

if wanted stats; then

expect_row stats_good "$work/stats_good.md" '^\| stress_engine \| .* \| pass \| ' \
  stats "$slice_db" "$top_db" stats_good

# Logic cells of the top are swapped to their SLVT twins until 40% are.
openroad -python -no_splash -exit /dev/stdin "$top_db" "$work/slvt.odb" > "$work/slvt.make.log" 2>&1 <<'EOF'
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
cells = [inst for inst in db.getChip().getBlock().getInsts() if inst.getMaster().getType() == "CORE"]
wanted, slvt = 0.4 * len(cells), 0
for inst in cells:
    name = inst.getMaster().getName()
    if name.endswith("_SL"):
        slvt += 1
    elif slvt < wanted and not inst.isDoNotTouch():
        twin = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            slvt += 1
odb.write_db(db, sys.argv[2])
sys.exit(0 if slvt >= wanted else "too few SLVT twins")
EOF
[[ $? -eq 0 ]] || wrong "no SLVT copy of the top could be made, see $work/slvt.make.log"
expect_fail stats_slvt 'stress_engine SLVT share' stats "$slice_db" "$work/slvt.odb" stats_slvt

# One register file is deleted from the slice.
openroad -python -no_splash -exit /dev/stdin "$slice_db" "$work/lost_macro.odb" > "$work/lost_macro.make.log" 2>&1 <<'EOF'
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
macro = next(inst for inst in db.getChip().getBlock().getInsts() if inst.getMaster().isBlock())
odb.dbInst.destroy(macro)
odb.write_db(db, sys.argv[2])
EOF
[[ $? -eq 0 ]] || wrong "no slice copy without a register file could be made, see $work/lost_macro.make.log"
expect_fail stats_lost_macro 'fakeregfile_128x64, not 32' stats "$work/lost_macro.odb" "$top_db" stats_lost_macro

head -c 100000 "$top_db" > "$work/truncated.odb"
expect_fail stats_truncated '' stats "$slice_db" "$work/truncated.odb" stats_truncated
expect_fail stats_missing 'is missing' stats "$work/none.odb" "$top_db" stats_missing
fi

echo
if ((status)); then
  echo "own_checks_bad: FAIL${skipped:+ (not run:$skipped)}"
elif [[ -n $skipped ]]; then
  echo "own_checks_bad: PASS on $sections only, not run:$skipped"
else
  echo "own_checks_bad: PASS"
fi
exit $status
