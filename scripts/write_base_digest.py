#!/usr/bin/env python3
"""Digest of a final layout's placement, routing and layers, or a check of a layout against one."""

import argparse
import hashlib
import json
import os
import re
import sys
from collections import Counter, defaultdict

from compare_supply_wiring import WiringError, supply_wiring, via_definitions
from gds_layers import GdsError, LayerDigest, all_layers, kit_layers, layer_groups, layer_label, read_gds

NAME_GROUPS = 256
NET_PARTITIONS = 4
FILLER = re.compile(r"^sg13g2_(fill|decap)_\d+$")
MACRO = re.compile(r"^RM_")
SHOWN = 5
REUSED_LAYERS = "TopVia1 TopMetal1"
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DigestError(Exception):
    pass


def short(text):
    return hashlib.sha256(text.encode()).hexdigest()[:16]


def name_group(name):
    return int(hashlib.sha256(name.encode()).hexdigest()[:8], 16) % NAME_GROUPS


def read_def(path):
    if not os.path.isfile(path):
        raise DigestError(f"DEF not found: {path}")
    with open(path) as handle:
        return handle.read()


def read_placement(text, path):
    """Die, rows and every component of a DEF as (name, master, x, y, orientation)."""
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


def placement_digest(text, path):
    die, rows, components = read_placement(text, path)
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


def layer_digest(path, layer_table, reused_stems):
    base, metal, names = layer_groups(kit_layers(layer_table))
    reused = {layer: stem for layer, stem in metal.items() if stem in reused_stems}
    if sorted(reused.values()) != sorted(reused_stems):
        raise DigestError(f"the layer table has no layer {', '.join(sorted(set(reused_stems) - set(reused.values())))}")
    if not os.path.isfile(path):
        raise DigestError(f"GDS not found: {path}")
    layout, top = read_gds(path)
    layers = [key for key in all_layers(layout) if key[0] in base or key[0] in reused]
    digest = LayerDigest(layout, top, layers)
    result = {"top": top.name, "base_layers": sorted(f"{layer} {stem}" for layer, stem in base.items()),
              "layers": {}, "reused_layers": sorted(f"{layer} {stem}" for layer, stem in reused.items()),
              "reused": {}}
    for key in digest.present():
        part = "layers" if key[0] in base else "reused"
        result[part][layer_label(*key, names)] = {"shapes": digest.counts[key], "sha256": digest.layer_hash(key)[:16]}
    if not result["layers"]:
        raise DigestError(f"{path}: no shapes on any base layer")
    present = {layer for layer, _ in digest.present()}
    missing = [stem for layer, stem in sorted(reused.items()) if layer not in present]
    if missing:
        raise DigestError(f"{path}: no shapes on {', '.join(sorted(missing))}")
    return result


def def_section(text, name, path):
    found = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not found:
        raise DigestError(f"{path}: no {name} section")
    return int(found.group(1)), found.group(2)


def nondefault_rules(text):
    found = re.search(r"^\s*NONDEFAULTRULES\s+\d+\s*;(.*?)^\s*END\s+NONDEFAULTRULES\b", text, re.S | re.M)
    rules = {}
    for statement in (found.group(1).split(";") if found else []):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            rules[words[1]] = " ".join(words[2:])
    return rules


def wiring_items(words, vias, net, path):
    """Wires, vias and rectangles of one routing element, each on a line of its own.

    A wire is written with its two ends in sorted order, so that the lines do
    not depend on the order of elements and points that the writer chose.
    """
    if not words:
        raise DigestError(f"{path}: empty routing element in net {net}")
    context = [words[0]]
    position = 1
    while position < len(words) and words[position] in ("TAPER", "TAPERRULE", "STYLE"):
        take = 1 if words[position] == "TAPER" else 2
        context += words[position:position + take]
        position += take
    items = []
    last = None
    mask = ""
    virtual = False
    while position < len(words):
        word = words[position]
        prefix = " ".join(context) + (f" MASK {mask}" if mask else "")
        if word == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                raise DigestError(f"{path}: unread routing point of net {net}: ( {' '.join(values)} )")
            point = [last[axis] if value == "*" else value for axis, value in enumerate(values[:2])] + values[2:]
            if last is not None:
                ends = sorted([" ".join(last), " ".join(point)])
                items.append(f"{prefix} {'virtual' if virtual else 'wire'} ( {ends[0]} ) ( {ends[1]} )")
            last, mask, virtual = point, "", False
            position = close + 1
        elif word == "MASK":
            mask = words[position + 1]
            position += 2
        elif word == "VIRTUAL":
            virtual = True
            position += 1
        elif word == "RECT":
            close = words.index(")", position)
            if last is None:
                raise DigestError(f"{path}: RECT before a point in net {net}")
            items.append(f"{prefix} rect ( {' '.join(last)} ) ( {' '.join(words[position + 2:close])} )")
            mask = ""
            position = close + 1
        else:
            if last is None or not re.match(r"^[A-Za-z_]", word):
                raise DigestError(f"{path}: unread routing word {word} in net {net}")
            orientation = ""
            if position + 1 < len(words) and words[position + 1] in ORIENTATIONS:
                orientation = f" {words[position + 1]}"
                position += 1
            definition = f" {vias[word][1]}" if word in vias else ""
            items.append(f"{prefix} via {word}{orientation} ( {' '.join(last)} ){definition}")

            # The path goes on from the via on its other metal
            context = [f"{context[0]}>{word}"]
            mask = ""
            position += 1
    if last is not None and not items:
        items.append(f"{' '.join(context)} point ( {' '.join(last)} )")
    return items


def signal_nets(text, path):
    """Pins and wiring lines of every regular net, by name, in the DEF's order."""
    vias = via_definitions(text, path)
    rules = nondefault_rules(text)
    count, body = def_section(text, "NETS", path)
    nets = {}
    for statement in body.split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise DigestError(f"{path}: unread net: {' '.join(words[:12])}")
        net = words[1].replace("\\", "")
        pins = []
        position = 2
        while position < len(words) and words[position] in ("(", "MUSTJOIN"):
            start = position + (1 if words[position] == "MUSTJOIN" else 0)
            close = words.index(")", start)
            pins.append(" ".join(words[start + 1:close]).replace("\\", ""))
            position = close + 1
        options = []
        items = []
        while position < len(words):
            if words[position] != "+" or position + 1 == len(words):
                raise DigestError(f"{path}: unread word {words[position]} in net {net}")
            keyword = words[position + 1]
            end = position + 2
            while end < len(words) and words[end] != "+":
                end += 1
            value = words[position + 2:end]
            if keyword in ROUTING or keyword == "SHIELD":
                if keyword == "SHIELD":
                    options.append(f"SHIELD {value[0]}")
                    value = value[1:]
                element = []
                for word in value + ["NEW"]:
                    if word == "NEW":
                        items += wiring_items(element, vias, net, path)
                        element = []
                    else:
                        element.append(word)
            else:
                option = " ".join([keyword] + value)
                if keyword == "NONDEFAULTRULE":
                    option += f" = {rules.get(value[0], 'undefined')}"
                options.append(option)
            position = end
        if net in nets:
            raise DigestError(f"{path}: net {net} twice")
        nets[net] = (sorted(pins), sorted(options) + sorted(items))
    if len(nets) != count:
        raise DigestError(f"{path}: NETS says {count}, {len(nets)} read")
    return nets


def net_group(name, partition):
    return int(hashlib.sha256(f"{partition} {name}".encode()).hexdigest()[:8], 16) % NAME_GROUPS


def routing_digest(text, path):
    """Supply wiring by layer, and every signal net's pins and wiring."""
    supply_nets, wiring = supply_wiring(path)
    supply = {"nets": sorted(supply_nets), "layers": {}}
    for layer in sorted(wiring):
        lines = sorted(f"{count} {item}" for item, count in wiring[layer].items())
        supply["layers"][layer] = {"shapes": sum(wiring[layer].values()), "sha256": short("\n".join(lines))}

    nets = signal_nets(text, path)
    kinds = Counter()
    pin_lines = []
    wiring_lines = []
    net_hashes = {}
    for net, (pins, lines) in nets.items():
        for line in lines:
            kind = re.search(r" (wire|virtual|via|rect|point) ", line)
            if kind:
                kinds[kind.group(1) + "s"] += 1
        pin_hash = short(" ".join(pins))
        wiring_hash = short("\n".join(lines))
        pin_lines.append(f"{net} {pin_hash}")
        wiring_lines.append(f"{net} {wiring_hash}")
        net_hashes[net] = f"{pin_hash} {wiring_hash}"
    groups = []
    for partition in range(NET_PARTITIONS):
        members = defaultdict(list)
        for net, net_hash in net_hashes.items():
            members[net_group(net, partition)].append(f"{net} {net_hash}")
        groups.append([short("\n".join(sorted(members.get(group, []))))[:12] for group in range(NAME_GROUPS)])
    signal = {"nets": len(nets), **{kind: kinds.get(kind, 0) for kind in ("wires", "vias", "rects")},
              "pins_sha256": short("\n".join(sorted(pin_lines))),
              "wiring_sha256": short("\n".join(sorted(wiring_lines))), "groups": groups}
    return {"supply": supply, "signal": signal}, list(nets)


def compare(reference, digest, components, nets):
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

    if old_gds["reused_layers"] != new_gds["reused_layers"]:
        problems.append(f"the reused metal layers are now {', '.join(new_gds['reused_layers'])}, "
                        f"the reference took {', '.join(old_gds['reused_layers'])}")
    for label in sorted(set(old_gds["reused"]) | set(new_gds["reused"])):
        old = old_gds["reused"].get(label)
        new = new_gds["reused"].get(label)
        if old == new:
            continue
        problems.append(f"GDS layer {label}: {new['shapes'] if new else 0} shapes here, "
                        f"{old['shapes'] if old else 0} in the reference, "
                        f"{'shapes differ' if old and new else 'layer missing on one side'}")

    old_supply, new_supply = reference["routing"]["supply"], digest["routing"]["supply"]
    if old_supply["nets"] != new_supply["nets"]:
        problems.append(f"supply nets {' '.join(new_supply['nets'])}, the reference has {' '.join(old_supply['nets'])}")
    for layer in sorted(set(old_supply["layers"]) | set(new_supply["layers"])):
        old = old_supply["layers"].get(layer)
        new = new_supply["layers"].get(layer)
        if old != new:
            problems.append(f"supply wiring on {layer}: {new['shapes'] if new else 0} shapes here, "
                            f"{old['shapes'] if old else 0} in the reference, wiring differs")

    old_signal, new_signal = reference["routing"]["signal"], digest["routing"]["signal"]
    if old_signal != new_signal:
        counts = ("nets", "wires", "vias", "rects")
        parts = [f"{name} {'as in the reference' if old_signal[key] == new_signal[key] else verb}"
                 for name, key, verb in (("pins", "pins_sha256", "differ"), ("wiring", "wiring_sha256", "differs"))]
        problems.append(f"signal nets: {', '.join(parts)} ({', '.join(f'{new_signal[key]} {key}' for key in counts)} "
                        f"here, {', '.join(f'{old_signal[key]} {key}' for key in counts)} in the reference)")

        # A net that differs lies in a differing name group of every partition
        differing = [{group for group in range(NAME_GROUPS) if old_groups[group] != new_groups[group]}
                     for old_groups, new_groups in zip(old_signal["groups"], new_signal["groups"])]
        suspects = [net for net in nets
                    if all(net_group(net, partition) in groups for partition, groups in enumerate(differing))]
        listed = ", ".join(suspects[:SHOWN]) + (", ..." if len(suspects) > SHOWN else "")
        problems.append(f"signal nets that differ: at least {max(len(groups) for groups in differing)}; "
                        f"{len(suspects)} {'net here lies' if len(suspects) == 1 else 'nets here lie'} in a differing "
                        f"name group of all {NET_PARTITIONS} partitions: "
                        f"{listed or 'a net of the reference is missing here'}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("gds", help="final GDS")
    parser.add_argument("--layer-table", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--reused-layers", default=REUSED_LAYERS, help="metal layers whose masks the change reuses")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="DIGEST", help="write the digest of this layout")
    action.add_argument("--check", metavar="DIGEST", help="compare this layout with a digest")
    parser.add_argument("--source", default="", help="what the layout is, for --write")
    parser.add_argument("--command", default="", help="the command that writes the digest, for --write")
    args = parser.parse_args()

    try:
        text = read_def(args.def_file)
        placement, components = placement_digest(text, args.def_file)
        routing, nets = routing_digest(text, args.def_file)
        del text
        gds = layer_digest(args.gds, args.layer_table, args.reused_layers.split())
        reference = None
        if args.check:
            with open(args.check) as handle:
                reference = json.load(handle)
            if any(part not in reference for part in ("placement", "routing", "gds")) \
                    or "reused" not in reference["gds"]:
                raise DigestError(f"{args.check}: no placement, routing, base layer or reused layer digest")
    except (DigestError, GdsError, WiringError, OSError, ValueError) as error:
        print(f"write_base_digest: FAIL, {error}")
        return 1
    digest = {"placement": placement, "routing": routing, "gds": gds}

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
    signal = routing["signal"]
    print(f"  signal nets {signal['nets']:d}: {signal['wires']} wires, {signal['vias']} vias, {signal['rects']} rects")
    for layer, entry in routing["supply"]["layers"].items():
        print(f"  supply {layer:17s} {entry['shapes']:10d} shapes")
    for label, entry in {**gds["layers"], **gds["reused"]}.items():
        print(f"  {label:24s} {entry['shapes']:10d} shapes (flattened)")
    problems = compare(reference, digest, components, nets)
    for problem in problems:
        print(f"  error: {problem}")
    if problems:
        print(f"write_base_digest: FAIL, {len(problems)} parts differ from the digest")
        return 1
    print(f"write_base_digest: PASS, placement, routing of {signal['nets']} signal nets and "
          f"{len(routing['supply']['nets'])} supply nets, {len(gds['layers'])} base layers and "
          f"{len(gds['reused'])} reused metal layers as in the digest")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"write_base_digest: FAIL, could not run: {error!r}")
        sys.exit(1)
