"""Clock trunk fix on the routed block: fence the trunk nets that the later routing took below M5."""

import argparse
import json
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import trunk_alone as alone  # noqa: E402

# Reach of the fenced region beyond the nets' pins
REACH_NM = 1000


def log(text):
    print(f"trunk_fix: {text}", flush=True)


def overlaps(box, region):
    return box[0] < region[2] and box[2] > region[0] and box[1] < region[3] and box[3] > region[1]


def kept_guides(net):
    # The net's global guides as trunk_alone.py show gives them back
    rows = []
    for guide in list(net.getGuides()):
        box = guide.getBox()
        via_layer = guide.getViaLayer()
        rows.append([guide.getLayer().getName(), via_layer.getName() if via_layer else None, box.xMin(),
                     box.yMin(), box.xMax(), box.yMax(), guide.isCongested(), guide.isJumper(),
                     guide.isConnectedToTerm()])
        odb.dbGuide.destroy(guide)
    return rows


def fence(block, guides_path, count_path):
    # Fence the trunk nets that left their own pins' windows, alone in their region
    # The main and ECO routing may rip up a trunk net and route it again
    # without the trunk stage's fence, and between clock gates a few tenths
    # of a micron apart it then joins the pins on M3 and M4. Such a net loses
    # its wires, and so does every other signal net with a shape below M5
    # in the region around its pins; those are hidden from the router as in
    # the trunk stage. Below M5 the region is fenced except in the net's own
    # pins' windows, split as in the trunk stage, and in holes around the
    # other trunk nets' shapes, which keep their wires, as in its repair. The
    # first routing then sees the trunk net alone there, and the second
    # routes the hidden nets once trunk_alone.py show has given them back.
    tech = block.getDb().getTech()
    top_level = tech.findLayer(alone.TRUNK_LAYER).getRoutingLevel()
    layers = [layer for layer in tech.getLayers()
              if layer.getType() == "ROUTING" and 0 < layer.getRoutingLevel() < top_level]
    trunk = alone.trunk_nets(block)
    breaching = alone.breaching_nets(trunk, top_level, "fix", count_path)
    saved = {"guides": {}, "fence": []}
    if breaching:
        core = block.getCoreArea()
        pins = [box for net in breaching for box in alone.pin_boxes(net)]
        region = (max(core.xMin(), min(box[0] for box in pins) - REACH_NM),
                  max(core.yMin(), min(box[1] for box in pins) - REACH_NM),
                  min(core.xMax(), max(box[2] for box in pins) + REACH_NM),
                  min(core.yMax(), max(box[3] for box in pins) + REACH_NM))
        breaching_ids = {net.getId() for net in breaching}
        trunk_ids = {net.getId() for net in trunk}
        holes = {layer.getName(): [] for layer in layers}
        for net in block.getNets():
            if net.getSigType() in alone.SUPPLY or net.getId() in breaching_ids or net.getWire() is None:
                continue
            inside = [(below, box) for below, box in alone.low_shapes(net.getWire(), top_level)
                      if overlaps(box, region)]
            if inside and net.getId() not in trunk_ids:
                saved["guides"][net.getName()] = kept_guides(net)
                odb.dbWire_destroy(net.getWire())
                net.setSpecial()
                continue
            for below, box in inside:
                for layer in below:
                    if layer.getName() in holes:
                        holes[layer.getName()].append((box[0] - alone.HOLE_NM, box[1] - alone.HOLE_NM,
                                                       box[2] + alone.HOLE_NM, box[3] + alone.HOLE_NM))
        for net in breaching:
            odb.dbWire_destroy(net.getWire())
        windows = alone.split_windows(pins)
        for layer in layers:
            rects = alone.free_rects(odb.Rect(*region), windows + holes[layer.getName()])
            for rect in sorted(rects):
                odb.dbObstruction.create(block, layer, *rect)
                saved["fence"].append([layer.getName(), *rect])
            log(f"{layer.getName()}: {len(holes[layer.getName()])} holes, {len(rects)} blockages")
        log(f"region ({region[0]}, {region[1]}) to ({region[2]}, {region[3]}) nm, "
            f"{len(saved['guides'])} nets hidden until the trunk nets are routed")
    with open(guides_path + ".tmp", "w") as out:
        json.dump(saved, out)
    os.replace(guides_path + ".tmp", guides_path)
    os.replace(count_path + ".tmp", count_path)


def main():
    parser = argparse.ArgumentParser(description="Fence, on the routed block, the trunk nets that left their pins' windows.")
    parser.add_argument("database")
    parser.add_argument("output")
    parser.add_argument("--guides", required=True, help="file for the hidden nets' guides and the fence")
    parser.add_argument("--count", required=True, help="file for the number of trunk nets to route again")
    args = parser.parse_args()

    log(f"reading {args.database}")
    db = odb.read_db(odb.dbDatabase.create(), args.database)
    if db is None or db.getChip() is None:
        raise SystemExit(f"trunk_fix: cannot read {args.database}")
    fence(db.getChip().getBlock(), args.guides, args.count)
    odb.write_db(db, args.output + ".tmp")
    os.replace(args.output + ".tmp", args.output)
    log(f"saved {args.output}")


if __name__ == "__main__":
    main()
