#!/usr/bin/env python3
# GDS from the final DEF

import argparse
import os
import re
import sys

import klayout.db as db

VT_FLAVORS = ["L", "R", "SL"]
MACROS = ["fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64"]

# Cells that the kit ships without layout
EMPTY_ALLOWED = re.compile(r"fakeram.*")

# Cut layers of the ASAP7 layer map
VIA_LAYERS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85, "V9": 95}


def fail(message):
    print(f"write_gds: error: {message}")
    sys.exit(1)


def def_component_count(path):
    with open(path) as def_file:
        for line in def_file:
            match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
            if match:
                return int(match.group(1))
    fail(f"{path} has no COMPONENTS section")


def def_routing_vias(path):
    # Collect the via names in the routing of NETS and SPECIALNETS
    keywords = {"RECT", "NEW", "MASK", "VIRTUAL", "DO"}
    names = set()
    in_nets = False
    with open(path) as def_file:
        for line in def_file:
            if re.match(r"\s*(SPECIALNETS|NETS)\s+\d+", line):
                in_nets = True
            elif re.match(r"\s*END\s+(SPECIALNETS|NETS)", line):
                in_nets = False
            elif in_nets and ")" in line:
                for name in re.findall(r"\)\s+([A-Za-z_][^\s;()]*)", line):
                    if name not in keywords:
                        names.add(name)
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF of the ASAP7 platform to GDS with KLayout.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="mesite_dbe")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VT_FLAVORS]
    lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in MACROS]
    gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in VT_FLAVORS]
    for path in [args.def_file] + lef_files + gds_files:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # Load the platform's technology
    # The .lyt names its LEF files relative to the DEF's folder, and a LEF
    # that is not found only costs a warning and every via of the routing.
    # The LEFs are therefore given here by absolute path.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    # Read the DEF
    print(f"write_gds: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"the DEF has no cell {args.top}")

    # Replace the LEF views by the cells' layout
    # KLayout names the vias of the DEF VIA_*, and those keep their shapes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_files:
        print(f"write_gds: reading {path}")
        layout.read(path)

    # Copy the design's tree alone
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(args.top)
    output_top.copy_tree(top)

    # Check the cells
    errors = 0
    empty_allowed = set()
    for cell in output.each_cell():
        if cell.cell_index() == output_top.cell_index():
            continue
        if cell.parent_cells() == 0:
            print(f"write_gds: error: orphan cell {cell.name}")
            errors += 1
        if cell.is_empty():
            if EMPTY_ALLOWED.fullmatch(cell.name):
                empty_allowed.add(cell.name)
            else:
                print(f"write_gds: error: cell {cell.name} has no layout")
                errors += 1
    print(f"write_gds: empty by design (the kit has no layout): {', '.join(sorted(empty_allowed)) or 'none'}")
    top_cells = [cell.name for cell in output.top_cells()]
    if top_cells != [args.top]:
        print(f"write_gds: error: top cells {top_cells}, expected {args.top} alone")
        errors += 1

    # Check the instances against the DEF
    components = def_component_count(args.def_file)
    instances = sum(1 for instance in output_top.each_inst()
                    if not output.cell(instance.cell_index).name.startswith("VIA_"))
    print(f"write_gds: {instances} cell instances, {components} components in the DEF")
    if instances != components:
        print("write_gds: error: the instance count differs from the DEF's")
        errors += 1

    # Check the vias
    # A via that the LEF reader did not find is dropped with a warning, so
    # every via that the routing names must have a cell with shapes.
    used = def_routing_vias(args.def_file)
    for name in sorted(used):
        cell = output.cell("VIA_" + name)
        if cell is None or cell.is_empty():
            print(f"write_gds: error: via {name} of the DEF's routing has no shapes")
            errors += 1
    print(f"write_gds: {len(used)} vias named in the DEF's routing")
    for name, number in VIA_LAYERS.items():
        index = output.find_layer(number, 0)
        shapes = 0
        if index is not None:
            iterator = output_top.begin_shapes_rec(index)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
        print(f"write_gds: {name} ({number}/0) {shapes} shapes")

    if errors:
        fail(f"{errors} errors, {args.gds_file} not written")

    # Write the GDS
    temporary = args.gds_file + ".tmp.gds"
    output.write(temporary)
    os.replace(temporary, args.gds_file)
    print(f"write_gds: wrote {args.gds_file}")


if __name__ == "__main__":
    main()
