#!/usr/bin/env python3
"""Every layer of a GDS within the die box."""

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

SIDES = ("west", "south", "east", "north")


class InputError(Exception):
    pass


def die_from_def(path):
    """DIEAREA of a DEF in microns, read from its header."""
    if not os.path.isfile(path):
        raise InputError(f"DEF not found: {path}")
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None:
                    raise InputError(f"{path}: DIEAREA before UNITS")
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                xs = sorted({x for x, _ in points})
                ys = sorted({y for _, y in points})
                if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
                    raise InputError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                return xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units
            elif words[:1] in (["COMPONENTS"], ["NETS"]):
                break
    raise InputError(f"{path}: no DIEAREA")


def layer_names(path):
    """GDS layer and datatype to name, from a KLayout layer properties file."""
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"layer names not readable: {error}")
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source") or ""
        found = re.match(r"^(\d+)/(\d+)", source)
        if name and found:
            names[(int(found.group(1)), int(found.group(2)))] = name
    if not names:
        raise InputError(f"{path}: no layers named")
    return names


def flat_counts(layout, top):
    """Placements of every cell under the top cell, arrays included."""
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += count * instance.size()
    return placements


def outside_shapes(layout, top, layer, strip, side, edge):
    """Shapes of one layer that reach past one die edge, and their cells."""
    cells = collections.Counter()
    shapes = 0
    iterator = kdb.RecursiveShapeIterator(layout, top, layer, strip, True)
    while not iterator.at_end():
        box = iterator.shape().bbox().transformed(iterator.trans())
        past = {"west": box.left < edge, "south": box.bottom < edge,
                "east": box.right > edge, "north": box.top > edge}[side]
        if past:
            shapes += 1
            cells[iterator.cell().name] += 1
        iterator.next()
    return shapes, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    where = parser.add_mutually_exclusive_group(required=True)
    where.add_argument("--die", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="die box in um")
    where.add_argument("--def", dest="def_file", help="DEF whose DIEAREA gives the die box")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--layer-names", help="KLayout layer properties (.lyp) to name the layers")
    args = parser.parse_args()

    try:
        die = tuple(args.die) if args.die else die_from_def(args.def_file)
        names = layer_names(args.layer_names) if args.layer_names else {}
        if not os.path.isfile(args.gds):
            raise InputError(f"GDS not found: {args.gds}")
        layout = kdb.Layout()
        try:
            layout.read(args.gds)
        except RuntimeError as error:
            raise InputError(f"GDS not readable: {error}")
        if args.top:
            top = layout.cell(args.top)
            if top is None:
                raise InputError(f"no cell {args.top} in {args.gds}")
        else:
            tops = layout.top_cells()
            if len(tops) != 1:
                raise InputError(f"{len(tops)} top cells in {args.gds} ({' '.join(c.name for c in tops[:5])}), "
                                 f"name one with --top")
            top = tops[0]
    except InputError as error:
        print(f"check_gds_inside: FAIL, {error}")
        return 1

    if die[0] >= die[2] or die[1] >= die[3]:
        print(f"check_gds_inside: FAIL, empty die box {die}")
        return 1
    dbu = layout.dbu
    die_box = kdb.Box(*(int(round(value / dbu)) for value in die))
    placements = flat_counts(layout, top)

    print(f"check_gds_inside: {args.gds}, top cell {top.name}, "
          f"die ({die[0]:g}, {die[1]:g}) ({die[2]:g}, {die[3]:g}) um")
    layers = sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype))
    problems = []
    outside = set()
    checked = 0
    total = 0
    for index in layers:
        box = top.bbox_per_layer(index)
        if box.empty():
            continue
        info = layout.get_info(index)
        label = f"{info.layer}/{info.datatype}"
        if (info.layer, info.datatype) in names:
            label += f" {names[(info.layer, info.datatype)]}"
        shapes = sum(layout.cell(c).shapes(index).size() * n for c, n in placements.items())
        checked += 1
        total += shapes
        print(f"  {label:28s} {shapes:10d} shapes, box ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
              f"({box.right * dbu:.3f}, {box.top * dbu:.3f})")

        reach = {"west": die_box.left - box.left, "south": die_box.bottom - box.bottom,
                 "east": box.right - die_box.right, "north": box.top - die_box.top}
        for side in SIDES:
            if reach[side] <= 0:
                continue
            if side == "west":
                strip, edge = kdb.Box(box.left, box.bottom, die_box.left - 1, box.top), die_box.left
            elif side == "east":
                strip, edge = kdb.Box(die_box.right + 1, box.bottom, box.right, box.top), die_box.right
            elif side == "south":
                strip, edge = kdb.Box(box.left, box.bottom, box.right, die_box.bottom - 1), die_box.bottom
            else:
                strip, edge = kdb.Box(box.left, die_box.top + 1, box.right, box.top), die_box.top
            count, cells = outside_shapes(layout, top, index, strip, side, edge)
            outside.add(label)
            examples = ", ".join(f"{name} ({n})" for name, n in cells.most_common(3))
            problems.append(f"{label} reaches {reach[side] * dbu:.3f} um past the {side} edge, "
                            f"{count} shape{'' if count == 1 else 's'}, in {examples or 'no cell found'}")

    if not checked:
        problems.append(f"no shapes under {top.name}")
    for problem in problems:
        print(f"  error: {problem}")
    if problems:
        print(f"check_gds_inside: FAIL, {len(outside)} of {checked} layers reach past the die")
        return 1
    print(f"check_gds_inside: PASS, {checked} layers and {total} shapes inside the die")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check_gds_inside: FAIL, could not run: {error!r}")
        sys.exit(1)
