"""Clock trunk alone before the detailed router."""

import argparse
import json
import os

import odb

SUPPLY = ("POWER", "GROUND")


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
    with open(guides_path + ".tmp", "w") as out:
        json.dump(kept, out)
    os.replace(guides_path + ".tmp", guides_path)
    log(f"{len(trunk)} trunk nets left to the router, {hidden} nets hidden, "
        f"{sum(len(guides) for guides in kept.values())} guides kept in {guides_path}")


def show(block, guides_path):
    # Give the hidden nets back to the router with their guides
    with open(guides_path) as source:
        kept = json.load(source)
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


parser = argparse.ArgumentParser(description="Hide every net but the clock trunk from the router, or show them again.")
parser.add_argument("step", choices=("hide", "show"))
parser.add_argument("database")
parser.add_argument("output")
parser.add_argument("--guides", required=True, help="file that keeps the hidden nets' guides")
args = parser.parse_args()

log(f"reading {args.database}")
db = odb.read_db(odb.dbDatabase.create(), args.database)
if db is None or db.getChip() is None:
    raise SystemExit(f"trunk_alone: cannot read {args.database}")
block = db.getChip().getBlock()
{"hide": hide, "show": show}[args.step](block, args.guides)
odb.write_db(db, args.output + ".tmp")
os.replace(args.output + ".tmp", args.output)
log(f"saved {args.output}")
