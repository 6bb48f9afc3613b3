"""Clock trunk alone before the detailed router: hide the other nets, repair the trunk, show them again."""

import argparse
import json
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_shapes import path_shapes, wire_patches  # noqa: E402

SUPPLY = ("POWER", "GROUND")
TRUNK_LAYER = "M5"
PIN_REACH_NM = 500
# Blocked strip between two split windows, and the least room left beside a pin
SPLIT_GAP_NM = 16
PIN_MARGIN_NM = 36
# Room kept open around another trunk net's shapes below M5 in the repair
HOLE_NM = 150


def log(text):
    print(f"trunk_alone: {text}", flush=True)


def is_leaf(net):
    # A leaf net drives a register's or an SRAM's clock pin, as in flow/clock_nets.tcl
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster()
        if master.isBlock() or master.getName().startswith(("SDF", "DFF")):
            return True
    return False


def trunk_nets(block):
    return [net for net in block.getNets() if net.getSigType() == "CLOCK" and not is_leaf(net)]


def routable(net):
    return net.getSigType() not in SUPPLY and net.getITermCount() + net.getBTermCount() >= 2


def hide(block, guides_path):
    # Mark every net but the trunk special, so that the router leaves it alone
    # The router reads the guides of special nets too, so they are kept in a
    # file until the trunk is routed.
    special = [net.getName() for net in block.getNets() if net.isSpecial() and net.getSigType() not in SUPPLY]
    if special:
        raise SystemExit(f"trunk_alone: {len(special)} signal nets are special already (first: {special[0]})")
    trunk = {net.getId() for net in trunk_nets(block)}
    hidden = 0
    kept = {}
    for net in block.getNets():
        if routable(net) and net.getId() not in trunk:
            if net.getWire() is not None:
                raise SystemExit(f"trunk_alone: {net.getName()} is routed before the trunk")
            guides = []
            for guide in list(net.getGuides()):
                box = guide.getBox()
                via_layer = guide.getViaLayer()
                guides.append([guide.getLayer().getName(), via_layer.getName() if via_layer else None,
                               box.xMin(), box.yMin(), box.xMax(), box.yMax(), guide.isCongested(),
                               guide.isJumper(), guide.isConnectedToTerm()])
                odb.dbGuide.destroy(guide)
            kept[net.getName()] = guides
            net.setSpecial()
            hidden += 1
    fence = add_fence(block, [net for net in block.getNets() if net.getId() in trunk])
    with open(guides_path + ".tmp", "w") as out:
        json.dump({"guides": kept, "fence": fence}, out)
    os.replace(guides_path + ".tmp", guides_path)
    log(f"{len(trunk)} trunk nets left to the router, {hidden} nets hidden, "
        f"{sum(len(guides) for guides in kept.values())} guides kept in {guides_path}")


def add_fence(block, nets):
    # Block the layers below the trunk's except within pin access
    # The rules report counts a trunk shape below M5 unless it lies within
    # 0.5 um of one of its net's pins. Blockages on M1 to M4 everywhere in the
    # core but in those windows keep the trunk's own routing to M5 and M6
    # between its pins; the windows are shared by all trunk nets, since a
    # blockage belongs to no net. The blockages live only for this routing.
    tech = block.getDb().getTech()
    top_level = tech.findLayer(TRUNK_LAYER).getRoutingLevel()
    layers = [layer for layer in tech.getLayers()
              if layer.getType() == "ROUTING" and 0 < layer.getRoutingLevel() < top_level]
    pins = []
    for net in nets:
        boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        pins += [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes]
    windows = split_windows(pins)
    rects = free_rects(block.getCoreArea(), windows)
    fence = []
    for layer in layers:
        for rect in sorted(rects):
            odb.dbObstruction.create(block, layer, *rect)
            fence.append([layer.getName(), *rect])
    log(f"fence: {len(windows)} pin windows, {len(rects)} blockages on each of "
        f"{', '.join(layer.getName() for layer in layers)}")
    return fence


def free_rects(core, opens):
    # Cut the core outside the open boxes into rectangles, band by band
    x_low, y_low, x_high, y_high = core.xMin(), core.yMin(), core.xMax(), core.yMax()
    edges = sorted({y_low, y_high} | {y for window in opens for y in (window[1], window[3])
                                      if y_low < y < y_high})
    rects = []
    running = {}
    for band_low, band_high in zip(edges, edges[1:]):
        covered = sorted((window[0], window[2]) for window in opens
                         if window[1] <= band_low and window[3] >= band_high)
        free = set()
        x = x_low
        for left, right in covered:
            if left > x:
                free.add((x, min(left, x_high)))
            x = max(x, right)
            if x >= x_high:
                break
        if x < x_high:
            free.add((x, x_high))
        free = {span for span in free if span[1] > span[0]}
        for span in list(running):
            if span not in free:
                rects.append((span[0], running.pop(span), span[1], band_low))
        for span in free:
            running.setdefault(span, band_low)
    rects += [(span[0], start, span[1], y_high) for span, start in running.items()]
    return rects


def split_windows(pins):
    # One window a pin, none touching another
    # The rules report accepts a shape only inside the window of one pin of
    # its own net. Where two pins' windows overlap (a buffer's input and
    # output, or neighbouring buffers), a shape could run from one window
    # into the other, or a net could come down in the other pin's window
    # and run along M2 to M4 to its own pin. Each pair of overlapping
    # windows is therefore cut apart halfway between the two pins, with a
    # blocked strip of SPLIT_GAP_NM between them, so that every open region
    # below the trunk's layers is part of one pin's window.
    windows = [[x0 - PIN_REACH_NM, y0 - PIN_REACH_NM, x1 + PIN_REACH_NM, y1 + PIN_REACH_NM] for x0, y0, x1, y1 in pins]
    starts = [window[0] for window in windows]
    order = sorted(range(len(pins)), key=lambda index: starts[index])
    half = SPLIT_GAP_NM // 2
    split = 0
    joined = 0
    for position, first in enumerate(order):
        for second in order[position + 1:]:
            if starts[second] >= windows[first][2] + SPLIT_GAP_NM:
                break
            a, b = windows[first], windows[second]
            if a[0] >= b[2] + SPLIT_GAP_NM or b[0] >= a[2] + SPLIT_GAP_NM \
                    or a[1] >= b[3] + SPLIT_GAP_NM or b[1] >= a[3] + SPLIT_GAP_NM:
                continue
            p, q = pins[first], pins[second]
            x_gap = max(q[0] - p[2], p[0] - q[2])
            y_gap = max(q[1] - p[3], p[1] - q[3])
            if max(x_gap, y_gap) < SPLIT_GAP_NM + 2 * PIN_MARGIN_NM:
                # Too close to split without crowding a pin: left joined
                joined += 1
                continue
            if x_gap >= y_gap:
                left, right = (a, b) if p[2] <= q[0] else (b, a)
                low_pin, high_pin = (p, q) if p[2] <= q[0] else (q, p)
                middle = (low_pin[2] + high_pin[0]) // 2
                left[2] = min(left[2], middle - half)
                right[0] = max(right[0], middle + half)
            else:
                low, high = (a, b) if p[3] <= q[1] else (b, a)
                low_pin, high_pin = (p, q) if p[3] <= q[1] else (q, p)
                middle = (low_pin[3] + high_pin[1]) // 2
                low[3] = min(low[3], middle - half)
                high[1] = max(high[1], middle + half)
            split += 1
    # Check the result: every window holds its pin and touches no other
    for index, (window, pin) in enumerate(zip(windows, pins)):
        if not (window[0] < pin[0] and window[1] < pin[1] and pin[2] < window[2] and pin[3] < window[3]):
            raise SystemExit(f"trunk_alone: the window of the pin at {pin} nm no longer holds it")
    for position, first in enumerate(order):
        for second in order[position + 1:]:
            a, b = windows[first], windows[second]
            if starts[second] >= a[2] + SPLIT_GAP_NM:
                break
            p, q = pins[first], pins[second]
            if max(q[0] - p[2], p[0] - q[2], q[1] - p[3], p[1] - q[3]) < SPLIT_GAP_NM + 2 * PIN_MARGIN_NM:
                continue
            if a[0] < b[2] + SPLIT_GAP_NM and b[0] < a[2] + SPLIT_GAP_NM \
                    and a[1] < b[3] + SPLIT_GAP_NM and b[1] < a[3] + SPLIT_GAP_NM:
                raise SystemExit(f"trunk_alone: windows {a} and {b} nm still touch")
    log(f"fence: {split} pairs of overlapping pin windows split, {joined} pairs of pins too close to split")
    return [tuple(window) for window in windows]


def remove_fence(block, fence):
    # Take away exactly the blockages that hide() added
    wanted = {tuple(entry) for entry in fence}
    removed = 0
    for obstruction in list(block.getObstructions()):
        box = obstruction.getBBox()
        key = (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if obstruction.getInstance() is None and key in wanted:
            wanted.discard(key)
            odb.dbObstruction.destroy(obstruction)
            removed += 1
    if wanted:
        raise SystemExit(f"trunk_alone: {len(wanted)} fence blockages are missing (first: {next(iter(wanted))})")
    log(f"fence: {removed} blockages removed")


def low_shapes(wire, top_level):
    # Each shape of a routed net below the trunk's layers: (routing layers, box)
    # A via counts as in the rules report, when its bottom layer lies below;
    # it keeps a hole open on each of its routing layers below.
    shapes = []
    for layer, shape in path_shapes(wire):
        box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            below = [end for end in (via.getBottomLayer(), via.getTopLayer()) if end.getRoutingLevel() < top_level]
            if via.getBottomLayer().getRoutingLevel() < top_level:
                shapes.append((below, box))
        elif layer.getRoutingLevel() < top_level:
            shapes.append(([layer], box))
    for layer, box in wire_patches(wire):
        if layer.getRoutingLevel() < top_level:
            shapes.append(([layer], box))
    return shapes


def pin_boxes(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    return [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes]


def breaching_nets(nets, top_level, step, count_path):
    # The trunk nets with a shape below M5 outside their own pins' windows
    breaching = []
    for net in nets:
        wire = net.getWire()
        if wire is None:
            raise SystemExit(f"trunk_alone: trunk net {net.getName()} is not routed")
        areas = [(x0 - PIN_REACH_NM, y0 - PIN_REACH_NM, x1 + PIN_REACH_NM, y1 + PIN_REACH_NM)
                 for x0, y0, x1, y1 in pin_boxes(net)]
        if any(not any(area[0] <= box[0] and area[1] <= box[1] and box[2] <= area[2] and box[3] <= area[3]
                       for area in areas) for _, box in low_shapes(wire, top_level)):
            breaching.append(net)
    log(f"{step}: {len(breaching)} trunk nets with shapes below {TRUNK_LAYER} outside their own pins' windows"
        + (f": {', '.join(net.getName() for net in breaching)}" if breaching else ""))
    with open(count_path + ".tmp", "w") as out:
        out.write(f"{len(breaching)}\n")
    return breaching


def repair(block, guides_path, count_path):
    # Route again, each alone in its own pin windows, the trunk nets that left them
    # With the windows shared by all trunk nets, the router can still come
    # down in another net's window (in trial D, two nets bridged two M6
    # tracks with an M4 jog there). The nets with a shape below M5 outside
    # their own pins' windows lose their wires; the fence is rebuilt to open
    # only their own pins' windows, split as in hide, and holes of HOLE_NM
    # around every other trunk net's shapes below M5, so that the kept wires
    # touch no blockage. The guides file then lists this fence in place of
    # the first, for show to remove.
    with open(guides_path) as source:
        saved = json.load(source)
    tech = block.getDb().getTech()
    top_level = tech.findLayer(TRUNK_LAYER).getRoutingLevel()
    layers = [layer for layer in tech.getLayers()
              if layer.getType() == "ROUTING" and 0 < layer.getRoutingLevel() < top_level]
    nets = trunk_nets(block)
    breaching = breaching_nets(nets, top_level, "repair", count_path)
    if breaching:
        remove_fence(block, saved["fence"])
        ids = {net.getId() for net in breaching}
        holes = {layer.getName(): [] for layer in layers}
        for net in nets:
            if net.getId() in ids:
                continue
            for below, box in low_shapes(net.getWire(), top_level):
                for layer in below:
                    holes[layer.getName()].append((box[0] - HOLE_NM, box[1] - HOLE_NM,
                                                   box[2] + HOLE_NM, box[3] + HOLE_NM))
        windows = split_windows([box for net in breaching for box in pin_boxes(net)])
        for net in breaching:
            odb.dbWire_destroy(net.getWire())
        fence = []
        for layer in layers:
            rects = free_rects(block.getCoreArea(), windows + holes[layer.getName()])
            for rect in sorted(rects):
                odb.dbObstruction.create(block, layer, *rect)
                fence.append([layer.getName(), *rect])
            log(f"repair: {layer.getName()}: {len(holes[layer.getName()])} holes, {len(rects)} blockages")
        saved["fence"] = fence
        with open(guides_path + ".tmp", "w") as out:
            json.dump(saved, out)
        os.replace(guides_path + ".tmp", guides_path)
    os.replace(count_path + ".tmp", count_path)


def show(block, guides_path):
    # Give the hidden nets back to the router with their guides
    with open(guides_path) as source:
        saved = json.load(source)
    kept = saved["guides"]
    remove_fence(block, saved["fence"])
    tech = block.getDb().getTech()
    shown = 0
    for net in block.getNets():
        if not net.isSpecial() or net.getSigType() in SUPPLY or net.getSWires():
            continue
        if net.getName() not in kept:
            raise SystemExit(f"trunk_alone: hidden net {net.getName()} has no kept guides")
        for layer, via_layer, x0, y0, x1, y1, congested, jumper, to_term in kept.pop(net.getName()):
            guide = odb.dbGuide.create(net, tech.findLayer(layer), tech.findLayer(via_layer) if via_layer else None,
                                       odb.Rect(x0, y0, x1, y1), congested)
            guide.setIsJumper(jumper)
            guide.setIsConnectedToTerm(to_term)
        net.clearSpecial()
        shown += 1
    if kept:
        raise SystemExit(f"trunk_alone: {len(kept)} nets with kept guides are not hidden (first: {next(iter(kept))})")
    log(f"{shown} hidden nets given back to the router")


def main():
    parser = argparse.ArgumentParser(description="Hide every net but the clock trunk from the router, or show them again.")
    parser.add_argument("step", choices=("hide", "repair", "show"))
    parser.add_argument("database")
    parser.add_argument("output")
    parser.add_argument("--guides", required=True, help="file that keeps the hidden nets' guides")
    parser.add_argument("--count", help="repair: file for the number of nets to route again")
    args = parser.parse_args()
    if args.step == "repair" and not args.count:
        parser.error("repair needs --count")

    log(f"reading {args.database}")
    db = odb.read_db(odb.dbDatabase.create(), args.database)
    if db is None or db.getChip() is None:
        raise SystemExit(f"trunk_alone: cannot read {args.database}")
    block = db.getChip().getBlock()
    if args.step == "repair":
        repair(block, args.guides, args.count)
    else:
        {"hide": hide, "show": show}[args.step](block, args.guides)
    odb.write_db(db, args.output + ".tmp")
    os.replace(args.output + ".tmp", args.output)
    log(f"saved {args.output}")


if __name__ == "__main__":
    main()
