#!/usr/bin/env python3
"""Spare cell clusters of a placed or routed DEF: mix, ties, scan, reach and area."""

import argparse
import os
import re
import sys

import numpy

from layout_db import LayoutError, default_lefs, placed_box, read_def, read_lefs

# Cluster mix
MIX = {
    "flop": "sg13g2_sdfrbpq_1",
    "mux": "sg13g2_mux2_1",
    "delay": "sg13g2_dlygate4sd3_1",
    "tie": "sg13g2_tielo",
    "inv_a": "sg13g2_inv_2",
    "inv_b": "sg13g2_inv_2",
    "nand_a": "sg13g2_nand2_1",
    "nand_b": "sg13g2_nand2_1",
    "nor_a": "sg13g2_nor2_1",
    "nor_b": "sg13g2_nor2_1",
    "aoi": "sg13g2_a21oi_1",
    "xor": "sg13g2_xor2_1",
    "buf": "sg13g2_buf_4",
}
KINDS = {"inv": "inverter", "nand": "NAND2", "nor": "NOR2", "aoi": "AOI21", "mux": "MUX2", "xor": "XOR2",
         "buf": "buffer", "delay": "delay cell", "flop": "flop", "tie": "tie"}
TIE_PIN = "L_LO"
FLOP_TIED = ("CLK", "D", "SCD", "SCE", "RESET_B")
SPARE = re.compile(r"^spare_(\d{3})_(\w+)$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
REPEATER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
CLOCK_PINS = ("CLK", "GATE", "GATE_N")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SPARE_USE = os.path.join(ROOT, "flow", "spare_use.txt")


def read_spare_use(path):
    """Spare instances that a change has taken into the logic, one a line."""
    used = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 1 or not SPARE.match(words[0]):
                raise LayoutError(f"{path}:{number}: expected one spare instance (spare_NNN_KIND), "
                                  f"got {line.strip()!r}")
            used.add(words[0])
    return used


def cluster_problems(index, members, design, macros, used):
    """Mix and connections of one cluster; cells in use keep only their mix and tie driver."""
    problems = []
    prefix = f"spare_{index:03d}"
    tie_net = f"{prefix}_tie_lo"

    for kind in sorted(set(MIX) - set(members)):
        problems.append(f"{prefix}: no {kind} cell ({MIX[kind]})")
    for kind, component in sorted(members.items()):
        if kind not in MIX:
            problems.append(f"{component.name}: not a cell of the cluster mix")
        elif component.master != MIX[kind]:
            problems.append(f"{component.name}: {component.master}, expected {MIX[kind]}")

    # Inputs on the own tie net, outputs open
    expected = set()
    for kind, component in sorted(members.items()):
        macro = macros[component.master]
        deviations = []
        for pin, direction in sorted(macro.pins.items()):
            net = component.pins.get(pin)
            if kind == "tie" and pin == TIE_PIN:
                expected.add((component.name, pin))
                if net != tie_net:
                    problems.append(f"{component.name} {pin} is on {net or 'no net'}, not on {tie_net}")
            elif direction == "INPUT" or (kind == "flop" and pin in FLOP_TIED):
                expected.add((component.name, pin))
                if net != tie_net:
                    deviations.append(f"{component.name} {pin} is on {net or 'no net'}, not on {tie_net}")
            elif net is not None:
                deviations.append(f"{component.name} {pin} ({direction.lower()}) is on {net}, expected open")
        if component.name not in used:
            problems += deviations
        elif kind != "tie" and not deviations:
            problems.append(f"{component.name} is listed as in use but is still tied off with its outputs open")
        if kind == "flop":
            for pin in FLOP_TIED:
                if pin not in macro.pins:
                    problems.append(f"{component.name}: {component.master} has no pin {pin}")

    # The tie net reaches exactly the cluster's inputs
    connections = design.nets.get(tie_net)
    if connections is None:
        problems.append(f"{prefix}: no net {tie_net}")
        return problems
    drivers = []
    outside = 0
    tie_used = f"{prefix}_tie" in used
    for inst, pin in connections:
        if inst is None:
            problems.append(f"{tie_net} reaches port {pin}")
            continue
        if (inst, pin) not in expected:
            outside += 1
            if not tie_used:
                problems.append(f"{tie_net} reaches {inst} {pin}, outside the cluster's inputs")
        component = design.components.get(inst)
        macro = macros.get(component.master) if component else None
        if macro and macro.pins.get(pin) == "OUTPUT":
            drivers.append(f"{inst} {pin}")
    if drivers != [f"{prefix}_tie {TIE_PIN}"]:
        problems.append(f"{tie_net} is driven by {', '.join(drivers) or 'nothing'}, expected {prefix}_tie {TIE_PIN} only")
    if tie_used and not outside:
        problems.append(f"{prefix}_tie is listed as in use but {tie_net} reaches only the cluster's inputs")
    return problems


def nearest(points, centres, metric):
    """Distance from each point to its nearest centre, and that centre's index."""
    distances = numpy.empty(len(points))
    which = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), 8192):
        chunk = points[start:start + 8192]
        dx = chunk[:, None, 0] - centres[None, :, 0]
        dy = chunk[:, None, 1] - centres[None, :, 1]
        if metric == "euclidean":
            table = numpy.hypot(dx, dy)
        else:
            table = numpy.abs(dx) + numpy.abs(dy)
        which[start:start + len(chunk)] = table.argmin(axis=1)
        distances[start:start + len(chunk)] = table.min(axis=1)
    return distances, which


def clock_leaves(design, macros, port):
    """Leaf nets of a clock's tree: driven by a buffer or inverter and reaching a register's clock pin.

    Returns (net, driver, driver centre, sink count, behind a clock gate) for each leaf.
    """
    net = design.pins.get(port, {}).get("net")
    if net is None:
        raise LayoutError(f"no net on the clock port {port}")
    leaves = []
    stack = [(net, None, False)]
    seen = set()
    while stack:
        net, driver, gated = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        sinks = 0
        registers = 0
        for inst, pin in design.nets.get(net, []):
            if inst is None or inst == driver:
                continue
            sinks += 1
            master = design.components[inst].master
            if REPEATER.match(master):
                output = design.components[inst].pins.get("Y" if "_inv_" in master else "X")
                if output:
                    stack.append((output, inst, gated))
            elif CLOCK_GATE.match(master) and pin == "CLK":
                output = design.components[inst].pins.get("GCLK")
                if output:
                    stack.append((output, inst, True))
            elif pin in CLOCK_PINS:
                registers += 1
        if driver is not None and registers and REPEATER.match(design.components[driver].master):
            component = design.components[driver]
            x0, y0, x1, y1 = placed_box(component, macros[component.master])
            leaves.append((net, driver, ((x0 + x1) / 2, (y0 + y1) / 2), sinks, gated))
    return leaves


def clock_slots(design, macros, flops, port, fanout, radius, every):
    """Nearest leaf with a free slot for each spare flop; report lines and problems."""
    lines = []
    problems = []
    leaves = clock_leaves(design, macros, port)
    if not leaves:
        problems.append(f"no clock tree leaves on {port} (buffers or inverters driving register clocks); "
                        f"a DEF before the clock tree needs --no-clock-slots")
        return lines, problems
    free = [leaf for leaf in leaves if leaf[3] < fanout]
    full = sum(leaf[3] >= fanout for leaf in leaves)
    lines.append(f"  clock leaves of {port} {len(leaves)}, {len(free)} with fewer than {fanout} sinks "
                 f"({sum(not leaf[4] for leaf in free)} of them ungated), {full} with {fanout} or more")
    if not flops:
        return lines, problems
    if not free:
        problems.append(f"no leaf of {port} has a free slot for the {len(flops)} spare flops")
        return lines, problems

    flop_points = []
    for flop in flops:
        x0, y0, x1, y1 = placed_box(flop, macros[flop.master])
        flop_points.append(((x0 + x1) / 2, (y0 + y1) / 2))
    points = numpy.array(flop_points)
    figures = {}
    for label, candidates in (("any", free), ("ungated", [leaf for leaf in free if not leaf[4]])):
        if candidates:
            distances, which = nearest(points, numpy.array([leaf[2] for leaf in candidates]), "manhattan")
            figures[label] = (distances, which, candidates)
    distances, which, candidates = figures["any"]
    beyond = numpy.flatnonzero(distances > radius)
    lines.append(f"  spare flop to the nearest leaf with a free slot (Manhattan): median "
                 f"{numpy.median(distances):.1f} um, largest {distances.max():.1f} um "
                 f"({flops[int(distances.argmax())].name}), {len(beyond)} of {len(flops)} over {radius:g} um")
    if "ungated" in figures:
        ungated = figures["ungated"][0]
        lines.append(f"  the same to ungated leaves only, for information: median {numpy.median(ungated):.1f} um, "
                     f"largest {ungated.max():.1f} um, {int((ungated > radius).sum())} over {radius:g} um")
    if every:
        for flop, distance, leaf in zip(flops, distances, which):
            net, driver, _, sinks, gated = candidates[leaf]
            lines.append(f"    {flop.name:16s} {distance:7.1f} um to {driver} ({sinks} sinks{', gated' if gated else ''})")
    if len(beyond):
        examples = ", ".join(f"{flops[i].name} {distances[i]:.1f} um ({candidates[which[i]][1]})"
                             for i in beyond[numpy.argsort(-distances[beyond])][:5])
        problems.append(f"{len(beyond)} spare flops without a {port} leaf of fewer than {fanout} sinks within "
                        f"{radius:g} um: {examples}")
    return lines, problems


def kind_of(member):
    return re.sub(r"_[ab]$", "", member)


def kind_reach(cells, clusters, used, macros, bar):
    """Straight-line distance from every standard cell to the nearest unused spare of each kind."""
    lines = [f"  reach by kind: straight line from each of {len(cells)} standard cells to the nearest unused "
             f"spare of the kind, bar {bar:g} um",
             f"    {'kind':10s} {'unused':>6s} {'median':>7s} {'p90':>7s} {'p99':>7s} {'max':>7s}  farthest cell"]
    problems = []
    points = numpy.array([(x, y) for _, x, y in cells])
    for kind, label in KINDS.items():
        spares = [(component.name, placed_centre(component, macros)) for members in clusters.values()
                  for member, component in members.items()
                  if kind_of(member) == kind and component.name not in used and component.x is not None]
        if not spares:
            problems.append(f"no unused spare {label} left")
            continue
        distances, which = nearest(points, numpy.array([centre for _, centre in spares]), "euclidean")
        median, p90, p99 = numpy.percentile(distances, [50, 90, 99])
        far = int(distances.argmax())
        lines.append(f"    {label:10s} {len(spares):6d} {median:7.1f} {p90:7.1f} {p99:7.1f} {distances[far]:7.1f}  "
                     f"{cells[far][0]} ({cells[far][1]:.1f}, {cells[far][2]:.1f}) to {spares[which[far]][0]}")
        beyond = numpy.flatnonzero(distances > bar)
        if len(beyond):
            examples = ", ".join(f"{cells[i][0]} {distances[i]:.1f} um" for i in beyond[numpy.argsort(-distances[beyond])][:3])
            problems.append(f"{label}: {len(beyond)} standard cells farther than {bar:g} um from an unused spare "
                            f"{label}, such as {examples}")
    return lines, problems


def placed_centre(component, macros):
    x0, y0, x1, y1 = placed_box(component, macros[component.master])
    return (x0 + x1) / 2, (y0 + y1) / 2


def repeater_tree(design, macros, net):
    """Nets of a buffer and inverter tree from a root net: (net, loads, inverted, pin centres)."""
    result = []
    stack = [(net, None, False)]
    seen = set()
    while stack:
        net, driver, inverted = stack.pop()
        if net in seen or net not in design.nets:
            continue
        seen.add(net)
        loads = 0
        centres = []
        for inst, pin in design.nets[net]:
            if inst is None:
                continue
            component = design.components.get(inst)
            if component is None or component.x is None:
                continue
            centres.append(placed_centre(component, macros))
            if inst == driver or macros[component.master].pins.get(pin) == "OUTPUT":
                continue
            loads += 1
            if REPEATER.match(component.master):
                output = component.pins.get("Y" if "_inv_" in component.master else "X")
                if output:
                    stack.append((output, inst, inverted ^ ("_inv_" in component.master)))
        result.append((net, loads, inverted, centres))
    return result


def flop_nets(design, macros, flops, scan_enable, resets, fanout):
    """Nearest scan enable and reset nets with room for each spare flop; report lines and problems."""
    lines = []
    problems = []
    scan_root = design.pins.get(scan_enable, {}).get("net")
    trees = {"scan enable": [], "reset": []}
    for label, root in [("scan enable", scan_root)] + [("reset", reset) for reset in resets]:
        nets = repeater_tree(design, macros, root) if root else []
        room = [entry for entry in nets if entry[1] < fanout and entry[3]]
        if not nets:
            problems.append(f"no {label} net {root or scan_enable} in the design")
        trees[label] += room
        lines.append(f"  {label} tree from {root}: {len(nets)} nets, {len(room)} with fewer than {fanout} loads")
    for label, room in trees.items():
        if not room and not problems:
            problems.append(f"no {label} net with fewer than {fanout} loads")
    if problems or not flops:
        return lines, problems
    lines.append(f"  spare flops: nearest {scan_enable} and {' or '.join(resets)} nets with room "
                 f"(Manhattan to the nearest pin)")
    for flop in flops:
        x, y = placed_centre(flop, macros)
        parts = []
        for label in ("scan enable", "reset"):
            best = min(((min(abs(x - px) + abs(y - py) for px, py in centres), net, loads, inverted)
                        for net, loads, inverted, centres in trees[label]), key=lambda item: item[0])
            distance, net, loads, inverted = best
            parts.append(f"{net} ({loads} loads{', inverted' if inverted else ''}) {distance:.1f} um")
        lines.append(f"    {flop.name:16s} {parts[0]:44s} {parts[1]}")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and SRAMs)")
    parser.add_argument("--radius", type=float, default=150.0,
                        help="largest straight-line distance in um from a standard cell to a cluster centre")
    parser.add_argument("--max-share", type=float, default=3.0, help="largest spare share of the standard cell area, %%")
    parser.add_argument("--clusters", type=int, help="expected number of clusters")
    parser.add_argument("--max-extent", type=float, default=50.0,
                        help="largest width or height in um of a cluster's bounding box")
    parser.add_argument("--spare-use", default=SPARE_USE, help="list of spare cells in use (default: flow/spare_use.txt)")
    parser.add_argument("--clock", default="clk", help="clock port whose tree the spare flops join")
    parser.add_argument("--clock-fanout", type=int, default=8, help="sinks of a full clock leaf")
    parser.add_argument("--clock-slot-radius", type=float, default=150.0,
                        help="largest Manhattan distance in um from a spare flop to a leaf with a free slot")
    parser.add_argument("--list-slots", action="store_true",
                        help="print every spare flop's nearest leaf with a free slot")
    parser.add_argument("--no-clock-slots", action="store_true",
                        help="leave out the clock slot check, for a DEF before the clock tree")
    parser.add_argument("--changed", action="store_true",
                        help="changed layout: reach by kind to the unused spares against --bar, not --radius")
    parser.add_argument("--bar", type=float, default=356.0,
                        help="largest straight-line distance in um from a standard cell to an unused spare of each kind")
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable port, for the spare flops' nets")
    parser.add_argument("--reset-net", nargs="+", default=["func_rst", "core_rst"],
                        help="root nets of the synchronous reset trees of clk")
    parser.add_argument("--load-limit", type=int, default=8, help="loads of a full scan enable or reset net")
    args = parser.parse_args()

    try:
        macros, _, _ = read_lefs(args.lef or default_lefs())
        design = read_def(args.def_file)
        used = read_spare_use(args.spare_use)
    except (LayoutError, OSError) as error:
        print(f"check_spares: FAIL, {error}")
        return 1
    problems = []

    # Spare instances by cluster
    clusters = {}
    for name, component in design.components.items():
        if not name.startswith("spare_"):
            continue
        found = SPARE.match(name)
        if not found:
            problems.append(f"{name}: not a spare cell name (spare_NNN_KIND)")
            continue
        clusters.setdefault(int(found.group(1)), {})[found.group(2)] = component
    unknown = sorted({c.master for m in clusters.values() for c in m.values() if c.master not in macros})
    if unknown:
        print(f"check_spares: FAIL, no LEF for {', '.join(unknown)}")
        return 1
    missing = sorted(name for name in used if name not in design.components)
    if missing:
        problems.append(f"{len(missing)} cells of {args.spare_use} not in the design, such as {missing[0]}")
    in_use = {int(SPARE.match(name).group(1)) for name in used if name in design.components}

    if not clusters:
        problems.append("no spare clusters in the design")
    else:
        gaps = sorted(set(range(max(clusters) + 1)) - set(clusters))
        if gaps:
            listed = ", ".join(f"spare_{i:03d}" for i in gaps[:8])
            problems.append(f"{len(gaps)} clusters missing from the numbering 000 to {max(clusters):03d}: {listed}")
    if args.clusters is not None and len(clusters) != args.clusters:
        problems.append(f"{len(clusters)} clusters, expected {args.clusters}")

    # Mix, ties and placement of each cluster
    centres = []
    largest_extent = 0.0
    loose = []
    for index in sorted(clusters):
        members = clusters[index]
        problems += cluster_problems(index, members, design, macros, used)
        boxes = []
        for component in members.values():
            if component.status != "FIXED":
                loose.append(f"{component.name} ({component.status})")
            if component.status == "UNPLACED":
                problems.append(f"{component.name} is not placed")
            else:
                boxes.append(placed_box(component, macros[component.master]))
        if boxes:
            x0 = min(b[0] for b in boxes)
            y0 = min(b[1] for b in boxes)
            x1 = max(b[2] for b in boxes)
            y1 = max(b[3] for b in boxes)
            extent = max(x1 - x0, y1 - y0)
            largest_extent = max(largest_extent, extent)
            if extent > args.max_extent:
                problems.append(f"spare_{index:03d} spreads over {x1 - x0:.1f} x {y1 - y0:.1f} um, "
                                f"over {args.max_extent:g} um")
            if index not in in_use:
                centres.append((index, (x0 + x1) / 2, (y0 + y1) / 2))

    # FIRM cells are written to the DEF as FIXED
    spare_count = sum(len(m) for m in clusters.values())
    if loose:
        problems.append(f"{len(loose)} of {spare_count} spare cells not FIXED (FIRM), such as {loose[0]}")

    # Scan: a spare flop reaches no chain when its scan and clock pins sit on its own tie net
    flops = {index: members["flop"] for index, members in clusters.items() if "flop" in members}
    idle_flops = [flop for index, flop in sorted(flops.items()) if flop.name not in used]
    chained = [flop.name for index, flop in sorted(flops.items()) if flop.name not in used
               and (any(flop.pins.get(pin) != f"spare_{index:03d}_tie_lo" for pin in ("SCD", "SCE", "CLK"))
                    or "Q" in flop.pins)]
    if chained:
        problems.append(f"{len(chained)} spare flops with SCD, SCE or CLK off their tie net or Q connected, "
                        f"such as {chained[0]}")

    # Standard cells and area, spare area from the clusters not in use
    cells = []
    cell_area = 0.0
    spare_area = 0.0
    for name, component in design.components.items():
        macro = macros.get(component.master)
        if macro is None:
            problems.append(f"{name}: no LEF for {component.master}")
            continue
        if macro.kind != "CORE" or PHYSICAL.match(component.master) or component.status == "UNPLACED":
            continue
        area = macro.width * macro.height
        cell_area += area
        found = SPARE.match(name)
        if found and int(found.group(1)) not in in_use:
            spare_area += area
        x0, y0, x1, y1 = placed_box(component, macro)
        cells.append((name, (x0 + x1) / 2, (y0 + y1) / 2))
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    if share > args.max_share:
        problems.append(f"spare cells take {share:.2f}% of the standard cell area, over {args.max_share:g}%")

    # Reach, to the clusters not in use
    worst = {}
    if cells and centres:
        points = numpy.array([(x, y) for _, x, y in cells])
        centre_points = numpy.array([(x, y) for _, x, y in centres])
        for metric in ("euclidean", "manhattan"):
            distances, which = nearest(points, centre_points, metric)
            far = int(distances.argmax())
            worst[metric] = (distances[far], cells[far][0], centres[which[far]][0])
            if metric == "euclidean" and not args.changed:
                beyond = numpy.flatnonzero(distances > args.radius)
                if len(beyond):
                    examples = ", ".join(f"{cells[i][0]} at {distances[i]:.1f} um from spare_{centres[which[i]][0]:03d}"
                                         for i in beyond[numpy.argsort(-distances[beyond])][:5])
                    problems.append(f"{len(beyond)} standard cells farther than {args.radius:g} um from every "
                                    f"cluster centre: {examples}")
    elif not cells:
        problems.append("no placed standard cells")
    elif not centres:
        problems.append("no cluster left out of use to measure the reach to")

    # A changed layout: reach by kind, and the nets that the spare flops can join
    kind_lines = []
    if args.changed and cells:
        logic = [cell for cell in cells if not (SPARE.match(cell[0]) and cell[0] not in used)]
        kind_lines, kind_problems = kind_reach(logic, clusters, used, macros, args.bar)
        net_lines, net_problems = flop_nets(design, macros, idle_flops, args.scan_enable, args.reset_net,
                                            args.load_limit)
        kind_lines += net_lines
        problems = kind_problems + net_problems + problems

    # Clock slots for the spare flops, on a DEF with the clock tree
    slot_lines = []
    if not args.no_clock_slots:
        slot_lines, slot_problems = clock_slots(design, macros, idle_flops, args.clock, args.clock_fanout,
                                                args.clock_slot_radius, args.list_slots)
        problems += slot_problems

    print(f"check_spares: {args.def_file}")
    if clusters:
        print(f"  clusters {len(clusters)} (spare_{min(clusters):03d} to spare_{max(clusters):03d}), "
              f"{spare_count} cells, {spare_count - len(loose)} FIXED (FIRM), largest cluster {largest_extent:.1f} um across")
    else:
        print("  clusters 0")
    print(f"  cells in use {len(used)} in {len(in_use)} clusters ({args.spare_use}); area and reach count "
          f"only the {len(clusters) - len(in_use)} clusters without a cell in use")
    print(f"  spare area {spare_area:.1f} um2 of {cell_area:.1f} um2 standard cell area, {share:.2f}% "
          f"(bar {args.max_share:g}%)")
    print(f"  spare flops {len(flops)}, {len(idle_flops)} not in use, {len(idle_flops) - len(chained)} of those "
          f"with SCD, SCE and CLK on their own tie net and Q open")
    print(f"  standard cells {len(cells)} (placed, without fill, decap and macros)")
    for metric in ("euclidean", "manhattan"):
        if metric in worst:
            distance, cell, cluster = worst[metric]
            bar = f", radius {args.radius:g} um" if metric == "euclidean" and not args.changed else ", for information"
            print(f"  largest {metric} distance {distance:.1f} um, {cell} to spare_{cluster:03d}{bar}")
    if args.no_clock_slots:
        print(f"  note: clock slots for the spare flops not checked (--no-clock-slots); they need the clock tree")
    for line in slot_lines + kind_lines:
        print(line)
    for problem in problems[:40]:
        print(f"  error: {problem}")
    if len(problems) > 40:
        print(f"  ... and {len(problems) - 40} more")
    print(f"check_spares: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check_spares: FAIL, could not run: {error!r}")
        sys.exit(1)
