# ============================================================================
# level_stats.py: cell counts, SLVT share and utilisation per level
# ============================================================================

import argparse
import os
import sys

import odb

TOP = "stress_engine"
BLOCK = "shadow_slice"
REGISTER_FILE = "fakeregfile_128x64"
COPIES = 8
REGISTER_FILES = 32
SLVT_SUFFIX = "_ASAP7_75t_SL"


def fail(message):
    print(f"level_stats: FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------
def survey(path, name):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        fail(f"{path} can't be read as an OpenROAD database")
    block = db.getChip().getBlock()
    if block.getName() != name:
        fail(f"{path} holds {block.getName()}, not {name}")

    scale = block.getDbUnitsPerMicron() ** 2
    core = block.getCoreArea()
    figures = {
        "core_um2": core.dx() * core.dy() / scale,
        "cells": 0, "cell_um2": 0.0, "slvt": 0, "slvt_um2": 0.0,
        "taps": 0, "tap_um2": 0.0, "fill": 0,
        "macros": {}, "macro_um2": 0.0, "unplaced": 0,
    }

    # Fill and decap are CORE SPACER in the ASAP7 LEF, taps CORE WELLTAP.
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        area = master.getWidth() * master.getHeight() / scale
        if not inst.isPlaced():
            figures["unplaced"] += 1
        if master.isBlock():
            figures["macros"][master.getName()] = figures["macros"].get(master.getName(), 0) + 1
            figures["macro_um2"] += area
        elif kind == "CORE_WELLTAP":
            figures["taps"] += 1
            figures["tap_um2"] += area
        elif kind == "CORE_SPACER":
            figures["fill"] += 1
        else:
            figures["cells"] += 1
            figures["cell_um2"] += area
            if master.getName().endswith(SLVT_SUFFIX):
                figures["slvt"] += 1
                figures["slvt_um2"] += area

    if figures["cells"] == 0 or figures["core_um2"] == 0:
        fail(f"{path} has no standard cells or no core area")
    return figures


def percent(part, whole):
    return 100.0 * part / whole


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser(prog="level_stats.py")
parser.add_argument("--slice", required=True, help=f"final database of {BLOCK}")
parser.add_argument("--top", required=True, help=f"final database of {TOP}")
parser.add_argument("--summary", required=True, help="markdown table to write")
parser.add_argument("--slvt_limit", type=float, default=25.0, help="SLVT share limit, percent")
parser.add_argument("--estimate", type=int, default=225000, help="placed cells estimated")
try:
    options = parser.parse_args()
except SystemExit as stop:
    if stop.code:
        fail("bad arguments")
    raise

if os.path.exists(options.summary):
    os.remove(options.summary)
levels = {BLOCK: survey(options.slice, BLOCK), TOP: survey(options.top, TOP)}
problems = []
lines = []

# ----------------------------------------------------------------------------
# SLVT share and utilisation
# ----------------------------------------------------------------------------
lines += ["Cells, SLVT share and utilisation of each level. Placed cells leave out fill,",
          "decap and taps. Utilisation counts cells, taps and macros over the core, and",
          "the last column cells and taps over the core less the macros.", "",
          "| level | placed cells | cell area (um2) | taps | fill and decap | macros | core (um2) "
          "| SLVT by count (%) | SLVT by area (%) | limit | verdict "
          "| utilisation (%) | std cells over free core (%) |",
          "|---|---:|---:|---:|---:|---|---:|---:|---:|---|---|---:|---:|"]
for name, level in levels.items():
    by_count = percent(level["slvt"], level["cells"])
    by_area = percent(level["slvt_um2"], level["cell_um2"])
    verdict = "pass"
    if max(by_count, by_area) > options.slvt_limit:
        verdict = "FAIL"
        problems.append(f"{name} SLVT share {by_count:.1f}% by count, {by_area:.1f}% by area")
    used = level["cell_um2"] + level["tap_um2"] + level["macro_um2"]
    free = level["core_um2"] - level["macro_um2"]
    macros = ", ".join(f"{count} {master}" for master, count in sorted(level["macros"].items()))
    lines.append(f"| {name} | {level['cells']} | {level['cell_um2']:.1f} | {level['taps']} "
                 f"| {level['fill']} | {macros or 'none'} | {level['core_um2']:.1f} | {by_count:.2f} | {by_area:.2f} "
                 f"| <= {options.slvt_limit:g} | {verdict} | {percent(used, level['core_um2']):.1f} "
                 f"| {percent(level['cell_um2'] + level['tap_um2'], free):.1f} |")

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
top, block = levels[TOP], levels[BLOCK]
copies = top["macros"].get(BLOCK, 0)
register_files = top["macros"].get(REGISTER_FILE, 0) + copies * block["macros"].get(REGISTER_FILE, 0)
cells = top["cells"] + copies * block["cells"]
taps = top["taps"] + copies * block["taps"]
if copies != COPIES:
    problems.append(f"the top places {copies} copies of {BLOCK}, not {COPIES}")
if register_files != REGISTER_FILES:
    problems.append(f"the design holds {register_files} {REGISTER_FILE}, not {REGISTER_FILES}")

lines += ["", f"Whole design: the top plus {copies} copies of the slice.", "",
          "| figure | value |", "|---|---:|",
          f"| placed cells | {cells} |",
          f"| estimate | {options.estimate} |",
          f"| ratio to estimate | {cells / options.estimate:.2f} |",
          f"| taps | {taps} |",
          f"| unplaced instances | {top['unplaced'] + copies * block['unplaced']} |",
          f"| register files ({REGISTER_FILE}) | {register_files} |",
          f"| slice blocks at the top | {copies} |"]

verdict = "FAIL (" + "; ".join(problems) + ")" if problems else "PASS"
lines += ["", f"Verdict: {verdict}.", ""]
with open(options.summary, "w") as summary:
    summary.write("\n".join(lines))
print("\n".join(lines))
if problems:
    fail("; ".join(problems))
print("level_stats: PASS")
