#!/usr/bin/env python3
"""Scan chain check on a placed or routed DEF."""

import argparse
import json
import re
import sys

from check_spares import SPARE_USE, read_spare_use
from layout_db import LayoutError, default_lefs, plain, read_def, read_lefs

PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
LOCKUP = "sg13g2_dllrq_1"
TIE_HIGH = re.compile(r"^sg13g2_tiehi")
SPARE = re.compile(r"^(spare_\d{3})_")


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.drivers = {}
        self.loads = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                if inst is None:
                    port = design.pins.get(pin, {})
                    output = port.get("direction") == "INPUT"
                else:
                    master = macros.get(design.components[inst].master)
                    direction = master.pins.get(pin, "INPUT") if master else "INPUT"
                    output = direction == "OUTPUT"
                if output:
                    self.drivers.setdefault(net, []).append((inst, pin))
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.design.components[inst].master

    def net(self, inst, pin):
        return self.design.components[inst].pins.get(pin)

    def driver(self, net):
        found = self.drivers.get(net, [])
        return found[0] if len(found) == 1 else (None, None)

    def source(self, net):
        """First driver upstream of buffers and inverters, with the inversion."""
        invert = 0
        for _ in range(64):
            inst, pin = self.driver(net)
            if inst is None:
                return pin, net, invert
            master = self.master(inst)
            if PASS_THROUGH.match(master) or INVERTER.match(master):
                invert ^= bool(INVERTER.match(master))
                net = self.net(inst, "A")
                continue
            return inst, pin, invert
        return None, None, invert

    def clock(self, inst):
        net = self.net(inst, "CLK") or self.net(inst, "GATE_N")
        invert = 0
        for _ in range(64):
            if net is None:
                return None
            source, pin, flip = self.source(net)
            invert ^= flip
            if source is None:
                return None
            if source in self.design.pins:
                return source + ("/fall" if invert else "")
            if CLOCK_GATE.match(self.master(source)):
                net = self.net(source, "CLK")
                continue
            return None
        return None

    def centre(self, inst):
        component = self.design.components[inst]
        macro = self.macros.get(component.master)
        if component.x is None or macro is None:
            return None
        return (component.x + macro.width / 2, component.y + macro.height / 2)


def scan_sinks(netlist, net):
    """Scan inputs reached from a net through buffers: (kind, inst or port, inversion)."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, invert = stack.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for inst, pin in netlist.loads.get(current, []):
            if inst is None:
                if pin.startswith("scan_out"):
                    found.append(("port", pin, invert))
                continue
            master = netlist.master(inst)
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", inst, invert))
            elif master == LOCKUP and pin == "D":
                found.append(("lockup", inst, invert))
            elif PASS_THROUGH.match(master) or INVERTER.match(master):
                output = "Y" if INVERTER.match(master) else "X"
                stack.append((netlist.net(inst, output), invert ^ bool(INVERTER.match(master))))
    return found


def sync_first_stage(netlist, inst):
    found = re.match(r"^(.*u_sync_[^./]*)[./]", inst)
    if not found:
        return False
    source, _, _ = netlist.source(netlist.net(inst, "D"))
    return not (source and source.startswith(found.group(1) + "."))


def trace_chain(netlist, index, problems):
    port = f"scan_in[{index}]"
    if port not in netlist.design.pins:
        problems.append(f"{port}: no such port")
        return None
    elements = []
    net = netlist.design.pins[port]["net"]
    seen = set()
    while True:
        sinks = scan_sinks(netlist, net)
        if len(sinks) != 1:
            where = elements[-1]["name"] if elements else port
            names = ", ".join(s[1] for s in sinks[:4]) or "nothing"
            problems.append(f"chain {index}: {where} feeds {len(sinks)} scan inputs ({names})")
            return None
        kind, name, invert = sinks[0]
        if kind == "port":
            if name != f"scan_out[{index}]":
                problems.append(f"chain {index}: ends on {name}")
            return elements
        if name in seen:
            problems.append(f"chain {index}: loops back to {name}")
            return None
        seen.add(name)
        elements.append({"name": name, "kind": kind, "clock": netlist.clock(name), "invert": invert})
        net = netlist.net(name, "Q")


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and SRAMs)")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--balance", type=float, default=0.02, help="allowed spread around the mean length")
    parser.add_argument("--hop", type=float, default=200.0, help="longest hop in um")
    parser.add_argument("--keep-out", default=r"^u_tap[./]", help="instances that keep plain flops")
    parser.add_argument("--scan-enable-fanout", type=int, default=8,
                        help="largest fanout of a net in the scan_en tree")
    parser.add_argument("--description", help="chain description written by the stitching, compared when given")
    parser.add_argument("--spare-use", default=SPARE_USE, help="list of spare cells in use (default: flow/spare_use.txt)")
    args = parser.parse_args()

    try:
        macros, _, _ = read_lefs(args.lef or default_lefs())
        design = read_def(args.def_file)
        used = read_spare_use(args.spare_use)
    except (LayoutError, OSError) as error:
        print(f"check_scan: FAIL, {error}")
        return 1
    netlist = Netlist(design, macros)
    problems = []
    keep_out = re.compile(args.keep_out)

    scan_flops = set()
    spare_flops = set()
    used_flops = set()
    for name, component in design.components.items():
        if keep_out.search(name):
            continue
        if SCAN_FLOP.match(component.master) and SPARE.match(name) and name in used:
            used_flops.add(name)
        elif SCAN_FLOP.match(component.master) and SPARE.match(name):
            spare_flops.add(name)
        elif SCAN_FLOP.match(component.master):
            scan_flops.add(name)
        elif PLAIN_FLOP.match(component.master):
            problems.append(f"{name}: {component.master} is not a scan flop")
    if not scan_flops:
        problems.append("no scan flops in the design")
    missing = sorted(name for name in used if name not in design.components)
    if missing:
        problems.append(f"{len(missing)} cells of {args.spare_use} not in the design, such as {missing[0]}")

    # Spare flops not in use stay off the chains, with scan and clock pins on their cluster's tie net
    for name in sorted(spare_flops):
        tie_net = SPARE.match(name).group(1) + "_tie_lo"
        for pin in ("SCD", "SCE", "CLK"):
            net = netlist.net(name, pin)
            if net != tie_net:
                problems.append(f"spare flop {name}: {pin} is on {net or 'no net'}, not on {tie_net}")

    # Chains
    chains = {}
    for index in range(args.chains):
        elements = trace_chain(netlist, index, problems)
        if elements is not None:
            chains[index] = elements
    extra = [p for p in design.pins if p.startswith("scan_in[")
             and int(p[8:-1]) >= args.chains]
    if extra:
        problems.append(f"{len(extra)} scan inputs beyond the {args.chains} chains")

    # Membership
    owner = {}
    for index, elements in chains.items():
        for element in elements:
            if element["name"] in spare_flops:
                problems.append(f"chain {index}: spare flop {element['name']} is on the chain")
            if element["kind"] == "flop":
                if element["name"] in owner:
                    problems.append(f"{element['name']} is in chains {owner[element['name']]} and {index}")
                owner[element["name"]] = index
            if element["invert"]:
                problems.append(f"chain {index}: scan data reaches {element['name']} inverted")
    missing = sorted(scan_flops - set(owner))
    if missing and len(chains) == args.chains:
        problems.append(f"{len(missing)} scan flops in no chain, such as {missing[0]}")

    # Balance
    lengths = {index: sum(e["kind"] == "flop" and e["name"] not in spare_flops for e in elements)
               for index, elements in chains.items()}
    if lengths:
        mean = sum(lengths.values()) / len(lengths)
        for index, length in sorted(lengths.items()):
            if abs(length - mean) > args.balance * mean:
                problems.append(f"chain {index}: {length} flops, {100 * (length - mean) / mean:+.1f}% from the mean {mean:.1f}")

    # Hops, clocks, lockups and synchronizers
    longest = 0.0
    for index, elements in chains.items():
        previous = None
        for element in elements:
            here = netlist.centre(element["name"])
            if here is None:
                problems.append(f"chain {index}: {element['name']} is not placed")
            elif previous is not None and netlist.centre(previous["name"]):
                hop = manhattan(netlist.centre(previous["name"]), here)
                longest = max(longest, hop)
                if hop > args.hop:
                    problems.append(f"chain {index}: hop of {hop:.0f} um from {previous['name']} to {element['name']}")
            if element["clock"] is None:
                problems.append(f"chain {index}: no clock port found for {element['name']}")
            previous = element

        flops = [e for e in elements if e["kind"] == "flop"]
        for before, after in zip(flops, flops[1:]):
            if before["clock"] == after["clock"]:
                continue
            start = elements.index(before)
            between = elements[start + 1:elements.index(after)]
            latches = [e for e in between if e["kind"] == "lockup"]
            if not latches:
                problems.append(f"chain {index}: {before['clock']} to {after['clock']} without a lockup latch "
                                f"({before['name']} to {after['name']})")
                continue
            latch = latches[0]["name"]
            if latches[0]["clock"] != before["clock"]:
                problems.append(f"chain {index}: lockup {latch} is clocked by {latches[0]['clock']}, "
                                f"not by the launching {before['clock']}")
            source, _, invert = netlist.source(netlist.net(latch, "RESET_B"))
            if source is None or source in design.pins or not TIE_HIGH.match(netlist.master(source)) or invert:
                problems.append(f"chain {index}: lockup {latch} has RESET_B not tied high")

        for position, element in enumerate(elements):
            follower = elements[position + 1] if position + 1 < len(elements) else None
            unmuxed = follower is None or follower["kind"] == "lockup"
            if element["kind"] == "flop" and unmuxed and sync_first_stage(netlist, element["name"]):
                target = follower["name"] if follower else f"scan_out[{index}]"
                problems.append(f"chain {index}: synchronizer first stage {element['name']} feeds {target}")

    # Scan enable tree
    enable = design.pins.get("scan_en", {}).get("net")
    reached = set()
    widest = 0
    stack = [(enable, 0)]
    seen = set()
    while stack:
        net, invert = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        loads = netlist.loads.get(net, [])
        widest = max(widest, len(loads))
        for inst, pin in loads:
            if inst is None:
                continue
            master = netlist.master(inst)
            if pin == "SCE" and not invert:
                reached.add(inst)
            elif PASS_THROUGH.match(master) or INVERTER.match(master):
                output = "Y" if INVERTER.match(master) else "X"
                stack.append((netlist.net(inst, output), invert ^ bool(INVERTER.match(master))))
    if enable is None:
        problems.append("scan_en has no net")
    used_chained = used_flops & set(owner)
    unreached = sorted((scan_flops | used_chained) - reached)
    if unreached:
        problems.append(f"{len(unreached)} scan flops without scan_en on SCE, such as {unreached[0]}")
    gates = sorted(n for n, c in design.components.items() if c.master == "sg13g2_slgcp_1")
    ungated = [g for g in gates if g not in reached]
    if ungated:
        problems.append(f"{len(ungated)} clock gates without scan_en on SCE, such as {ungated[0]}")
    if widest > args.scan_enable_fanout:
        problems.append(f"scan_en tree has a net of fanout {widest}, over {args.scan_enable_fanout}")

    # Description
    if args.description:
        try:
            with open(args.description) as handle:
                description = json.load(handle)
            for entry in description["chains"]:
                index = int(entry["scan_in"][8:-1])
                listed = [plain(e["name"]) for e in entry["elements"]]
                traced = [e["name"] for e in chains.get(index, [])]
                if listed != traced:
                    problems.append(f"chain {index}: the description differs from the layout")
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"description {args.description}: {error}")

    print(f"check_scan: {args.def_file}")
    print(f"  scan flops {len(scan_flops)}, spare flops {len(spare_flops)} (left out), "
          f"spare flops in use {len(used_flops)} ({len(used_chained)} on chains, counted as scan flops), "
          f"chains traced {len(chains)} of {args.chains}")
    for index in sorted(chains):
        elements = chains[index]
        clocks = []
        for element in elements:
            if element["kind"] == "flop" and (not clocks or clocks[-1] != element["clock"]):
                clocks.append(element["clock"])
        lockups = sum(e["kind"] == "lockup" for e in elements)
        print(f"  chain {index:2d}: {lengths[index]:5d} flops, {lockups} lockup, clocks {' > '.join(map(str, clocks))}")
    print(f"  longest hop {longest:.1f} um, scan_en widest fanout {widest}, SCE pins reached {len(reached)}")
    for problem in problems[:40]:
        print(f"  error: {problem}")
    if len(problems) > 40:
        print(f"  ... and {len(problems) - 40} more")
    print(f"check_scan: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check_scan: FAIL, could not run: {error!r}")
        sys.exit(1)
