#!/usr/bin/env python3
"""Digest of a final layout's placement and base layers, or a check of a layout against one."""

import argparse
import hashlib
import json
import os
import re
import sys
from collections import Counter, defaultdict

from gds_layers import GdsError, LayerDigest, all_layers, kit_layers, layer_groups, layer_label, read_gds

NAME_GROUPS = 256
FILLER = re.compile(r"^sg13g2_(fill|decap)_\d+$")
MACRO = re.compile(r"^RM_")
SHOWN = 5


class DigestError(Exception):
    pass


def short(text):
    return hashlib.sha256(text.encode()).hexdigest()[:16]


def name_group(name):
    return int(hashlib.sha256(name.encode()).hexdigest()[:8], 16) % NAME_GROUPS


def read_placement(path):
    """Die, rows and every component of a DEF as (name, master, x, y, orientation)."""
    if not os.path.isfile(path):
        raise DigestError(f"DEF not found: {path}")
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M)
    if not die:
        raise DigestError(f"{path}: no DIEAREA")
    rows = sorted(" ".join(row.split()) for row in re.findall(r"^\s*ROW\s+.*?;", text, re.M))
    body = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not body:
        raise DigestError(f"{path}: no COMPONENTS section")
    components = []
    for statement in body.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise DigestError(f"{path}: unread component: {statement[:100]}")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        else:
            x, y, orientation = None, None, "UNPLACED"
        components.append((words[1].replace("\\", ""), words[2], x, y, orientation))
    if len(components) != int(body.group(1)):
        raise DigestError(f"{path}: COMPONENTS says {body.group(1)}, {len(components)} read")
    return " ".join(die.group(1).split()), rows, components


def part_of(master):
    if MACRO.match(master):
        return "macros"
    if FILLER.match(master):
        return "fillers"
    return "cells"


def component_line(component):
    name, master, x, y, orientation = component
    return f"{name} {master} {x} {y} {orientation}"


def placement_digest(path):
    die, rows, components = read_placement(path)
    parts = defaultdict(list)
    by_y = defaultdict(list)
    by_name = defaultdict(list)
    for component in components:
        line = component_line(component)
        parts[part_of(component[1])].append(line)
        by_y[str(component[3])].append(line)
        by_name[name_group(component[0])].append(line)
    digest = {"die": die, "rows": {"count": len(rows), "sha256": short("\n".join(rows))}}
    for part in ("macros", "cells", "fillers"):
        lines = sorted(parts.get(part, []))
        digest[part] = {"count": len(lines), "sha256": short("\n".join(lines))}
    digest["by_y"] = {y: short("\n".join(sorted(lines))) for y, lines in sorted(by_y.items(), key=lambda i: i[0])}
    digest["by_name"] = [short("\n".join(sorted(by_name.get(group, [])))) for group in range(NAME_GROUPS)]
    return digest, components


def layer_digest(path, layer_table):
    base, _, names = layer_groups(kit_layers(layer_table))
    if not os.path.isfile(path):
        raise DigestError(f"GDS not found: {path}")
    layout, top = read_gds(path)
    layers = [key for key in all_layers(layout) if key[0] in base]
    digest = LayerDigest(layout, top, layers)
    result = {"top": top.name, "base_layers": sorted(f"{layer} {stem}" for layer, stem in base.items()),
              "layers": {}}
    for key in digest.present():
        result["layers"][layer_label(*key, names)] = {"shapes": digest.counts[key], "sha256": digest.layer_hash(key)[:16]}
    if not result["layers"]:
        raise DigestError(f"{path}: no shapes on any base layer")
    return result


def compare(reference, digest, components):
    """Lines naming each part that differs."""
    problems = []
    placement = reference["placement"]
    here = digest["placement"]
    if placement["die"] != here["die"]:
        problems.append(f"die {here['die']}, the reference has {placement['die']}")
    for part in ("rows", "macros", "cells", "fillers"):
        old, new = placement[part], here[part]
        if old != new:
            problems.append(f"{part}: {new['count']} here, {old['count']} in the reference, placement differs")

    # Components that can differ: in a name group and a placement row that differ
    rows = {y for y in set(placement["by_y"]) | set(here["by_y"])
            if placement["by_y"].get(y) != here["by_y"].get(y)}
    groups = {g for g in range(NAME_GROUPS) if placement["by_name"][g] != here["by_name"][g]}
    if rows or groups:
        suspects = [c for c in components if name_group(c[0]) in groups and str(c[3]) in rows]
        by_part = Counter(part_of(c[1]) for c in suspects)
        listed = ", ".join(f"{c[0]} ({c[1]} at {c[2]} {c[3]} {c[4]})" for c in suspects[:SHOWN])
        problems.append(f"components: {len(rows)} placement rows and {len(groups)} of {NAME_GROUPS} name groups "
                        f"differ; {len(suspects)} components here lie in both "
                        f"({', '.join(f'{n} {p}' for p, n in sorted(by_part.items())) or 'none'}): "
                        f"{listed or 'a component of the reference is missing here'}")

    old_gds, new_gds = reference["gds"], digest["gds"]
    if old_gds["base_layers"] != new_gds["base_layers"]:
        problems.append(f"the kit's base layers are now {', '.join(new_gds['base_layers'])}, "
                        f"the reference took {', '.join(old_gds['base_layers'])}")
    for label in sorted(set(old_gds["layers"]) | set(new_gds["layers"])):
        old = old_gds["layers"].get(label)
        new = new_gds["layers"].get(label)
        if old == new:
            continue
        problems.append(f"GDS layer {label}: {new['shapes'] if new else 0} shapes here, "
                        f"{old['shapes'] if old else 0} in the reference, "
                        f"{'shapes differ' if old and new else 'layer missing on one side'}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("gds", help="final GDS")
    parser.add_argument("--layer-table", required=True, help="the kit's KLayout layer properties (.lyp)")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="DIGEST", help="write the digest of this layout")
    action.add_argument("--check", metavar="DIGEST", help="compare this layout with a digest")
    parser.add_argument("--source", default="", help="what the layout is, for --write")
    parser.add_argument("--command", default="", help="the command that writes the digest, for --write")
    args = parser.parse_args()

    try:
        placement, components = placement_digest(args.def_file)
        gds = layer_digest(args.gds, args.layer_table)
        reference = None
        if args.check:
            with open(args.check) as handle:
                reference = json.load(handle)
            if "placement" not in reference or "gds" not in reference:
                raise DigestError(f"{args.check}: no placement or gds digest")
    except (DigestError, GdsError, OSError, ValueError) as error:
        print(f"write_base_digest: FAIL, {error}")
        return 1
    digest = {"placement": placement, "gds": gds}

    if args.write:
        header = {"generated": "generated by scripts/write_base_digest.py, not edited by hand",
                  "command": args.command, "source": args.source}
        with open(args.write, "w") as handle:
            json.dump({**header, **digest}, handle, indent=1)
            handle.write("\n")
        print(f"write_base_digest: {args.write} written from {args.def_file} and {args.gds}")
        return 0

    print(f"write_base_digest: {args.def_file} and {args.gds} against {args.check} ({reference.get('source', '')})")
    for part in ("macros", "cells", "fillers"):
        print(f"  {part:8s} {placement[part]['count']:7d} placed")
    for label, entry in gds["layers"].items():
        print(f"  {label:24s} {entry['shapes']:10d} shapes (flattened)")
    problems = compare(reference, digest, components)
    for problem in problems:
        print(f"  error: {problem}")
    if problems:
        print(f"write_base_digest: FAIL, {len(problems)} parts differ from the digest")
        return 1
    print(f"write_base_digest: PASS, placement and {len(gds['layers'])} base layers as in the digest")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"write_base_digest: FAIL, could not run: {error!r}")
        sys.exit(1)
