#!/usr/bin/env python3
"""Copy of a DEF with one spare flop stitched into the nearest scan chain link."""

import argparse
import re
import sys

from check_scan import SCAN_FLOP, SPARE, Netlist, manhattan
from layout_db import LayoutError, default_lefs, read_def, read_lefs

PIN = r"\(\s*{inst}\s+{pin}\s*\)"


def raw_names(text, section):
    """Names of a DEF section as written (escaped), by their plain form."""
    start = re.search(rf"^{section}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END {section}\b", text[start.end():], re.M)
    names = {}
    for found in re.finditer(r"^\s*-\s+(\S+)", text[start.end():start.end() + end.start()], re.M):
        names[found.group(1).replace("\\", "")] = found.group(1)
    return names


def statement(text, raw, after):
    """Span of the statement of one DEF object, searched from an offset."""
    head = re.compile(rf"^\s*-\s+{re.escape(raw)}\s", re.M)
    found = head.search(text, after)
    if not found:
        raise LayoutError(f"no statement for {raw}")
    return found.start(), text.index(";", found.end()) + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--flop", default="spare_011_flop")
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()

    macros, _, _ = read_lefs(args.lef or default_lefs())
    design = read_def(args.def_file)
    netlist = Netlist(design, macros)
    spare = args.flop
    cluster = SPARE.match(spare)
    if spare not in design.components or not cluster:
        raise LayoutError(f"no spare flop {spare}")
    here = netlist.centre(spare)

    # Nearest link from one scan flop's Q to the next one's SCD, both on one clock
    best = None
    for net, drivers in netlist.drivers.items():
        if len(drivers) != 1 or drivers[0][1] != "Q":
            continue
        before = drivers[0][0]
        if before is None or SPARE.match(before) or not SCAN_FLOP.match(netlist.master(before)):
            continue
        for after, pin in netlist.loads.get(net, []):
            if pin != "SCD" or after is None or SPARE.match(after) or not SCAN_FLOP.match(netlist.master(after)):
                continue
            if netlist.clock(before) != netlist.clock(after) or netlist.clock(before) is None:
                continue
            # The spare flop joins the neighbour's scan enable and clock nets,
            # which must have room under the fanout limit of 8.
            if any(len(netlist.loads.get(netlist.net(before, pin), [])) >= 8 for pin in ("SCE", "CLK")):
                continue
            length = manhattan(netlist.centre(before), here) + manhattan(here, netlist.centre(after))
            if best is None or length < best[0]:
                best = (length, net, before, after)
    if best is None:
        raise LayoutError("no scan link found")
    length, link, before, after = best

    with open(args.def_file) as handle:
        text = handle.read()
    nets_at = re.search(r"^NETS\s+(\d+)\s*;", text, re.M)
    components = raw_names(text, "COMPONENTS")
    nets = raw_names(text, "NETS")
    spare_raw = components[spare]
    after_raw = components[after]
    tie_net = f"{cluster.group(1)}_tie_lo"

    # Pins of the spare flop moved from its tie net onto the neighbour's nets
    edits = []
    moved = ["SCD", "SCE", "CLK"] + (["RESET_B"] if netlist.net(before, "RESET_B") else [])
    start, end = statement(text, nets[tie_net], nets_at.end())
    body = text[start:end]
    for pin in moved:
        body, count = re.subn(r"\s*" + PIN.format(inst=re.escape(spare_raw), pin=pin), "", body)
        if count != 1:
            raise LayoutError(f"{spare} {pin} not on {tie_net}")
    edits.append((start, end, body))
    for pin in moved[1:]:
        target = nets[netlist.net(before, pin)]
        start, end = statement(text, target, nets_at.end())
        head = re.match(r"\s*-\s+\S+", text[start:end]).group(0)
        edits.append((start, end, f"{head} ( {spare_raw} {pin} )" + text[start + len(head):end]))

    # The link now ends on the spare flop, whose Q feeds the old successor
    start, end = statement(text, nets[link], nets_at.end())
    body, count = re.subn(PIN.format(inst=re.escape(after_raw), pin="SCD"), f"( {spare_raw} SCD )",
                          text[start:end])
    if count != 1:
        raise LayoutError(f"{after} SCD not on {link}")
    edits.append((start, end, body))
    edits.sort()
    if any(a[1] > b[0] for a, b in zip(edits, edits[1:])):
        raise LayoutError("the edited nets overlap")
    pieces = []
    position = 0
    for start, end, body in edits:
        pieces.append(text[position:start])
        pieces.append(body)
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)
    end_nets = re.search(r"^END NETS", text, re.M)
    text = (text[:end_nets.start()] + f"    - {spare}_scan ( {spare_raw} Q ) ( {after_raw} SCD ) + USE SIGNAL ;\n"
            + text[end_nets.start():])
    count = int(nets_at.group(1))
    text = text[:nets_at.start()] + f"NETS {count + 1} ;" + text[nets_at.end():]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"make_spare_chain_copy: {args.output}, {spare} between {before} and {after} "
          f"({length:.1f} um of hops), {', '.join(moved)} moved off {tie_net}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LayoutError, OSError, KeyError, AttributeError) as error:
        print(f"make_spare_chain_copy: FAIL, {error!r}")
        sys.exit(1)
