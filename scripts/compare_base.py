#!/usr/bin/env python3
"""Compare the fixed frame of two layouts: die, tracks, macros, pins, straps and LEF."""

import argparse
import re
import sys
from collections import Counter


class CompareError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name}\b.*?^END {name}\b", text, re.M | re.S)
    if not match:
        raise CompareError(f"no {name} section")
    return match.group(0)


def statements(body):
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("- ")]


def read_frame(path, macro_prefix):
    try:
        text = open(path).read()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error}")
    frame = {}

    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not die:
        raise CompareError(f"{path}: no DIEAREA")
    frame["die"] = Counter([die.group(1).strip()])
    frame["tracks"] = Counter(re.findall(r"^TRACKS .*?;", text, re.M))
    if not frame["tracks"]:
        raise CompareError(f"{path}: no TRACKS")

    # Macros by name, master, status, place and orientation
    macros = Counter()
    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        if len(words) > 2 and words[2].startswith(macro_prefix):
            macros[" ".join(words[1:3]) + " " + " ".join(re.findall(r"\+ (?:FIXED|PLACED|FIRM).*", item))] += 1
    if not macros:
        raise CompareError(f"{path}: no macros of {macro_prefix}*")
    frame["macros"] = macros

    # Pins, signal and supply, each with every shape and place
    pins = Counter()
    for item in statements(section(text, "PINS")):
        pins[" ".join(item.split())] += 1
    if not pins:
        raise CompareError(f"{path}: no pins")
    frame["pins"] = pins

    # Supply wiring by layer: rails (Metal1) apart from the rest
    straps = Counter()
    rails = Counter()
    body = section(text, "SPECIALNETS")
    net = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "-":
            net = words[1]
        shape = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(.*)", line)
        if shape and net:
            layer = shape.group(1)
            key = f"{net} {layer} {shape.group(2)} {' '.join(shape.group(3).split())}"
            (rails if layer == "Metal1" else straps)[key] += 1
    if not straps:
        raise CompareError(f"{path}: no supply straps")
    frame["straps"] = straps
    frame["rails"] = rails
    return frame


def read_lef(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error}")
    body = [" ".join(line.split()) for line in lines if line.strip() and not line.lstrip().startswith("#")]
    if not any(line.startswith("MACRO ") for line in body):
        raise CompareError(f"{path}: no MACRO")
    return Counter(body)


def difference(old, new):
    removed = old - new
    added = new - old
    return sum(removed.values()), sum(added.values()), removed, added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference_def")
    parser.add_argument("def_file")
    parser.add_argument("--reference-lef")
    parser.add_argument("--lef")
    parser.add_argument("--macro-prefix", default="RM_IHPSG13_")
    args = parser.parse_args()

    try:
        old = read_frame(args.reference_def, args.macro_prefix)
        new = read_frame(args.def_file, args.macro_prefix)
        if bool(args.reference_lef) != bool(args.lef):
            raise CompareError("give both LEF files or neither")
        if args.lef:
            old["lef"] = read_lef(args.reference_lef)
            new["lef"] = read_lef(args.lef)
    except CompareError as error:
        print(f"compare_base: FAIL, {error}")
        return 1

    problems = 0
    for key in old:
        removed_count, added_count, removed, added = difference(old[key], new[key])
        total = sum(old[key].values())
        if key == "rails":
            # The rails follow the rows, which 1.1 cuts back at the die edges.
            print(f"  {key:7s} {total} shapes, {removed_count} only in the reference, {added_count} only in the new layout (information)")
            continue
        state = "same" if removed_count == added_count == 0 else "DIFFERENT"
        print(f"  {key:7s} {total} items, {state}")
        if state != "same":
            problems += 1
            for item in list(removed)[:3]:
                print(f"    reference only: {item[:160]}")
            for item in list(added)[:3]:
                print(f"    new only:       {item[:160]}")
    if problems:
        print(f"compare_base: FAIL, {problems} parts of the frame differ")
        return 1
    print("compare_base: PASS, die, tracks, macros, pins, straps" + (" and LEF" if args.lef else "") + " as in the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
