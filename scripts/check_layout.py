#!/usr/bin/env python3
"""Floorplan check of a placed or routed DEF against the flow's settings."""

import argparse
import os
import re
import sys

from layout_db import LayoutError, default_lefs, placed_box, read_def, read_lefs

# The outline is sized for 53% with the synthesized cells. The clock tree,
# repair and hold buffers add 15 to 20% to cell area, which is about three
# points of utilization here, so placed and routed layouts both fit the band.
UTILIZATION = (50.0, 56.0)
ASPECT = (1.8, 2.2)
HALO = 20.0
FRONT = 40.0

PIN_SIDES = [
    (re.compile(r"^(cur_|ref_|pt_in)"), "west"),
    (re.compile(r"^(vec_|mdl_|pt_out)"), "east"),
    (re.compile(r"^(clk$|rst_n$|ring_|tap_|scan_)"), "south"),
]

# Macro rows from north to south, each pin edge facing its logic band
MACRO_FACING = [
    (re.compile(r"u_ref_bank[0-2]\b"), "south"),
    (re.compile(r"u_ref_bank[3-5]\b"), "north"),
    (re.compile(r"u_(cur|vec)_bank[01]\b"), "south"),
    (re.compile(r"u_(cur|vec)_bank[23]\b"), "north"),
    (re.compile(r"u_hist_bank\b"), "north"),
]

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
GRID_VIA_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1",
                   "Via1", "Via2", "Via3", "Via4", "TopVia1"}
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap)_")

# Orientation turns the unplaced south edge to this side
EDGE_AFTER = {"N": "south", "FN": "south", "S": "north", "FS": "north"}
FLIP = {"south": "north", "north": "south", "east": "west", "west": "east"}


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_edge(macro):
    """Side of the unplaced macro that holds most of its signal pins."""
    votes = {}
    for pin, shapes in macro.shapes.items():
        if pin.endswith("!") or pin in ("VDD", "VSS") or not shapes:
            continue
        _, x0, y0, x1, y1 = shapes[0]
        distances = {"south": y0, "north": macro.height - y1, "west": x0, "east": macro.width - x1}
        side = min(distances, key=distances.get)
        votes[side] = votes.get(side, 0) + 1
    return max(votes, key=votes.get) if votes else None


def placed_edge(edge, orient):
    if orient not in EDGE_AFTER:
        return None
    if orient in ("S", "FS") and edge in ("south", "north"):
        return FLIP[edge]
    if orient in ("S", "FN") and edge in ("east", "west"):
        return FLIP[edge]
    return edge


def front_box(box, side, depth):
    x0, y0, x1, y1 = box
    return {"south": (x0, y0 - depth, x1, y0), "north": (x0, y1, x1, y1 + depth),
            "west": (x0 - depth, y0, x0, y1), "east": (x1, y0, x1 + depth, y1)}[side]


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def expand(value, settings, config):
    """Make variables in a setting; one set from MAKEFILE_LIST is the settings' folder."""
    for _ in range(8):
        found = re.search(r"\$\((\w+)\)", value)
        if not found:
            return value
        name = found.group(1)
        inner = settings.get(name, os.environ.get(name, ""))
        if "MAKEFILE_LIST" in inner:
            inner = os.path.dirname(os.path.abspath(config))
        value = value.replace(found.group(0), inner)
    return value


def check_settings(config, grid_script, problems, notes):
    settings = read_settings(config)
    bottom = settings.get("MIN_ROUTING_LAYER")
    top = settings.get("MAX_ROUTING_LAYER")
    notes.append(f"routing layers in {os.path.basename(config)}: {bottom} to {top}")
    if top != "Metal5":
        problems.append(f"MAX_ROUTING_LAYER is {top}, not Metal5")
    if bottom not in ("Metal1", "Metal2"):
        problems.append(f"MIN_ROUTING_LAYER is {bottom}")
    if grid_script is None:
        value = expand(settings.get("PDN_TCL", ""), settings, config)
        grid_script = os.path.join(os.path.dirname(config), value) if value else None
    if grid_script is None or not os.path.isfile(grid_script):
        problems.append(f"power grid script not found ({grid_script})")
        return
    with open(grid_script) as handle:
        text = "".join(line.split("#")[0] + "\n" for line in handle)
    used = set()
    for command in re.finditer(r"^\s*(add_pdn_stripe|add_pdn_ring)\b(.*)$", text, re.M):
        found = re.search(r"-layers?\s+(\{[^}]*\}|\S+)", command.group(2))
        if found:
            used |= set(found.group(1).strip("{}").split())
    notes.append(f"grid layers in {os.path.basename(grid_script)}: {' '.join(sorted(used)) or 'none'}")
    if not used:
        problems.append("the power grid script adds no stripes")
    for layer in sorted(used - GRID_LAYERS):
        problems.append(f"the power grid uses {layer}")
    if "TopMetal2" in text:
        problems.append("the power grid script names TopMetal2")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and SRAMs)")
    parser.add_argument("--config", required=True, help="the flow's design settings (config.mk)")
    parser.add_argument("--pdn", help="power grid script (default: PDN_TCL of the settings)")
    parser.add_argument("--utilization", nargs=2, type=float, default=UTILIZATION, metavar=("LOW", "HIGH"))
    parser.add_argument("--aspect", nargs=2, type=float, default=ASPECT, metavar=("LOW", "HIGH"))
    parser.add_argument("--halo", type=float, default=HALO)
    args = parser.parse_args()

    problems = []
    notes = []
    try:
        macros, _, lef_vias = read_lefs(args.lef or default_lefs())
        design = read_def(args.def_file)
        check_settings(args.config, args.pdn, problems, notes)
    except (LayoutError, OSError) as error:
        print(f"check_layout: FAIL, {error}")
        return 1

    # Core from the layout settings where they give it, since the rows at the
    # west and east die edges are cut back by a site and no longer span it;
    # else from the rows.
    if not design.rows or design.die is None:
        print("check_layout: FAIL, the DEF has no rows or no die area")
        return 1
    rows_box = [min(r[1] for r in design.rows), min(r[2] for r in design.rows),
                max(r[1] + r[3] * r[5] for r in design.rows),
                max(r[2] + (r[4] - 1) * r[6] + macros[r[0]].height for r in design.rows)]
    match = re.search(r"^export CORE_AREA\s*=(.*)$", open(args.config).read(), re.M)
    if match:
        try:
            core = [float(value) for value in match.group(1).split()]
        except ValueError:
            core = []
        if len(core) != 4:
            print(f"check_layout: FAIL, CORE_AREA in {args.config} is not four numbers")
            return 1
        notes.append(f"core from CORE_AREA in {os.path.basename(args.config)}")
        if (rows_box[0] < core[0] - 0.01 or rows_box[1] < core[1] - 0.01
                or rows_box[2] > core[2] + 0.01 or rows_box[3] > core[3] + 0.01):
            problems.append(f"rows reach past the core {core}")
    else:
        core = rows_box
        notes.append("core from the rows (no CORE_AREA in the settings)")
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # Utilization and outline
    cell_area = 0.0
    macro_area = 0.0
    blocks = []
    cells = []
    unknown = set()
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is None:
            unknown.add(component.master)
            continue
        if component.x is None:
            problems.append(f"{component.name} is not placed")
            continue
        if macro.kind == "BLOCK":
            macro_area += macro.width * macro.height
            blocks.append((component, macro))
        elif not PHYSICAL_ONLY.match(component.master):
            cell_area += macro.width * macro.height
            cells.append(placed_box(component, macro))
    for master in sorted(unknown):
        problems.append(f"no LEF for {master}")
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    aspect = core_width / core_height
    notes.append(f"core {core_width:.1f} x {core_height:.1f} um, aspect {aspect:.2f}")
    notes.append(f"utilization {utilization:.1f}% (cells {cell_area / 1e6:.3f} mm2, "
                 f"macros {macro_area / 1e6:.3f} mm2, {len(blocks)} macros)")
    if not args.utilization[0] <= utilization <= args.utilization[1]:
        problems.append(f"utilization {utilization:.1f}% outside {args.utilization[0]:g} to {args.utilization[1]:g}%")
    if not args.aspect[0] <= aspect <= args.aspect[1]:
        problems.append(f"aspect ratio {aspect:.2f} outside {args.aspect[0]:g} to {args.aspect[1]:g}")

    # Pin sides
    die = design.die
    placed_pins = 0
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = next((side for pattern, side in PIN_SIDES if pattern.match(name)), None)
        if expected is None:
            problems.append(f"port {name} has no side in the plan")
            continue
        if pin["x"] is None:
            problems.append(f"port {name} is not placed")
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        placed_pins += 1
        if side != expected:
            problems.append(f"port {name} is on the {side} side, not {expected}")
    notes.append(f"{placed_pins} signal ports checked for their side")

    # Macro orientation, facing and halo
    for component, macro in blocks:
        box = placed_box(component, macro)
        edge = pin_edge(macro)
        side = placed_edge(edge, component.orient) if edge else None
        if side is None:
            problems.append(f"{component.name}: orientation {component.orient} is not allowed")
            continue
        expected = next((s for pattern, s in MACRO_FACING if pattern.search(component.name)), None)
        if expected is None:
            problems.append(f"{component.name}: not in the floorplan's macro rows")
        elif side != expected:
            problems.append(f"{component.name}: pins face {side}, the plan has {expected} ({component.orient})")
        front = front_box(box, side, FRONT)
        if front[0] < core[0] - 0.01 or front[1] < core[1] - 0.01 or front[2] > core[2] + 0.01 or front[3] > core[3] + 0.01:
            problems.append(f"{component.name}: pin edge faces the core boundary")
        for other, other_macro in blocks:
            if other is not component and overlap(front, placed_box(other, other_macro)):
                problems.append(f"{component.name}: pin edge faces {other.name}")
        halo = front_box(box, side, args.halo)
        inside = [c for c in cells if overlap(c, halo)]
        if inside:
            problems.append(f"{component.name}: {len(inside)} cells within {args.halo:g} um of its pin edge")
        notes.append(f"{component.name}: {component.orient}, pins {side}, {len(inside)} cells in the halo")

    # Layers of the routing and the grid
    via_layers = dict(lef_vias)
    via_layers.update(design.vias)
    routed = 0
    for net, layers in design.net_layers.items():
        if not layers:
            continue
        routed += 1
        for via in design.net_vias.get(net, ()):
            layers = layers | via_layers.get(via, {via})
        bad = layers - SIGNAL_LAYERS
        if bad:
            problems.append(f"net {net} is routed on {' '.join(sorted(bad))}")
    for net, layers in design.special_layers.items():
        bad = layers - GRID_LAYERS
        for via in design.special_vias.get(net, ()):
            bad |= via_layers.get(via, {via}) - GRID_VIA_LAYERS
        if bad:
            problems.append(f"supply net {net} has shapes on {' '.join(sorted(bad))}")
    for name, pin in design.pins.items():
        if pin["layer"] == "TopMetal2":
            problems.append(f"port {name} is on TopMetal2")
    notes.append(f"{routed} routed signal nets" if routed else "no signal routing in the DEF, settings only")

    print(f"check_layout: {args.def_file}")
    for note in notes:
        print(f"  {note}")
    for problem in problems[:40]:
        print(f"  error: {problem}")
    if len(problems) > 40:
        print(f"  ... and {len(problems) - 40} more")
    print(f"check_layout: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check_layout: FAIL, could not run: {error!r}")
        sys.exit(1)
