#!/usr/bin/env python3
"""Check of the hand-off views against the netlist, the floorplan and the limits."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

from check_layout import PIN_SIDES
from layout_db import read_lefs

EDGE_UM = 0.005
TIME_NS = 1e-4
TAPS_PER_RAIL = 5


class ViewError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def flow_setting(text, name):
    match = re.search(rf"^\s*(?:export\s+)?{name}\s*[:?]?=\s*(.+?)\s*$", text, re.M)
    if not match:
        raise ViewError(f"no {name} in the flow settings")
    return match.group(1)


# Netlist

def read_netlist(path, design):
    text = read_text(path)
    header = re.search(rf"\bmodule\s+{re.escape(design)}\s*\((.*?)\);", text, re.S)
    if not header:
        raise ViewError(f"{path}: no module {design}")
    body = text[header.end():text.find("endmodule", header.end())]
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in (n.strip() for n in names.split(",")):
            if high:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    listed = {n.strip() for n in header.group(1).split(",")}
    declared = {re.sub(r"\[\d+\]$", "", n) for n in ports}
    if listed != declared:
        raise ViewError(f"{path}: header and declarations of {design} differ")
    return ports, body


def has_pin(body, pin):
    instance, _, terminal = pin.rpartition("/")
    match = re.search(rf"^\s*\S+\s+\\?{re.escape(instance)}\s*\(", body, re.M)
    if not match:
        return False
    end = body.find(");", match.end())
    return f".{terminal}(" in body[match.end():end]


def base(port):
    return re.sub(r"\[\d+\]$", "", port)


# Abstract

def read_abstract(path, design):
    macro = None
    pin = port = None
    layer = None
    in_obstruction = False
    unread = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if macro is None:
            if key == "MACRO" and words[1] == design:
                macro = {"class": None, "size": None, "pins": {}, "obs": []}
            continue
        if pin is not None:
            if port is not None:
                if key == "END":
                    port = None
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and layer:
                    port.append((layer,) + tuple(float(v) for v in words[1:5]))
                elif key not in ("CLASS",):
                    unread.append(number)
            elif key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "PORT":
                port = []
                layer = None
                macro["pins"][pin]["ports"].append(port)
            elif key in ("DIRECTION", "USE"):
                macro["pins"][pin][key.lower()] = words[1]
            elif not key.startswith("ANTENNA") and key not in ("SHAPE",):
                unread.append(number)
            continue
        if in_obstruction:
            if key == "END":
                in_obstruction = False
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and layer:
                macro["obs"].append((layer,) + tuple(float(v) for v in words[1:5]))
            else:
                unread.append(number)
            continue
        if key == "CLASS":
            macro["class"] = words[1]
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "ports": []}
        elif key == "OBS":
            in_obstruction = True
            layer = None
        elif key == "END" and len(words) > 1 and words[1] == design:
            break
        elif key not in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
            unread.append(number)
    if macro is None:
        raise ViewError(f"{path}: no MACRO {design}")
    if unread:
        raise ViewError(f"{path}: lines {', '.join(map(str, unread[:5]))} not read")
    return macro


def inside(rect, width, height):
    return rect[1] >= -EDGE_UM and rect[2] >= -EDGE_UM and rect[3] <= width + EDGE_UM and rect[4] <= height + EDGE_UM


def touches(rect, side, width, height):
    return {"west": rect[1] <= EDGE_UM, "east": rect[3] >= width - EDGE_UM,
            "south": rect[2] <= EDGE_UM, "north": rect[4] >= height - EDGE_UM}[side]


def covers(rects, width, height):
    xs = sorted({0.0, width} | {min(max(r[0], 0.0), width) for r in rects} | {min(max(r[2], 0.0), width) for r in rects})
    ys = sorted({0.0, height} | {min(max(r[1], 0.0), height) for r in rects} | {min(max(r[3], 0.0), height) for r in rects})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            xm, ym = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(r[0] <= xm <= r[2] and r[1] <= ym <= r[3] for r in rects):
                return False
    return True


def check_abstract(macro, ports, floorplan, layers, problems, warnings, notes):
    width, height = floorplan["die"]
    if macro["class"] != "BLOCK":
        problems.append(f"LEF class {macro['class']}, not BLOCK")
    if macro["size"] is None or abs(macro["size"][0] - width) > EDGE_UM or abs(macro["size"][1] - height) > EDGE_UM:
        problems.append(f"LEF size {macro['size']} differs from the die {width} x {height} um")

    routing = layers["routing"]
    top_signal = routing.index(layers["top_signal"])
    top_supply = routing.index(layers["top_supply"])
    allowed = set(routing[:top_signal + 1])
    above = set(routing[top_supply + 1:])

    # Signal pins
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal)):
        problems.append(f"LEF has no pin for port {name}")
    for name in sorted(set(signal) - set(ports)):
        problems.append(f"LEF pin {name} is no port of the netlist")
    sides = {}
    for name, pin in sorted(signal.items()):
        if name not in ports:
            continue
        side = next((s for pattern, s in PIN_SIDES if pattern.match(name)), None)
        if side is None:
            problems.append(f"port {name} has no side in the floorplan")
            continue
        expected = floorplan["layers"].get(base(name), floorplan["layers"][side])
        rects = [r for port in pin["ports"] for r in port]
        if not rects:
            problems.append(f"LEF pin {name} has no shape")
            continue
        if pin["direction"] != {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[ports[name]]:
            problems.append(f"LEF pin {name} is {pin['direction']}, the netlist has {ports[name]}")
        layer_names = {r[0] for r in rects}
        if layer_names != {expected}:
            problems.append(f"LEF pin {name} is on {' '.join(sorted(layer_names))}, the floorplan puts it on {expected}")
        if layer_names - allowed:
            problems.append(f"LEF pin {name} is above {layers['top_signal']}")
        if not all(inside(r, width, height) for r in rects):
            problems.append(f"LEF pin {name} reaches outside the die")
        if not any(touches(r, side, width, height) for r in rects):
            problems.append(f"LEF pin {name} is not on the {side} edge")
        sides[side] = sides.get(side, 0) + 1
    notes.append("signal pins: " + ", ".join(f"{count} {side}" for side, count in sorted(sides.items())))

    # Supply pins
    long_edges = ("south", "north") if width >= height else ("west", "east")
    for use in ("POWER", "GROUND"):
        rails = [name for name, pin in macro["pins"].items() if pin["use"] == use]
        if not rails:
            problems.append(f"LEF has no {use.lower()} pin")
        for name in rails:
            taps = macro["pins"][name]["ports"]
            if len(taps) != TAPS_PER_RAIL:
                problems.append(f"supply pin {name} has {len(taps)} ports, {TAPS_PER_RAIL} expected")
            for rects in taps:
                where = [s for s in long_edges if rects and all(touches(r, s, width, height) for r in rects)]
                if not rects or {r[0] for r in rects} != {layers["top_supply"]}:
                    problems.append(f"supply pin {name} has a port off {layers['top_supply']}")
                elif not where:
                    problems.append(f"supply pin {name} has a port away from the {' and '.join(long_edges)} edges")
                elif not all(inside(r, width, height) for r in rects):
                    problems.append(f"supply pin {name} reaches outside the die")
            notes.append(f"supply pin {name}: {len(taps)} ports on {layers['top_supply']}")

    # Obstructions
    for layer in routing[:top_supply + 1]:
        rects = [r[1:] for r in macro["obs"] if r[0] == layer]
        if not covers(rects, width, height):
            problems.append(f"LEF obstructions leave part of {layer} open")
    for layer in sorted(above):
        shapes = [r for r in macro["obs"] if r[0] == layer]
        shapes += [r for pin in macro["pins"].values() for port in pin["ports"] for r in port if r[0] == layer]
        if shapes:
            problems.append(f"LEF has {len(shapes)} shapes on {layer}, which the chip keeps")
    outside = [r for r in macro["obs"] if not inside(r, width, height)]
    if outside:
        far = max(max(-r[1], -r[2], r[3] - width, r[4] - height) for r in outside)
        warnings.append(f"{len(outside)} LEF obstructions reach up to {far:.2f} um past the die")
    notes.append(f"obstructions on {', '.join(routing[:top_supply + 1])}; nothing on {', '.join(sorted(above))}")


# Layout

def check_gds(path, design, floorplan, layer_numbers, problems, warnings, notes):
    import klayout.db as kdb

    if not os.path.isfile(path):
        problems.append(f"{path} is missing")
        return
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        problems.append(f"GDS top cells {tops}, expected {design}")
        return
    top = layout.top_cells()[0]
    shapes = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in layer_numbers:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
    if shapes:
        problems.append(f"GDS has {shapes} shapes on the chip's top layer")
    box = top.dbbox()
    width, height = floorplan["die"]
    past = max(-box.left, -box.bottom, box.right - width, box.top - height)
    if past > EDGE_UM:
        warnings.append(f"GDS reaches {past:.2f} um past the die ({box.left:g}, {box.bottom:g}) to "
                        f"({box.right:g}, {box.top:g})")
    notes.append(f"GDS top cell {design}, nothing on layer {' '.join(map(str, sorted(layer_numbers)))}")


# Liberty

def read_liberty(path):
    library = {"name": None, "voltage": None, "cells": {}}
    stack = []
    cell = pin = timing = None
    for line in read_text(path).splitlines():
        text = line.strip()
        opened = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', text)
        if opened:
            group, name = opened.groups()
            stack.append(group)
            if group == "library":
                library["name"] = name
            elif group == "cell" and len(stack) == 2:
                cell = library["cells"].setdefault(name, {})
            elif group == "pin" and cell is not None:
                pin = cell.setdefault(name, {"direction": None, "clock": False, "arcs": set()})
            elif group == "timing" and pin is not None:
                timing = {"related_pin": None, "timing_type": "combinational"}
            continue
        if text == "}" or text.startswith("}"):
            if not stack:
                raise ViewError(f"{path}: unbalanced braces")
            group = stack.pop()
            if group == "timing" and timing is not None:
                pin["arcs"].add((timing["related_pin"], timing["timing_type"]))
                timing = None
            elif group == "pin":
                pin = None
            elif group == "cell":
                cell = None
            continue
        attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;$', text)
        if not attribute:
            continue
        key, value = attribute.groups()
        if timing is not None and key in timing:
            timing[key] = value.strip()
        elif pin is not None and timing is None and key == "direction":
            pin["direction"] = value
        elif pin is not None and timing is None and key == "clock":
            pin["clock"] = value == "true"
        elif len(stack) == 1 and key == "nom_voltage":
            library["voltage"] = float(value)
    if stack:
        raise ViewError(f"{path}: unbalanced braces")
    return library


def check_liberty(path, design, corner, ports, clocks, budgets, crossings, problems, notes):
    library = read_liberty(path)
    voltage = re.search(r"(\d+)p(\d+)V", corner)
    name = os.path.basename(path)
    if library["name"] != f"{design}_{corner}":
        problems.append(f"{name}: library {library['name']}, expected {design}_{corner}")
    if voltage and (library["voltage"] is None or abs(library["voltage"] - float(f"{voltage[1]}.{voltage[2]}")) > 1e-6):
        problems.append(f"{name}: nominal voltage {library['voltage']} does not match the corner")
    if list(library["cells"]) != [design]:
        problems.append(f"{name}: cells {list(library['cells'])}, expected {design} alone")
        return
    pins = library["cells"][design]
    for port in sorted(set(ports) - set(pins)):
        problems.append(f"{name}: no pin {port}")
    for port in sorted(set(pins) - set(ports)):
        problems.append(f"{name}: pin {port} is no port of the netlist")
    for port, direction in ports.items():
        if port in pins and pins[port]["direction"] != direction:
            problems.append(f"{name}: {port} is {pins[port]['direction']}, the netlist has {direction}")
    for clock, (period, source) in clocks.items():
        pin = pins.get(source)
        types = {kind for _, kind in pin["arcs"]} if pin else set()
        if not pin or not pin["clock"] or not {"min_clock_tree_path", "max_clock_tree_path"} <= types:
            problems.append(f"{name}: clock pin {source} lacks its clock flag or clock tree delays")

    # Each budgeted port is timed against the clock of its budget, or against
    # any clock where the configuration lists a crossing into the port.
    timed = 0
    for port, (clock, _) in sorted(budgets.items()):
        if port not in pins or clock not in clocks:
            continue
        source = clocks[clock][1]
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in crossings):
            source = {s for _, s in clocks.values()}
        else:
            source = {source}
        kinds = {kind for related, kind in pins[port]["arcs"] if related in source}
        if ports[port] == "input":
            good = any(k.startswith(("setup", "recovery")) for k in kinds) and \
                any(k.startswith(("hold", "removal")) for k in kinds)
        else:
            good = bool(kinds & {"rising_edge", "falling_edge"})
        if good:
            timed += 1
        else:
            problems.append(f"{name}: {port} has no {'check' if ports[port] == 'input' else 'arc'} "
                            f"against {' or '.join(sorted(source))}, where its function budget counts")
    notes.append(f"{name}: {len(pins)} pins, {timed} of {len(budgets)} budgeted ports timed against their clock")


# Constraints

def read_sdc(path):
    clocks = {}
    delays = []
    unread = []
    for line in read_text(path).replace("\\\n", " ").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            match = re.match(r"create_clock -name (\S+) -period (\S+)(?: -waveform \{[^}]*\})? "
                             r"\[get_ports \{([^}]+)\}\]$", line.strip())
            if not match:
                unread.append(line)
                continue
            clocks[match[1]] = (float(match[2]), match[3])
        elif words[0] in ("set_input_delay", "set_output_delay"):
            match = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]((?: -\w+)*)"
                             r"(?: -reference_pin \[get_pins \{([^}]+)\}\])? \[get_ports \{([^}]+)\}\]$",
                             line.strip())
            if not match:
                unread.append(line)
                continue
            flags = set(match[4].split())
            if flags - {"-min", "-max", "-add_delay"}:
                unread.append(line)
                continue
            sides = [s for s in ("min", "max") if f"-{s}" in flags] or ["min", "max"]
            for port in match[6].split():
                for side in sides:
                    delays.append({"kind": match[1], "value": float(match[2]), "clock": match[3],
                                   "side": side, "reference": match[5], "port": port})
    if unread:
        raise ViewError(f"{path}: {len(unread)} clock or delay lines not read, first: {unread[0][:120]}")
    return clocks, delays


def first(entries, port, mode, keys):
    for entry in entries:
        if entry.get("modes") and mode not in entry["modes"]:
            continue
        if not (fnmatch.fnmatchcase(port, entry["name"]) or fnmatch.fnmatchcase(base(port), entry["name"])):
            continue
        for key in keys:
            if key in entry:
                return key, entry[key]
    return None, None


def check_sdc(path, mode, ports, body, limits, resets, problems, notes):
    name = os.path.basename(path)
    clocks, delays = read_sdc(path)
    for entry in limits.get("timing", {}).get("clock", []):
        if entry.get("modes") and mode not in entry["modes"]:
            continue
        if entry["name"] not in clocks:
            problems.append(f"{name}: no clock {entry['name']}")
        elif "period_ns" in entry and abs(clocks[entry["name"]][0] - entry["period_ns"]) > 1e-3:
            problems.append(f"{name}: clock {entry['name']} has period {clocks[entry['name']][0]}, "
                            f"the limits {entry['period_ns']}")

    by_port = {}
    for delay in delays:
        by_port.setdefault(delay["port"], []).append(delay)
    sources = {source for _, source in clocks.values()}
    entries = limits.get("timing", {}).get("port", [])
    references = {}
    budgets = {}
    checked = 0
    for port, direction in sorted(ports.items()):
        if port in sources or base(port) in resets:
            continue
        kind = "input" if direction == "input" else "output"
        found = [d for d in by_port.get(port, []) if d["kind"] == kind]
        key, bounds = first(entries, port, mode, (f"{kind}_ns", f"{kind}_pct"))
        _, against = first(entries, port, mode, ("against",))
        if key is None:
            problems.append(f"{name}: the limits give no {kind} budget for {port}")
            continue
        late = [d for d in found if d["side"] == "max"]
        early = [d for d in found if d["side"] == "min"]
        if not late or not early:
            problems.append(f"{name}: {port} lacks a -max or -min {kind} delay")
            continue
        clock = late[0]["clock"]
        if clock not in clocks or any(d["clock"] != clock for d in found):
            problems.append(f"{name}: {port} counts from clocks {sorted({d['clock'] for d in found})}")
            continue
        scale = 1.0 if key.endswith("_ns") else clocks[clock][0] / 100.0
        least, most = bounds[0] * scale, bounds[1] * scale
        if min(d["value"] for d in late) < most - TIME_NS:
            problems.append(f"{name}: {port} -max {min(d['value'] for d in late):g} ns is under its budget {most:g} ns")
        if max(d["value"] for d in early) > least + TIME_NS:
            problems.append(f"{name}: {port} -min {max(d['value'] for d in early):g} ns is over {least:g} ns")
        counted = {d["reference"] for d in found}
        if (against or "mean") == "mean":
            if None in counted:
                problems.append(f"{name}: {port} counts from the mean arrival, but names no reference register")
            for pin in counted - {None}:
                references.setdefault(clock, set()).add(pin)
        elif counted != {None}:
            problems.append(f"{name}: {port} counts from its pin, but names a reference register")
        budgets[port] = (clock, most)
        checked += 1
    for clock, pins in sorted(references.items()):
        for pin in sorted(pins):
            if not has_pin(body, pin):
                problems.append(f"{name}: reference {pin} of {clock} is not in the netlist")
        notes.append(f"{name}: {clock} budgets count from {', '.join(sorted(pins))}")
    notes.append(f"{name}: clocks {', '.join(f'{c} {p:g} ns' for c, (p, _) in sorted(clocks.items()))}; "
                 f"{checked} ports within their budgets")
    return clocks, budgets, references


def check_insertion(path, clocks, corners, references, problems, notes):
    if not os.path.isfile(path):
        problems.append(f"{os.path.basename(path)} is missing")
        return
    rows = {}
    for line in read_text(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 13:
            raise ViewError(f"{path}: line not read: {line[:80]}")
        rows[(words[0], words[2])] = words
    for clock, (_, source) in clocks.items():
        for corner in corners:
            row = rows.get((clock, corner))
            if row is None:
                problems.append(f"insertion delay of {clock} at {corner} is missing")
                continue
            if row[1] != source:
                problems.append(f"insertion delay of {clock} is from {row[1]}, the constraints have {source}")
            try:
                [float(v) for v in row[4:7] + row[8:11]]
            except ValueError:
                problems.append(f"insertion delay of {clock} at {corner} is not a number")
            expected = sorted(references.get(clock, {"-"}))
            if [row[12]] != expected:
                problems.append(f"insertion delay of {clock} names reference {row[12]}, the constraints {expected}")
    notes.append(f"insertion delays of {len(clocks)} clocks at {len(corners)} corners")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("--design", default="motion_estimator")
    parser.add_argument("--corners", required=True, help="corner names, as in the Liberty file names")
    parser.add_argument("--modes", required=True, help="mode names, as in the SDC file names")
    parser.add_argument("--function-mode", default="func")
    parser.add_argument("--limits", default="signoff/motion_estimator.limits.toml")
    parser.add_argument("--config", default="signoff/motion_estimator.toml")
    parser.add_argument("--flow-config", default="flow/config.mk")
    parser.add_argument("--pin-script", default="flow/pins.tcl")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer-map", required=True, help="LEF/DEF to GDS layer map of the platform")
    args = parser.parse_args()
    corners = args.corners.split()
    modes = args.modes.split()
    views = args.views
    problems, warnings, notes = [], [], []

    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)

    # Floorplan: die, pin layers by side and those the pin script names
    flow = read_text(args.flow_config)
    die = [float(v) for v in flow_setting(flow, "DIE_AREA").split()]
    horizontal = flow_setting(flow, "IO_PLACER_H")
    vertical = flow_setting(flow, "IO_PLACER_V")
    floorplan = {"die": (die[2] - die[0], die[3] - die[1]),
                 "layers": {"west": horizontal, "east": horizontal, "south": vertical, "north": vertical}}
    for port, layer in re.findall(r'place_pin -pin_name "?([A-Za-z_]\w*)\S* -layer (\S+)', read_text(args.pin_script)):
        floorplan["layers"][port] = layer

    # Layers of the kit and of the limits
    _, tech_layers, _ = read_lefs([args.tech_lef])
    routing = [name for name, kind in tech_layers.items() if kind == "ROUTING"]
    layers = {"routing": routing, "top_signal": limits["routing"]["top_layer"],
              "top_supply": limits["routing"]["top_supply_layer"]}
    chip_layers = routing[routing.index(layers["top_supply"]) + 1:]
    numbers = set()
    for line in read_text(args.layer_map).splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] in chip_layers:
            numbers.add(int(words[2]))
    if not numbers:
        raise ViewError(f"{args.layer_map} has no layer numbers for {' '.join(chip_layers)}")

    resets = set()
    crossings = set()
    for crossing in config.get("crossing", []):
        if crossing.get("scheme") == "reset":
            resets.update(crossing.get("from", []))
        crossings.update(crossing.get("to", []))

    ports, body = read_netlist(os.path.join(views, f"{args.design}.v"), args.design)
    notes.append(f"netlist: {len(ports)} ports")

    abstract = os.path.join(views, f"{args.design}.lef")
    if os.path.isfile(abstract):
        macro = read_abstract(abstract, args.design)
        check_abstract(macro, ports, floorplan, layers, problems, warnings, notes)
    else:
        problems.append(f"{args.design}.lef is missing")
    check_gds(os.path.join(views, f"{args.design}.gds"), args.design, floorplan, numbers, problems, warnings, notes)

    function = None
    for mode in modes:
        path = os.path.join(views, f"{mode}.sdc")
        if not os.path.isfile(path):
            problems.append(f"{mode}.sdc is missing")
            continue
        result = check_sdc(path, mode, ports, body, limits, resets, problems, notes)
        if mode == args.function_mode:
            function = result
    if function is None:
        problems.append(f"no constraints of the function mode {args.function_mode}")

    for corner in corners:
        spef = os.path.join(views, f"{args.design}_{corner}.spef")
        if not os.path.isfile(spef) or os.path.getsize(spef) == 0:
            problems.append(f"{os.path.basename(spef)} is missing or empty")
        path = os.path.join(views, f"{args.design}_{corner}.lib")
        if not os.path.isfile(path):
            problems.append(f"{os.path.basename(path)} is missing")
        elif function is not None:
            check_liberty(path, args.design, corner, ports, function[0], function[1], crossings, problems, notes)

    if function is not None:
        check_insertion(os.path.join(views, "insertion_delay.rpt"), function[0], corners, function[2],
                        problems, notes)

    print(f"check_views: {views}")
    for note in notes:
        print(f"  {note}")
    for warning in warnings:
        print(f"  warning: {warning}")
    for problem in problems[:60]:
        print(f"  error: {problem}")
    if len(problems) > 60:
        print(f"  ... and {len(problems) - 60} more")
    print(f"check_views: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check_views: FAIL, could not run: {error!r}")
        sys.exit(1)
