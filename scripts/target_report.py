"""Floorplan and instance targets."""

import argparse
import json
import os
import re
import sys
import tomllib

import odb

LIMITS = "signoff/mesite_dbe.limits.toml"
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def log(text):
    print(f"target_report: {text}", flush=True)


def load(path):
    log(f"reading {path}")
    if not os.path.exists(path):
        raise SystemExit(f"target_report: missing {path}")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"target_report: cannot read {path}")
    return db.getChip().getBlock()


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.getType().startswith("ENDCAP")


def area_um2(block, master):
    return master.getWidth() * master.getHeight() / block.getDefUnits() ** 2


# Read the specification's cell bar
with open(LIMITS, "rb") as limits:
    spec_cells = tomllib.load(limits).get("cells")
if not spec_cells:
    raise SystemExit(f"target_report: no cells bar in {LIMITS}")

parser = argparse.ArgumentParser(description="Hold a floorplan and a placed database to the customer's targets.")
parser.add_argument("database", nargs="?", default="build/flow/placed.odb")
parser.add_argument("--floorplan", help="floorplan database (default: floorplan.odb beside the database)")
parser.add_argument("--out", help="report path without extension (default: beside the database)")
parser.add_argument("--slvt-max", type=float, default=0.35)
parser.add_argument("--utilization", type=float, default=0.50)
parser.add_argument("--utilization-tolerance", type=float, default=0.01)
parser.add_argument("--aspect", type=float, default=1.6)
parser.add_argument("--aspect-tolerance", type=float, default=0.05)
parser.add_argument("--cells-max", type=int, default=spec_cells)
parser.add_argument("--cells-plan", type=int, default=95000)
args = parser.parse_args()
floorplan_path = args.floorplan or os.path.join(os.path.dirname(args.database), "floorplan.odb")
out = args.out or os.path.splitext(args.database)[0] + "_targets"
rows = []
problems = []

# Measure the starting utilization and the core shape
floorplan = load(floorplan_path)
core = floorplan.getCoreArea()
dbu = floorplan.getDefUnits()
core_area = core.dx() * core.dy() / dbu ** 2
used = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
for inst in floorplan.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        used["macros"] += area_um2(floorplan, master)
    elif master.getType() == "CORE_WELLTAP":
        used["taps"] += area_um2(floorplan, master)
    elif not is_physical(master):
        used["cells"] += area_um2(floorplan, master)
utilization = sum(used.values()) / core_area
aspect = core.dx() / core.dy()
log(f"core {core.dx() / dbu:.2f} um by {core.dy() / dbu:.2f} um, cells {used['cells']:.0f} um2, "
    f"taps {used['taps']:.0f} um2, macros {used['macros']:.0f} um2")
rows.append(("starting utilization", f"{100 * utilization:.1f}%",
             f"{100 * args.utilization:.0f}% +/- {100 * args.utilization_tolerance:.0f}",
             abs(utilization - args.utilization) <= args.utilization_tolerance))
rows.append(("core aspect ratio", f"{aspect:.3f}", f"{args.aspect} +/- {args.aspect_tolerance}",
              abs(aspect - args.aspect) <= args.aspect_tolerance))

# Count the placed standard cells and their threshold voltages
block = load(args.database)
placed = 0
unplaced = 0
voltages = {"L": 0, "R": 0, "SL": 0}
unknown = set()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or is_physical(master):
        continue
    placed += 1
    unplaced += not inst.isPlaced()
    match = THRESHOLD.search(master.getName())
    if match:
        voltages[match.group(1)] += 1
    else:
        unknown.add(master.getName())
if unknown:
    problems.append(f"{len(unknown)} masters of no known threshold voltage (first: {sorted(unknown)[0]})")
if unplaced:
    problems.append(f"{unplaced} standard cells are not placed")
if placed == 0:
    problems.append("no standard cells")
share = voltages["SL"] / max(1, placed)
log(f"{placed} standard cells: LVT {voltages['L']}, RVT {voltages['R']}, SLVT {voltages['SL']}")
rows.append(("SLVT share of standard cells", f"{100 * share:.1f}%", f"at most {100 * args.slvt_max:.0f}%",
             share <= args.slvt_max))
rows.append(("placed standard cells", f"{placed:,}", f"at most {args.cells_max:,}", placed <= args.cells_max))
rows.append(("placed cells against the plan", f"{placed / args.cells_plan:.2f}", f"about {args.cells_plan:,}", None))

# Print the table and the verdict
verdict = "FAIL" if problems or any(ok is False for *_, ok in rows) else "PASS"
table = [f"{'Target':<32} {'Measured':>10}  {'Bar':<20} Result", f"{'-' * 32} {'-' * 10}  {'-' * 20} ------"]
for name, measured, bar, ok in rows:
    result = "figure" if ok is None else "pass" if ok else "FAIL"
    table.append(f"{name:<32} {measured:>10}  {bar:<20} {result}")
for line in table:
    print(line)
for text in problems:
    log(f"cannot judge: {text}")

# Write the report
with open(out + ".txt", "w") as report:
    report.write("Floorplan and instance targets\n\n")
    report.write(f"floorplan   {floorplan_path}\ndatabase    {args.database}\n\n")
    report.write("\n".join(table) + "\n\n")
    report.write("".join(f"cannot judge: {text}\n" for text in problems))
    report.write(f"targets: {verdict}\n")
with open(out + ".json", "w") as report:
    json.dump({
        "floorplan": floorplan_path,
        "database": args.database,
        "verdict": verdict,
        "utilization": round(utilization, 4),
        "aspect": round(aspect, 3),
        "slvt_share": round(share, 4),
        "placed_cells": placed,
        "plan_ratio": round(placed / args.cells_plan, 3),
        "problems": problems,
    }, report, indent=2)
log(f"wrote {out}.txt and {out}.json")
log(verdict)
sys.exit(0 if verdict == "PASS" else 1)
