#!/usr/bin/env python3
"""Compare the fixed frame of two layouts: die, tracks, macros, pins, straps and LEF."""

import argparse
import hashlib
import json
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
    frame["die"] = Counter([" ".join(die.group(1).split())])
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
        # Placed by the pin placer or fixed by the pin script, the shape is the same.
        pins[re.sub(r"\+ (?:PLACED|FIXED|COVER) \(", "+ AT (", " ".join(item.split()))] += 1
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
            if layer == "Metal1" and "FOLLOWPIN" in line:
                rails[f"{net} {layer} {shape.group(2)} {' '.join(shape.group(3).split())}"] += 1
            else:
                straps[key] += 1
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
    # The antenna figures of the pins follow the wiring inside the block, which
    # any new layout changes, so they are no part of the frame.
    body = [" ".join(line.split()) for line in lines
            if line.strip() and not line.lstrip().startswith("#") and not line.lstrip().startswith("ANTENNA")]
    if not any(line.startswith("MACRO ") for line in body):
        raise CompareError(f"{path}: no MACRO")
    return Counter(body)


def difference(old, new):
    removed = old - new
    added = new - old
    return sum(removed.values()), sum(added.values()), removed, added


def rails_problems(old, new, die, edge_cut):
    """Rails must match, but for a cut of edge_cut (dbu) at a die edge."""
    pattern = re.compile(r"(\S+) Metal1 (\d+) \+ SHAPE FOLLOWPIN \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")

    def rails(counter):
        result = Counter()
        for item, count in counter.items():
            match = pattern.match(item)
            if not match:
                raise CompareError(f"unread rail: {item[:100]}")
            net, width, x0, y0, x1, y1 = match.groups()
            result[(net, width, int(y0), int(x0), int(x1))] += count
        return result

    die_x0, die_x1 = die
    old_rails = rails(old)
    new_rails = rails(new)
    expected = Counter()
    for (net, width, y, x0, x1), count in old_rails.items():
        if edge_cut and x0 == die_x0:
            x0 += edge_cut
        if edge_cut and x1 == die_x1:
            x1 -= edge_cut
        expected[(net, width, y, x0, x1)] += count
    missing = expected - new_rails
    extra = new_rails - expected
    cut = sum(count for key, count in old_rails.items() if edge_cut and (key[3] == die_x0 or key[4] == die_x1))
    return cut, [f"rail expected but missing: {key}" for key in list(missing)[:3]] + \
        [f"rail not expected: {key}" for key in list(extra)[:3]], sum(missing.values()) + sum(extra.values())


def digest(counter):
    text = "\n".join(f"{item}\t{count}" for item, count in sorted(counter.items()))
    return hashlib.sha256(text.encode()).hexdigest()


# Categories small enough to keep item by item in a frame file
LISTED = ("die", "tracks", "macros", "pins", "rails")


def write_frame(frame, path, source):
    data = {"source": source}
    for key, counter in frame.items():
        entry = {"count": sum(counter.values()), "sha256": digest(counter)}
        if key in LISTED:
            entry["items"] = sorted(counter.elements())
        data[key] = entry
    with open(path, "w") as handle:
        json.dump(data, handle, indent=1)
        handle.write("\n")


def read_frame_file(path):
    try:
        data = json.load(open(path))
    except (OSError, ValueError) as error:
        raise CompareError(f"cannot read the frame file {path}: {error}")
    frame = {}
    for key, entry in data.items():
        if key == "source":
            continue
        frame[key] = entry
    for key in ("die", "tracks", "macros", "pins", "straps", "rails"):
        if key not in frame:
            raise CompareError(f"{path} has no {key}")
    return frame


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the reference release's final DEF, or its frame file (.json)")
    parser.add_argument("def_file")
    parser.add_argument("--reference-lef", help="the reference's view LEF, when the reference is a DEF")
    parser.add_argument("--lef", help="the view LEF of the layout under test")
    parser.add_argument("--no-lef", action="store_true", help="leave the LEF out (it is then named as not compared)")
    parser.add_argument("--edge-cut", type=float, default=0.0,
                        help="um by which rails at the west and east die edges may be shorter")
    parser.add_argument("--write-frame", metavar="FILE", help="write the reference's frame to FILE and stop")
    parser.add_argument("--source", default="", help="what the reference is, for --write-frame")
    parser.add_argument("--macro-prefix", default="RM_IHPSG13_")
    args = parser.parse_args()

    try:
        if args.write_frame:
            frame = read_frame(args.reference, args.macro_prefix)
            if args.reference_lef:
                frame["lef"] = read_lef(args.reference_lef)
            write_frame(frame, args.write_frame, args.source)
            print(f"compare_base: frame of {args.reference} written to {args.write_frame}")
            return 0
        if args.reference.endswith(".json"):
            old = read_frame_file(args.reference)
        else:
            old = {key: {"count": sum(value.values()), "sha256": digest(value), "items": sorted(value.elements())}
                   for key, value in read_frame(args.reference, args.macro_prefix).items()}
            if args.reference_lef:
                lef = read_lef(args.reference_lef)
                old["lef"] = {"count": sum(lef.values()), "sha256": digest(lef), "items": sorted(lef.elements())}
        new = read_frame(args.def_file, args.macro_prefix)
        if args.lef:
            new["lef"] = read_lef(args.lef)
        if args.no_lef and "lef" in old:
            del old["lef"]
            print("  lef     not compared (--no-lef)")
        if ("lef" in old) != ("lef" in new):
            raise CompareError("give a LEF for both the reference and the layout, or for neither")
        die_numbers = [int(value) for value in re.findall(r"-?\d+", next(iter(new["die"])))]
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read(), re.M)
        if len(die_numbers) != 4 or not units:
            raise CompareError(f"{args.def_file}: no rectangular DIEAREA or no UNITS")
        edge_cut = int(round(args.edge_cut * int(units.group(1))))
    except CompareError as error:
        print(f"compare_base: FAIL, {error}")
        return 1

    problems = 0
    for key, reference in old.items():
        counter = new[key]
        if key == "rails":
            try:
                cut, lines, count = rails_problems(Counter(reference["items"]), counter,
                                                   (die_numbers[0], die_numbers[2]), edge_cut)
            except CompareError as error:
                print(f"compare_base: FAIL, {error}")
                return 1
            state = "same" if count == 0 else "DIFFERENT"
            print(f"  {key:7s} {reference['count']} items, {state}, {cut} cut back by {args.edge_cut:g} um at a die edge")
            if count:
                problems += 1
                for line in lines:
                    print(f"    {line}")
            continue
        if reference["sha256"] == digest(counter):
            print(f"  {key:7s} {reference['count']} items, same")
            continue
        problems += 1
        print(f"  {key:7s} {reference['count']} items in the reference, {sum(counter.values())} here, DIFFERENT")
        if "items" in reference:
            removed_count, added_count, removed, added = difference(Counter(reference["items"]), counter)
            for item in list(removed)[:3]:
                print(f"    reference only: {item[:160]}")
            for item in list(added)[:3]:
                print(f"    new only:       {item[:160]}")
    if problems:
        print(f"compare_base: FAIL, {problems} parts of the frame differ")
        return 1
    print("compare_base: PASS, die, tracks, macros, pins, straps, rails" + (" and LEF" if "lef" in old else "")
          + " as in the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
