"""Layout rules report."""

import argparse
import bisect
import json
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_shapes import path_shapes, wire_patches  # noqa: E402

CLOCK_PORTS = ("clk", "ring_clk")
TRUNK_LAYER = "M5"
PIN_REACH_UM = 0.5
CLOCK_GATE = re.compile(r"^ICG")
FILLER = re.compile(r"^FILLER")

problems = []


def log(text):
    print(f"rules_report: {text}", flush=True)


def fail(text):
    log(f"cannot judge: {text}")
    problems.append(text)


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def inside(box, area):
    return area[0] <= box[0] and area[1] <= box[1] and box[2] <= area[2] and box[3] <= area[3]


def wire_shapes(wire):
    # List each segment and via of a routed net as (layer, box, bottom layer of a via, via)
    shapes = []
    for layer, shape in path_shapes(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            shapes.append((None, box_of(shape), via.getBottomLayer(), via))
        else:
            shapes.append((layer, box_of(shape), None, None))
    return shapes + [(layer, box, None, None) for layer, box in wire_patches(wire)]


def via_spans(via, x_offset, layer):
    return [(x_offset + box.xMin(), x_offset + box.xMax()) for box in via.getBoxes() if box.getTechLayer() == layer]


parser = argparse.ArgumentParser(description="Count breaches of the customer's layout rules in one database.")
parser.add_argument("database")
parser.add_argument("--out", help="report path without extension (default: beside the database)")
parser.add_argument("--before-routing", action="store_true",
                    help="judge padding and the unrouted M7 shapes only, and say PARTIAL")
args = parser.parse_args()
out = args.out or os.path.splitext(args.database)[0] + "_rules"
routed_check = not args.before_routing

# Read the database
log(f"reading {args.database}")
if not os.path.exists(args.database):
    raise SystemExit(f"rules_report: missing {args.database}")
db = odb.read_db(odb.dbDatabase.create(), args.database)
if db is None or db.getChip() is None or db.getChip().getBlock() is None:
    raise SystemExit(f"rules_report: cannot read {args.database}")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDefUnits()
die = block.getDieArea()

# Derive the reserved M7 tracks from the kit
# The kit's track script gives the M7 offset from the die's corner. The flow
# rebuilds the database's grid without the reserved tracks, so the grid is
# only held against the kit here, never read for the tracks.
m7 = tech.findLayer("M7")
trunk_level = tech.findLayer(TRUNK_LAYER).getRoutingLevel() if tech.findLayer(TRUNK_LAYER) else 0
if m7 is None or trunk_level == 0:
    raise SystemExit("rules_report: the technology has no M7 or M5")
tracks_script = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/openRoad/make_tracks.tcl")
if not os.path.exists(tracks_script):
    raise SystemExit(f"rules_report: missing the kit's track script {tracks_script}")
with open(tracks_script) as script:
    match = re.search(r"^make_tracks\s+M7\s.*-x_offset\s+([\d.]+)\s+-x_pitch\s+([\d.]+)", script.read(), re.M)
if match is None:
    raise SystemExit(f"rules_report: no M7 line in {tracks_script}")
step = round(float(match.group(2)) * dbu)
first = die.xMin() + round(float(match.group(1)) * dbu)
pitch = 3 * step
half_width = m7.getWidth() // 2
clearance = half_width + m7.getSpacing()
reserved = list(range(first, die.xMax() + 1, pitch))
log(f"{len(reserved)} reserved M7 tracks from x = {first / dbu:.3f} um, pitch {pitch / dbu:.3f} um, "
    f"clearance {clearance / dbu:.3f} um")
if step != m7.getPitch():
    fail(f"the kit's M7 track step ({step}) differs from the layer's pitch ({m7.getPitch()})")
grid = block.findTrackGrid(m7)
if grid is None:
    log("note: the database has no M7 track grid")
else:
    off_grid = [origin for origin, _, spacing in
                (grid.getGridPatternX(index) for index in range(grid.getNumGridPatternsX()))
                if (origin - first) % step or spacing % step]
    if off_grid:
        fail(f"the database's M7 tracks at {off_grid} are off the kit's grid")


def on_reserved(low, high):
    # Return the first reserved track within the clearance of [low, high]
    index = bisect.bisect_right(reserved, low - clearance)
    if index < len(reserved) and reserved[index] < high + clearance:
        return reserved[index]
    return None


# List the padded masters
padded_masters = set()
for lib in db.getLibs():
    for master in lib.getMasters():
        if master.getType() != "CORE":
            continue
        signals = sum(1 for mterm in master.getMTerms() if mterm.getSigType() in ("SIGNAL", "CLOCK"))
        if master.getName().startswith(("SDF", "ICG")) or signals >= 5:
            padded_masters.add(master.getName())
log(f"{len(padded_masters)} padded masters in the kit")

# Trace the clock trees from the ports
# A net that connects a register's clock pin or an SRAM's clock pin is a
# leaf. Every other net of the tree is trunk, including a net that feeds only
# clock gates, as in the flow's routing. The trace passes through buffers,
# inverters and clock gates.
trunk_nets = []
leaf_nets = []
other_loads = 0
for port in CLOCK_PORTS:
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"no clock port {port}, or the port has no net")
        continue
    queue = [bterm.getNet()]
    seen = set()
    while queue:
        net = queue.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        sinks = 0
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            inputs = [mterm for mterm in master.getMTerms() if mterm.getIoType() == "INPUT"
                      and mterm.getSigType() in ("SIGNAL", "CLOCK")]
            outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
            if CLOCK_GATE.match(master.getName()) and iterm.getMTerm().getSigType() == "CLOCK":
                queue += [term.getNet() for term in outputs if term.getNet() is not None]
            elif master.isBlock() or iterm.getMTerm().getSigType() == "CLOCK":
                sinks += 1
            elif len(inputs) == 1 and len(outputs) == 1 and not master.isSequential():
                if outputs[0].getNet() is not None:
                    queue.append(outputs[0].getNet())
            else:
                other_loads += 1
        (leaf_nets if sinks else trunk_nets).append(net)
log(f"clock trees: {len(trunk_nets)} trunk nets, {len(leaf_nets)} leaf nets, "
    f"{other_loads} loads that are neither sinks nor repeaters")
if not leaf_nets:
    fail("the clock ports reach no sink")

# Count trunk wiring below M5 outside pin access
# A shape is pin access when its whole extent lies within PIN_REACH_UM of the
# bounding box of one of the net's instance pins or its port.
trunk_breaches = []
routed_nets = sum(1 for net in block.getNets() if net.getWire() is not None)
if routed_check:
    log(f"{routed_nets} routed nets")
    if routed_nets == 0:
        fail("no routing: no net of the block has a routed wire")
    reach = round(PIN_REACH_UM * dbu)
    unrouted = []
    for net in trunk_nets:
        wire = net.getWire()
        if wire is None:
            unrouted.append(net.getName())
            continue
        pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        areas = [(pin.xMin() - reach, pin.yMin() - reach, pin.xMax() + reach, pin.yMax() + reach) for pin in pins]
        for layer, box, bottom, via in wire_shapes(wire):
            level = (bottom or layer).getRoutingLevel()
            if level >= trunk_level or any(inside(box, area) for area in areas):
                continue
            kind = f"via {via.getName()}" if via else f"wire on {layer.getName()}"
            trunk_breaches.append(f"{net.getName()}: {kind} at ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) "
                                  f"to ({box[2] / dbu:.3f}, {box[3] / dbu:.3f}) um")
    if unrouted and routed_nets:
        fail(f"{len(unrouted)} trunk nets are not routed (first: {unrouted[0]})")
    log(f"{len(trunk_breaches)} trunk shapes below {TRUNK_LAYER} outside pin access")
else:
    log("note: trunk wiring is not judged before routing")

# Count the trunk's global guides below M5 away from its pins
# Before detailed routing the guides show where the router will take the
# trunk. A guide box counts when it lies below M5 and touches no pin's
# access area. This is a figure, not part of the verdict.
guide_breaches = None
if any(net.getGuides() for net in trunk_nets):
    guide_breaches = 0
    reach = round(PIN_REACH_UM * dbu)
    for net in trunk_nets:
        pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        areas = [(pin.xMin() - reach, pin.yMin() - reach, pin.xMax() + reach, pin.yMax() + reach) for pin in pins]
        for guide in net.getGuides():
            box = box_of(guide.getBox())
            if guide.getLayer().getRoutingLevel() >= trunk_level:
                continue
            if not any(box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]
                       for area in areas):
                guide_breaches += 1
    log(f"{guide_breaches} trunk guide boxes below {TRUNK_LAYER} away from the pins")

# Check one free site beside each padded instance
# Only filler cells may stand in the margin. Taps and decaps count, because
# each carries devices next to the padded cell.
rows = {}
macros = []
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced():
        unplaced += 1
        continue
    if master.isBlock():
        macros.append(box_of(inst.getBBox()))
    elif not FILLER.match(master.getName()):
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
if unplaced:
    fail(f"{unplaced} instances are not placed")
padding_breaches = []
padded_count = 0
widest = 0
for cells in rows.values():
    cells.sort(key=lambda cell: cell[0])
    widest = max([widest] + [high - low for low, high, _ in cells])
for y, cells in rows.items():
    starts = [cell[0] for cell in cells]
    for low, high, inst in cells:
        if inst.getMaster().getName() not in padded_masters:
            continue
        padded_count += 1
        site = inst.getMaster().getSite()
        margin = site.getWidth() if site else 0
        box = inst.getBBox()
        first_index = bisect.bisect_left(starts, low - margin - widest)
        last_index = bisect.bisect_left(starts, high + margin)
        for other_low, other_high, other in cells[first_index:last_index]:
            if other.getId() == inst.getId() or other_high <= low - margin or other_low >= high + margin:
                continue
            padding_breaches.append(f"{inst.getName()} ({inst.getMaster().getName()}) at "
                                    f"({low / dbu:.3f}, {y / dbu:.3f}) um touches {other.getName()} "
                                    f"({other.getMaster().getName()})")
        for macro in macros:
            if (macro[0] < high + margin and low - margin < macro[2]
                    and macro[1] < box.yMax() and box.yMin() < macro[3]):
                padding_breaches.append(f"{inst.getName()} at ({low / dbu:.3f}, {y / dbu:.3f}) um touches a macro")
log(f"{padded_count} padded instances, {len(padding_breaches)} padding violations")

# Collect the block's M7 shapes
# Each span is (low x, high x, what). The routing blockages on the reserved
# tracks are the reservation itself and are left out.
spans = []
if routed_check:
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        for layer, box, bottom, via in wire_shapes(wire):
            if via is None:
                if layer == m7:
                    spans.append((box[0], box[2], f"wire of {net.getName()}"))
            else:
                x_offset = box[0] - via.getBBox().xMin()
                spans += [(low, high, f"via {via.getName()} of {net.getName()}")
                          for low, high in via_spans(via, x_offset, m7)]
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                x_offset = box.getViaXY()[0]
                spans += [(low, high, f"supply via of {net.getName()}") for low, high in via_spans(via, x_offset, m7)]
            elif box.getTechLayer() == m7:
                spans.append((box.xMin(), box.xMax(), f"supply wire of {net.getName()}"))
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        spans += [(box.xMin(), box.xMax(), f"pin {bterm.getName()}") for box in bpin.getBoxes()
                  if box.getTechLayer() == m7]
blockages = 0
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() != m7:
        continue
    centre = (box.xMin() + box.xMax()) // 2
    if box.xMax() - box.xMin() <= 2 * half_width and (centre - first) % pitch == 0:
        blockages += 1
        continue
    spans.append((box.xMin(), box.xMax(), "obstruction"))
for fill in block.getFills():
    if fill.getTechLayer() == m7:
        box = fill.getRect()
        spans.append((box.xMin(), box.xMax(), "fill"))
m7_masters = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() not in m7_masters:
        boxes = [box for box in master.getObstructions() if box.getTechLayer() == m7]
        boxes += [box for mterm in master.getMTerms() for mpin in mterm.getMPins()
                  for box in mpin.getGeometry() if box.getTechLayer() == m7]
        m7_masters[master.getName()] = boxes
    for box in m7_masters[master.getName()]:
        transform = inst.getTransform()
        corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
        for corner in corners:
            transform.apply(corner)
        spans.append((min(c.x() for c in corners), max(c.x() for c in corners), f"cell shape of {inst.getName()}"))
log(f"{len(spans)} M7 shapes of the block, {blockages} reservation blockages left out")

# Count the M7 shapes on reserved tracks
m7_breaches = []
for low, high, what in spans:
    track = on_reserved(low, high)
    if track is not None:
        m7_breaches.append(f"{what}: x {low / dbu:.3f} to {high / dbu:.3f} um, reserved track at {track / dbu:.3f} um")
log(f"{len(m7_breaches)} M7 shapes within {clearance / dbu:.3f} um of a reserved track")

# Print the table and the verdict
counts = {
    "trunk_wire_below_m5": len(trunk_breaches) if routed_check and routed_nets else None,
    "padding_violations": len(padding_breaches),
    "reserved_m7_shapes": len(m7_breaches),
}
rows_text = [
    ("trunk wire below M5 outside pin access", counts["trunk_wire_below_m5"]),
    ("padding violations", counts["padding_violations"]),
    (f"block shapes on reserved M7 tracks{'' if routed_check else ' (no wires)'}", counts["reserved_m7_shapes"]),
]
if problems or any(count for count in counts.values()):
    verdict = "FAIL"
elif not routed_check:
    verdict = "PARTIAL"
else:
    verdict = "PASS"
table = [f"{'Rule':<48} {'Count':>10}", f"{'-' * 48} {'-' * 10}"]
table += [f"{text:<48} {'not judged' if count is None else count:>10}" for text, count in rows_text]
for line in table:
    print(line)

# Write the report
facts = [
    f"database              {args.database}",
    f"reserved M7 tracks    {len(reserved)}, first at x = {first / dbu:.3f} um, pitch {pitch / dbu:.3f} um",
    f"M7 clearance          {clearance / dbu:.3f} um from a reserved track's centre",
    f"padded masters        {len(padded_masters)} in the kit, {padded_count} instances",
    f"clock nets            {len(trunk_nets)} trunk, {len(leaf_nets)} leaf, from {', '.join(CLOCK_PORTS)}",
    f"pin access            within {PIN_REACH_UM} um of a pin of the net",
    f"routed nets           {routed_nets}",
]
if guide_breaches is not None:
    facts.append(f"trunk guides          {guide_breaches} boxes below {TRUNK_LAYER} away from the pins")
with open(out + ".txt", "w") as report:
    report.write("Layout rules report\n\n")
    report.write("\n".join(facts + [""] + table) + "\n\n")
    for text in problems:
        report.write(f"cannot judge: {text}\n")
    for title, items in (("Trunk shapes below M5", trunk_breaches), ("Padding violations", padding_breaches),
                         ("Shapes on reserved M7 tracks", m7_breaches)):
        if items:
            report.write(f"\n{title}\n")
            report.write("".join(f"  {item}\n" for item in items))
    report.write(f"\nrules: {verdict}\n")
with open(out + ".json", "w") as report:
    json.dump({"database": args.database, "verdict": verdict, **counts, "problems": problems}, report, indent=2)
log(f"wrote {out}.txt and {out}.json")
log(verdict)
sys.exit(0 if verdict in ("PASS", "PARTIAL") else 1)
