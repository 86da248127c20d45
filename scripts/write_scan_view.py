#!/usr/bin/env python3
"""Text view of the scan chains, from the final DEF and the chain description."""

import argparse
import hashlib
import json
import os
import re
import sys

from check_scan import Netlist, trace_chain
from layout_db import LayoutError, default_lefs, plain, read_def, read_lefs

OBSERVE = re.compile(r"^u_(cur|ref|pt)_observe[./]")
MODES = ("shift", "capture")
MODE_PORTS = ("scan_mode", "scan_en")


class ViewError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def short_path(path):
    return "/".join(os.path.abspath(path).split(os.sep)[-2:])


def cell_timing(liberty, cells):
    """Clock pin and edge of each sequential cell: the edge a flop captures on,
    or the edge on which a latch turns transparent."""
    found = {}
    cell = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1) if match.group(1) in cells else None
                continue
            if cell is None or cell in found:
                continue
            # Liberty writes an inverted pin as !PIN or PIN'
            match = re.match(r"\s*(clocked_on|enable)\s*:\s*\"\s*(!?)\s*(\w+)\s*(')?\s*\"\s*;", line)
            if match:
                inverted = bool(match.group(2)) != bool(match.group(4))
                found[cell] = (match.group(3), "fall" if inverted else "rise")
    missing = sorted(set(cells) - set(found))
    if missing:
        raise ViewError(f"{liberty}: no clock pin found for {', '.join(missing)}")
    return found


def clock_of(netlist, inst, pin):
    """Clock port reaching a pin through buffers, inverters and clock gates, and
    whether it arrives inverted."""
    net = netlist.net(inst, pin)
    invert = 0
    for _ in range(64):
        if net is None:
            break
        source, _, flip = netlist.source(net)
        invert ^= flip
        if source is None:
            break
        if source in netlist.design.pins:
            return source, invert
        if not re.match(r"^sg13g2_s?lgcp_", netlist.master(source)):
            break
        net = netlist.net(source, "CLK")
    raise ViewError(f"{inst}/{pin}: no clock port found")


def mode_values(constraints):
    values = {}
    for mode in MODES:
        path = os.path.join(constraints, f"{mode}.sdc")
        with open(path) as handle:
            text = handle.read()
        for port in MODE_PORTS:
            found = re.findall(rf"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+{port}\]", text, re.M)
            if len(found) != 1:
                raise ViewError(f"{path}: {len(found)} set_case_analysis lines for {port}, expected 1")
            values[mode, port] = found[0]
    return values


def observe_synthesized(netlist):
    """Observe registers in the synthesized netlist."""
    names = set()
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(", line)
            if match and re.match(r"sg13g2_s?df", match.group(1)) and OBSERVE.match(match.group(2)):
                names.add(match.group(2))
    return names


def read_chains(path, count):
    with open(path) as handle:
        description = json.load(handle)
    chains = {}
    for entry in description["chains"]:
        match = re.fullmatch(r"scan_in\[(\d+)\]", entry["scan_in"])
        if not match:
            raise ViewError(f"{path}: chain input {entry['scan_in']} is not a scan_in bit")
        index = int(match.group(1))
        if index in chains:
            raise ViewError(f"{path}: two chains start at {entry['scan_in']}")
        if entry["scan_out"] != f"scan_out[{index}]":
            raise ViewError(f"{path}: chain {index} ends at {entry['scan_out']}")
        flops = sum(element["kind"] == "flop" for element in entry["elements"])
        if entry["length"] != flops:
            raise ViewError(f"{path}: chain {index} has length {entry['length']} but {flops} flops")
        chains[index] = entry
    if sorted(chains) != list(range(count)):
        raise ViewError(f"{path}: chains {sorted(chains)}, expected 0 to {count - 1}")
    return description, chains


def build_view(args):
    values = mode_values(args.constraints)
    expected_observe = observe_synthesized(args.netlist)
    description, chains = read_chains(args.description, args.chains)

    macros, _, _ = read_lefs(args.lef or default_lefs())
    design = read_def(args.def_file)
    netlist = Netlist(design, macros)

    # Elements as the layout connects them
    problems = []
    owner = {}
    traced = {}
    for index, entry in chains.items():
        for element in entry["elements"]:
            name = plain(element["name"])
            if name not in design.components:
                raise ViewError(f"chain {index}: {name} is not in the DEF")
            if name in owner:
                raise ViewError(f"{name} is in chains {owner[name]} and {index}")
            owner[name] = index
        elements = trace_chain(netlist, index, problems)
        if problems:
            raise ViewError(problems[0])
        listed = [(plain(e["name"]), e["kind"]) for e in entry["elements"]]
        found = [(e["name"], e["kind"]) for e in elements]
        if listed != found:
            where = next((i for i, pair in enumerate(zip(listed, found)) if pair[0] != pair[1]),
                         min(len(listed), len(found)))
            raise ViewError(f"chain {index}: the DEF differs from the description at element {where + 1} "
                            f"({listed[where][0] if where < len(listed) else 'end'} listed, "
                            f"{found[where][0] if where < len(found) else 'end'} connected)")
        for element in elements:
            if element["invert"]:
                raise ViewError(f"chain {index}: scan data reaches {element['name']} inverted")
        traced[index] = elements

    # Clock and edge of each element
    timing = cell_timing(args.liberty, {design.components[name].master for name in owner})
    rows = {}
    for index, elements in traced.items():
        rows[index] = []
        flop = 0
        for element, listed in zip(elements, chains[index]["elements"]):
            name = element["name"]
            cell = design.components[name].master
            pin, edge = timing[cell]
            port, invert = clock_of(netlist, name, pin)
            domain = port + ("/fall" if invert else "")
            if domain != listed["clock"]:
                raise ViewError(f"chain {index}: {name} is clocked by {domain} in the DEF, "
                                f"by {listed['clock']} in the description")
            if invert:
                edge = "rise" if edge == "fall" else "fall"
            if element["kind"] == "flop":
                flop += 1
            rows[index].append({"name": name, "kind": element["kind"], "cell": cell, "clock": port,
                                "edge": edge, "flop": flop, "observe": bool(OBSERVE.match(name))})

    observed = {row["name"] for r in rows.values() for row in r if row["observe"] and row["kind"] == "flop"}
    missing = sorted(expected_observe - observed)
    if missing:
        raise ViewError(f"{len(missing)} of the {len(expected_observe)} observe registers of the synthesized "
                        f"netlist are in no chain, such as {missing[0]}")
    stray = sorted(n for n in design.components if OBSERVE.match(n) and n not in owner
                   and re.match(r"^sg13g2_s?df", design.components[n].master))
    if stray:
        raise ViewError(f"{len(stray)} observe registers in no chain, such as {stray[0]}")

    return write_view(args, description, chains, rows, values, len(observed))


def segments_of(row_list):
    segments = []
    for row in row_list:
        key = (row["clock"], row["edge"])
        if not segments or segments[-1]["key"] != key:
            segments.append({"key": key, "rows": []})
        segments[-1]["rows"].append(row)
    return segments


def describe_segment(segment):
    flops = [row["flop"] for row in segment["rows"] if row["kind"] == "flop"]
    latches = [row["name"] for row in segment["rows"] if row["kind"] == "lockup"]
    parts = []
    if flops:
        parts.append(f"flops {flops[0]} to {flops[-1]}" if len(flops) > 1 else f"flop {flops[0]}")
    if latches:
        parts.append(("lockup latch " if len(latches) == 1 else "lockup latches ") + ", ".join(latches))
    return ", ".join(parts)


def flop_name(row, port):
    return f"flop {row['flop']} ({row['clock']} {row['edge']})" if row else port


def write_view(args, description, chains, rows, values, observed):
    lines = []
    lines.append(f"# Generated by scripts/write_scan_view.py from the build whose final DEF has sha256 "
                 f"{sha256(args.def_file)}. Do not edit.")
    lines.append(f"# Inputs: {short_path(args.def_file)}, {short_path(args.description)} "
                 f"(sha256 {sha256(args.description)}), {args.constraints}/shift.sdc, "
                 f"{args.constraints}/capture.sdc, {short_path(args.netlist)}.")
    lines.append("")
    flops = sum(row["kind"] == "flop" for r in rows.values() for row in r)
    latches = sum(row["kind"] == "lockup" for r in rows.values() for row in r)
    lines.append(f"Scan chains of {description['design']}")
    lines.append("")
    lines.append(f"{len(chains)} chains, {flops} flops, {latches} lockup latch{'' if latches == 1 else 'es'}, "
                 f"{observed} observe register{'' if observed == 1 else 's'}.")
    lines.append(f"Scan enable port: {description['scan_enable']}.")
    lines.append("")
    lines.append("Test modes, from set_case_analysis in the mode constraints:")
    lines.append("")
    lines.append(f"  {'mode':<9}{'scan_mode':<11}scan_en")
    for mode in MODES:
        lines.append(f"  {mode:<9}{values[mode, 'scan_mode']:<11}{values[mode, 'scan_en']}")
    lines.append("")
    lines.append("Flop 1 takes scan_in and the last flop drives scan_out, so a chain's length is the")
    lines.append("number of shift cycles that fill or empty it. A segment is a run of elements on one")
    lines.append("clock and edge. A flop's edge is the edge it captures on. A lockup latch's edge is")
    lines.append("the one on which it turns transparent. It holds from the other edge on and adds no")
    lines.append("shift cycle.")
    if observed:
        lines.append("Observe registers carry the mark 'observe'. In capture each takes the parity of a")
        lines.append("group of stream or pass-through data pins, which the logic reads as zero in scan.")
    lines.append("")
    lines.append(f"  {'chain':<7}{'scan_in':<14}{'scan_out':<15}{'length':<8}{'lockups':<9}{'observe':<9}segments")
    for index in sorted(chains):
        summary = ", ".join(f"{s['key'][0]} {s['key'][1]} {len(s['rows'])}" for s in segments_of(rows[index]))
        lockups = sum(row["kind"] == "lockup" for row in rows[index])
        observe = sum(row["observe"] for row in rows[index])
        lines.append(f"  {index:<7}{chains[index]['scan_in']:<14}{chains[index]['scan_out']:<15}"
                     f"{chains[index]['length']:<8}{lockups:<9}{observe:<9}{summary}")

    for index in sorted(chains):
        entry = chains[index]
        row_list = rows[index]
        lines.append("")
        lines.append(f"Chain {index}: {entry['scan_in']} to {entry['scan_out']}, length {entry['length']}")
        lines.append("")
        lines.append("  Segments")
        for number, segment in enumerate(segments_of(row_list), 1):
            clock, edge = segment["key"]
            lines.append(f"    {number}  {clock} {edge}  {describe_segment(segment)}")
        lines.append("")
        lockups = [(position, row) for position, row in enumerate(row_list) if row["kind"] == "lockup"]
        if not lockups:
            lines.append("  Lockup latches: none")
        else:
            lines.append("  Lockup latches")
            for position, row in lockups:
                before = next((r for r in reversed(row_list[:position]) if r["kind"] == "flop"), None)
                after = next((r for r in row_list[position + 1:] if r["kind"] == "flop"), None)
                lines.append(f"    {row['name']}  {row['cell']}  {row['clock']} {row['edge']}, between "
                             f"{flop_name(before, entry['scan_in'])} and {flop_name(after, entry['scan_out'])}")
        lines.append("")
        lines.append(f"  {'flop':>6}  {'cell':<18}{'mark':<9}instance")
        for row in row_list:
            position = str(row["flop"]) if row["kind"] == "flop" else "lockup"
            mark = "observe" if row["observe"] else "-"
            lines.append(f"  {position:>6}  {row['cell']:<18}{mark:<9}{row['name']}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("description", help="chain description written by the stitching")
    parser.add_argument("--out", required=True, help="view to write")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the observe registers")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty, for each cell's clock edge")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and SRAMs)")
    parser.add_argument("--constraints", default="constraints", help="folder of the mode constraints")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    try:
        text = build_view(args)
    except KeyError as error:
        print(f"write_scan_view: FAIL, {args.description}: no field {error}")
        return 1
    except (ViewError, LayoutError, OSError, ValueError, TypeError) as error:
        print(f"write_scan_view: FAIL, {error}")
        return 1
    with open(args.out + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.out + ".new", args.out)
    print(f"write_scan_view: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
