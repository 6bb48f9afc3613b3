"""Small layout cases for the layout checks."""

import argparse
import os

import odb

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
]
DIE = (0, 0, 80000, 50000)
MARGIN = 1080
ROW = 270
SITE = 54
M7_OFFSET = 16
M7_STEP = 64

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--abut", action="store_true", help="put a cell against a scan flop")
parser.add_argument("--trunk-m3", action="store_true", help="route a trunk net on M3")
parser.add_argument("--m7-reserved", action="store_true", help="put an M7 wire on a reserved track")
parser.add_argument("--m7-patch", action="store_true", help="add a wide M7 patch beside a reserved track")
parser.add_argument("--unrouted", action="store_true", help="leave every net unrouted")
parser.add_argument("--no-tree", action="store_true", help="drive the flops from the clock port")
parser.add_argument("--no-ring", action="store_true", help="leave out ring_clk")
parser.add_argument("--slvt", action="store_true", help="use SLVT cells throughout")
args = parser.parse_args()

# Read the kit
db = odb.dbDatabase.create()
for name in LEFS:
    odb.read_lef(db, os.path.join(KIT, name))
tech = db.getTech()
layer = {item.getName(): item for item in tech.getLayers()}
via = {item.getName(): item for item in tech.getVias()}


def master(name):
    if args.slvt and name.endswith(("_L", "_R")):
        name = name.rsplit("_", 1)[0] + "_SL"
    for lib in db.getLibs():
        found = lib.findMaster(name)
        if found is not None:
            return found
    raise SystemExit(f"build_case: no master {name}")


# Create the die, rows and M7 tracks
chip = odb.dbChip.create(db, tech)
block = odb.dbBlock.create(chip, "mesite_case")
block.setDefUnits(1000)
block.setDieArea(odb.Rect(*DIE))
site = master("SDFHx1_ASAP7_75t_L").getSite()
sites = (DIE[2] - 2 * MARGIN) // SITE
rows = (DIE[3] - 2 * MARGIN) // ROW
for index in range(rows):
    orient = "R0" if index % 2 == 0 else "MX"
    odb.dbRow_create(block, f"row_{index}", site, MARGIN, MARGIN + index * ROW, orient, "HORIZONTAL", sites, SITE)
block.setCoreArea(odb.Rect(MARGIN, MARGIN, MARGIN + sites * SITE, MARGIN + rows * ROW))
grid = odb.dbTrackGrid_create(block, layer["M7"])
grid.addGridPatternX(DIE[0] + M7_OFFSET, (DIE[2] - DIE[0]) // M7_STEP, M7_STEP)
grid.addGridPatternY(DIE[1] + M7_OFFSET, (DIE[3] - DIE[1]) // M7_STEP, M7_STEP)


def place(name, cell, row, x):
    inst = odb.dbInst_create(block, master(cell), name)
    inst.setOrient("R0" if row % 2 == 0 else "MX")
    inst.setLocation(MARGIN + x * SITE, MARGIN + row * ROW)
    inst.setPlacementStatus("PLACED")
    return inst


# Place the clock tree and its sinks
# Columns are in sites; SDFHx1 is 25 sites wide and BUFx4 7.
root = place("clkbuf_0_clk", "BUFx12f_ASAP7_75t_L", 10, 300)
left = place("clkbuf_1_clk", "BUFx4_ASAP7_75t_L", 40, 200)
right = place("clkbuf_2_clk", "BUFx4_ASAP7_75t_L", 40, 600)
beside_sram = place("clkbuf_3_clk", "BUFx4_ASAP7_75t_L", 155, 890)
flops = [
    place("flop_0", "SDFHx1_ASAP7_75t_L", 41, 150),
    place("flop_1", "SDFHx1_ASAP7_75t_L", 41, 250),
    place("flop_2", "SDFHx1_ASAP7_75t_L", 60, 600),
    place("flop_3", "SDFHx1_ASAP7_75t_L", 21, 700),
]
gate = place("u_gate", "ICGx1_ASAP7_75t_R", 42, 600)
ring = place("ringbuf_0", "BUFx4_ASAP7_75t_L", 20, 700)
sram = odb.dbInst_create(block, master("fakeram_256x64"), "u_sram")
sram.setOrient("R0")
sram.setLocation(50000, MARGIN)
sram.setPlacementStatus("FIRM")
place("tap_0", "TAPCELL_ASAP7_75t_L", 41, 100)

# Fill the left margin of flop_0, which is allowed
place("fill_0", "FILLERxp5_ASAP7_75t_L", 41, 149)

# Put a neighbour one site clear of flop_1, or against it
place("inv_0", "INVx2_ASAP7_75t_L", 41, 275 if args.abut else 276)


def connect(net, *pins):
    for inst, pin in pins:
        inst.findITerm(pin).connect(net)


def port(name, x):
    net = odb.dbNet_create(block, name)
    net.setSigType("CLOCK")
    bterm = odb.dbBTerm_create(net, name)
    bterm.setIoType("INPUT")
    bterm.setSigType("CLOCK")
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer["M5"], x - 12, 0, x + 12, 400)
    pin.setPlacementStatus("FIRM")
    return net


def clock_net(name):
    net = odb.dbNet_create(block, name)
    net.setSigType("CLOCK")
    return net


# Connect the clocks
clk = port("clk", 20012)
nets = {"clk": clk}
if args.no_tree:
    connect(clk, *[(flop, "CLK") for flop in flops[:2]], (gate, "CLK"), (sram, "clk"))
else:
    nets["clknet_0_clk"] = clock_net("clknet_0_clk")
    nets["clknet_1_clk"] = clock_net("clknet_1_clk")
    nets["clknet_2_clk"] = clock_net("clknet_2_clk")
    nets["clknet_3_clk"] = clock_net("clknet_3_clk")
    connect(clk, (root, "A"))
    connect(nets["clknet_0_clk"], (root, "Y"), (left, "A"), (right, "A"), (beside_sram, "A"))
    connect(nets["clknet_1_clk"], (left, "Y"), (flops[0], "CLK"), (flops[1], "CLK"))
    connect(nets["clknet_2_clk"], (right, "Y"), (gate, "CLK"))
    connect(nets["clknet_3_clk"], (beside_sram, "Y"), (sram, "clk"))
nets["gated_clk"] = clock_net("gated_clk")
connect(nets["gated_clk"], (gate, "GCLK"), (flops[2], "CLK"))
if not args.no_ring:
    nets["ring_clk"] = port("ring_clk", 44012)
    nets["ringnet_0"] = clock_net("ringnet_0")
    connect(nets["ring_clk"], (ring, "A"))
    connect(nets["ringnet_0"], (ring, "Y"), (flops[3], "CLK"))

# Connect the supplies and draw an M7 strap on a free track
for name in ("VDD", "VSS"):
    net = odb.dbNet_create(block, name)
    net.setSpecial()
    net.setSigType("POWER" if name == "VDD" else "GROUND")
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName() == name:
                iterm.connect(net)
strap = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
strap_x = DIE[0] + M7_OFFSET + 31 * M7_STEP
odb.dbSBox_create(strap, layer["M7"], strap_x - 16, DIE[1], strap_x + 16, DIE[3], "STRIPE")

# Block every reserved M7 track, as the flow does
for x in range(DIE[0] + M7_OFFSET, DIE[2], 3 * M7_STEP):
    odb.dbObstruction_create(block, layer["M7"], x - 16, DIE[1], x + 16, DIE[3])


def centre(net, inst=None):
    if inst is None:
        box = net.getBTerms()[0].getBBox()
    else:
        box = next(iterm for iterm in inst.getITerms() if iterm.getNet() == net).getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def climb(encoder, start, end):
    step = 1 if end > start else -1
    for level in range(start, end, step):
        lower = min(level, level + step)
        encoder.addTechVia(via[f"VIA{lower}{lower + 1}"])


def route(net, source, targets, top):
    # Rise from each pin to the top layer, run there and come down
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    start_x, start_y = source
    start = 5 if net.getBTerms() else 1
    for target_x, target_y in targets:
        encoder.newPath(layer[f"M{start}"], "ROUTED")
        encoder.addPoint(start_x, start_y)
        climb(encoder, start, top)
        if top == 5:
            encoder.addPoint(start_x, target_y)
            encoder.addTechVia(via["VIA56"])
            encoder.addPoint(target_x, target_y)
            encoder.addTechVia(via["VIA56"])
        else:
            encoder.addPoint(target_x, start_y)
            encoder.addPoint(target_x, target_y)
        climb(encoder, top, 1)
    encoder.end()


# Route every net
# Trunk nets, including the one that feeds only the clock gate, run on M5
# and M6 from a via stack at each pin, and leaf nets on M3. With --trunk-m3 the trunk net below the root buffer runs on M3.
if not args.unrouted:
    for name, net in nets.items():
        insts = [None] if net.getBTerms() else []
        insts += [iterm.getInst() for iterm in net.getITerms()]
        points = [centre(net, inst) for inst in insts]
        loads = [iterm.getInst().getMaster().getName() for iterm in net.getITerms() if iterm.isInputSignal()]
        leaf = any(load.startswith(("SDF", "fakeram")) for load in loads)
        top = 3 if leaf or (args.trunk_m3 and name == "clknet_0_clk") else 5
        route(net, points[0], points[1:], top)

    # Add an M7 jumper and its via on the leaf net, on a free or a reserved track
    track = 20 * 3 + (0 if args.m7_reserved else 1)
    x = DIE[0] + M7_OFFSET + track * M7_STEP
    wire = nets["clknet_1_clk" if "clknet_1_clk" in nets else "gated_clk"].getWire()
    encoder = odb.dbWireEncoder()
    encoder.append(wire)
    encoder.newPath(layer["M7"], "ROUTED")
    encoder.addPoint(x, 20000)
    encoder.addPoint(x, 24000)
    if args.m7_patch:
        encoder.addRect(-100, -50, 100, 50)
    encoder.addTechVia(via["VIA67"])
    encoder.end()

odb.write_db(db, args.output)
print(f"build_case: wrote {args.output} ({len(block.getInsts())} instances, {len(nets)} clock nets)")
