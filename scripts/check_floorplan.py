"""Floorplan and scan check."""

import math
import os
import re
import sys
import tomllib

import odb

COLUMNS = [
    ("stripe", "*stripe*", "R0"),
    ("forward transpose", "*fwd*", "MY"),
    ("spectrum", "*spec*", "R0"),
    ("inverse transpose", "*inv*", "MY"),
    ("accumulator", "*ola*", "R0"),
]
PIN_KEEPOUT_UM = 3.0
ROW_HALO_UM = 1.0
SLVT_SHARE_MAX = 0.35
SOURCE_PITCH_UM = 50.0

failures = []


def report(ok, text):
    print(f"check_floorplan: {'ok  ' if ok else 'FAIL'} {text}", flush=True)
    if not ok:
        failures.append(text)


def flow_setting(name):
    with open("flow/config.mk") as config:
        for line in config:
            match = re.match(rf"\s*export\s+{name}\s*=\s*(\S+)", line)
            if match:
                return float(match.group(1))
    raise SystemExit(f"check_floorplan: {name} is not set in flow/config.mk")


def load(path):
    if not os.path.exists(path):
        raise SystemExit(f"check_floorplan: missing {path}")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        raise SystemExit(f"check_floorplan: cannot read {path}")
    return db.getChip().getBlock()


def fnmatch_name(pattern, name):
    regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
    return re.match(regex, name, re.IGNORECASE) is not None


def um(block, value):
    return value / block.getDefUnits()


def area_um2(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


def is_physical(master):
    return re.match(r"^(TAPCELL|FILLER|DECAP)", master.getName()) is not None


def check_utilization(floorplan):
    # Compare the starting utilization and shape with the flow's settings
    target = flow_setting("CORE_UTILIZATION") / 100.0
    aspect_target = flow_setting("CORE_ASPECT")
    core = floorplan.getCoreArea()
    core_area = um(floorplan, core.dx()) * um(floorplan, core.dy())
    used = sum(area_um2(floorplan, inst.getMaster()) for inst in floorplan.getInsts()
               if not is_physical(inst.getMaster()))
    utilization = used / core_area
    aspect = core.dx() / core.dy()
    report(abs(utilization - target) <= 0.01,
           f"starting utilization {100 * utilization:.1f}% (target {100 * target:.0f}%)")
    report(abs(aspect - aspect_target) <= 0.1, f"core aspect {aspect:.2f} (target {aspect_target:.1f})")


def check_macros(block):
    # Check the columns, their orientation and order from west to east
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report(len(macros) == 22, f"{len(macros)} macros placed")
    column_x = []
    for title, pattern, orient in COLUMNS:
        members = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"
                   and fnmatch_name(pattern, inst.getName())]
        xs = {inst.getBBox().xMin() for inst in members}
        orients = {inst.getOrient() for inst in members}
        report(len(members) == 4 and len(xs) == 1,
               f"{title} column holds {len(members)} macros in {len(xs)} x positions")
        report(orients == {orient}, f"{title} column faces {'west' if orient == 'R0' else 'east'} ({sorted(orients)})")
        column_x.append(min(xs) if xs else 0)
    report(column_x == sorted(column_x), "columns run stripe, forward transpose, spectrum, inverse transpose, accumulator from west to east")
    core = block.getCoreArea()
    accumulator = [inst for inst in macros if fnmatch_name("*ola*", inst.getName())]
    report(all(inst.getBBox().xMax() == core.xMax() for inst in accumulator), "accumulator column stands on the core's east edge")

    # Check the kernel and trajectory buffers in the south-west of channel 1
    for master in ("fakeram7_64x256", "fakeram7_128x64"):
        insts = [inst for inst in macros if inst.getMaster().getName() == master]
        ok = len(insts) == 1
        if ok:
            box = insts[0].getBBox()
            ok = (insts[0].getOrient() == "MY" and box.xMin() == core.xMin()
                  and box.yMin() < core.yMin() + core.dy() // 2 and box.xMax() < column_x[0])
        report(ok, f"{master} in the south-west of channel 1, pins east")
    return macros


def keepout_box(block, inst):
    box = inst.getBBox()
    halo = int(ROW_HALO_UM * block.getDefUnits())
    pin = int(PIN_KEEPOUT_UM * block.getDefUnits())
    return (box.xMin() - pin, box.yMin() - halo, box.xMax() + pin, box.yMax() + halo)


def check_keepouts(block, macros):
    # Check that no standard cell sits in a macro's keep-out
    zones = [keepout_box(block, inst) for inst in macros]
    inside = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for zone in zones:
            if box.xMin() < zone[2] and zone[0] < box.xMax() and box.yMin() < zone[3] and zone[1] < box.yMax():
                if not master.getName().startswith("TAPCELL"):
                    inside += 1
                break
    report(inside == 0, f"{inside} standard cells inside macro keep-outs ({PIN_KEEPOUT_UM} um beside, {ROW_HALO_UM} um above and below)")


def pin_place(block, bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None
    box = boxes[0]
    die = block.getDieArea()
    if box.xMin() == die.xMin():
        edge = "west"
    elif box.xMax() == die.xMax():
        edge = "east"
    elif box.yMin() == die.yMin():
        edge = "south"
    elif box.yMax() == die.yMax():
        edge = "north"
    else:
        edge = "inside"
    return edge, box.getTechLayer().getName(), (box.xMin() + box.xMax()) // 2


def check_pins(block, macros):
    # Check each port's edge and layer
    sides = [
        ("pix_in_*", "west", "M4"),
        ("pix_out_*", "east", "M6"),
        ("traj_*", "south", "M5"),
        ("ring_*", "south", "M5"),
        ("clk", "south", "M5"),
        ("rst_n", "south", "M5"),
        ("test_mode", "south", "M5"),
        ("scan_*", "south", "M5"),
    ]
    stripe_x = min(inst.getBBox().xMin() for inst in macros if fnmatch_name("*stripe*", inst.getName()))
    spectrum_x = min(inst.getBBox().xMin() for inst in macros if fnmatch_name("*spec*", inst.getName()))
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        place = pin_place(block, bterm)
        rule = next((rule for rule in sides if fnmatch_name(rule[0], name)), None)
        if rule is None or place is None:
            wrong.append(f"{name} unplaced or without a rule")
            continue
        edge, layer, x = place
        if (edge, layer) != rule[1:]:
            wrong.append(f"{name} on {edge} {layer}")
        elif name.startswith("traj_") and x >= stripe_x:
            wrong.append(f"{name} not under channel 1")
        elif edge == "south" and not name.startswith("traj_") and not (stripe_x < x < spectrum_x):
            wrong.append(f"{name} not under channel 2")
    for text in wrong[:10]:
        print(f"check_floorplan:      {text}")
    report(not wrong, f"{len(block.getBTerms())} pins on their edges and layers ({len(wrong)} wrong)")


def clock_root(net, depth=0):
    if net is None or depth > 32:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        return None
    inst = drivers[0].getInst()
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "CLK"):
            return clock_root(iterm.getNet(), depth + 1)
    return None


def is_repeater(inst):
    return re.match(r"^(BUF|HB|INV)", inst.getMaster().getName()) is not None


def reach(net, depth=0):
    # Collect the scan inputs and ports that a net reaches through buffers and inverters
    inputs, ports = [], [bterm.getName() for bterm in net.getBTerms()]
    if depth > 16:
        return inputs, ports
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            inputs.append(iterm)
        elif is_repeater(inst):
            output = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
            if output is not None and output.getNet() is not None:
                more_inputs, more_ports = reach(output.getNet(), depth + 1)
                inputs += more_inputs
                ports += more_ports
    return inputs, ports


def check_chains(block):
    # Follow each chain from scan_in to scan_out, through the repair's buffers
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    seen = set()
    lengths = []
    for index in range(8):
        start = block.findBTerm(f"scan_in[{index}]")
        net = start.getNet() if start else None
        chain = []
        ended = False
        while net is not None:
            inputs, ports = reach(net)
            inputs = [iterm for iterm in inputs if iterm.getInst().getName() not in seen]
            if chain and f"scan_out[{index}]" in ports and not inputs:
                ended = True
                break
            if len(inputs) != 1:
                break
            inst = inputs[0].getInst()
            seen.add(inst.getName())
            chain.append(inst)
            net = inst.findITerm("QN").getNet()
        if not ended:
            report(False, f"chain {index} does not run from scan_in[{index}] to scan_out[{index}] ({len(chain)} flops found)")
            lengths.append(0)
            continue
        expected = "ring_clk" if index == 7 else "clk"
        roots = {clock_root(inst.findITerm("CLK").getNet()) for inst in chain}
        last = chain[-1].getName()
        report(roots == {expected}, f"chain {index}: {len(chain)} flops, all on {expected} ({sorted(map(str, roots))})")
        report(not fnmatch_name("*sync*stage1*", last), f"chain {index} ends on {last}, not a synchronizer's first stage")
        lengths.append(len(chain))
    report(seen == flops, f"{len(seen)} of {len(flops)} scan flops on a chain")
    core_lengths = lengths[:7]
    if min(core_lengths) > 0:
        report(max(core_lengths) - min(core_lengths) <= 1, f"chains 0 to 6 balanced ({min(core_lengths)} to {max(core_lengths)} flops)")


def check_layers(block):
    # Check the routing layers and the reserved M7 tracks
    tech = block.getDataBase().getTech()
    m7 = tech.findLayer("M7")
    grid = block.findTrackGrid(m7)
    patterns = [grid.getGridPatternX(i) for i in range(grid.getNumGridPatternsX())]
    pitch = 3 * m7.getPitch()
    first = min(origin for origin, _, _ in patterns) - m7.getPitch()
    report(len(patterns) == 2 and all(step == pitch for _, _, step in patterns),
           f"M7 track grid keeps two of every three tracks ({len(patterns)} patterns)")
    half = m7.getWidth() // 2
    blocked = {obs.getBBox().xMin() + half for obs in block.getObstructions()
               if obs.getBBox().getTechLayer().getName() == "M7"}
    die = block.getDieArea()
    reserved = set(range(first, die.xMax() + 1, pitch))
    report(reserved <= blocked, f"{len(reserved)} reserved M7 tracks blocked from x = {first / 1000:.3f} um")

    clearance = half + m7.getSpacing()

    def touches(low, high):
        track = first + pitch * (math.floor((low - clearance - first) / pitch) + 1)
        return track < high + clearance

    shapes = 0
    touching = 0
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    x = box.getViaXY()[0]
                    spans = [(x + b.xMin(), x + b.xMax()) for b in via.getBoxes() if b.getTechLayer() == m7]
                else:
                    spans = [(box.xMin(), box.xMax())] if box.getTechLayer() == m7 else []
                for low, high in spans:
                    shapes += 1
                    touching += touches(low, high)
    report(touching == 0, f"{touching} of {shapes} M7 supply shapes within {clearance / 1000:.3f} um of a reserved track")

    signal_top = tech.findRoutingLayer(block.getMaxRoutingLayer()) if block.getMaxRoutingLayer() > 0 else None
    report(signal_top is not None and signal_top.getName() == "M7",
           f"signal routing stops at {signal_top.getName() if signal_top else 'no layer set'} (M7)")


def check_padding(block):
    # Check one free site beside every padded cell
    padded = set()
    with open("build/flow/rules_session.tcl") as session:
        for line in session:
            match = re.search(r"-masters \{([^}]*)\}", line)
            if match:
                padded = set(match.group(1).split())
    report(bool(padded), f"{len(padded)} padded masters read from the rules")
    site = 54
    rows = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst.getMaster().getName()))
    violations = 0
    for cells in rows.values():
        cells.sort()
        for (left_x0, left_x1, left), (right_x0, right_x1, right) in zip(cells, cells[1:]):
            if (left in padded or right in padded) and right_x0 - left_x1 < site:
                if not left.startswith("TAPCELL") and not right.startswith("TAPCELL"):
                    violations += 1
    report(violations == 0, f"{violations} padding violations")


def check_cells(block):
    # Check the SLVT share
    cells = [inst.getMaster().getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not is_physical(inst.getMaster())]
    slvt = sum(name.endswith("_ASAP7_75t_SL") for name in cells)
    share = slvt / max(1, len(cells))
    report(share <= SLVT_SHARE_MAX, f"SLVT {100 * share:.1f}% of {len(cells)} standard cells (at most {100 * SLVT_SHARE_MAX:.0f}%)")


def check_sources(block):
    # Check that each feed point of the sign-off configuration lies on an M9 strap of its net
    with open("signoff/mesite_dbe.toml", "rb") as config:
        sources = tomllib.load(config).get("power", {}).get("sources", {})
    dbu = block.getDefUnits()
    for net_name in ("VDD", "VSS"):
        points = sources.get(net_name, [])
        net = block.findNet(net_name)
        straps = [box for swire in net.getSWires() for box in swire.getWires()
                  if not box.isVia() and box.getTechLayer().getName() == "M9"]
        off = [point for point in points if not any(
            box.xMin() <= point[1] * dbu <= box.xMax() and box.yMin() <= point[2] * dbu <= box.yMax() for box in straps)]
        core = block.getCoreArea()
        needed = math.ceil(core.dx() / dbu / SOURCE_PITCH_UM) * math.ceil(core.dy() / dbu / SOURCE_PITCH_UM)
        report(points and not off and len(points) >= needed,
               f"{net_name}: {len(points)} feed points on its M9 straps ({len(off)} off, {needed} needed)")


def main():
    arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
    legal = "--before-legalization" not in sys.argv
    path = arguments[0] if arguments else "build/flow/placed.odb"
    floorplan_path = os.path.join(os.path.dirname(path), "floorplan.odb")
    print(f"check_floorplan: reading {floorplan_path} and {path}", flush=True)
    floorplan = load(floorplan_path)
    check_utilization(floorplan)
    block = load(path)
    macros = check_macros(block)
    if legal:
        check_keepouts(block, macros)
    else:
        print("check_floorplan: note: keep-outs are not judged before legalization")
    check_pins(block, macros)
    check_chains(block)
    check_layers(block)
    if legal:
        check_padding(block)
    else:
        print("check_floorplan: note: padding is not judged before legalization")
    check_cells(block)
    check_sources(block)
    if failures:
        print(f"check_floorplan: FAILED {len(failures)} checks")
        sys.exit(1)
    print("check_floorplan: all checks passed")


main()
