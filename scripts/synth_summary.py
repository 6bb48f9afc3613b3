#!/usr/bin/env python3
"""Synthesized netlist summary."""

import re
import sys
from collections import Counter

MACROS = {"fakeram_256x64": 20, "fakeram7_64x256": 1, "fakeram7_128x64": 1}
SLVT_SHARE_MAX = 0.35


def main(path):
    # Count cell instances by master
    masters = Counter()
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters[match.group(1)] += 1
    if not masters:
        sys.exit(f"synth_summary: no instances read from {path}")

    cells = sum(n for m, n in masters.items() if m.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")))
    slvt = sum(n for m, n in masters.items() if m.endswith("_ASAP7_75t_SL"))
    flops = sum(n for m, n in masters.items() if m.startswith(("DFF", "SDF")))
    print(f"synth_summary: {cells} standard cells, {flops} flops, SLVT {100.0 * slvt / cells:.1f}%")

    # Check the macros
    failed = False
    for name, expected in MACROS.items():
        print(f"synth_summary: {name} x {masters[name]}")
        if masters[name] != expected:
            print(f"synth_summary: expected {expected} x {name}")
            failed = True
    if slvt > SLVT_SHARE_MAX * cells:
        print(f"synth_summary: SLVT share is over {100 * SLVT_SHARE_MAX:.0f}%")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main(sys.argv[1])
