#!/usr/bin/env python3
# ============================================================================
# ir_sum.py: static drop of slice and top added per rail
# ============================================================================

import argparse
import csv
import json
import math
import os
import sys

RAILS = {"VDD": "power", "VSS": "ground"}


def fail(message):
    print(f"ir_sum: FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Signoff's own figures
# ----------------------------------------------------------------------------
# The run's drop in mV and in percent of its supply must give the supply
# that is summed against here.
def check_run(run, supply):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            ir = json.load(handle)["checks"]["ir"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path} has no ir check: {error!r}")
    if ir.get("status") not in ("pass", "fail"):
        fail(f"{path}: the ir check did not run (status {ir.get('status')})")
    # A figure is a number, or a table whose value is the number.
    figures = {name: value.get("value") if isinstance(value, dict) else value
               for name, value in ir.get("figures", {}).items()}
    if not isinstance(figures.get("ir_drop_mv"), (int, float)) or not figures.get("ir_drop_pct"):
        fail(f"{path} lacks ir_drop_mv or a nonzero ir_drop_pct")
    used = figures["ir_drop_mv"] / 1000 / (figures["ir_drop_pct"] / 100)
    if abs(used - supply) > 0.02 * supply:
        fail(f"{path}: the run's figures imply a {used:.3f} V supply, not {supply:.3f} V")


# ----------------------------------------------------------------------------
# Worst node of one rail
# ----------------------------------------------------------------------------
# A drop on VDD is the supply less the lowest voltage, one on VSS the
# highest voltage above 0 V.
def worst_drop(run, rail, supply):
    path = os.path.join(run, "ir", f"{rail}.voltage.csv")
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"{path} can't be read: {error}")
    if not rows:
        fail(f"{path} holds no nodes")
    column = next((name for name in rows[0] if name and "voltage" in name.lower()), None)
    if column is None:
        fail(f"{path} has no voltage column among {list(rows[0])}")

    worst, where = -math.inf, None
    for number, row in enumerate(rows, start=2):
        try:
            volts = float(row[column])
        except (TypeError, ValueError):
            fail(f"{path} line {number}: voltage {row[column]!r} is no number")
        if not math.isfinite(volts) or volts < -0.01 * supply or volts > 1.01 * supply:
            fail(f"{path} line {number}: {volts} V lies outside 0 to {supply:.3f} V")
        drop = supply - volts if RAILS[rail] == "power" else volts
        if drop > worst:
            worst, where = drop, row
    place = " ".join(str(value) for name, value in where.items() if name != column)
    return worst, place


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser(prog="ir_sum.py")
parser.add_argument("--slice", required=True, help="signoff run folder of the slice")
parser.add_argument("--top", required=True, help="signoff run folder of the top")
parser.add_argument("--summary", required=True, help="markdown table to write")
parser.add_argument("--supply", type=float, default=0.7, help="supply of the ir runs, volts")
parser.add_argument("--limit", type=float, default=3.0, help="summed drop limit, percent")
try:
    options = parser.parse_args()
except SystemExit as stop:
    if stop.code:
        fail("bad arguments")
    raise

if os.path.exists(options.summary):
    os.remove(options.summary)
runs = {"slice": options.slice, "top": options.top}
for run in runs.values():
    if not os.path.isdir(run):
        fail(f"{run} is no folder")

supply = options.supply
for run in runs.values():
    check_run(run, supply)

# ----------------------------------------------------------------------------
# Sum per rail
# ----------------------------------------------------------------------------
problems = []
lines = [f"Static drop of the two levels added per rail, at a {1000 * supply:.0f} mV supply.", "",
         "| rail | slice (mV) | top (mV) | sum (mV) | sum (%) | limit | verdict | slice worst node | top worst node |",
         "|---|---:|---:|---:|---:|---|---|---|---|"]
for rail in RAILS:
    slice_drop, slice_place = worst_drop(options.slice, rail, supply)
    top_drop, top_place = worst_drop(options.top, rail, supply)
    total = slice_drop + top_drop
    share = 100 * total / supply
    verdict = "pass" if share <= options.limit else "FAIL"
    if verdict != "pass":
        problems.append(f"{rail} {share:.2f}% of the supply")
    lines.append(f"| {rail} | {1000 * slice_drop:.2f} | {1000 * top_drop:.2f} | {1000 * total:.2f} "
                 f"| {share:.2f} | <= {options.limit:g} | {verdict} | {slice_place} | {top_place} |")

verdict = "FAIL (" + ", ".join(problems) + ")" if problems else "PASS"
lines += ["", f"Verdict: {verdict}.", ""]
with open(options.summary, "w") as summary:
    summary.write("\n".join(lines))
print("\n".join(lines))
if problems:
    fail(", ".join(problems))
print("ir_sum: PASS")
