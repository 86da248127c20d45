#!/usr/bin/env python3
"""Copy of a GDS with one instance of a cell, or one shape of a layer, moved, for the failing cases of the layer checks."""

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
    parser.add_argument("--layer", metavar="LAYER/DATATYPE",
                        help="move one shape of this layer instead, in the instance nearest --near of a cell that has it")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cells()[0]
    if args.layer:
        return move_shape(layout, top, args)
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


def move_shape(layout, top, args):
    # The shape moves in a copy of its cell that only the chosen instance
    # takes, so every other placement of that cell keeps its shapes.
    layer, datatype = (int(value) for value in args.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        print(f"make_gds_moved_copy: no layer {args.layer} in {args.gds}")
        return 1
    target = kdb.DPoint(*args.near)
    chosen = None
    for instance in top.each_inst():
        if instance.is_regular_array() or layout.cell(instance.cell_index).shapes(index).is_empty():
            continue
        distance = instance.dcplx_trans.disp.to_p().distance(target)
        if chosen is None or distance < chosen[0]:
            chosen = (distance, instance)
    if chosen is None:
        print(f"make_gds_moved_copy: no instance in {top.name} of a cell with shapes on {args.layer}")
        return 1
    instance = chosen[1]
    cell = layout.cell(instance.cell_index)
    variant = layout.create_cell(f"{cell.name}_moved")
    variant.copy_tree(cell)
    shape = next(iter(variant.shapes(index).each()))
    before = shape.dbbox().transformed(instance.dcplx_trans)
    shape.transform(kdb.DTrans(args.dx, 0.0))
    instance.cell_index = variant.cell_index()
    layout.write(args.output)
    print(f"make_gds_moved_copy: shape of {args.layer} at {before} in {cell.name} moved {args.dx:g} um east, "
          f"written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
