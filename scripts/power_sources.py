"""Supply feed points for sign-off."""

import math
import re
import sys

import odb

PITCH_UM = 50.0
CONFIG = "signoff/mesite_dbe.toml"


def strap_centres(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        raise SystemExit(f"power_sources: no net {net_name}")
    centres = sorted({(box.xMin() + box.xMax()) // 2 for swire in net.getSWires() for box in swire.getWires()
                      if not box.isVia() and box.getTechLayer().getName() == "M9"})
    if not centres:
        raise SystemExit(f"power_sources: {net_name} has no M9 strap")
    return centres


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/rules.odb"
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None:
        raise SystemExit(f"power_sources: cannot read {path}")
    block = db.getChip().getBlock()
    dbu = block.getDefUnits()
    core = block.getCoreArea()
    columns = math.ceil(core.dx() / dbu / PITCH_UM)
    rows = math.ceil(core.dy() / dbu / PITCH_UM)

    # Put one point a rail in each 50 um square, on the strap nearest its centre
    lines = []
    for net_name in ("VDD", "VSS"):
        centres = strap_centres(block, net_name)
        points = []
        for column in range(columns):
            target = core.xMin() + (column + 0.5) * core.dx() / columns
            x = min(centres, key=lambda centre: abs(centre - target))
            for row in range(rows):
                y = core.yMin() + (row + 0.5) * core.dy() / rows
                points.append(f'["M9", {x / dbu:.3f}, {y / dbu:.3f}]')
        lines.append(f"sources.{net_name} = [{', '.join(points)}]")
        print(f"power_sources: {net_name}, {len(points)} points")

    # Replace the points in the configuration
    with open(CONFIG) as config:
        text = config.read()
    text = re.sub(r"^sources\.(VDD|VSS) = .*\n", "", text, flags=re.MULTILINE)
    text = text.replace('[power]\nmode = "func"\n', '[power]\nmode = "func"\n' + "\n".join(lines) + "\n")
    with open(CONFIG, "w") as config:
        config.write(text)
    print(f"power_sources: wrote {CONFIG}")


main()
