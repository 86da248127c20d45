#!/usr/bin/env python3
"""Compare two GDS files layer by layer: base layers must be equal, changed metal and via layers are listed."""

import argparse
import sys
import time
from collections import Counter

import klayout.db as kdb

from gds_layers import GdsError, LayerDigest, all_layers, entry_box, kit_layers, layer_groups, layer_label, read_gds

SHOWN = 3
CONFIRM_BOXES = 200


def differing(reference, layout):
    """Entries of one layer found on one side only, as (reference only, here only)."""
    old = Counter(entry[0] for entry in reference)
    new = Counter(entry[0] for entry in layout)
    removed = old - new
    added = new - old
    only_old = []
    for entry in reference:
        if removed[entry[0]]:
            removed[entry[0]] -= 1
            only_old.append(entry)
    only_new = []
    for entry in layout:
        if added[entry[0]]:
            added[entry[0]] -= 1
            only_new.append(entry)
    return only_old, only_new


def describe(layout, entry):
    _, cell_index, where = entry
    if cell_index is None:
        return f"shape {where[:80]} of the top cell"
    return f"{layout.cell(cell_index).name} at {where}"


def flat_difference(old_side, new_side, key, boxes):
    """Area of the flattened XOR of one layer inside the given boxes, in dbu squared."""
    total = 0
    for box in boxes[:CONFIRM_BOXES]:
        regions = []
        for layout, top in (old_side, new_side):
            index = layout.find_layer(*key)
            region = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec_overlapping(index, box))
            regions.append(region & kdb.Region(box))
        total += (regions[0] ^ regions[1]).area()
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="GDS of the layout before the change")
    parser.add_argument("gds", help="GDS of the changed layout")
    parser.add_argument("--layer-table", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    args = parser.parse_args()

    start = time.time()
    try:
        base, metal, names = layer_groups(kit_layers(args.layer_table))
        old_layout, old_top = read_gds(args.reference, args.top)
        new_layout, new_top = read_gds(args.gds, args.top)
    except (GdsError, OSError) as error:
        print(f"compare_gds_layers: FAIL, {error}")
        return 1
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        print(f"compare_gds_layers: FAIL, database unit {new_layout.dbu} here, {old_layout.dbu} in the reference")
        return 1
    layers = sorted(set(all_layers(old_layout)) | set(all_layers(new_layout)))
    old = LayerDigest(old_layout, old_top, layers)
    new = LayerDigest(new_layout, new_top, layers)

    print(f"compare_gds_layers: {args.gds} against {args.reference}")
    problems = []
    changed = []
    equal = {"base": 0, "metal": 0, "other": 0}
    for key in layers:
        group = "base" if key[0] in base else "metal" if key[0] in metal else "other"
        label = layer_label(*key, names)
        old_hash, new_hash = old.layer_hash(key), new.layer_hash(key)
        if old_hash is None and new_hash is None:
            continue
        if old_hash == new_hash:
            equal[group] += 1
            print(f"  {group:5s} {label:26s} {old.counts[key]:10d} shapes, equal")
            continue

        only_old, only_new = differing(old.entries.get(key, []), new.entries.get(key, []))
        counts = f"{old.counts.get(key, 0)} shapes before, {new.counts.get(key, 0)} after"
        if group == "metal":
            changed.append(label)
            print(f"  {group:5s} {label:26s} {counts}, changed (shapes or placements {len(only_old)} removed "
                  f"and {len(only_new)} added)")
            continue

        # A base or other layer: the flattened shapes decide
        boxes = [box for entry in only_old for box in [entry_box(old_layout, key, entry)] if box] + \
                [box for entry in only_new for box in [entry_box(new_layout, key, entry)] if box]
        area = None
        if len(boxes) <= CONFIRM_BOXES:
            area = flat_difference((old_layout, old_top), (new_layout, new_top), key, boxes)
            if area == 0 and boxes:
                equal[group] += 1
                print(f"  {group:5s} {label:26s} {counts}, equal when flattened (other hierarchy)")
                continue
        where = [f"before: {describe(old_layout, e)}" for e in only_old[:SHOWN]] + \
                [f"after: {describe(new_layout, e)}" for e in only_new[:SHOWN]]
        area_text = f", {area * old_layout.dbu ** 2:.3f} um2 of XOR" if area else ""
        print(f"  {group:5s} {label:26s} {counts}, DIFFERENT")
        problems.append(f"{'base layer' if group == 'base' else 'layer outside the metal stack'} {label} differs, "
                        f"shapes or placements {len(only_old)} removed and {len(only_new)} added{area_text}; "
                        f"{'; '.join(where)}")

    elapsed = time.time() - start
    print(f"  changed mask layers: {', '.join(changed) or 'none'}")
    print(f"  equal: {equal['base']} base layers, {equal['metal']} metal and via layers, {equal['other']} others")
    for problem in problems:
        print(f"  error: {problem}")
    print(f"  run time {elapsed:.0f} s")
    if problems:
        print(f"compare_gds_layers: FAIL, {len(problems)} layers outside the metal stack differ")
        return 1
    print(f"compare_gds_layers: PASS, every base layer equal, {len(changed)} metal and via layers changed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"compare_gds_layers: FAIL, could not run: {error!r}")
        sys.exit(1)
