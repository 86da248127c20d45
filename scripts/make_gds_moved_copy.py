#!/usr/bin/env python3
"""Copy of a GDS with one instance of a cell moved, for the failing case of the layer comparison."""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--cell", default="sg13g2_inv_2", help="cell whose instance nearest --near is moved")
    parser.add_argument("--near", type=float, nargs=2, default=(1600.0, 800.0), metavar=("X", "Y"))
    parser.add_argument("--dx", type=float, default=0.48, help="move east, um")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cells()[0]
    cell = layout.cell(args.cell)
    if cell is None:
        print(f"make_gds_moved_copy: no cell {args.cell} in {args.gds}")
        return 1
    target = kdb.DPoint(*args.near)
    chosen = None
    for instance in top.each_inst():
        if instance.cell_index != cell.cell_index():
            continue
        distance = instance.dcplx_trans.disp.to_p().distance(target)
        if chosen is None or distance < chosen[0]:
            chosen = (distance, instance)
    if chosen is None:
        print(f"make_gds_moved_copy: no instance of {args.cell} in {top.name}")
        return 1
    instance = chosen[1]
    before = instance.dcplx_trans
    instance.transform(kdb.DTrans(args.dx, 0.0))
    layout.write(args.output)
    print(f"make_gds_moved_copy: {args.cell} at {before} moved {args.dx:g} um east, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
