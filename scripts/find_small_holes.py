#!/usr/bin/env python3
# Small metal holes in a routed DEF

import argparse
import os
import sys

import klayout.db as db

# Smallest enclosed area of each routing layer in the kit's DRC rules (m1.7, m2.7, m3.7, m4.7), um2,
# by GDS layer number; the rules read the drawing datatype 20
HOLE_AREA = {"met1": (68, 0.14), "met2": (69, 0.14), "met3": (70, 0.2), "met4": (71, 0.2)}
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description="List the nets around metal holes below the kit's smallest area")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    args = parser.parse_args()

    # Read the DEF as the GDS stage does, with each wire's net as a property
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.net_property_name = "net"
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    units = 1.0 / layout.dbu
    print(f"find_small_holes: read {args.def_file}")

    # Merge each layer, keep the holes below the rule's area and name the nets that touch them
    found = 0
    for name, (number, limit) in HOLE_AREA.items():
        layer = layout.find_layer(number, DRAWING_DATATYPE)
        if layer is None:
            print(f"find_small_holes: no {name} drawing layer ({number}/{DRAWING_DATATYPE}) in the layout", file=sys.stderr)
            return 2
        region = db.Region(top.begin_shapes_rec(layer))
        region.merge()
        holes = region.holes().with_area(0, int(limit * units * units), False)
        for hole in holes.each():
            nets = set()
            shapes = top.begin_shapes_rec_touching(layer, hole.bbox().enlarged(1))
            while not shapes.at_end():
                net = shapes.shape().property("net")
                if net is not None:
                    nets.add(str(net))
                shapes.next()
            center = hole.bbox().center()
            print(f"hole {name} {hole.area() / units / units:.4f} um2 at ({center.x / units:.3f}, {center.y / units:.3f})"
                  f" nets {' '.join(sorted(nets)) or '-'}")
            found += 1
        print(f"find_small_holes: {name} {holes.count()} holes below {limit} um2")
    print(f"find_small_holes: {found} holes in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
