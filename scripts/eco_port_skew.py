#!/usr/bin/env python3
# ============================================================================
# eco_port_skew.py: ECO port register skew against the base run
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

# Sign-off prints skews to five significant figures, well under 0.1 ps.
TOLERANCE_NS = 0.0001
ITEM = re.compile(r"^port_skew/(\w+)/(\w+)/(\w+)$")
VALUE = re.compile(r"^(-?[0-9.]+(?:e-?[0-9]+)?) ns\b")


def fail(message):
    print(f"eco_port_skew: FAIL: {message}")
    sys.exit(1)


def digest(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# ----------------------------------------------------------------------------
# One sign-off run
# ----------------------------------------------------------------------------
# The run must have read the given database, and its clocks check must have
# run to a verdict. Every port_skew item gives one mode, corner and clock.
def skews(run, database):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError:
        fail(f"{path} can't be read")
    except ValueError:
        fail(f"{path} is not JSON")
    try:
        inputs = report["inputs"]
        clocks = report["checks"]["clocks"]
        items = clocks["items"]
    except (KeyError, TypeError):
        fail(f"{path} has no clocks check")
    if digest(database) not in inputs.values():
        fail(f"{path} was not run on {database}")
    if clocks.get("status") not in ("pass", "fail"):
        fail(f"{path}: the clocks check did not run ({clocks.get('status')})")

    found = {}
    for item in items:
        name = item.get("name", "")
        if not name.startswith("port_skew/"):
            continue
        if not ITEM.match(name):
            fail(f"{path}: item {name} is not port_skew/MODE/CORNER/CLOCK")
        value = VALUE.match(item.get("text", ""))
        if not value:
            fail(f"{path}: item {name} gives no skew in ns: {item.get('text')!r}")
        found[name] = float(value.group(1))
    if not found:
        fail(f"{path} has no port_skew items")
    return report.get("verdict", "unknown"), found


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser(prog="eco_port_skew.py")
parser.add_argument("--base_run", required=True, help="the base's sign-off folder")
parser.add_argument("--base_db", required=True, help="the base's final database")
parser.add_argument("--eco_run", required=True, help="the ECO's sign-off folder")
parser.add_argument("--eco_db", required=True, help="the ECO's final database")
parser.add_argument("--summary", required=True, help="markdown table to write")
try:
    options = parser.parse_args()
except SystemExit as stop:
    if stop.code:
        fail("bad arguments")
    raise

if os.path.exists(options.summary):
    os.remove(options.summary)
base_verdict, base = skews(options.base_run, options.base_db)
eco_verdict, eco = skews(options.eco_run, options.eco_db)

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
lines = ["Port register skew of the ECO's sign-off run against the base's, by mode, corner and clock.",
         f"Base run {options.base_run} ({base_verdict}), ECO run {options.eco_run} ({eco_verdict}).", "",
         "| item | base (ns) | ECO (ns) | change (ps) | verdict |", "|---|---:|---:|---:|---|"]
problems = []
for name in sorted(set(base) | set(eco)):
    if name not in eco or name not in base:
        side = "ECO" if name not in eco else "base"
        lines.append(f"| {name} | {base.get(name, '')} | {eco.get(name, '')} | | FAIL |")
        problems.append(f"{name} is missing from the {side} run")
        continue
    worse = eco[name] > base[name] + TOLERANCE_NS
    lines.append(f"| {name} | {base[name]:.6f} | {eco[name]:.6f} | {1000 * (eco[name] - base[name]):+.2f} "
                 f"| {'FAIL' if worse else 'pass'} |")
    if worse:
        problems.append(f"{name} {eco[name]:.6f} ns, base {base[name]:.6f} ns")

verdict = "FAIL (" + "; ".join(problems) + ")" if problems else "PASS"
lines += ["", f"Verdict: {verdict}.", ""]
with open(options.summary, "w") as summary:
    summary.write("\n".join(lines))
print("\n".join(lines))
if problems:
    fail("; ".join(problems))
print("eco_port_skew: PASS")
