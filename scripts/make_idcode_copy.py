#!/usr/bin/env python3
"""Copy of a DEF with two IDCODE tie faults chosen from the expected value, and the messages they must raise."""

import argparse
import re
import sys

CELL = "u_tap.u_idcode.g_bit\\[{bit}\\].u_{kind}"
PIN = {"high": "L_HI", "low": "L_LO"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--value", required=True, help="expected IDCODE, hexadecimal")
    parser.add_argument("--messages", required=True, help="file for the lines the check must print")
    parser.add_argument("--shift", type=int, default=100, help="um by which the open cell moves north")
    args = parser.parse_args()

    value = int(args.value, 16)
    ones = [bit for bit in range(1, 32) if (value >> bit) & 1]
    zeros = [bit for bit in range(1, 32) if not (value >> bit) & 1]
    if not ones or not zeros:
        print(f"make_idcode_copy: 0x{value:08X} needs a 1 and a 0 among bits 31 to 1")
        return 1

    # The lowest 1 gets its wire on the low cell; the open cell of the lowest 0
    # (its high cell) moves north and loses FIXED.
    swapped, moved = ones[0], zeros[0]
    high = CELL.format(bit=swapped, kind="high")
    low = CELL.format(bit=swapped, kind="low")
    connections = {f"( {high} L_HI )": f"( {low} L_LO )", f"( {low} L_LO )": f"( {high} L_HI )"}
    pattern = re.compile("|".join(re.escape(key) for key in connections))
    open_cell = re.compile(r"^(\s*- " + re.escape(CELL.format(bit=moved, kind="high"))
                           + r" \S+ .*?\+ )FIXED \( (-?\d+) (-?\d+) \)")
    units = 1000
    found_swap = found_move = 0
    with open(args.def_file) as source, open(args.output, "w") as target:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            changed, count = pattern.subn(lambda match: connections[match.group(0)], line)
            found_swap += count
            shifted = open_cell.match(changed)
            if shifted:
                y = int(shifted.group(3)) + args.shift * units
                changed = open_cell.sub(lambda match: f"{match.group(1)}PLACED ( {match.group(2)} {y} )", changed)
                found_move += 1
            target.write(changed)
    if found_swap != 2 or found_move != 1:
        print(f"make_idcode_copy: {found_swap} tie connections of bit {swapped} and {found_move} FIXED cells "
              f"of bit {moved} found, expected 2 and 1")
        return 1

    plain = CELL.replace("\\", "")
    with open(args.messages, "w") as handle:
        handle.write(f"1 of 62 IDCODE tie cells not FIXED (FIRM), such as {plain.format(bit=moved, kind='high')} "
                     f"(PLACED)\n")
        handle.write(f"bit {moved}: pair not in one row\n")
        handle.write(f"bit {swapped}: the low cell is connected, IDCODE 0x{value:08X} needs the high cell\n")
    print(f"make_idcode_copy: {args.output} with bit {swapped} on its low cell and the open cell of bit {moved} "
          f"moved {args.shift} um north")
    return 0


if __name__ == "__main__":
    sys.exit(main())
