#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell and SRAM layouts."""

import argparse
import os
import sys

import klayout.db as db

# Metal layers whose pin shapes (datatype 16) also need drawn metal (datatype 20)
PIN_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--gds", action="append", required=True, help="GDS files of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the LEF files named here, not those the technology lists, and by
    # absolute paths, because the reader takes relative ones from the DEF's folder
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"merge_gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # Find the cells that the GDS files draw
    drawn = {}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            drawn.setdefault(cell.name, path)
    print(f"merge_gds: {len(drawn)} cells in {len(args.gds)} GDS files")

    # Every placed master must have a layout
    used = set()
    for instance in top.each_inst():
        used.add(instance.cell.name)
    missing = sorted(name for name in used if name not in drawn and not name.startswith("VIA"))
    defined = set()
    for path in args.lef:
        with open(path) as lef:
            defined.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    abstract = sorted(name for name in used if name not in defined and not name.startswith("VIA"))
    if abstract:
        sys.exit(f"merge_gds: no LEF view for {' '.join(abstract[:20])}")
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")

    # Empty the abstract views and read the real layouts in their place
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in drawn:
            cell.clear()
    for path in args.gds:
        print(f"merge_gds: reading {path}")
        layout.read(path)

    # Draw the top-level pins as metal
    copied = 0
    for name, number in PIN_LAYERS.items():
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(pin).each():
            top.shapes(drawing).insert(shape)
            copied += 1
    print(f"merge_gds: {copied} pin shapes copied from datatype {PIN_DATATYPE} to {DRAWING_DATATYPE}")

    # Check that the vias came through
    vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
    if vias == 0:
        sys.exit("merge_gds: the DEF brought no via cells")
    print(f"merge_gds: {vias} via cells")

    # Keep the top and what it uses
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"merge_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
