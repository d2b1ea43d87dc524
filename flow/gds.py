#!/usr/bin/env python3
"""Stream the final DEF to GDS with the kit's cell layouts."""
import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef"]
CELL_GDS = ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]

# The SRAMs ship as abstracts with no layout, so they stay empty black boxes.
NO_LAYOUT = re.compile(r"fakeram_.*")


def macro_names(path):
    return re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M)


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args(argv)

    # The platform's technology gives the layer map, pins on datatype 251
    # and labels on 2. Its LEF path is relative to wherever it is read from,
    # so every LEF is named here by its full path.
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM_DIR, "KLayout/asap7.lyt"))
    options = technology.load_layout_options
    lefs = [os.path.join(PLATFORM_DIR, "lef", name) for name in [TECH_LEF] + CELL_LEFS]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}, dbu {layout.dbu} um")

    # Cell layouts
    libraries = []
    sources = {}
    for name in CELL_GDS:
        libraries.append(db.Layout())
        libraries[-1].read(os.path.join(PLATFORM_DIR, "gds", name))
        for cell in libraries[-1].each_cell():
            sources.setdefault(cell.name, cell)

    # Every cell of the LEFs takes its layout in place of its abstract.
    masters = {name for path in lefs[1:] for name in macro_names(path)}
    replaced, empty, missing = 0, [], []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in masters:
            continue
        cell.clear()
        if cell.name in sources:
            cell.copy_tree(sources[cell.name])
            replaced += 1
        elif NO_LAYOUT.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")
    print(f"gds: {replaced} cells from the kit's layouts, {len(empty)} without layout ({', '.join(sorted(empty))})")

    # Pins and labels of the top cell
    pins = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.shapes(index)
        if info.datatype in (2, 251) and not shapes.is_empty():
            pins[f"{info.layer}/{info.datatype}"] = shapes.size()
    print("gds: pin and label shapes by layer " + ", ".join(f"{key}: {count}" for key, count in sorted(pins.items())))
    if not any(key.endswith("/251") for key in pins) or not any(key.endswith("/2") for key in pins):
        sys.exit("gds: the top cell has no pin shapes or no labels")

    layout.write(args.gds_file)
    print(f"gds: wrote {args.gds_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
