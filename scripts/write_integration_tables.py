#!/usr/bin/env python3
"""Writes the generated tables of the integration notes."""

import argparse
import json
import os
import re
import sys
import textwrap
import tomllib

EDGE_ORDER = ("west", "south", "east", "north")


class InputError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


# Layout

def read_pins(path):
    """Die and pin shapes from the DEF, read up to the end of its pins."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    units = die = None
    pins = {}
    pin = shape = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(v) for v in re.findall(r"-?\d+", line)]
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            start = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)$", line)
            if start:
                pin = pins[start[1]] = {"use": "SIGNAL", "shapes": []}
                shape = None
            use = re.search(r"\+ USE (\w+)", line)
            if use and pin is not None:
                pin["use"] = use[1]
            layer = re.search(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if layer:
                shape = (layer[1],) + tuple(int(v) for v in layer.groups()[1:])
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if place:
                if shape is None or place[3] != "N":
                    raise InputError(f"{path}: pin {start and start[1]} has no shape or is turned ({place[3]})")
                x, y = int(place[1]), int(place[2])
                name, x0, y0, x1, y1 = shape
                pin["shapes"].append((name, x + x0, y + y0, x + x1, y + y1))
    if units is None or die is None or len(die) != 4 or not pins:
        raise InputError(f"{path}: no units, die area or pins")
    scale = 1.0 / units
    die = [v * scale for v in die]
    for pin in pins.values():
        pin["shapes"] = [(s[0],) + tuple(v * scale for v in s[1:]) for s in pin["shapes"]]
        if not pin["shapes"]:
            raise InputError(f"{path}: a pin has no placed shape")
    return die, pins


def edge_of(box, die):
    x, y = (box[1] + box[3]) / 2, (box[2] + box[4]) / 2
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match[1], int(match[2])) if match else (name, None)


def pin_groups(die, pins):
    """Signal pins by edge, in order along it, with consecutive bits of a bus joined."""
    edges = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        box = pin["shapes"][0]
        edge = edge_of(box, die)
        x, y = (box[1] + box[3]) / 2, (box[2] + box[4]) / 2
        along = y if edge in ("west", "east") else x
        edges.setdefault(edge, []).append((along, name, box[0], x, y))
    grouped = {}
    for edge, items in edges.items():
        groups = []
        for along, name, layer, x, y in sorted(items):
            bus, bit = split_bit(name)
            last = groups[-1] if groups else None
            if (last and bit is not None and last["last"] is not None and last["bus"] == bus and last["layer"] == layer
                    and bit - last["last"] == (last["step"] or (1 if bit > last["last"] else -1))
                    and abs(bit - last["last"]) == 1):
                last["step"] = bit - last["last"]
                last["last"] = bit
                last["points"].append((x, y))
            else:
                groups.append({"bus": bus, "first": bit, "last": bit, "step": None, "layer": layer,
                               "points": [(x, y)]})
        grouped[edge] = groups
    return grouped


# Reports

def read_insertion(path):
    rows = []
    for line in read_text(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 13:
            raise InputError(f"{path}: line not read: {line[:80]}")
        rows.append({"clock": words[0], "source": words[1], "corner": words[2], "registers": int(words[3]),
                     "mean": float(words[4]), "min": float(words[5]), "max": float(words[6]),
                     "port_registers": int(words[7]), "port_mean": float(words[8]),
                     "port_min": float(words[9]), "port_max": float(words[10]),
                     "reference_time": None if words[11] == "-" else float(words[11]),
                     "reference": None if words[12] == "-" else words[12]})
    if not rows:
        raise InputError(f"{path}: no insertion delays")
    return rows


def read_ir_report(path):
    text = read_text(path)
    margin = re.search(r"Power margin ([0-9.]+), extra scale ([0-9.]+), limit ([0-9.]+) %", text)
    macros = re.search(r"^SRAMs in BIST\s+([0-9.]+) mW", text, re.M)
    logic = re.search(r"^logic\s+([0-9.]+) mW", text, re.M)
    rails = {rail: (float(mv), float(pct)) for rail, mv, pct in
             re.findall(r"^(VDD|VSS)\s+([0-9.]+)\s+([0-9.]+)\s+[0-9.]+\s", text, re.M)}
    if not (margin and macros and logic) or set(rails) != {"VDD", "VSS"}:
        raise InputError(f"{path}: no margin, powers or drop of each rail")
    if float(margin[2]) != 1.0:
        raise InputError(f"{path}: powers scaled by {margin[2]}, not a run of the check itself")
    return {"margin": float(margin[1]), "macros_mw": float(macros[1]), "logic_mw": float(logic[1]), "rails": rails}


def read_power(path):
    try:
        report = json.loads(read_text(path))
        total = next(i["text"] for i in report["checks"]["power"]["items"] if i["name"] == "total")
        basis = re.search(r"mode (\S+), corner (\S+)", total)
        return float(report["figures"]["power_mw"]), f"mode {basis[1]}, corner {basis[2]}"
    except (KeyError, TypeError, ValueError, StopIteration) as error:
        raise InputError(f"{path}: no power figure with its mode and corner ({error!r})")


# Output

def simple_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    lines.append("")
    return lines


def span(values):
    low, high = values[0], values[-1]
    return f"{low:.2f}" if abs(high - low) < 0.005 else f"{low:.2f} to {high:.2f}"


def group_name(group):
    if group["first"] is None:
        return f"``{group['bus']}``"
    if group["first"] == group["last"]:
        return f"``{group['bus']}[{group['first']}]``"
    return f"``{group['bus']}[{group['first']}:{group['last']}]``"


def pin_tables(die, pins):
    lines = []
    grouped = pin_groups(die, pins)
    for edge in EDGE_ORDER:
        if edge not in grouped:
            continue
        groups = grouped[edge]
        count = sum(len(g["points"]) for g in groups)
        order = "south to north" if edge in ("west", "east") else "west to east"
        rows = [[group_name(g), len(g["points"]), g["layer"], span([p[0] for p in g["points"]]),
                 span([p[1] for p in g["points"]])] for g in groups]
        lines += simple_table(f"{edge.capitalize()} edge, {count} pins from {order}",
                              ["Ports", "Pins", "Layer", "x (um)", "y (um)"], rows)
    return lines


def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


def supply_tables(die, pins, ir, function_mw, function_basis, limit_pct, volts):
    bist_mw = ir["macros_mw"] + ir["logic_mw"]
    design_mw = max(function_mw, bist_mw)
    analysed_mw = ir["margin"] * design_mw
    rail_ma = analysed_mw / volts
    lines = []
    taps = []
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for shape in pin["shapes"]:
            taps.append((shape[1], name, shape))
    counts = {name: sum(1 for _, n, _ in taps if n == name) for _, name, _ in taps}
    if not taps or len(set(counts.values())) != 1:
        raise InputError(f"supply pins per rail differ: {counts}")
    per_tap = rail_ma / next(iter(counts.values()))
    rows = []
    for _, name, shape in sorted(taps):
        rows.append([name, edge_of(shape, die), shape[0], f"{shape[1]:.2f} to {shape[3]:.2f}",
                     f"{(shape[1] + shape[3]) / 2:.2f}", f"{shape[2]:.2f} to {shape[4]:.2f}", f"{per_tap:.1f}"])
    governing = "BIST" if bist_mw >= function_mw else "the functional estimate"
    lines += paragraph(
        f"The power is {ir['margin']:g} times the greater of the functional estimate ({function_mw:.1f} mW, "
        f"sign-off's figure of the workload, {function_basis}) and the power in BIST ({bist_mw:.1f} mW, "
        f"{ir['macros_mw']:.1f} mW for the SRAMs in March C- and {ir['logic_mw']:.1f} mW for the logic, from "
        f"``make ir-bist``). Here {governing} governs, which gives {analysed_mw:.1f} mW or {rail_ma:.1f} mA a rail "
        f"at {volts:g} V. The IR analysis gives no current for each tap, so the table splits the current of "
        f"each rail evenly over its {next(iter(counts.values()))} taps.")
    lines += simple_table("Supply pins and the current of each tap",
                          ["Rail", "Edge", "Layer", "x (um)", "Centre x (um)", "y (um)", "Current (mA)"], rows)

    limit_mv = limit_pct / 100.0 * volts * 1e3
    rows = []
    for rail in ("VDD", "VSS"):
        drop_mv, drop_pct = ir["rails"][rail]
        rows.append([rail, f"{drop_mv:.1f} ({drop_pct:.2f}%)", f"{limit_mv:.1f} ({limit_pct:g}%)",
                     f"{limit_mv - drop_mv:.1f} ({limit_pct - drop_pct:.2f}%)"])
    lines += paragraph(
        f"The static drop of the block's own grid from the supply pins to the cells, at the power above, and "
        f"the part of the limit left for the chip's grid down to the pins, since the two drops add:")
    lines += simple_table("Static drop in mV (percent of the supply)",
                          ["Rail", "Block", "Limit", "Left for the chip"], rows)
    return lines


def clock_tables(rows):
    lines = []
    references = sorted({(r["clock"], r["reference"]) for r in rows if r["reference"]})
    for clock, pin in references:
        lines += paragraph(f"The budgets of ``{clock}`` count from ``{pin}``, the register nearest the mean "
                           f"arrival.")
    table = []
    for r in rows:
        clock = f"``{r['clock']}``" if r["source"] == r["clock"] else f"``{r['clock']}`` (``{r['source']}``)"
        table.append([clock, r["corner"], f"{r['mean']:.3f}",
                      "" if r["reference_time"] is None else f"{r['reference_time']:.3f}",
                      f"{r['min']:.3f} to {r['max']:.3f} ({r['registers']:,})",
                      f"{r['port_mean']:.3f}, {r['port_min']:.3f} to {r['port_max']:.3f} ({r['port_registers']:,})"])
    lines += paragraph("The table gives the mean arrival over all registers, the arrival at the reference "
                       "register, the range over all registers, and the mean and range over the registers on "
                       "port paths, with the number of registers in parentheses.")
    lines += simple_table("Clock insertion delay (ns)",
                          ["Clock", "Corner", "Mean", "Reference", "All registers", "Port registers"], table)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--insertion", required=True, help="insertion delay report of the views")
    parser.add_argument("--ir-report", required=True, help="report of the IR check at BIST power")
    parser.add_argument("--power-report", required=True, help="sign-off report with the functional power figure")
    parser.add_argument("--limits", default="signoff/motion_estimator.limits.toml")
    parser.add_argument("--typical-corner", required=True, help="corner name with the supply voltage, as typ_1p20V_25C")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        limit_pct = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    voltage = re.search(r"(\d+)p(\d+)V", args.typical_corner)
    if not voltage:
        raise InputError(f"no voltage in the corner name {args.typical_corner}")
    volts = float(f"{voltage[1]}.{voltage[2]}")

    die, pins = read_pins(args.def_file)
    insertion = read_insertion(args.insertion)
    ir = read_ir_report(args.ir_report)
    function_mw, function_basis = read_power(args.power_report)

    lines = [f".. Generated by scripts/write_integration_tables.py (make integration-tables) from the final DEF,",
             f"   the insertion delays of the views, the IR report at BIST power and sign-off's power figure.",
             f"   Edit the script, not this file.", ""]
    lines += ["Pin map", "~~~~~~~", ""]
    lines += paragraph(
        f"Pin centres, with the die from ({die[0]:g}, {die[1]:g}) to ({die[2]:g}, {die[3]:g}) um. Bits of a "
        f"bus that stand next to each other in index order share a row, and the first index of a range is the "
        f"one nearest the start of the edge (``pt_in[0:135]`` runs from south to north).")
    lines += pin_tables(die, pins)
    lines += ["Supply taps", "~~~~~~~~~~~", ""]
    lines += supply_tables(die, pins, ir, function_mw, function_basis, limit_pct, volts)
    lines += ["Clock insertion delay", "~~~~~~~~~~~~~~~~~~~~~", ""]
    lines += paragraph(
        "Each register's arrival is the midpoint of its early and late arrival with the function "
        "constraints, the final netlist and the parasitics of the corner, as the constraints take it when "
        "they pick the register that the port budgets count from. Only rising-edge registers count.")
    lines += clock_tables(insertion)

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"write_integration_tables: wrote {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, KeyError) as error:
        print(f"write_integration_tables: FAIL, {error}")
        sys.exit(1)
