# ============================================================================
# eco_changes.py: ECO cell changes and moves against the base
# ============================================================================

import argparse
import math
import os
import sys

import odb

TOP = "stress_engine"
VT_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")


def fail(message):
    print(f"eco_changes: FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
# Filler (LEF class CORE SPACER) is left out, because the final stage removes
# and places it again in both revisions. A cell's place is the lower left
# corner of its box, which a resize or a flip in its row leaves alone.
def cells(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} can't be read as an OpenROAD database")
    block = db.getChip().getBlock()
    if block.getName() != TOP:
        fail(f"{path} holds {block.getName()}, not {TOP}")
    scale = float(block.getDbUnitsPerMicron())
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        if not inst.isPlaced():
            fail(f"{path}: {inst.getName()} is not placed")
        box = inst.getBBox()
        found[inst.getName()] = (master.getName(), box.xMin() / scale, box.yMin() / scale)
    if not found:
        fail(f"{path} has no instances")
    return found


def vt_twin(first, second):
    for suffix in VT_SUFFIXES:
        if first.endswith(suffix):
            stem = first[:-len(suffix)]
            return any(second == stem + other for other in VT_SUFFIXES)
    return False


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser(prog="eco_changes.py")
parser.add_argument("--base", required=True, help="the base's final database")
parser.add_argument("--eco", required=True, help="the ECO's final database")
parser.add_argument("--summary", required=True, help="markdown table to write")
parser.add_argument("--changed_pct", type=float, default=5.0,
                    help="added, resized and removed instances, percent of the base's")
parser.add_argument("--move_um", type=float, default=15.0, help="largest move of a kept instance")
try:
    options = parser.parse_args()
except SystemExit as stop:
    if stop.code:
        fail("bad arguments")
    raise

if os.path.exists(options.summary):
    os.remove(options.summary)
base = cells(options.base)
eco = cells(options.eco)

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
# A Vt swap keeps the cell and its size and is held to the SLVT cap instead,
# so it is listed apart from the resized cells.
added = sorted(set(eco) - set(base))
removed = sorted(set(base) - set(eco))
resized, swapped, moves = [], [], []
for name in sorted(set(base) & set(eco)):
    (old, old_x, old_y), (new, new_x, new_y) = base[name], eco[name]
    if old != new:
        (swapped if vt_twin(old, new) else resized).append(name)
    distance = math.hypot(new_x - old_x, new_y - old_y)
    if distance > 0:
        moves.append((distance, name))
moves.sort(reverse=True)

changed = len(added) + len(resized) + len(removed)
limit = options.changed_pct / 100.0 * len(base)
largest, farthest = moves[0] if moves else (0.0, "none")
change_verdict = "pass" if changed <= limit else "FAIL"
move_verdict = "pass" if largest <= options.move_um else "FAIL"
problems = []
if change_verdict != "pass":
    problems.append(f"{changed} instances added, resized or removed, over {limit:.0f} "
                    f"({options.changed_pct:g}% of {len(base)})")
if move_verdict != "pass":
    over = sum(1 for distance, _ in moves if distance > options.move_um)
    problems.append(f"{over} instances moved over {options.move_um:g} um, "
                    f"{farthest} by {largest:.3f} um")


def sample(names, count=5):
    shown = ", ".join(f"`{name}`" for name in names[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "") if names else "none"


lines = ["Instances of the ECO's final database against the base's, filler left out.", "",
         "| item | count | examples |", "|---|---:|---|",
         f"| base instances | {len(base)} | |",
         f"| ECO instances | {len(eco)} | |",
         f"| added | {len(added)} | {sample(added)} |",
         f"| removed | {len(removed)} | {sample(removed)} |",
         f"| resized | {len(resized)} | {sample(resized)} |",
         f"| Vt swaps (SLVT cap, not counted) | {len(swapped)} | {sample(swapped)} |",
         f"| moved | {len(moves)} | {sample([name for _, name in moves])} |",
         "", "| check | measured | limit | verdict |", "|---|---:|---:|---|",
         f"| added, resized and removed | {changed} ({100.0 * changed / len(base):.2f}%) "
         f"| {limit:.0f} ({options.changed_pct:g}%) | {change_verdict} |",
         f"| largest move (um) | {largest:.3f} (`{farthest}`) | {options.move_um:g} | {move_verdict} |"]

verdict = "FAIL (" + "; ".join(problems) + ")" if problems else "PASS"
lines += ["", f"Verdict: {verdict}.", ""]
with open(options.summary, "w") as summary:
    summary.write("\n".join(lines))
print("\n".join(lines))
if problems:
    fail("; ".join(problems))
print("eco_changes: PASS")
