#!/usr/bin/env python3
# ============================================================================
# handoff.py: hand-off views of a level and a revision's manifest
# ============================================================================

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
LEVELS = ["shadow_slice", "stress_engine"]


def fail(message):
    sys.exit(f"handoff: {message}")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def require(paths):
    missing = [path for path in dict.fromkeys(paths) if not os.path.isfile(path)]
    if missing:
        fail("missing input " + ", ".join(missing))


# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------
# A run's netlist and parasitics are taken only when its record names the
# same final.odb and final.gds, so that every view of a level comes from
# the layout that the run judged.
def signoff_run(run, odb, gds):
    report = os.path.join(run, "report.json")
    if not os.path.isdir(run):
        return False, f"no sign-off run at {run}"
    if not os.path.isfile(report):
        return False, f"{run} has no report.json"
    with open(report) as handle:
        record = json.load(handle)
    if "inputs" not in record or "verdict" not in record:
        fail(f"{report} gives no inputs or verdict")
    judged = set(record["inputs"].values())
    for path in (odb, gds):
        if file_digest(path) not in judged:
            return False, f"{run} was made on another {os.path.basename(path)}"
    files = [os.path.join(run, "layout", name) for name in ("final.odb", "final.v")]
    files += [os.path.join(run, "parasitics", f"{corner}.spef") for corner in CORNERS]
    for path in files:
        if not os.path.isfile(path):
            return False, f"{run} has no {os.path.relpath(path, run)}"
    return True, f"sign-off run {run}, verdict {record['verdict']}, made on this final.odb and final.gds"


# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------
def level_views(args):
    name = args.level

    # Start from an empty folder and no manifest rows, so that nothing of an
    # earlier call remains if this one stops.
    out = args.out
    logs = os.path.join(os.path.dirname(out), "logs")
    part = os.path.join(logs, f"{name}.manifest")
    if os.path.isfile(part):
        os.remove(part)
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    os.makedirs(logs, exist_ok=True)

    odb = os.path.join(args.layout, "final.odb")
    gds = os.path.join(args.layout, "final.gds")
    sdcs = {mode: os.path.join(args.sdc, f"{mode}.sdc") for mode in MODES}
    inputs = [odb, gds] + list(sdcs.values())
    if args.views:
        copied = {"LEF": os.path.join(args.views, f"{name}.lef")}
        for corner in CORNERS:
            copied[f"Liberty {corner}"] = os.path.join(args.views, f"{name}_{corner.lower()}.lib")
        inputs += list(copied.values())
    for corner in CORNERS:
        inputs += args.macro_libs.format(corner=corner.lower()).split()
    require(inputs)
    rows = []

    def place(view, source, target):
        shutil.copyfile(source, os.path.join(out, target))
        rows.append((view, target, source))

    place("GDS", gds, f"{name}.gds")
    for mode in MODES:
        place(f"SDC {mode}", sdcs[mode], f"{mode}.sdc")
    if args.views:
        for view, source in copied.items():
            target = os.path.basename(source)
            place(view, source, target)

    from_run, run_note = signoff_run(args.run, odb, gds)
    if from_run:
        session_db = os.path.join(args.run, "layout", "final.odb")
        place("Netlist", os.path.join(args.run, "layout", "final.v"), f"{name}.v")
        for corner in CORNERS:
            place(f"SPEF {corner}", os.path.join(args.run, "parasitics", f"{corner}.spef"),
                  f"{name}_{corner.lower()}.spef")
    else:
        session_db = odb

    # One session for each corner that needs one
    for corner in CORNERS:
        lower = corner.lower()
        env = dict(os.environ, THREADS=str(args.threads), PLATFORM_DIR=args.platform,
                   FLOW_COMMON=os.path.dirname(os.path.abspath(__file__)), STD_VTS=args.vts,
                   MACRO_LIBS=args.macro_libs.format(corner=lower), CORNER=corner, DESIGN=name,
                   IN_DB=session_db, SDC=sdcs["func"])
        made = []
        if from_run:
            env["SPEF_IN"] = os.path.join(args.run, "parasitics", f"{corner}.spef")
            parasitics = env["SPEF_IN"]
        else:
            env["SPEF_OUT"] = os.path.join(out, f"{name}_{lower}.spef")
            parasitics = f"{name}_{lower}.spef"
            made.append((f"SPEF {corner}", env["SPEF_OUT"], f"extracted from {session_db}"))
            if corner == "SS":
                env["NETLIST_OUT"] = os.path.join(out, f"{name}.v")
                made.append(("Netlist", env["NETLIST_OUT"], f"written from {session_db}"))
        if not args.views:
            written = f"written from {session_db} and {parasitics}"
            env["LIB_OUT"] = os.path.join(out, f"{name}_{lower}.lib")
            made.append((f"Liberty {corner}", env["LIB_OUT"], written))
            if corner == "SS":
                env["LEF_OUT"] = os.path.join(out, f"{name}.lef")
                made.append(("LEF", env["LEF_OUT"], f"written from {session_db}"))
        if not made:
            continue

        log = os.path.join(logs, f"{name}_{lower}.log")
        with open(log, "w") as handle:
            status = subprocess.run(["openroad", "-no_init", "-exit", args.script], env=env,
                                    stdout=handle, stderr=subprocess.STDOUT).returncode
        if status:
            fail(f"{name} at {corner} stopped with status {status}, see {log}")
        for view, path, source in made:
            if not os.path.isfile(path) or not os.path.getsize(path):
                fail(f"{name} at {corner} wrote no {view}, see {log}")
            rows.append((view, os.path.basename(path), source))

    order = ["GDS", "LEF"] + [f"Liberty {corner}" for corner in CORNERS] + ["Netlist"]
    order += [f"SPEF {corner}" for corner in CORNERS] + [f"SDC {mode}" for mode in MODES]
    rows.sort(key=lambda row: order.index(row[0]))
    if [row[0] for row in rows] != order:
        fail(f"{name} has views {[row[0] for row in rows]}")

    with open(part, "w") as handle:
        handle.write(f"# {name}: {run_note}\n")
        for view, target, source in rows:
            handle.write(f"{name}\t{view}\t{name}/{target}\t{source}\n")


# ----------------------------------------------------------------------------
# Manifest of a revision
# ----------------------------------------------------------------------------
def manifest(args):
    logs = os.path.join(args.folder, "logs")
    parts = [os.path.join(logs, f"{level}.manifest") for level in LEVELS]
    require(parts)
    notes, rows = [], []
    for part in parts:
        with open(part) as handle:
            for line in handle.read().splitlines():
                if line.startswith("# "):
                    notes.append(line)
                else:
                    rows.append(line.split("\t"))
    rows.insert(0, ["Level", "View", "File", "Source"])
    widths = [max(len(row[column]) for row in rows) for column in range(3)]

    path = os.path.join(args.folder, "manifest.txt")
    with open(path, "w") as handle:
        handle.write("# " + "=" * 76 + "\n")
        handle.write(f"# manifest.txt: hand-off views of the {args.revision} revision\n")
        handle.write("# " + "=" * 76 + "\n")
        handle.write("# Generated by flow/common/handoff.py (make handoff). Do not edit.\n")
        handle.write("# Files are relative to this folder, sources to the project's root.\n\n")
        for note in notes:
            handle.write(note + "\n")
        handle.write("\n")
        for row in rows:
            cells = [row[column].ljust(widths[column]) for column in range(3)] + [row[3]]
            handle.write("  ".join(cells) + "\n")
    print(f"handoff: {path}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    level = commands.add_parser("level")
    level.add_argument("--level", required=True, choices=LEVELS)
    level.add_argument("--layout", required=True, help="folder with final.odb and final.gds")
    level.add_argument("--run", required=True, help="the level's sign-off run folder")
    level.add_argument("--sdc", required=True, help="folder with func.sdc and shift.sdc")
    level.add_argument("--views", help="folder whose LEF and Liberty views are taken as they are")
    level.add_argument("--vts", required=True, help="threshold voltages of the standard cells")
    level.add_argument("--macro-libs", required=True, help="macro Liberty files, {corner} for the corner")
    level.add_argument("--platform", required=True)
    level.add_argument("--script", default="flow/common/handoff.tcl")
    level.add_argument("--threads", type=int, default=2)
    level.add_argument("--out", required=True)

    revision = commands.add_parser("manifest")
    revision.add_argument("--revision", required=True)
    revision.add_argument("folder")

    args = parser.parse_args()
    if args.command == "level":
        level_views(args)
    else:
        manifest(args)


if __name__ == "__main__":
    main()
