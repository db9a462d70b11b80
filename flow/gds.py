#!/usr/bin/env python3
"""GDS of the block, merged from its DEF and the cells' layouts."""

import argparse
import os
import sys
from pathlib import Path

import klayout.db as kdb

# sky130A metal layers
METAL_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("gds_file", type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--macro-views", type=Path, required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    arguments = parser.parse_args()

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
    cells = kit / "libs.ref" / "sky130_fd_sc_hd"
    lef_files = [cells / "techlef" / "sky130_fd_sc_hd__nom.tlef", cells / "lef" / "sky130_fd_sc_hd.lef"]
    lef_files += [arguments.macro_views / f"{macro}.lef" for macro in arguments.macros]
    gds_files = [cells / "gds" / "sky130_fd_sc_hd.gds"]
    gds_files += [kit / "libs.ref" / "sky130_sram_macros" / "gds" / f"{macro}.gds" for macro in arguments.macros]
    layer_map = kit / "libs.tech" / "klayout" / "tech" / "sky130A.map"
    for path in [arguments.def_file, layer_map, *lef_files, *gds_files]:
        if not path.is_file():
            fail(f"cannot read {path}")

    # Read the DEF with absolute LEF paths, to avoid losing vias to a relative path
    print(f"gds: reading {arguments.def_file}")
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = str(layer_map)
    config.lef_files = [str(path.resolve()) for path in lef_files]
    config.read_lef_with_def = False
    layout = kdb.Layout()
    layout.read(str(arguments.def_file), options)
    top = layout.cell(arguments.design)
    if top is None:
        fail(f"no cell {arguments.design} in {arguments.def_file}")

    # Replace the LEF cells by the kit's layouts
    placed = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            placed.add(cell.name)
    for path in gds_files:
        print(f"gds: merging {path}")
        layout.read(str(path))
    missing = sorted(name for name in placed if layout.cell(name).is_empty())
    if missing:
        fail(f"{len(missing)} cells have no layout: {' '.join(missing[:10])}")

    # Copy the pin shapes to the drawing layers, or a parent's wires can stop short of them
    copied = 0
    for name, number in METAL_LAYERS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(pins)
        for shape in shapes.each():
            top.shapes(drawing).insert(shape)
            copied += 1
    print(f"gds: copied {copied} pin shapes to the drawing layers")

    # Write the design's tree alone
    output = kdb.Layout()
    output.dbu = layout.dbu
    output.create_cell(arguments.design).copy_tree(top)
    arguments.gds_file.parent.mkdir(parents=True, exist_ok=True)
    output.write(str(arguments.gds_file))
    print(f"gds: wrote {arguments.gds_file} with {output.cells()} cells")


if __name__ == "__main__":
    main()
