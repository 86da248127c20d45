#!/usr/bin/env python3
"""Placed instances of a DEF by class, with count and cell area from the LEF sizes.

Rules, applied in this order (the first that fits decides):
  spare cells: named spare_<nnn>_<kind>, the cells of the spare clusters
    for metal-only changes, whatever their master, listed by master below
    the table.
  macros: LEF class BLOCK, the SRAMs.
  physical only: fill and decap cells (the kit has no tap cells), listed apart
    and left out of the placed total.
  antenna diodes: sg13g2_antennanp, from the antenna repair and beside the
    pass-through inputs.
  hold cells: named hold<n>, as the hold-area check counts them.
  IDCODE tie pairs: tie cells under u_tap.u_idcode, two for each of the
    bits 31 to 1, one of them open.
  tie cells: every other sg13g2_tiehi and sg13g2_tielo, the tie of a lockup
    included.
  lockup latches: latches named scan_lockup_*.
  observe registers: flip-flops named u_cur_observe.parity_q*,
    u_ref_observe.parity_q* or u_pt_observe.parity_q*.
  flip-flops: every other flip-flop, scan or not.
  latches: every other latch.
  port buffers: buffers named input<n> or output<n> (the flow's port
    buffering, even where a repair later resized one or put a hold cell before
    it) and port_* (put back by the flow's scripts after the repairs).
  clock tree: clock gates (lgcp, slgcp), cells named clkbuf_*, clkload*,
    clock_leaf_* or scan_end_*, and every other buffer or inverter in the
    network of a clock port, which is a port whose buffers, inverters and
    clock gates lead to a clock pin.
  scan-enable buffers: buffers and inverters reached from the scan enable port
    through buffers and inverters.
  reset and fan-out buffers: buffers and inverters named fanout*, rebuffer*,
    split*, wire*, load_slew* or max_cap*, from the repairs of fanout, slew,
    capacitance and timing (on the reset and scan_mode nets too).
  logic: every other combinational gate, and buffers or inverters named by
    synthesis (_<n>_, clones _<n>__<n>), by the RTL (hierarchical names) or by
    the repair's remapping (remap<n>).
Buffers here include the kit's delay cells. An instance that fits none of
these, a master with no LEF or of no known family, an unplaced instance and a
missing file all make the census fail.
"""

import argparse
import json
import re
import sys
from collections import deque

from layout_db import LayoutError, default_lefs, read_def, read_lefs

# Master families of the kit
FAMILIES = [
    ("physical", re.compile(r"^sg13g2_(fill|decap)_\d+$")),
    ("diode", re.compile(r"^sg13g2_antennanp$")),
    ("tie", re.compile(r"^sg13g2_tie(hi|lo)$")),
    ("clock gate", re.compile(r"^sg13g2_s?lgcp_\d+$")),
    ("flip-flop", re.compile(r"^sg13g2_s?df\w+_\d+$")),
    ("latch", re.compile(r"^sg13g2_dl[hl]\w*_\d+$")),
    ("buffer", re.compile(r"^sg13g2_(buf|inv|dlygate4sd[123])_\d+$")),
    ("gate", re.compile(r"^sg13g2_(a\d+oi?|o\d+ai|and\d|or\d|nand\d|nand\db|nor\d|nor\db|xor2|xnor2|mux[24]"
                        r"|ebufn|einvn)_\d+$")),
]

CLOCK_PINS = {"CLK", "GATE", "GATE_N", "A_CLK", "B_CLK"}

# Table order
CLASSES = [
    ("logic", "logic"),
    ("flip-flops", "flip-flops"),
    ("latches", "latches"),
    ("clock", "clock tree"),
    ("scan-enable", "scan-enable buffers"),
    ("repair", "reset and fan-out buffers"),
    ("hold", "hold cells"),
    ("tie", "tie cells"),
    ("idcode", "IDCODE tie pairs"),
    ("port", "port buffers"),
    ("diode", "antenna diodes"),
    ("lockup", "lockup latches"),
    ("observe", "observe registers"),
    ("spare", "spare cells"),
    ("macro", "macros"),
]

NETLIST_FAMILIES = [
    ("gate", "combinational gates"),
    ("buffer", "buffers and inverters"),
    ("flip-flop", "flip-flops"),
    ("latch", "latches"),
    ("clock gate", "clock gates"),
    ("tie", "tie cells"),
    ("macro", "macros"),
]

HOLD = re.compile(r"^hold\d+$")
SPARE = re.compile(r"^spare_\d{3}_\w+$")
IDCODE = re.compile(r"^u_tap[./]u_idcode[./]")
OBSERVE = re.compile(r"^u_(cur|ref|pt)_observe\.parity_q")
PORT = re.compile(r"^(input\d+|output\d+|port_\w+)$")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clock_leaf_|scan_end_)")
REPAIR = re.compile(r"^(fanout|rebuffer|split|wire|load_slew|max_cap)\d+$")
SYNTHESIS = re.compile(r"^(_\d+_(_\d+)?|remap\d+|.*\..*)$")


class CensusError(Exception):
    pass


def family(master_name, macro):
    if macro.kind == "BLOCK":
        return "macro"
    for name, pattern in FAMILIES:
        if pattern.match(master_name):
            return name
    raise CensusError(f"unknown master {master_name}")


def outputs(macro):
    return [pin for pin, direction in macro.pins.items() if direction == "OUTPUT"]


def fanout_cells(design, macros, kinds, start_nets, through):
    """Cells reached from start_nets through the pins that through(kind, pin)
    accepts, and the number of clock pins met."""
    cells = set()
    clock_pins = 0
    queue = deque(start_nets)
    seen = set(start_nets)
    while queue:
        net = queue.popleft()
        for inst, pin in design.nets.get(net, []):
            if inst is None:
                continue
            kind = kinds[inst]
            macro = macros[design.components[inst].master]
            if macro.pins.get(pin) == "OUTPUT":
                continue
            if pin in CLOCK_PINS and kind in ("flip-flop", "latch", "clock gate", "macro"):
                clock_pins += 1
            if not through(kind, pin) or inst in cells:
                continue
            cells.add(inst)
            for out in outputs(macro):
                next_net = design.components[inst].pins.get(out)
                if next_net and next_net not in seen:
                    seen.add(next_net)
                    queue.append(next_net)
    return cells, clock_pins


def clock_network(design, macros, kinds):
    def through(kind, pin):
        return kind == "buffer" or (kind == "clock gate" and pin == "CLK")

    cells = set()
    for info in design.pins.values():
        if info["direction"] != "INPUT" or not info["net"]:
            continue
        found, clock_pins = fanout_cells(design, macros, kinds, [info["net"]], through)
        if clock_pins:
            cells |= found
    return cells


def classify(name, kind, clock_cells, scan_enable_cells):
    if SPARE.match(name):
        return "spare"
    if kind == "macro":
        return "macro"
    if kind == "physical":
        return "physical"
    if kind == "diode":
        return "diode"
    if HOLD.match(name):
        return "hold"
    if kind == "tie":
        return "idcode" if IDCODE.match(name) else "tie"
    if kind == "latch":
        return "lockup" if name.startswith("scan_lockup_") else "latches"
    if kind == "flip-flop":
        return "observe" if OBSERVE.match(name) else "flip-flops"
    if kind == "clock gate":
        return "clock"
    if kind == "buffer":
        if PORT.match(name):
            return "port"
        if CLOCK_NAME.match(name) or name in clock_cells:
            return "clock"
        if name in scan_enable_cells:
            return "scan-enable"
        if REPAIR.match(name):
            return "repair"
        if SYNTHESIS.match(name):
            return "logic"
        return None
    if kind == "gate":
        return "logic"
    return None


def census(design, macros, scan_enable):
    kinds = {}
    for name, component in design.components.items():
        macro = macros.get(component.master)
        if macro is None:
            raise CensusError(f"no LEF for {component.master} ({name})")
        kinds[name] = family(component.master, macro)
        if component.status == "UNPLACED" and kinds[name] != "physical":
            raise CensusError(f"{name} is not placed")

    for net, connections in design.nets.items():
        for inst, _ in connections:
            if inst is not None and inst not in kinds:
                raise CensusError(f"net {net} names {inst}, which is no component")

    port = design.pins.get(scan_enable)
    if port is None or not port["net"]:
        raise CensusError(f"no port {scan_enable} in the DEF")
    clock_cells = clock_network(design, macros, kinds)
    scan_enable_cells, _ = fanout_cells(design, macros, kinds, [port["net"]],
                                        lambda kind, pin: kind == "buffer")

    counts = {key: [0, 0.0] for key, _ in CLASSES + [("physical", "")]}
    spare_mix = {}
    for name, component in design.components.items():
        key = classify(name, kinds[name], clock_cells, scan_enable_cells)
        if key is None:
            raise CensusError(f"cannot classify {name} ({component.master})")
        macro = macros[component.master]
        counts[key][0] += 1
        counts[key][1] += macro.width * macro.height
        if key == "spare":
            spare_mix[component.master] = spare_mix.get(component.master, 0) + 1
    return counts, dict(sorted(spare_mix.items()))


def netlist_counts(path, macros):
    """Kit cells of a flat gate-level netlist by family."""
    try:
        handle = open(path)
    except OSError as error:
        raise CensusError(f"netlist not readable: {error}")
    counts = {}
    with handle:
        for line in handle:
            found = re.match(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\S+\s*\(", line)
            if not found:
                continue
            master = found.group(1)
            macro = macros.get(master)
            if macro is None:
                raise CensusError(f"no LEF for {master} in the netlist")
            kind = family(master, macro)
            counts[kind] = counts.get(kind, 0) + 1
    if not counts:
        raise CensusError(f"no kit cells in {path}")
    return counts


def rules_text():
    lines = __doc__.split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("Rules"))
    return "\n".join(lines[start:]).rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and SRAMs)")
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable port")
    parser.add_argument("--netlist", help="synthesized netlist, counted by master family for comparison")
    parser.add_argument("--json", help="also write the census to this file")
    args = parser.parse_args()

    try:
        macros, _, _ = read_lefs(args.lef or default_lefs())
        design = read_def(args.def_file)
        counts, spare_mix = census(design, macros, args.scan_enable)
        synthesized = netlist_counts(args.netlist, macros) if args.netlist else None
    except (LayoutError, CensusError) as error:
        print(f"cell_census: FAIL, {error}", file=sys.stderr)
        return 1

    total_count = sum(counts[key][0] for key, _ in CLASSES)
    total_area = sum(counts[key][1] for key, _ in CLASSES)
    cell_count = total_count - counts["macro"][0]
    cell_area = total_area - counts["macro"][1]

    print(f"Placed instances of {args.def_file}")
    print()
    print(f"  {'class':28s} {'count':>8s} {'area um2':>12s}")
    for key, label in CLASSES:
        print(f"  {label:28s} {counts[key][0]:8d} {counts[key][1]:12.1f}")
    print(f"  {'standard cells':28s} {cell_count:8d} {cell_area:12.1f}")
    print(f"  {'total placed':28s} {total_count:8d} {total_area:12.1f}")
    print()
    print(f"  {'physical only (apart)':28s} {counts['physical'][0]:8d} {counts['physical'][1]:12.1f}")
    print()
    if spare_mix:
        print("Spare cells by master")
        print()
        for master, count in spare_mix.items():
            print(f"  {master:28s} {count:8d}")
        print()
    if synthesized:
        print(f"Synthesized netlist {args.netlist}")
        print()
        for kind, label in NETLIST_FAMILIES:
            print(f"  {label:28s} {synthesized.get(kind, 0):8d}")
        print(f"  {'total':28s} {sum(synthesized.values()):8d}")
        print()
    print(rules_text())

    if args.json:
        result = {
            "def": args.def_file,
            "classes": {label: {"count": counts[key][0], "area_um2": round(counts[key][1], 3)}
                        for key, label in CLASSES},
            "standard_cells": {"count": cell_count, "area_um2": round(cell_area, 3)},
            "total_placed": {"count": total_count, "area_um2": round(total_area, 3)},
            "physical_only": {"count": counts["physical"][0], "area_um2": round(counts["physical"][1], 3)},
            "spare_cells_by_master": spare_mix,
            "rules": rules_text(),
        }
        if synthesized:
            result["netlist"] = {"file": args.netlist,
                                 "families": {label: synthesized.get(kind, 0) for kind, label in NETLIST_FAMILIES}}
        try:
            with open(args.json, "w") as handle:
                json.dump(result, handle, indent=2)
                handle.write("\n")
        except OSError as error:
            print(f"cell_census: FAIL, {error}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
