#!/usr/bin/env python3
"""Copy of a GDS with one Metal1 box in its top cell reaching past the east die edge."""

import argparse
import os
import sys

import klayout.db as kdb

from check_gds_inside import InputError, die_from_def


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("output")
    where = parser.add_mutually_exclusive_group(required=True)
    where.add_argument("--die", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="die box in um")
    where.add_argument("--def", dest="def_file", help="DEF whose DIEAREA gives the die box")
    parser.add_argument("--layer", default="8/0", help="layer/datatype of the box (Metal1)")
    parser.add_argument("--past", type=float, default=1.0, help="how far the box reaches past the edge, um")
    args = parser.parse_args()

    try:
        die = tuple(args.die) if args.die else die_from_def(args.def_file)
        if not os.path.isfile(args.gds):
            raise InputError(f"GDS not found: {args.gds}")
        layer, datatype = (int(v) for v in args.layer.split("/"))
    except (InputError, ValueError) as error:
        print(f"make_gds_outside_copy: FAIL, {error}")
        return 1

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    index = layout.layer(layer, datatype)
    y = (die[1] + die[3]) / 2
    box = kdb.DBox(die[2] - 1.0, y, die[2] + args.past, y + 0.5)
    top.shapes(index).insert(box)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    layout.write(args.output)
    print(f"make_gds_outside_copy: {args.output}, {layer}/{datatype} box {box} in {top.name}, "
          f"{args.past:.3f} um past the east edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
