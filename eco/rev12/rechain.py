"""Scan chain description of revision 1.2: the 1.1 chains with the new flops."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("description", help="chain description of the 1.1 layout")
    parser.add_argument("links", help="new flop and the element it follows, one pair a line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.description) as handle:
        description = json.load(handle)
    links = []
    with open(args.links) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                flop, before = line.split()
                links.append((flop, before))

    for flop, before in links:
        found = [(chain, index) for chain in description["chains"]
                 for index, element in enumerate(chain["elements"]) if element["name"] == before]
        if len(found) != 1:
            sys.exit(f"rechain: {before} is on {len(found)} chains, expected one")
        chain, index = found[0]
        element = chain["elements"][index]
        following = chain["elements"][index + 1] if index + 1 < len(chain["elements"]) else None
        if element["clock"] != "clk" or following is None or following["clock"] != "clk":
            sys.exit(f"rechain: {flop} must go between two flops on clk, after {before}")
        chain["elements"].insert(index + 1, {"name": flop, "kind": "flop", "clock": "clk"})
        chain["length"] += 1

    with open(args.output, "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")
    lengths = [chain["length"] for chain in description["chains"]]
    print(f"rechain: {len(links)} flops added, chains of {min(lengths)} to {max(lengths)}")


if __name__ == "__main__":
    main()
