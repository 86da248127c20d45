#!/usr/bin/env python3
"""IDCODE tie cell pairs of a placed or routed DEF: bank, pairs, nets and value."""

import argparse
import re
import sys

from layout_db import LayoutError, default_lefs, placed_box, read_def, read_lefs

BITS = range(1, 32)
CELLS = {"high": ("sg13g2_tiehi", "L_HI"), "low": ("sg13g2_tielo", "L_LO")}
IDCODE_CELL = re.compile(r"^u_tap[./]u_idcode[./]")


def centre(component, macro):
    x0, y0, x1, y1 = placed_box(component, macro)
    return (x0 + x1) / 2, (y0 + y1) / 2


# Buffers and hold delay cells pass a bit on unchanged, so they do not count as gates.
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate|dlyb)")


def capture_registers(design, macros, inst, depth):
    """Flops reached forward from a cell through at most depth gates."""
    found = set()
    frontier = [inst]
    seen = {inst}
    for _ in range(depth):
        following = []
        while frontier:
            name = frontier.pop()
            component = design.components[name]
            macro = macros[component.master]
            for pin, direction in macro.pins.items():
                if direction != "OUTPUT" or pin not in component.pins:
                    continue
                for load, load_pin in design.nets.get(component.pins[pin], []):
                    if load is None or load in seen or load not in design.components:
                        continue
                    seen.add(load)
                    load_macro = macros.get(design.components[load].master)
                    if load_macro is None:
                        continue
                    if "CLK" in load_macro.pins:
                        found.add((load, load_pin))
                    elif PASS_CELLS.match(design.components[load].master):
                        frontier.append(load)
                    else:
                        following.append(load)
        frontier = following
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and SRAMs)")
    parser.add_argument("--value", required=True, help="expected IDCODE, hexadecimal (0x44D45001)")
    parser.add_argument("--pair-pitch", type=float, default=2.88,
                        help="distance in um from the high cell's origin to the low cell's")
    parser.add_argument("--max-distance", type=float, default=150.0,
                        help="largest Manhattan distance in um from a connected tie to the pin it feeds")
    parser.add_argument("--capture-register", default="u_tap.dr_shift_q",
                        help="TAP register whose bit N must capture IDCODE bit N")
    parser.add_argument("--capture-depth", type=int, default=4,
                        help="gates allowed between the tie's load and the capture register, buffers and delay cells not counted")
    args = parser.parse_args()

    try:
        macros, _, _ = read_lefs(args.lef or default_lefs())
        design = read_def(args.def_file)
        expected = int(args.value, 16)
    except (LayoutError, OSError, ValueError) as error:
        print(f"check_idcode_ties: FAIL, {error}")
        return 1
    if not expected & 1:
        print(f"check_idcode_ties: FAIL, IDCODE 0x{expected:08X} has bit 0 low (IEEE 1149.1 needs it high)")
        return 1
    for master, _ in CELLS.values():
        if master not in macros:
            print(f"check_idcode_ties: FAIL, no LEF for {master}")
            return 1

    problems = []
    layout_value = 1
    fixed = 0
    loose = []
    paired = 0
    distances = []
    expected_cells = set()

    for bit in BITS:
        want = "high" if (expected >> bit) & 1 else "low"
        cells = {}
        for kind, (master, pin) in CELLS.items():
            name = f"u_tap.u_idcode.g_bit[{bit}].u_{kind}"
            expected_cells.add(name)
            component = design.components.get(name)
            if component is None:
                problems.append(f"bit {bit}: no cell {name}")
                continue
            if component.master != master:
                problems.append(f"{name}: {component.master}, expected {master}")
                continue
            cells[kind] = component
            if component.status == "FIXED":
                fixed += 1
            else:
                loose.append(f"{name} ({component.status})")
        if len(cells) != 2:
            continue
        high, low = cells["high"], cells["low"]
        if high.x is None or low.x is None:
            continue

        # Pair: one row, high cell first, fixed pitch
        pitch = low.x - high.x
        if abs(high.y - low.y) > 1e-6:
            problems.append(f"bit {bit}: pair not in one row, high cell at y = {high.y:.2f} um, "
                            f"low cell at y = {low.y:.2f} um")
        elif abs(pitch - args.pair_pitch) > 1e-6:
            problems.append(f"bit {bit}: low cell {pitch:+.2f} um from the high cell, "
                            f"expected {args.pair_pitch:+.2f} um")
        else:
            paired += 1

        # Exactly one cell connected, the one of the bit's value
        loads = {}
        for kind, component in cells.items():
            pin = CELLS[kind][1]
            net = component.pins.get(pin)
            others = [c for c in design.nets.get(net, []) if c != (component.name, pin)] if net else []
            if others:
                loads[kind] = (net, others)
        if len(loads) != 1:
            problems.append(f"bit {bit}: {len(loads)} cells of the pair connected, expected one")
            continue
        kind, (net, others) = next(iter(loads.items()))
        layout_value |= (kind == "high") << bit
        if kind != want:
            problems.append(f"bit {bit}: the {kind} cell is connected, IDCODE 0x{expected:08X} needs the {want} cell")

        # The bit's net reaches one capture pin of the TAP
        if len(others) != 1:
            names = ", ".join(f"{i or 'PIN'} {p}" for i, p in others[:4])
            problems.append(f"bit {bit}: net {net} joins {len(others)} pins beside its tie ({names}), expected one")
            continue
        inst, pin = others[0]
        load = design.components.get(inst) if inst else None
        load_macro = macros.get(load.master) if load else None
        if load_macro is None or load_macro.pins.get(pin) != "INPUT":
            problems.append(f"bit {bit}: net {net} feeds {inst or 'port'} {pin}, not a cell input")
            continue
        registers = capture_registers(design, macros, inst, args.capture_depth)
        target = f"{args.capture_register}[{bit}]"
        if not any(r == target or r.startswith(target + "$") for r, _ in registers):
            reached = ", ".join(sorted(r for r, _ in registers)[:3]) or "no flop"
            problems.append(f"bit {bit}: {inst} {pin} reaches {reached} within {args.capture_depth} gates, "
                            f"not {target}")

        # The bank beside the TAP
        tie = cells[kind]
        if load.x is None:
            problems.append(f"bit {bit}: {inst} is not placed")
            continue
        tie_x, tie_y = centre(tie, macros[tie.master])
        load_x, load_y = centre(load, load_macro)
        distance = abs(tie_x - load_x) + abs(tie_y - load_y)
        distances.append((distance, bit, inst))
        if distance > args.max_distance:
            problems.append(f"bit {bit}: tie {distance:.1f} um from {inst} {pin}, over {args.max_distance:g} um")

    if loose:
        problems.insert(0, f"{len(loose)} of 62 IDCODE tie cells not FIXED (FIRM), such as {loose[0]}")
    strays = sorted(n for n in design.components if IDCODE_CELL.match(n) and n not in expected_cells)
    if strays:
        problems.append(f"{len(strays)} cells under u_tap.u_idcode beside the 62 ties, such as {strays[0]}")

    print(f"check_idcode_ties: {args.def_file}")
    print(f"  tie cells FIXED (FIRM) {fixed} of 62, pairs in one row at {args.pair_pitch:g} um {paired} of 31")
    print(f"  IDCODE from the connected cells 0x{layout_value:08X}, expected 0x{expected:08X}")
    if distances:
        distance, bit, inst = max(distances)
        print(f"  largest distance from a connected tie to its load {distance:.1f} um (bit {bit}, {inst}), "
              f"bar {args.max_distance:g} um")
    for problem in problems[:40]:
        print(f"  error: {problem}")
    if len(problems) > 40:
        print(f"  ... and {len(problems) - 40} more")
    print(f"check_idcode_ties: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check_idcode_ties: FAIL, could not run: {error!r}")
        sys.exit(1)
