#!/usr/bin/env python3
"""Supply wiring (special nets) of a changed DEF against the DEF it was made from, layer by layer."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

DEFAULT_LAYERS = "Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4"
SHOWN = 3


class WiringError(Exception):
    pass


def section(text, name, path):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not found:
        raise WiringError(f"{path}: no {name} section")
    return found.group(1)


def via_definitions(text, path):
    """Layers and normalized text of every via that the DEF defines."""
    vias = {}
    found = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS\b", text, re.S | re.M)
    if not found:
        return vias
    for statement in found.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        body = " ".join(words[2:])
        layers = re.findall(r"\+\s*RECT\s+(\S+)", body)
        generated = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if generated:
            layers += list(generated.groups())
        vias[words[1]] = (layers, body)
    return vias


def element_items(net, words, vias, path):
    """Wires and vias of one routing element: LAYER WIDTH [+ SHAPE S] [+ STYLE N] points and via names."""
    if len(words) < 2:
        raise WiringError(f"{path}: unread supply element of {net}: {' '.join(words)}")
    layer, width = words[0], words[1]
    position = 2
    options = []
    while position < len(words) and words[position] == "+":
        options.append(f"{words[position + 1]} {words[position + 2]}")
        position += 3
    points = []
    items = []
    last = [None, None]
    while position < len(words):
        word = words[position]
        if word == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            point = []
            for axis, value in enumerate(values[:2]):
                point.append(last[axis] if value == "*" else value)
            last = point[:]
            points.append(" ".join(point + values[2:]))
            position = close + 1
        elif word in ("DO", "BY", "STEP"):
            points.append(word)
            position += 1
        elif re.match(r"^-?\d+$", word):
            points.append(word)
            position += 1
        else:
            # A via counts on its cut layer and on the pads of the two metals
            definition = vias.get(word)
            if definition is None:
                raise WiringError(f"{path}: via {word} of {net} is not defined in the DEF")
            where = points[-1] if points else "?"
            for via_layer in sorted(set(definition[0])):
                items.append((via_layer, f"{net} via at ( {where} ) {word} {definition[1]}"))
            position += 1
    wire_points = [p for p in points if p not in ("DO", "BY", "STEP")]
    if len(wire_points) >= 2 or (len(wire_points) == 1 and not items):
        items.append((layer, f"{net} {layer} {width} {' '.join(options)} ( {' ) ( '.join(points)} )"))
    return items


def supply_wiring(path):
    """Special-net wiring of the power and ground nets, as a Counter per layer."""
    if not os.path.isfile(path):
        raise WiringError(f"DEF not found: {path}")
    with open(path) as handle:
        text = handle.read()
    vias = via_definitions(text, path)
    wiring = defaultdict(Counter)
    nets = []
    for statement in section(text, "SPECIALNETS", path).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise WiringError(f"{path}: unread special net: {' '.join(words[:12])}")
        net = words[1]
        use = re.search(r"\+ USE (\w+)", " ".join(words))
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        nets.append(net)
        element = None
        position = 2
        while position < len(words):
            word = words[position]
            starts = word == "NEW" or (word == "+" and position + 1 < len(words)
                                       and words[position + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"))
            if starts or (word == "+" and element is not None and position + 1 < len(words)
                          and words[position + 1] not in ("SHAPE", "STYLE")):
                if element:
                    for layer, item in element_items(net, element, vias, path):
                        wiring[layer][item] += 1
                element = None
                if starts:
                    position += 1 if word == "NEW" else 2
                    if position < len(words) and words[position - 1] == "SHIELD":
                        position += 1
                    element = []
                    continue
                # Net options (USE, SOURCE, WEIGHT ...) and their value
                position += 3 if position + 2 < len(words) and words[position + 2] != "+" else 2
                continue
            if element is not None:
                element.append(word)
            position += 1
        if element:
            for layer, item in element_items(net, element, vias, path):
                wiring[layer][item] += 1
    if not nets:
        raise WiringError(f"{path}: no power or ground special nets")
    return nets, wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF the change was made from")
    parser.add_argument("def_file", help="changed DEF")
    parser.add_argument("--layers", default=DEFAULT_LAYERS, help="routing and cut layers to compare")
    args = parser.parse_args()

    try:
        old_nets, old = supply_wiring(args.reference)
        new_nets, new = supply_wiring(args.def_file)
    except (WiringError, OSError) as error:
        print(f"compare_supply_wiring: FAIL, {error}")
        return 1

    print(f"compare_supply_wiring: {args.def_file} against {args.reference}")
    problems = []
    if sorted(old_nets) != sorted(new_nets):
        problems.append(f"supply nets {' '.join(sorted(new_nets))} here, {' '.join(sorted(old_nets))} before")
    layers = args.layers.split()
    for layer in layers:
        before, after = old.get(layer, Counter()), new.get(layer, Counter())
        missing, added = before - after, after - before
        state = "equal" if not missing and not added else "DIFFERENT"
        print(f"  {layer:8s} {sum(before.values()):7d} before, {sum(after.values()):7d} after, {state}")
        if not before:
            problems.append(f"{layer}: no supply wiring in the reference")
        if missing or added:
            examples = [f"missing: {item[:140]}" for item in list(missing)[:SHOWN]] + \
                       [f"added: {item[:140]}" for item in list(added)[:SHOWN]]
            problems.append(f"{layer}: supply shapes {sum(missing.values())} missing and {sum(added.values())} added; "
                            + "; ".join(examples))
    others = sorted((set(old) | set(new)) - set(layers))
    if others:
        print(f"  not compared here: {', '.join(others)}")
    for problem in problems:
        print(f"  error: {problem}")
    if problems:
        print(f"compare_supply_wiring: FAIL, {len(problems)} differences in the supply wiring")
        return 1
    print(f"compare_supply_wiring: PASS, {' '.join(sorted(new_nets))} wiring on {len(layers)} layers as before")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"compare_supply_wiring: FAIL, could not run: {error!r}")
        sys.exit(1)
