#!/usr/bin/env python3
"""Derivation of the clk distribution of revision 1.4, from the kit, the baseline build and a trial tree."""

import argparse
import bisect
import collections
import itertools
import json
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402


# Slew limit on every clock net at the slow corner (ns), which keeps the register clock pins well
# under sign-off's limit of 0.15 ns at the typical corner.
SLEW_LIMIT = 0.15
LEAF_SINKS = 7          # one place of the Liberty fanout limit of 8 stays free for a spare flop
FANOUT = 8
SPINE_CELLS = ("sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16")
TREE_CELLS = ("sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16")
LEAF_CELLS = ("sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8")
PAD_CELLS = ("sg13g2_buf_2", "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1")
SPARE_CELL = "sg13g2_buf_2"
GATE_CELL = "sg13g2_slgcp_1"
SLOW_CORNER = "slow_1p08V_125C"
SPARE_REACH = 150.0     # um, Manhattan, from a spare flop to an ungated leaf with a free slot
ALIGN_WINDOW = 0.10     # ns each side of the mean
ALIGN_AIM = 0.05        # ns each side of the mean for a register that is moved or padded
ALIGN_ROUNDS = 4
MAX_PADS = 3
LEGALIZE_REACH = 100.0  # um that legalization may move a placed cell of the plan
CALIBRATION_LIMIT = 0.10
MEAN_TARGET = 2.0
PORT_SKEW_TARGET = 0.200
DEPTH_TARGET = 14


class PlanError(Exception):
    pass


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args == name)]


LIBERTY_TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*"|[^\s(){};:,"]+)|([(){};:,]))', re.S)


def read_liberty(path):
    if not os.path.isfile(path):
        raise PlanError(f"Liberty file not found: {path}")
    with open(path) as handle:
        text = handle.read()
    tokens = [word or mark for word, mark in LIBERTY_TOKEN.findall(text) if word or mark]
    position = 0

    def parse_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            name = token
            position += 1
            if tokens[position] == ":":
                # Some kit files end an attribute with the line rather than a semicolon.
                group.attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                values = [value.strip('"') for value in tokens[position + 1:end] if value != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_group(name, ",".join(values)))
                else:
                    group.attributes.setdefault(name, []).append(values)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise PlanError(f"{path}: unparsable Liberty near '{' '.join(tokens[position - 1:position + 4])}'")
        raise PlanError(f"{path}: Liberty group {kind} ({args}) is not closed")

    if len(tokens) < 4 or tokens[0] != "library":
        raise PlanError(f"{path}: no library group")
    position = 5 if tokens[1] == "(" and tokens[3] == ")" and tokens[4] == "{" else None
    if position is None:
        raise PlanError(f"{path}: no library group")
    library = parse_group("library", tokens[2])
    if not library.find("cell"):
        raise PlanError(f"{path}: no cells")
    return library


class Table:
    """An NLDM table over input slew (ns) and output load (pF), interpolated bilinearly."""

    def __init__(self, group, source):
        try:
            self.slews = numpy.array([float(v) for v in group.attributes["index_1"][0][0].split(",")])
            self.loads = numpy.array([float(v) for v in group.attributes["index_2"][0][0].split(",")])
            rows = [[float(v) for v in row.split(",")] for row in group.attributes["values"][0]]
        except (KeyError, ValueError, IndexError):
            raise PlanError(f"{source}: table {group.kind} has no usable index_1, index_2 or values")
        self.values = numpy.array(rows)
        if self.values.shape != (len(self.slews), len(self.loads)):
            raise PlanError(f"{source}: table {group.kind} is {self.values.shape}, "
                            f"not {len(self.slews)} by {len(self.loads)}")

    @staticmethod
    def _bracket(axis, value):
        index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    def __call__(self, slew, load):
        # Outside the table the nearest pair of points is extended in a straight line.
        i, u = self._bracket(self.slews, slew)
        j, v = self._bracket(self.loads, load)
        grid = self.values
        return float((1 - u) * (1 - v) * grid[i, j] + u * (1 - v) * grid[i + 1, j]
                     + (1 - u) * v * grid[i, j + 1] + u * v * grid[i + 1, j + 1])


class Arc:
    """Delay, slew and internal energy of one cell from an input to its output, both edges."""

    def __init__(self, cell, input_pin, output_pin, source):
        self.cell = cell.args
        self.input_capacitance = None
        self.max_capacitance = None
        self.tables = {}
        for pin in cell.find("pin"):
            if pin.args == input_pin:
                self.input_capacitance = float(pin.attributes["capacitance"])
            if pin.args != output_pin:
                continue
            self.max_capacitance = float(pin.attributes.get("max_capacitance", "nan"))
            for timing in pin.find("timing"):
                if timing.attributes.get("related_pin") == input_pin:
                    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                        for table in timing.find(kind):
                            self.tables[kind] = Table(table, f"{source} {self.cell}")
            for power in pin.find("internal_power"):
                if power.attributes.get("related_pin") == input_pin and "when" not in power.attributes:
                    for kind in ("rise_power", "fall_power"):
                        for table in power.find(kind):
                            self.tables[kind] = Table(table, f"{source} {self.cell}")
        missing = [kind for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
                   if kind not in self.tables]
        if self.input_capacitance is None or missing:
            raise PlanError(f"{source}: {self.cell} {input_pin} to {output_pin} lacks "
                            f"{', '.join(missing) or 'the input capacitance'}")

    def delay(self, slew, load):
        """Mean of the rise and fall delay and the larger output slew (ns)."""
        delay = (self.tables["cell_rise"](slew, load) + self.tables["cell_fall"](slew, load)) / 2
        output = max(self.tables["rise_transition"](slew, load), self.tables["fall_transition"](slew, load))
        return delay, output

    def energy(self, slew, load):
        """Internal energy of one rise and one fall of the output (pJ)."""
        if "rise_power" not in self.tables or "fall_power" not in self.tables:
            raise PlanError(f"{self.cell}: no internal power tables")
        return self.tables["rise_power"](slew, load) + self.tables["fall_power"](slew, load)


def liberty_cell(library, name, source):
    found = library.find("cell", name)
    if not found:
        raise PlanError(f"{source}: no cell {name}")
    return found[0]


def cell_directions(library):
    """Pin directions of every cell, and whether it stores state."""
    cells = {}
    for cell in library.find("cell"):
        pins = {pin.args: pin.attributes.get("direction", "") for pin in cell.find("pin")}
        stores = bool(cell.find("ff") or cell.find("latch") or cell.find("statetable")
                      or cell.attributes.get("is_memory") == "true" or cell.find("memory"))
        cells[cell.args] = (pins, stores)
    return cells


def passive_energy(cell, pin_name, slew):
    """Internal energy of one rise and one fall at an input pin (pJ), from its one-index tables."""
    for pin in cell.find("pin"):
        if pin.args != pin_name:
            continue
        for power in pin.find("internal_power"):
            if "when" in power.attributes or "related_pin" in power.attributes:
                continue
            total = 0.0
            for kind in ("rise_power", "fall_power"):
                table = power.find(kind)
                if not table:
                    break
                index = [float(v) for v in table[0].attributes["index_1"][0][0].split(",")]
                values = [float(v) for v in table[0].attributes["values"][0][0].split(",")]
                total += float(numpy.interp(slew, index, values))
            else:
                return total
    raise PlanError(f"{cell.args}: no internal power on pin {pin_name}")


def pin_capacitance(library, cell_name, pin_name, source):
    for pin in liberty_cell(library, cell_name, source).find("pin"):
        if pin.args == pin_name and "capacitance" in pin.attributes:
            return float(pin.attributes["capacitance"])
    raise PlanError(f"{source}: no capacitance of {cell_name}/{pin_name}")


# Extraction rules, technology LEF and SPEF

def read_rules(path):
    """Resistance (kohm/um) and per-side capacitance tables (um, pF/um) of each metal in OpenRCX rules."""
    if not os.path.isfile(path):
        raise PlanError(f"extraction rules not found: {path}")
    metals = collections.defaultdict(lambda: {"resistance": None, "tables": {}})
    with open(path) as handle:
        lines = [line.split() for line in handle]
    index = 0
    while index < len(lines):
        words = lines[index]
        if len(words) >= 4 and words[0] == "Metal" and lines[index + 1][:2] == ["DIST", "count"]:
            metal = int(words[1])
            pattern = " ".join(words[2:])
            count = int(lines[index + 1][2])
            rows = [[float(v) for v in row] for row in lines[index + 2:index + 2 + count]]
            if lines[index + 2 + count] != ["END", "DIST"]:
                raise PlanError(f"{path}: table Metal {metal} {pattern} does not end after {count} rows")
            if words[2] == "RESOVER" and rows and metals[metal]["resistance"] is None:
                metals[metal]["resistance"] = rows[0][3]
            elif words[2] in ("OVER", "UNDER") and rows:
                metals[metal]["tables"][pattern] = (numpy.array([row[0] for row in rows]),
                                                    numpy.array([row[1] + row[2] for row in rows]))
            index += 3 + count
            continue
        index += 1
    if not metals:
        raise PlanError(f"{path}: no metal tables")
    return metals


def side_capacitance(metal, spacing):
    """Largest coupling plus fringe capacitance on one side over the rules' neighbourhoods (pF/um)."""
    values = [float(numpy.interp(spacing, distances, capacitance))
              for distances, capacitance in metal["tables"].values()]
    if not values:
        raise PlanError("no capacitance tables for a metal")
    return max(values)


def read_tech_lef(path):
    """Direction, width and least spacing of each routing layer (um)."""
    if not os.path.isfile(path):
        raise PlanError(f"technology LEF not found: {path}")
    with open(path) as handle:
        text = handle.read()
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        if not re.search(r"TYPE\s+ROUTING\s*;", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        spacing = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?WIDTH\s+[\d.]+\s+([\d.]+)", body, re.S) \
            or re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        if not (direction and width and spacing):
            raise PlanError(f"{path}: layer {name} lacks a direction, width or spacing")
        layers[name] = (direction.group(1), float(width.group(1)), float(spacing.group(1)))
    return layers


def read_spef(path, wanted=None):
    """Capacitance scale of the header and total capacitance (pF, scaled) of the wanted nets."""
    if not os.path.isfile(path):
        raise PlanError(f"SPEF not found: {path}")
    scale = None
    names = {}
    totals = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) < 3 or words[2].upper() != "PF":
                    raise PlanError(f"{path}: unparsable {line.strip()}")
                scale = float(words[1])
            elif line.startswith("*") and line[1:2].isdigit() and scale is not None and "*D_NET" not in line:
                key, _, name = line.partition(" ")
                names[key] = layout_db.plain(name.strip())
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], layout_db.plain(words[1]))
                if wanted is None or name in wanted:
                    totals[name] = float(words[2])
    if scale is None or not totals:
        raise PlanError(f"{path}: no *C_UNIT or no *D_NET")
    return scale, {name: value * scale for name, value in totals.items()}


# Constraints of the main mode

def read_constraints(path):
    """Clock period, clock ports, constant ports and the input driving cell of an SDC and the files it sources."""
    if not os.path.isfile(path):
        raise PlanError(f"constraints not found: {path}")
    folder = os.path.dirname(path)
    text = ""
    pending = [path]
    while pending:
        name = pending.pop(0)
        if not os.path.isfile(name):
            raise PlanError(f"constraints source a missing file: {name}")
        with open(name) as handle:
            part = handle.read()
        text += part
        pending += [os.path.join(folder, source) for source in
                    re.findall(r"^\s*source\s+\[file join \$constraints (\S+)\]", part, re.M)]
    period = re.search(r"^\s*set\s+clk_period\s+([\d.]+)", text, re.M)
    clocks = re.findall(r"create_clock\b[^\n]*\[get_ports\s+(\S+)\]", text)
    constants = re.findall(r"set_case_analysis\s+\S+\s+\[get_ports\s+(\S+)\]", text)
    driver = re.search(r"set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)", text)
    if not (period and clocks and driver):
        raise PlanError(f"{path}: no clk_period, create_clock or set_driving_cell found")
    return float(period.group(1)), set(clocks), set(constants), driver.groups()


# Power grid shapes and rails from the DEF

def via_boxes(statement, dbu, source):
    """Metal boxes of a DEF via about its origin (um), as layer and box."""
    rects = re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    if rects:
        return [(layer, tuple(int(value) / dbu for value in values)) for layer, *values in rects]

    def numbers(key, count):
        found = re.search(r"\+\s*" + key + r"\s+" + r"\s+".join([r"(-?\d+)"] * count), statement)
        return [int(value) / dbu for value in found.groups()] if found else None

    layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
    cut, spacing, enclosure = numbers("CUTSIZE", 2), numbers("CUTSPACING", 2), numbers("ENCLOSURE", 4)
    rows = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", statement)
    if not (layers and cut and spacing and enclosure):
        raise PlanError(f"{source}: via {statement.split()[0]} has neither RECT shapes nor a cut array")
    count_y, count_x = (int(rows.group(1)), int(rows.group(2))) if rows else (1, 1)
    width = count_x * cut[0] + (count_x - 1) * spacing[0]
    height = count_y * cut[1] + (count_y - 1) * spacing[1]
    origin = numbers("ORIGIN", 2) or [0.0, 0.0]
    offset = numbers("OFFSET", 4) or [0.0] * 4
    boxes = []
    for index, layer in enumerate(layers.groups()):
        grow_x, grow_y = enclosure[2 * index], enclosure[2 * index + 1]
        dx, dy = origin[0] + offset[2 * index], origin[1] + offset[2 * index + 1]
        boxes.append((layer, (dx - width / 2 - grow_x, dy - height / 2 - grow_y,
                              dx + width / 2 + grow_x, dy + height / 2 + grow_y)))
    return boxes


GRID_WIRE = re.compile(r"(?:\+\s*ROUTED|\bNEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                       r"\s*(?:\(\s*(\S+)\s+(\S+)\s*\)|([A-Za-z_]\S*))?\s*;?\s*$")


def read_grid(text, dbu, source):
    """Boxes of the supply nets on each layer (um) and the heights of the follow-pin rails."""
    vias = {}
    found = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    for statement in (found.group(1).split(";\n") if found else []):
        statement = statement.strip()
        if statement.startswith("-"):
            vias[statement.split()[1]] = via_boxes(statement[1:].strip(), dbu, source)
    found = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not found:
        raise PlanError(f"{source}: no SPECIALNETS section")
    boxes = collections.defaultdict(list)
    rails = set()
    for line in found.group(1).splitlines():
        words = line.split()
        if not words or not (words[0] == "NEW" or words[:2] == ["+", "ROUTED"]):
            continue
        match = GRID_WIRE.search(line)
        if not match:
            raise PlanError(f"{source}: unparsed supply wire: {line.strip()}")
        layer, width, shape, x, y, x_end, y_end, via = match.groups()
        x, y = int(x) / dbu, int(y) / dbu
        if via:
            if via not in vias:
                raise PlanError(f"{source}: supply via {via} is not among the DEF's VIAS")
            for via_layer, (x0, y0, x1, y1) in vias[via]:
                boxes[via_layer].append((x + x0, y + y0, x + x1, y + y1))
            continue
        if x_end is None:
            raise PlanError(f"{source}: supply wire without an end: {line.strip()}")
        x_end = x if x_end == "*" else int(x_end) / dbu
        y_end = y if y_end == "*" else int(y_end) / dbu
        half = int(width) / dbu / 2
        boxes[layer].append((min(x, x_end) - half, min(y, y_end) - half, max(x, x_end) + half, max(y, y_end) + half))
        if shape == "FOLLOWPIN" and y == y_end:
            rails.add(round(y, 3))
    if not rails:
        raise PlanError(f"{source}: no follow-pin rails in SPECIALNETS")
    return {layer: numpy.array(shapes) for layer, shapes in boxes.items()}, sorted(rails)


def clearance(boxes, start, end, half):
    """Least gap (um) between a straight wire of the given half width and the boxes, 0 where they touch."""
    if len(boxes) == 0:
        return math.inf
    x0, x1 = sorted((start[0], end[0]))
    y0, y1 = sorted((start[1], end[1]))
    dx = numpy.maximum(numpy.maximum(boxes[:, 0] - (x1 + half), (x0 - half) - boxes[:, 2]), 0.0)
    dy = numpy.maximum(numpy.maximum(boxes[:, 1] - (y1 + half), (y0 - half) - boxes[:, 3]), 0.0)
    return float(numpy.hypot(dx, dy).min())


# Floorplan by query

def intervals_free(spans, low, high):
    """Parts of [low, high] that no span covers."""
    free = []
    position = low
    for start, end in sorted(spans):
        if start > position:
            free.append((position, start))
        position = max(position, end)
    if position < high:
        free.append((position, high))
    return free


class Floorplan:
    def __init__(self, design, macros, regions, grid, rails):
        self.die = design.die
        if self.die is None:
            raise PlanError("the DEF has no DIEAREA")
        boxes = []
        for component in design.components.values():
            macro = macros.get(component.master)
            if macro is not None and macro.kind == "BLOCK":
                if component.x is None:
                    raise PlanError(f"SRAM {component.name} is not placed")
                boxes.append((component.name, layout_db.placed_box(component, macro)))
        if not boxes:
            raise PlanError("the DEF has no SRAM")

        # SRAM rows: macros whose heights overlap, from south to north
        rows = []
        for name, box in sorted(boxes, key=lambda item: item[1][1]):
            if rows and box[1] < rows[-1]["y1"]:
                rows[-1]["boxes"].append(box)
                rows[-1]["y1"] = max(rows[-1]["y1"], box[3])
            else:
                rows.append({"y0": box[1], "y1": box[3], "boxes": [box]})
        gaps = [(rows[i]["y1"], rows[i + 1]["y0"], i) for i in range(len(rows) - 1)]
        bands = [gap for gap in gaps if gap[1] - gap[0] > 100.0]
        if len(rows) != 4 or len(bands) != 2:
            raise PlanError(f"expected four SRAM rows and two bands, found {len(rows)} rows and {len(bands)} bands")
        self.rows = rows
        self.band_south = bands[0][:2]
        self.band_north = bands[1][:2]
        middle_rows = rows[bands[0][2] + 1:bands[1][2] + 1]
        self.middle = (middle_rows[0]["y0"], middle_rows[-1]["y1"])

        # Channels through the middle rows
        spans = [(box[0], box[2]) for row in middle_rows for box in row["boxes"]]
        inner = [gap for gap in intervals_free(spans, self.die[0], self.die[2])
                 if gap[0] > self.die[0] and gap[1] < self.die[2]]
        if len(inner) != 2:
            raise PlanError(f"expected two channels through the middle SRAM rows, found {len(inner)}")
        self.channels = inner

        # Clock pin and the opening of the south row that holds it
        pin = design.pins.get("clk")
        if pin is None or pin["x"] is None:
            raise PlanError("the DEF has no placed clk pin")
        self.clock_pin = (pin["x"], pin["y"])
        self.clock_layer = pin["layer"]
        south = rows[0]
        openings = [gap for gap in intervals_free([(box[0], box[2]) for box in south["boxes"]],
                                                   self.die[0], self.die[2])
                    if gap[0] <= pin["x"] <= gap[1]]
        if not openings or south["y0"] > pin["y"] + 10.0:
            raise PlanError("the clk pin is not in an opening of the south SRAM row")
        self.opening = openings[0]

        # Regions that the channel branch must keep out of, the pass-through tracks and the grid
        self.regions = regions
        tracks = sorted({round(port["y"], 3) for name, port in design.pins.items()
                         if name.startswith("pt_in") and port["layer"] == "Metal5"})
        if not tracks:
            raise PlanError("no pass-through pins on Metal5")
        self.bus_tracks = tracks
        self.grid = grid
        self.rails = rails

    def leg_y(self, band):
        """Middle between the two follow-pin rails around the middle of a band."""
        middle = sum(band) / 2
        below = [rail for rail in self.rails if rail <= middle]
        above = [rail for rail in self.rails if rail > middle]
        if not below or not above:
            raise PlanError(f"no rails around y = {middle:.2f} um")
        return round((below[-1] + above[0]) / 2, 3)

    def branch_x(self, channel):
        """Centre line of a channel's rows less the halos and any region along its side."""
        low, high = channel
        parts = [(low, high)]
        for x0, y0, x1, y1 in self.regions.values():
            if y0 < self.middle[1] and y1 > self.middle[0] and x0 < high and x1 > low:
                parts = [piece for part in parts for piece in intervals_free([(x0, x1)], *part)]
        widest = max(parts, key=lambda part: part[1] - part[0])
        return round((widest[0] + widest[1]) / 2, 2)


def read_regions(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^REGIONS\s+\d+\s*;(.*?)^END REGIONS", text, re.S | re.M)
    regions = {}
    if found:
        for name, x0, y0, x1, y1 in re.findall(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                               found.group(1)):
            regions[name] = tuple(int(value) / 1000.0 for value in (x0, y0, x1, y1))
    return regions, text


def routed_lengths(text, nets):
    """Routed wire length (um) of the named nets, from the DEF's NETS section."""
    found = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not found:
        raise PlanError("the DEF has no NETS section")
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lengths = {}
    for statement in found.group(1).split(";\n"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = layout_db.plain(statement.split()[1])
        if name not in nets:
            continue
        total = 0
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last is not None:
                    total += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
        lengths[name] = total / dbu
    return lengths


# A tree of clk as laid out

CLOCK_CELL = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$")

class Tree:
    """Cells, sinks and leaves of a clock's tree in a DEF, walked from its port."""

    def __init__(self, design, macros, port):
        self.design = design
        self.cells = {}         # instance -> (master, cells above it, gate above)
        self.sinks = []         # (instance, master, pin, (x, y), gate above, cells above)
        self.leaves = []        # (driver, (x, y), sinks, gated)
        self.parent = {}        # instance or (instance, pin) of a sink -> instance that drives its clock
        self.loads = collections.defaultdict(list)     # instance -> what it drives
        self.nets = set()
        if port not in design.pins or not design.pins[port]["net"]:
            raise PlanError(f"no net on the port {port}")
        stack = [(design.pins[port]["net"], None, None, 0)]
        while stack:
            net, driver, gate, level = stack.pop()
            self.nets.add(net)
            sinks = 0
            for inst, pin in design.nets.get(net, []):
                if inst is None or inst == driver:
                    continue
                component = design.components[inst]
                master = component.master
                if CLOCK_CELL.match(master) and pin == "A":
                    self.cells[inst] = (master, level + 1, gate)
                    self.parent[inst] = driver
                    self.loads[driver].append(inst)
                    stack.append((component.pins.get("X") or component.pins.get("Y"), inst, gate, level + 1))
                elif re.match(r"sg13g2_s?lgcp_\d+$", master) and pin == "CLK":
                    self.cells[inst] = (master, level + 1, gate)
                    self.parent[inst] = driver
                    self.loads[driver].append(inst)
                    stack.append((component.pins["GCLK"], inst, inst, level + 1))
                else:
                    sinks += 1
                    place = pin_place(component, macros[master], pin) if macros[master].kind == "BLOCK" \
                        else centre(component, macros)
                    self.sinks.append((inst, master, pin, place, gate, level))
                    self.parent[(inst, pin)] = driver
                    self.loads[driver].append((inst, pin))
            if driver is not None and sinks and CLOCK_CELL.match(design.components[driver].master):
                self.leaves.append((driver, centre(design.components[driver], macros), sinks, gate is not None))
        if not self.sinks:
            raise PlanError(f"the tree of {port} reaches no sink")

    def path(self, item):
        """Cells from the port down to a cell or sink, the port's side first."""
        cells = []
        driver = self.parent.get(item)
        while driver is not None:
            cells.append(driver)
            driver = self.parent.get(driver)
        return cells[::-1]


def centre(component, macros):
    if component.x is None:
        raise PlanError(f"{component.name} is not placed")
    x0, y0, x1, y1 = layout_db.placed_box(component, macros[component.master])
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def pin_place(component, macro, pin):
    """Centre of a pin's first shape on the placed macro (orientations N, S, FN and FS)."""
    shapes = macro.shapes.get(pin)
    if not shapes or component.x is None:
        raise PlanError(f"no shape of {component.master}/{pin} or {component.name} not placed")
    _, x0, y0, x1, y1 = shapes[0]
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    if component.orient in ("S", "FN"):
        x = macro.width - x
    if component.orient in ("S", "FS"):
        y = macro.height - y
    return (component.x + x, component.y + y)


# Figures of the baseline's sign-off run

def read_port_registers(path):
    """Register clock pins that the sign-off run's audit lists as port registers of the mode."""
    if not os.path.isfile(path):
        raise PlanError(f"sign-off audit not found: {path}")
    pins = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "port_register":
                continue
            if len(fields) != 2 or "/" not in fields[1]:
                raise PlanError(f"{path} line {number} does not parse: {line.strip()}")
            pins.add(fields[1])
    if not pins:
        raise PlanError(f"{path} lists no port_register")
    return pins


PORT_SKEW_TEXT = re.compile(r"^([\d.]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); (\d+) of (\d+) port")


def read_signoff_skew(path, mode, clock):
    """Port-register skew of a clock at every corner of a mode, from the sign-off report."""
    if not os.path.isfile(path):
        raise PlanError(f"sign-off report not found: {path}")
    with open(path) as handle:
        try:
            report = json.load(handle)
            items = report["checks"]["clocks"]["items"]
        except (ValueError, KeyError, TypeError):
            raise PlanError(f"{path}: no clocks check")
    corners = {}
    for item in items:
        parts = item.get("name", "").split("/")
        if len(parts) != 4 or parts[0] != "port_skew" or parts[1] != mode or parts[3] != clock:
            continue
        found = PORT_SKEW_TEXT.match(item.get("text", ""))
        if not found:
            raise PlanError(f"{path}: unparsed {item['name']}: {item.get('text')}")
        skew, limit, pin, arrival, mean, _, count = found.groups()
        corners[parts[2]] = {"skew": float(skew), "limit": float(limit), "pin": pin, "arrival": float(arrival),
                             "mean": float(mean), "registers": int(count)}
    if not corners:
        raise PlanError(f"{path} has no port_skew items of {clock} in mode {mode}")
    return corners


def read_tree_row(path):
    """The clock tree row of a power breakdown (mW)."""
    if not os.path.isfile(path):
        raise PlanError(f"power breakdown not found: {path}")
    with open(path) as handle:
        try:
            rows = [row for row in json.load(handle)["units"] if row.get("unit") == "clock tree"]
        except (ValueError, KeyError, TypeError):
            raise PlanError(f"{path}: no units table")
    if len(rows) != 1 or not isinstance(rows[0].get("total_mw"), (int, float)):
        raise PlanError(f"{path} has {len(rows)} rows of the unit 'clock tree', expected one with total_mw")
    return float(rows[0]["total_mw"]), int(rows[0].get("instances", 0))


def read_instance_power(path):
    """Total power (mW) of every instance of the sign-off run's power report."""
    if not os.path.isfile(path):
        raise PlanError(f"instance power not found: {path}")
    power = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise PlanError(f"{path}: header {' '.join(header)} has no instance, cell and total_w")
        column = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[layout_db.plain(fields[0])] = float(fields[column]) * 1e3
            except (IndexError, ValueError):
                raise PlanError(f"{path} line {number} does not parse")
    return power


# Timing of clock nets at the slow corner

RAMP = math.log(4.0)    # 20% to 80% of a single-pole step, the Liberty's slew thresholds


class Wire:
    def __init__(self, label, resistance, capacitance, nominal):
        self.label = label
        self.resistance = resistance        # kohm/um
        self.capacitance = capacitance      # pF/um at the slow corner
        self.nominal = nominal              # pF/um at the typical corner, for power


def ramp(slew, elmore):
    return math.hypot(slew, RAMP * elmore)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def spanning_length(points):
    """Rectilinear minimum spanning tree length of the points (um), an upper bound of the Steiner tree."""
    if len(points) < 2:
        return 0.0
    points = numpy.array(points, dtype=float)
    inside = numpy.zeros(len(points), dtype=bool)
    inside[0] = True
    best = numpy.abs(points - points[0]).sum(axis=1)
    total = 0.0
    for _ in range(len(points) - 1):
        best[inside] = numpy.inf
        index = int(numpy.argmin(best))
        total += best[index]
        inside[index] = True
        best = numpy.minimum(best, numpy.abs(points - points[index]).sum(axis=1))
    return float(total)


def split(points, count):
    """Index groups of the points, count groups of nearly equal size, by bisection along the longer side."""
    indices = list(range(len(points)))
    result = []

    def divide(members, groups):
        if groups <= 1:
            result.append(members)
            return
        xs = [points[i][0] for i in members]
        ys = [points[i][1] for i in members]
        axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
        members = sorted(members, key=lambda i: points[i][axis])
        left_groups = groups // 2
        cut = round(len(members) * left_groups / groups)
        divide(members[:cut], left_groups)
        divide(members[cut:], groups - left_groups)

    divide(indices, count)
    return [group for group in result if group]


class Node:
    """A clock pin: a register or SRAM pin, a buffer or a clock gate with the pins it drives."""

    def __init__(self, kind, position, name=None, capacitance=0.0, arc=None, children=None):
        self.kind = kind            # register, latch, macro, buffer, gate, tap, level, leaf, pad, spare leaf
        self.position = position
        self.name = name
        self.capacitance = capacitance
        self.arc = arc
        self.children = children or []
        self.port = False
        self.gated = False
        self.family = None

    def load(self, wire):
        points = [self.position] + [child.position for child in self.children]
        return wire.capacitance * spanning_length(points) + sum(child.capacitance for child in self.children)


class Sizer:
    """Picks the smallest candidate buffer that keeps a net's slew within its limit."""

    def __init__(self, buffers, wire):
        self.buffers = buffers      # name -> Arc, smallest first
        self.wire = wire

    def size(self, node, input_slew=SLEW_LIMIT):
        load = node.load(self.wire)
        for arc in self.buffers.values():
            _, slew = arc.delay(input_slew, load)
            if slew <= SLEW_LIMIT:
                break
        node.arc = arc
        node.capacitance = node.arc.input_capacitance
        return node

    def buffer(self, position, children, kind="buffer"):
        return self.size(Node(kind, position, children=children))


def centroid(nodes):
    return (sum(node.position[0] for node in nodes) / len(nodes), sum(node.position[1] for node in nodes) / len(nodes))


def cluster(sizer, nodes, size, kind="buffer"):
    """One level of buffers over the nodes, at most size nodes each, each buffer at its nodes' centre."""
    groups = split([node.position for node in nodes], math.ceil(len(nodes) / size))
    return [sizer.buffer(centroid([nodes[i] for i in group]), [nodes[i] for i in group], kind) for group in groups]


def registers_below(node):
    for child in node.children:
        if child.children:
            yield from registers_below(child)
        elif child.kind in ("register", "latch", "macro"):
            yield child


def walk(node):
    yield node
    for child in node.children:
        yield from walk(child)


# Spine

class Arm:
    """A spine wire from one driver, with the pins that hang on it at their distance along it."""

    def __init__(self, name, driver, path, layers):
        self.name = name
        self.driver = driver        # spine buffer name
        self.path = path            # corner points, um
        self.layers = layers        # layer of each leg
        self.loads = []             # (distance, capacitance, label)

    def legs(self):
        return [(manhattan(a, b), layer) for a, b, layer in zip(self.path, self.path[1:], self.layers)]

    def length(self):
        return sum(length for length, _ in self.legs())

    def point(self, distance):
        for a, b in zip(self.path, self.path[1:]):
            leg = manhattan(a, b)
            if distance <= leg or b == self.path[-1]:
                share = distance / leg if leg else 0.0
                return (a[0] + (b[0] - a[0]) * share, a[1] + (b[1] - a[1]) * share)
            distance -= leg

    def capacitance(self, wires):
        wire = sum(wires[layer].capacitance * length for length, layer in self.legs())
        return wire + sum(capacitance for _, capacitance, _ in self.loads)

    def evaluate(self, arc, slew, wires, other=0.0):
        """Driver delay at the whole load (other arms of the driver included), then Elmore on the ladder."""
        pieces = []
        position = 0.0
        for length, layer in self.legs():
            pieces.append((position, position + length, wires[layer]))
            position += length
        wire_capacitance = sum(wire.capacitance * (end - start) for start, end, wire in pieces)
        load = wire_capacitance + sum(capacitance for _, capacitance, _ in self.loads) + other
        delay, output_slew = arc.delay(slew, load)
        marks = sorted({0.0} | {distance for distance, _, _ in self.loads})

        def beyond(x):
            wire = sum(w.capacitance * max(0.0, end - max(start, x)) for start, end, w in pieces)
            return wire + sum(capacitance for distance, capacitance, _ in self.loads if distance >= x)

        def between(x0, x1, value):
            return sum(value(w) * max(0.0, min(end, x1) - max(start, x0)) for start, end, w in pieces)

        elmore = {0.0: 0.0}
        for x0, x1 in zip(marks, marks[1:]):
            own = between(x0, x1, lambda w: w.capacitance)
            elmore[x1] = elmore[x0] + between(x0, x1, lambda w: w.resistance) * (own / 2 + beyond(x1))
        results = {}
        for distance, _, label in self.loads:
            results[label] = (delay + elmore[distance], ramp(output_slew, elmore[distance]))
        return load, delay, output_slew, results


def spine_arms(plan, tap_pitch):
    """Trunk, band S spine, channel branches and the quadrant arms with their taps, by the floorplan."""
    floorplan = plan.floorplan
    pin = floorplan.clock_pin
    band_south = floorplan.leg_y(floorplan.band_south)
    band_north = floorplan.leg_y(floorplan.band_north)
    branches = [floorplan.branch_x(channel) for channel in floorplan.channels]
    split_x = round(sum(branches) / 2, 2)
    first = (pin[0], floorplan.rows[0]["y0"] + 1.89)
    plan.points = {"B1": first, "B2": (split_x, band_south)}
    arms = [Arm("trunk", "B1", [first, (pin[0], band_south), (split_x, band_south)], ["Metal4", "Metal5"])]
    taps = []
    for side, x in zip(("west", "east"), branches):
        foot = (x, band_south)
        head = (x, band_north)
        plan.points[f"B3 {side}"] = foot
        plan.points[f"B4 {side} S"] = foot
        plan.points[f"B4 {side} N"] = head
        arms.append(Arm(f"band S to the {side} channel", "B2", [(split_x, band_south), foot], ["Metal5"]))
        arms.append(Arm(f"{side} channel", f"B3 {side}", [foot, head], ["Metal4"]))
        edge = floorplan.die[0] if side == "west" else floorplan.die[2]
        for band, y in (("S", band_south), ("N", band_north)):
            for reach, end in (("outer", edge), ("inner", split_x)):
                length = abs(end - x)
                count = max(1, round(length / tap_pitch))
                direction = 1 if end > x else -1
                last = (count - 0.5) * length / count
                arm = Arm(f"band {band} {side} {reach}", f"B4 {side} {band} {reach}",
                          [(x, y), (x + direction * last, y)], ["Metal5"])
                for k in range(count):
                    distance = (k + 0.5) * length / count
                    taps.append((arm.name, distance, arm.point(distance)))
                arms.append(arm)

    # Clearance of every leg from the bus tracks and the supply grid on its layer
    low, high = floorplan.bus_tracks[0], floorplan.bus_tracks[-1]
    half = plan.spine_rule[0] / 2
    plan.leg_clearance = {}
    for arm in arms:
        for start, end, layer in zip(arm.path, arm.path[1:], arm.layers):
            if layer == "Metal5" and start[1] == end[1] and low - half - plan.spine_rule[1] < start[1] < \
                    high + half + plan.spine_rule[1]:
                raise PlanError(f"the Metal5 spine leg of {arm.name} at y = {start[1]:.3f} um runs among the "
                                f"pass-through tracks ({low:.2f} to {high:.2f} um)")
            gap = clearance(floorplan.grid.get(layer, numpy.zeros((0, 4))), start, end, half)
            if gap < plan.spine_rule[1] - 1e-6:
                raise PlanError(f"the {layer} spine leg of {arm.name} from ({start[0]:.2f}, {start[1]:.2f}) to "
                                f"({end[0]:.2f}, {end[1]:.2f}) um comes {gap:.3f} um from a supply shape, under "
                                f"the spacing of {plan.spine_rule[1]:.2f} um")
            plan.leg_clearance[layer] = min(plan.leg_clearance.get(layer, math.inf), gap)
    return arms, taps


# The baseline

def family(name):
    return re.sub(r"_copy\d+$", "", name)


def read_spef_scale(path):
    """The capacitance unit of a SPEF, which carries the corner's scale of the nominal rules."""
    if not os.path.isfile(path):
        raise PlanError(f"SPEF not found: {path}")
    with open(path) as handle:
        for number, line in enumerate(handle):
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) < 3 or words[2].upper() != "PF":
                    raise PlanError(f"{path}: unparsable {line.strip()}")
                return float(words[1])
            if number > 200:
                break
    raise PlanError(f"{path}: no *C_UNIT in its header")


class Plan:
    """The kit, the baseline build and its sign-off figures."""

    def __init__(self, args):
        self.args = args
        slow = read_liberty(args.liberty)
        typical = read_liberty(args.typical_liberty)
        self.slow, self.typical = slow, typical
        self.buffers = {name: Arc(liberty_cell(slow, name, args.liberty), "A", "X", args.liberty)
                        for name in TREE_CELLS + PAD_CELLS}
        self.gate = Arc(liberty_cell(slow, GATE_CELL, args.liberty), "CLK", "GCLK", args.liberty)
        self.voltage = float(typical.attributes.get("nom_voltage", "nan"))
        if not self.voltage > 0:
            raise PlanError(f"{args.typical_liberty}: no nom_voltage")
        self.cells = cell_directions(slow)
        self.sram_pins = {}
        for path in args.sram_liberty:
            library = read_liberty(path)
            for cell in library.find("cell"):
                for pin in cell.find("pin"):
                    if "capacitance" in pin.attributes:
                        self.sram_pins[(cell.args, pin.args)] = float(pin.attributes["capacitance"])

        # Clock period and the input driver from the main mode's constraints
        period, _, _, (driver_cell, driver_pin) = read_constraints(args.constraints)
        self.frequency = 1e3 / period       # MHz
        self.port_driver = Arc(liberty_cell(slow, driver_cell, args.liberty), "A", driver_pin, args.liberty)
        self.port_driver_name = driver_cell

        # Wires: the spine's rule is double the width and spacing of its layers
        self.metals = read_rules(args.rules)
        self.tech = read_tech_lef(args.tech_lef)
        self.slow_scale = read_spef_scale(args.slow_spef)
        self.spine_wires = {}
        rules = set()
        for layer in ("Metal4", "Metal5"):
            _, width, spacing = self.tech[layer]
            rules.add((2 * width, 2 * spacing))
            metal = self.metals[int(layer[-1])]
            capacitance = 2 * side_capacitance(metal, 2 * spacing)
            self.spine_wires[layer] = Wire(f"{layer}, {2 * width:.2f} um wide, {2 * spacing:.2f} um apart",
                                           metal["resistance"], capacitance * self.slow_scale, capacitance)
        self.spine_rule = max(rules)

        # Baseline layout and its tree of clk
        self.macros = layout_db.read_lefs(layout_db.default_lefs() if not args.lef else args.lef)[0]
        self.design = layout_db.read_def(args.def_file)
        regions, text = read_regions(args.def_file)
        grid, rails = read_grid(text, float(self.design.dbu), args.def_file)
        self.floorplan = Floorplan(self.design, self.macros, regions, grid, rails)
        self.tree = Tree(self.design, self.macros, "clk")
        lengths = routed_lengths(text, self.tree.nets)
        typical_scale, caps = read_spef(args.typical_spef, self.tree.nets)
        if typical_scale != 1.0:
            raise PlanError(f"{args.typical_spef}: expected the nominal capacitance, found *C_UNIT {typical_scale}")
        self.baseline_caps = caps
        routed = sum(lengths.get(net, 0.0) for net in self.tree.nets)
        extracted = sum(caps.get(net, 0.0) for net in self.tree.nets)
        if routed <= 0 or extracted <= 0:
            raise PlanError("the baseline's clock nets have no routed wire or no extracted capacitance")
        self.baseline_wire = (routed, extracted)
        resistance = self.metals[3]["resistance"]
        self.local_wire = Wire("clock wires below the taps, as routed in the baseline", resistance,
                               extracted / routed * self.slow_scale, extracted / routed)
        self.sizer = Sizer({name: self.buffers[name] for name in TREE_CELLS}, self.local_wire)
        self.spare_flops = {name: centre(component, self.macros) for name, component in self.design.components.items()
                            if re.fullmatch(r"spare_\d+_flop", name)}
        if not self.spare_flops:
            raise PlanError("the DEF has no spare flops (spare_NNN_flop)")
        self.baseline_reach = reach(self.tree, self.spare_flops)
        depths = [level for _, master, _, _, _, level in self.tree.sinks if self.flop(master)]
        self.baseline_depth = (min(depths), max(depths))

        # Sign-off figures of the baseline: port registers, port skew and the tree's power
        folder = args.signoff_run
        audit = read_port_registers(os.path.join(folder, "timing", "func", SLOW_CORNER, "audit.tsv"))
        self.ports = {inst for inst, _, pin, _, _, _ in self.tree.sinks if f"{inst}/{pin}" in audit}
        if not self.ports:
            raise PlanError("no port register of the audit is a sink of clk")
        self.signoff = read_signoff_skew(os.path.join(folder, "report.json"), "func", "clk")
        if SLOW_CORNER not in self.signoff:
            raise PlanError(f"the sign-off report has no port skew of clk at {SLOW_CORNER}")
        self.tree_row, _ = read_tree_row(args.breakdown)
        self.instance_power = read_instance_power(os.path.join(folder, "power", "instances.tsv"))

    def arc(self, master):
        if master not in self.buffers:
            self.buffers[master] = Arc(liberty_cell(self.slow, master, self.args.liberty), "A", "X", self.args.liberty)
        return self.buffers[master]

    def flop(self, master):
        return master in self.cells and bool(liberty_cell(self.slow, master, self.args.liberty).find("ff"))


def reach(tree, flops):
    """Distance from each spare flop to the nearest ungated leaf of a tree with a free slot."""
    free = numpy.array([place for _, place, sinks, gated in tree.leaves if not gated and sinks < FANOUT])
    if len(free) == 0:
        raise PlanError("the tree has no ungated leaf with a free slot")
    return {name: float(numpy.abs(free - numpy.array(place)).sum(axis=1).min()) for name, place in flops.items()}


# The distribution: spine, taps, the level below them, ungated leaves and gate copies

class Build:
    def __init__(self, plan, tap_pitch, copy_pitch, share):
        self.plan = plan
        self.tap_pitch = tap_pitch
        self.copy_pitch = copy_pitch
        self.arms, taps = spine_arms(plan, tap_pitch)
        self.tap_points = [point for _, _, point in taps]

        # Registers and clock gates of the baseline, by gate family
        self.gates = []
        ungated = []
        by_family = collections.defaultdict(list)
        gate_places = {}
        for inst, master, pin, position, gate, _ in plan.tree.sinks:
            node = self.sink_node(inst, master, pin, position)
            if gate is None:
                ungated.append(node)
            else:
                by_family[family(gate)].append(node)
                gate_places[family(gate)] = centre(plan.design.components[gate], plan.macros)
        for name, nodes in sorted(by_family.items()):
            for node in nodes:
                node.gated = True
                node.family = name
            if any(node.kind == "macro" for node in nodes):
                squares = {None: nodes}
            else:
                squares = collections.defaultdict(list)
                for node in nodes:
                    component = plan.design.components[node.name]
                    squares[(int(component.x // copy_pitch), int(component.y // copy_pitch))].append(node)
            instances = []
            for members in squares.values():
                place = gate_places[name] if None in squares else centroid(members)
                instances.append(self.gate_node(name, place, members))
            self.gates += instances

        # Every gate copy and ungated register goes to its nearest tap
        points = numpy.array(self.tap_points)

        def nearest(position):
            return int(numpy.argmin(numpy.abs(points - numpy.array(position)).sum(axis=1)))

        below = collections.defaultdict(list)
        registers = collections.defaultdict(list)
        self.sram_gates = [gate for gate in self.gates if any(child.kind == "macro" for child in gate.children)]
        for gate in self.gates:
            if gate not in self.sram_gates:
                below[nearest(gate.position)].append(gate)
        for node in ungated:
            registers[nearest(node.position)].append(node)

        # Ungated leaves, with the port registers on leaves of their own
        self.leaves = []
        for index, nodes in registers.items():
            for port in (True, False):
                members = [node for node in nodes if node.port == port]
                if members:
                    leaves = cluster(plan.sizer, members, LEAF_SINKS, "leaf")
                    for leaf in leaves:
                        leaf.port = port
                    self.leaves += leaves
                    below[index] += leaves

        # One level of buffers below every tap
        self.taps = []
        for index, point in enumerate(self.tap_points):
            nodes = below.get(index, [])
            if not nodes:
                raise PlanError(f"tap {index + 1} at ({point[0]:.1f}, {point[1]:.1f}) serves nothing: "
                                "widen the tap pitch")
            # Leaves of port registers get level buffers of their own, so that one pad serves a level.
            level = []
            for port in (True, False):
                members = [node for node in nodes if (node.kind == "leaf" and node.port) == port]
                if members:
                    group = cluster(plan.sizer, members, FANOUT, "level")
                    for buffer in group:
                        buffer.port = port
                    level += group
            if len(level) > FANOUT:
                raise PlanError(f"tap {index + 1} serves {len(nodes)} copies and leaves, more than one level of "
                                f"{FANOUT} buffers can drive: split the tap")
            self.taps.append(plan.sizer.size(Node("tap", point, name=f"tap {index + 1}", children=level)))
        self.regular_taps = len(self.taps)

        # SRAM clock gates hang on taps of their own on the arm beside their clock pins, so that the macro
        # clock comes ahead of the capture registers as the read paths need. Gates within the sharing
        # distance of each other along one arm share one tap.
        groups = collections.defaultdict(list)
        for gate in sorted(self.sram_gates, key=lambda gate: gate.position[0]):
            arm = min((arm for arm in self.arms if arm.driver.startswith("B4")),
                      key=lambda arm: (abs(arm.path[0][1] - gate.position[1]),
                                       max(0.0, min(arm.path[0][0], arm.path[-1][0]) - gate.position[0],
                                           gate.position[0] - max(arm.path[0][0], arm.path[-1][0]))))
            low, high = sorted((arm.path[0][0], arm.path[-1][0]))
            x = min(max(gate.position[0], low + 1.0), high - 1.0)
            members = groups[arm.name]
            if members and share > 0 and abs(members[-1][-1][1] - x) <= share:
                members[-1].append((gate, x))
            else:
                members.append([(gate, x)])
        for arm_name, members in sorted(groups.items()):
            y = next(arm.path[0][1] for arm in self.arms if arm.name == arm_name)
            for group in members:
                x = sum(x for _, x in group) / len(group)
                point = (round(x, 2), y)
                self.tap_points.append(point)
                names = ", ".join(gate.name.split(".")[0] for gate, _ in group)
                tap = plan.sizer.size(Node("sram tap", point, name=names, children=[gate for gate, _ in group]))
                self.taps.append(tap)

    def sink_node(self, inst, master, pin, position):
        plan = self.plan
        if master in plan.macros and plan.macros[master].kind == "BLOCK":
            capacitance = plan.sram_pins.get((master, pin))
            if capacitance is None:
                raise PlanError(f"no capacitance for {master}/{pin} in the SRAM Liberty")
            node = Node("macro" if pin == "A_CLK" else "macro pin", position, inst, capacitance)
        else:
            capacitance = pin_capacitance(plan.slow, master, pin, plan.args.liberty)
            node = Node("register" if plan.flop(master) else "latch", position, inst, capacitance)
        node.cell = master
        node.pin = pin
        node.port = inst in plan.ports
        return node

    def gate_node(self, name, position, members):
        """A gate or copy over its registers, whose tree the tree builder grows."""
        plan = self.plan
        gate = Node("gate", position, name, plan.gate.input_capacitance, plan.gate, members)
        gate.cell = GATE_CELL
        gate.family = name
        return gate

    # Spine: the buffers' sizes, their loads and the arrival at every tap

    def spine(self, choice):
        """Evaluate the spine with the cells of B1 to B4; stage rows and the arrival and slew at each tap."""
        plan = self.plan
        wires = plan.spine_wires
        cells = {"B1": choice[0], "B2": choice[1], "B3": choice[2], "B4": choice[3]}

        def cell_of(name):
            return cells[name.split()[0]]

        for arm in self.arms:
            arm.loads = []
        arms = {arm.name: arm for arm in self.arms}
        for index, tap in enumerate(self.taps):
            for arm in self.arms:
                if not arm.driver.startswith("B4"):
                    continue
                (x0, y0), (x1, y1) = arm.path[0], arm.path[-1]
                if abs(tap.position[1] - y0) < 1e-6 and min(x0, x1) - 1e-6 <= tap.position[0] <= max(x0, x1) + 1e-6 \
                        and (tap.position[0] - x0) * (x1 - x0) >= 0 and tap.position[0] != x0:
                    arm.loads.append((abs(tap.position[0] - x0), tap.capacitance, index))
                    tap.arm = arm.name
                    break
            else:
                raise PlanError(f"tap {index + 1} lies on no arm")
        arms["trunk"].loads.append((arms["trunk"].length(), self.buffers(cells["B2"]).input_capacitance, "B2"))
        for side in ("west", "east"):
            arms[f"band S to the {side} channel"].loads.append(
                (arms[f"band S to the {side} channel"].length(), self.buffers(cells["B3"]).input_capacitance,
                 f"B3 {side}"))
            channel = arms[f"{side} channel"]
            for band in ("S", "N"):
                distance = 0.0 if band == "S" else channel.length()
                for reach_name in ("outer", "inner"):
                    channel.loads.append((distance, self.buffers(cells["B4"]).input_capacitance,
                                          f"B4 {side} {band} {reach_name}"))

        # Port stage: the constraints' driving cell into B1
        port_length = manhattan(plan.floorplan.clock_pin, plan.points["B1"])
        port_load = plan.local_wire.capacitance * port_length + self.buffers(cells["B1"]).input_capacitance
        delay, slew = plan.port_driver.delay(0.0, port_load)
        elmore = plan.local_wire.resistance * port_length * port_load
        inputs = {"B1": (delay + elmore, ramp(slew, elmore))}
        stages = [("port", "clk pin to B1", {"Metal2": port_length}, plan.port_driver_name, port_load, 0.0, delay,
                   elmore, delay + elmore, 1)]
        order = ["trunk", "band S to the west channel", "band S to the east channel", "west channel", "east channel"]
        order += [arm.name for arm in self.arms if arm.driver.startswith("B4")]
        taps = {}
        for name in order:
            arm = arms[name]
            arrival, slew = inputs[arm.driver]
            arc = self.buffers(cell_of(arm.driver))
            siblings = [sibling for sibling in self.arms if sibling.driver == arm.driver and sibling is not arm]
            other = sum(sibling.capacitance(wires) for sibling in siblings)
            load, delay, output_slew, results = arm.evaluate(arc, slew, wires, other)
            for label, (time, edge) in results.items():
                if isinstance(label, int):
                    taps[label] = (arrival + time, edge)
                else:
                    inputs[label] = (arrival + time, edge)
            lengths = collections.Counter()
            for length, layer in arm.legs():
                lengths[layer] += length
            last = max(results.values())
            net_loads = len(arm.loads) + sum(len(sibling.loads) for sibling in siblings)
            stages.append((name, arm.driver, dict(lengths), cell_of(arm.driver), load, slew, delay,
                           last[0] - delay, arrival + last[0], net_loads))
        return stages, inputs, taps

    def buffers(self, name):
        return self.plan.buffers[name]

    def choose_spine(self):
        """The cells of B1 to B4 that give the earliest last tap with every slew within the limit."""
        best = None
        for choice in itertools.product(SPINE_CELLS, repeat=4):
            stages, inputs, taps = self.spine(choice)
            slews = [slew for _, slew in list(inputs.values()) + list(taps.values())]
            latest = max(time for time, _ in taps.values())
            key = (max(slews) > SLEW_LIMIT, latest)
            if best is None or key < best[0]:
                best = (key, choice)
        self.choice = best[1]
        self.stages, self.spine_inputs, self.tap_inputs = self.spine(self.choice)

    # Taps evened out

    def level_arrivals(self, tap, tap_cell, level_cells):
        wire = self.plan.local_wire
        arrival, slew = self.tap_inputs[self.taps.index(tap)]
        tap_arc = self.buffers(tap_cell)
        saved = [(level.arc, level.capacitance) for level in tap.children]
        for level, cell in zip(tap.children, level_cells):
            level.arc = self.buffers(cell)
            level.capacitance = level.arc.input_capacitance
        load = tap.load(wire)
        delay, out = tap_arc.delay(slew, load)
        times, slews = [], [out]
        for level in tap.children:
            elmore = wire.resistance * manhattan(tap.position, level.position) * load
            level_load = level.load(wire)
            level_delay, level_slew = level.arc.delay(ramp(out, elmore), level_load)
            slews.append(level_slew)
            for child in level.children:
                far = wire.resistance * manhattan(level.position, child.position) * level_load
                times.append(arrival + delay + elmore + level_delay + far)
                slews.append(ramp(level_slew, far))
        for level, (arc, capacitance) in zip(tap.children, saved):
            level.arc, level.capacitance = arc, capacitance
        return times, max(slews)

    def even_taps(self):
        """Size each tap cell so that its copies and leaves see the clock as near the middle tap as it can.

        The level buffers keep the smallest cell that holds the slew, since a larger one draws more power
        on every cycle; the taps, 24 cells, take up what the spine leaves uneven."""
        regular = self.taps[:self.regular_taps]
        if not hasattr(self, "uneven"):
            self.uneven = [self.level_arrivals(tap, tap.arc.cell, [level.arc.cell for level in tap.children])[0]
                           for tap in regular]
        means = sorted(sum(times) / len(times) for times in self.uneven)
        self.even_target = means[len(means) // 2]
        for tap in regular:
            levels = [level.arc.cell for level in tap.children]
            best = None
            for cell in TREE_CELLS:
                times, slew = self.level_arrivals(tap, cell, levels)
                key = (slew > SLEW_LIMIT, abs(sum(times) / len(times) - self.even_target))
                if best is None or key < best[0]:
                    best = (key, cell)
            tap.arc = self.buffers(best[1])
            tap.capacitance = tap.arc.input_capacitance
        self.even = [self.level_arrivals(tap, tap.arc.cell, [level.arc.cell for level in tap.children])[0]
                     for tap in regular]

    # Names of the new cells and their nets, and the fanout of every net that they drive

    def name_cells(self):
        self.spine_names = {"B1": "clock_spine_b1", "B2": "clock_spine_b2"}
        for side in ("west", "east"):
            self.spine_names[f"B3 {side}"] = f"clock_spine_b3_{side}"
            for band in ("S", "N"):
                for reach_name in ("outer", "inner"):
                    self.spine_names[f"B4 {side} {band} {reach_name}"] = \
                        f"clock_spine_b4_{side}_{band.lower()}_{reach_name}"
        sram = 0
        for index, tap in enumerate(self.taps):
            if tap.kind == "tap":
                tap.instance = f"clock_tap_{index + 1}"
            else:
                sram += 1
                tap.instance = f"clock_tap_sram_{sram}"
            for number, level in enumerate(tap.children if tap.kind == "tap" else [], 1):
                level.instance = f"{tap.instance}_level_{number}"
                leaves = [child for child in level.children if child.kind == "leaf"]
                for count, leaf in enumerate(leaves, 1):
                    leaf.instance = f"clock_leaf_{index + 1}_{number}_{count}"

    def fanout(self):
        """Loads of every net that the distribution places, largest first, and a stop at more than the limit."""
        nets = []
        for stage in self.stages:
            nets.append((f"spine net {stage[0]}", stage[9]))
        for tap in self.taps:
            nets.append((tap.instance, len(tap.children)))
            for level in tap.children:
                if level.kind in ("level",):
                    nets.append((level.instance, len(level.children)))
                    for leaf in level.children:
                        if leaf.kind == "leaf":
                            nets.append((leaf.instance, len(leaf.children)))
        over = [(name, loads) for name, loads in nets if loads > FANOUT]
        if over:
            raise PlanError(", ".join(f"{name} drives {loads} loads" for name, loads in over) +
                            f", over the fanout limit of {FANOUT}")
        self.fanouts = nets
        return nets


# The placement that a trial tree builds, and the trial read back

def write_placement(build, path):
    """Every cell that the spine script places, with its net, and the net of every sink of clk."""
    plan = build.plan
    lines = []
    inputs = {"B1": "clk", "B2": build.spine_names["B1"]}
    for side in ("west", "east"):
        inputs[f"B3 {side}"] = build.spine_names["B2"]
        for band in ("S", "N"):
            for reach_name in ("outer", "inner"):
                inputs[f"B4 {side} {band} {reach_name}"] = build.spine_names[f"B3 {side}"]
    cells = {"B1": build.choice[0], "B2": build.choice[1], "B3": build.choice[2], "B4": build.choice[3]}
    for key, name in build.spine_names.items():
        words = key.split()
        point = plan.points[key] if key in plan.points else plan.points[" ".join(words[:3])]
        lines.append(f"cell\t{name}\t{cells[words[0]]}\t{point[0]:.3f}\t{point[1]:.3f}\t{inputs[key]}\t{name}")
    arm_driver = {arm.name: build.spine_names[arm.driver] for arm in build.arms if arm.driver.startswith("B4")}
    for tap in build.taps:
        lines.append(f"cell\t{tap.instance}\t{tap.arc.cell}\t{tap.position[0]:.3f}\t{tap.position[1]:.3f}\t"
                     f"{arm_driver[tap.arm]}\t{tap.instance}")
        if tap.kind == "sram tap":
            for gate in tap.children:
                lines.append(f"sram\t{gate.name}\t{tap.instance}")
            continue
        for level in tap.children:
            lines.append(f"cell\t{level.instance}\t{level.arc.cell}\t{level.position[0]:.3f}\t"
                         f"{level.position[1]:.3f}\t{tap.instance}\t{level.instance}")
            for child in level.children:
                if child.kind == "leaf":
                    lines.append(f"cell\t{child.instance}\t{child.arc.cell}\t{child.position[0]:.3f}\t"
                                 f"{child.position[1]:.3f}\t{level.instance}\t{child.instance}")
                    for register in child.children:
                        lines.append(f"ungated\t{register.name}\t{register.pin}\t{child.instance}")
                else:
                    for register in registers_below(child):
                        lines.append(f"gated\t{register.name}\t{level.instance}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_arrivals(path):
    """Arrival and slew (ns) of clk's rising edge at pins of a trial, without derates."""
    if not os.path.isfile(path):
        raise PlanError(f"trial arrivals not found: {path}")
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                arrivals[fields[0]] = (float(fields[1]), float(fields[2]))
            except (IndexError, ValueError):
                raise PlanError(f"{path} line {number} does not parse: {line.strip()}")
    if not arrivals:
        raise PlanError(f"{path} holds no arrival")
    return arrivals


class Trial:
    """A trial tree on the baseline's placement: its DEF and the arrivals at its clock pins."""

    def __init__(self, build, folder, stem):
        plan = build.plan
        self.build = build
        self.label = stem
        self.design = layout_db.read_def(os.path.join(folder, f"{stem}.def"))
        self.tree = Tree(self.design, plan.macros, "clk")
        self.arrivals = read_arrivals(os.path.join(folder, f"{stem}_arrivals.tsv"))

        # The trial must hold the cells of the derivation near their places
        placed = {}
        for name, (master, _, _) in self.tree.cells.items():
            placed[name] = master
        expected = [(build.spine_names[key], None) for key in build.spine_names]
        expected += [(node.instance, node) for tap in build.taps for node in walk(tap)
                     if getattr(node, "instance", None)]
        self.moved = 0.0
        for name, node in expected:
            if name not in placed:
                raise PlanError(f"{stem}: the trial has no {name} on the tree of clk")
            if node is not None and placed[name] != node.arc.cell:
                raise PlanError(f"{stem}: {name} is {placed[name]} in the trial, {node.arc.cell} in the derivation")
            if node is not None:
                moved = manhattan(centre(self.design.components[name], plan.macros), node.position)
                self.moved = max(self.moved, moved)
                if moved > LEGALIZE_REACH:
                    raise PlanError(f"{stem}: {name} stands {moved:.1f} um from its place in the derivation")

        # Each register's clock path below its tap, as timed in the trial
        self.tap_of = {}
        self.below = {}
        for inst, master, pin, place, gate, level in self.tree.sinks:
            path = self.tree.path((inst, pin))
            taps = [cell for cell in path if cell.startswith("clock_tap_")]
            if not taps:
                raise PlanError(f"{stem}: {inst}/{pin} hangs on no tap")
            self.tap_of[(inst, pin)] = taps[0]
            self.below[(inst, pin)] = path[path.index(taps[0]):]

    def arrival(self, pin):
        if pin not in self.arrivals:
            raise PlanError(f"{self.label}: no arrival at {pin}")
        return self.arrivals[pin]

    def shift(self, tap):
        """Derivation's arrival at a tap's input less the trial's, which times the spine without its rule."""
        build = self.build
        index = next(i for i, node in enumerate(build.taps) if node.instance == tap)
        return build.tap_inputs[index][0] - self.arrival(f"{tap}/A")[0]

    def registers(self):
        """Arrival of every register clock pin of clk, with the derivation's spine, and its cells from the port."""
        plan = self.build.plan
        found = []
        for inst, master, pin, place, gate, level in self.tree.sinks:
            if not plan.flop(master):
                continue
            tap = self.tap_of[(inst, pin)]
            arrival = self.arrival(f"{inst}/{pin}")[0] + self.shift(tap)
            found.append((inst, pin, arrival, len(self.tree.path((inst, pin))), gate))
        return found


# Port registers brought to the mean from both sides

class Alignment:
    """Leaves of their own for port registers that the trial puts out of the window, and pads on early ones.

    A late or early register behind a gate moves onto a new leaf hung on a net of its copy's tree, the copy's
    own included, with pads in front where even that is early. The added load slows the net's driver, and
    with it everything below, which the prediction counts. Early ungated port registers get pads in series
    in front of the highest cell of the plan that serves port registers only, a level buffer or a leaf."""

    def __init__(self, trial):
        build = trial.build
        plan = build.plan
        self.trial = trial
        self.cells = []             # (instance, master, (x, y), input net, output net)
        self.connects = []          # (instance, pin, net)
        self.moves = []             # (registers, late, host, pads, leaf cell)
        self.padded = []            # (cell, registers, pads, pad cell)
        registers = trial.registers()
        arrivals = {inst: arrival for inst, _, arrival, _, _ in registers}
        self.before = dict(arrivals)
        tree, design = trial.tree, trial.design
        wire = plan.local_wire
        pins = {inst: pin for inst, pin, _, _, _ in registers}
        anchors = {inst: set(tree.path((inst, pins[inst]))) for inst in arrivals}
        fanout = {cell: len(tree.loads[cell]) for cell in tree.cells}
        added = collections.Counter()
        pads, leaves = 0, 0
        done = set()

        def output_net(cell):
            component = design.components[cell]
            return component.pins.get("GCLK") or component.pins.get("X") or component.pins.get("Y")

        def arc_of(cell):
            master = design.components[cell].master
            return plan.gate if "lgcp" in master else plan.arc(master)

        def input_slew(cell):
            pin = "CLK" if "lgcp" in design.components[cell].master else "A"
            return trial.arrival(f"{cell}/{pin}")[1]

        def load_of(cell):
            points = [centre(design.components[cell], plan.macros)]
            capacitance = 0.0
            for load in tree.loads[cell]:
                inst, pin = load if isinstance(load, tuple) else (load, "CLK" if "lgcp" in
                                                                 design.components[load].master else "A")
                points.append(centre(design.components[inst], plan.macros))
                capacitance += pin_capacitance(plan.slow, design.components[inst].master, pin, plan.args.liberty)
            return wire.capacitance * spanning_length(points) + capacitance

        loads = {}

        def slower(cell, more):
            """Delay that a cell gains when its load grows by more beyond what was added so far."""
            if cell not in loads:
                loads[cell] = load_of(cell)
            arc, slew = arc_of(cell), input_slew(cell)
            base = loads[cell] + added[cell]
            return arc.delay(slew, base + more)[0] - arc.delay(slew, base)[0]

        def shift(cell, amount):
            for inst, cells in anchors.items():
                if cell in cells:
                    arrivals[inst] += amount

        def chain(start, position, stages, load_pins, end_points):
            """Arrivals at the end points through pads and a leaf from a driver's output at a position."""
            time, slew = start
            here = position
            for index, (cell, place) in enumerate(stages):
                arc = plan.arc(cell)
                if index == len(stages) - 1:
                    load = wire.capacitance * spanning_length([place] + end_points) + load_pins
                else:
                    following = stages[index + 1]
                    load = wire.capacitance * manhattan(place, following[1]) + plan.arc(following[0]).input_capacitance
                run = manhattan(here, place)
                elmore = wire.resistance * run * (wire.capacitance * run + arc.input_capacitance)
                delay, slew = arc.delay(ramp(slew, elmore), load)
                time += elmore + delay
                here = place
            return [time + wire.resistance * manhattan(here, point) * load for point in end_points]

        def served_by(cell):
            return [load for load in tree.loads[cell] if isinstance(load, tuple)] or \
                [item for child in tree.loads[cell] for item in served_by(child)]

        for _ in range(ALIGN_ROUNDS):
            mean = sum(arrivals.values()) / len(arrivals)
            out = [inst for inst in arrivals if inst in plan.ports and inst not in done
                   and abs(arrivals[inst] - mean) > ALIGN_WINDOW]
            if not out:
                break

            # Early ungated port registers: pads in front of the highest plan cell that serves ports only
            by_cell = collections.defaultdict(list)
            gated = collections.defaultdict(list)
            for inst in out:
                leaf = tree.parent[(inst, pins[inst])]
                if leaf.startswith("clock_leaf_") and not leaf.startswith("clock_leaf_port_"):
                    level = tree.parent[leaf]
                    below = served_by(level)
                    point = level if all(item[0] in plan.ports for item in below) else leaf
                    by_cell[point].append(inst)
                else:
                    path = tree.path((inst, pins[inst]))
                    gates = [cell for cell in path if "lgcp" in design.components[cell].master]
                    if not gates:
                        raise PlanError(f"{trial.label}: port register {inst} is on neither a plan leaf nor a copy")
                    gated[(gates[-1], arrivals[inst] > mean)].append(inst)
            for point, members in sorted(by_cell.items()):
                whole = [inst for inst, _ in served_by(point) if inst in arrivals]
                if sum(arrivals[inst] for inst in whole) / len(whole) > mean:
                    continue
                place = centre(design.components[point], plan.macros)
                arc = arc_of(point)
                old_slew = input_slew(point)
                load = load_of(point)
                old_delay = arc.delay(old_slew, load)[0]
                best = None
                for count in range(1, MAX_PADS + 1):
                    for cell in PAD_CELLS:
                        slew, delay = old_slew, 0.0
                        for index in range(count):
                            next_input = arc.input_capacitance if index == count - 1 else \
                                plan.arc(cell).input_capacitance
                            step, slew = plan.arc(cell).delay(slew, next_input)
                            delay += step
                        delay += arc.delay(slew, load)[0] - old_delay
                        score = max(abs(arrivals[inst] + delay - mean) for inst in whole)
                        key = (score > ALIGN_AIM, count, score)
                        if best is None or key < best[0]:
                            best = (key, count, cell, delay)
                _, count, cell, delay = best
                net = output_net(tree.parent[point])
                for _ in range(count):
                    pads += 1
                    name = f"clock_pad_{pads}"
                    self.cells.append((name, cell, place, net, name))
                    net = name
                self.connects.append((point, "A", net))
                shift(point, delay)
                done.update(whole)
                self.padded.append((point, len(whole), count, cell))

            # Registers behind a gate: leaves of their own, sized and hung for the mean. More than one leaf
            # of them under one copy hang on one buffer of their own, so that the weak gate cell drives
            # one more load only.
            for (gate, late), members in sorted(gated.items()):
                points = [centre(design.components[inst], plan.macros) for inst in members]
                groups = [[members[i] for i in group] for group in split(points, math.ceil(len(members) / LEAF_SINKS))]
                where = {inst: centre(design.components[inst], plan.macros) for inst in members}
                places = [(sum(where[i][0] for i in group) / len(group), sum(where[i][1] for i in group) / len(group))
                          for group in groups]
                middle = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
                pin_loads = [sum(pin_capacitance(plan.slow, design.components[inst].master, pins[inst],
                                                 plan.args.liberty) for inst in group) for group in groups]
                path = tree.path((members[0], pins[members[0]]))
                above = path[path.index(gate):-1] or [gate]
                tap_shift = trial.shift(trial.tap_of[(members[0], pins[members[0]])])
                lifted = sum(arrivals[inst] - self.before[inst] for inst in members) / len(members)
                trunk_cells = LEAF_CELLS if len(groups) > 1 else (None,)
                best = None
                for host in above:
                    if fanout[host] >= FANOUT:
                        continue
                    pin = "GCLK" if "lgcp" in design.components[host].master else "X"
                    start = trial.arrival(f"{host}/{pin}")
                    origin = centre(design.components[host], plan.macros)
                    for count in range(0, MAX_PADS + 1):
                        for pad in (PAD_CELLS if count else PAD_CELLS[:1]):
                            for trunk in trunk_cells:
                                for cell in LEAF_CELLS:
                                    first = pad if count else (trunk or cell)
                                    hub = middle if trunk else places[0]
                                    more = wire.capacitance * manhattan(origin, hub) + plan.arc(first).input_capacitance
                                    gain = slower(host, more)
                                    base = (start[0] + tap_shift + gain + lifted, start[1])
                                    stages = [(pad, hub)] * count
                                    ends = []
                                    if trunk:
                                        fanned = chain(base, origin, stages + [(trunk, hub)],
                                                       len(groups) * plan.arc(cell).input_capacitance, places)
                                        slew = plan.arc(trunk).delay(base[1], plan.arc(cell).input_capacitance *
                                                                     len(groups))[1]
                                        for group, place, load, time in zip(groups, places, pin_loads, fanned):
                                            ends += chain((time, slew), place, [(cell, place)], load,
                                                          [where[inst] for inst in group])
                                    else:
                                        ends = chain(base, origin, stages + [(cell, hub)], pin_loads[0],
                                                     [where[inst] for inst in groups[0]])
                                    score = max(abs(time - mean) for time in ends)
                                    size = count + (1 if trunk else 0)
                                    key = (score > ALIGN_AIM, size, round(score, 3), LEAF_CELLS.index(cell))
                                    if best is None or key < best[0]:
                                        best = (key, host, count, pad, trunk, cell, ends, gain, more)
                if best is None:
                    raise PlanError(f"{trial.label}: no net above {members[0]} has room for a leaf")
                _, host, count, pad, trunk, cell, ends, gain, more = best
                fanout[host] += 1
                added[host] += more
                net = output_net(host)
                hub = middle if trunk else places[0]
                for _ in range(count):
                    pads += 1
                    name = f"clock_pad_{pads}"
                    self.cells.append((name, pad, hub, net, name))
                    net = name
                if trunk:
                    leaves += 1
                    name = f"clock_leaf_port_{leaves}"
                    self.cells.append((name, trunk, hub, net, name))
                    net = name
                shift(host, gain)
                ordered = [inst for group in groups for inst in group]
                for group, place in zip(groups, places):
                    leaves += 1
                    name = f"clock_leaf_port_{leaves}"
                    self.cells.append((name, cell, place, net, name))
                    for inst in group:
                        self.connects.append((inst, pins[inst], name))
                for inst, time in zip(ordered, ends):
                    arrivals[inst] = time
                    anchors[inst] = set(tree.path(host)) | {host}
                    done.add(inst)
                self.moves.append((len(members), late, host, count, cell, trunk, len(groups)))
        self.predicted = arrivals
        self.pads = pads
        self.port_leaves = leaves

    def spares(self):
        """Spare leaves on the tap nets for the spare flops that no real ungated leaf with room reaches."""
        trial = self.trial
        build = trial.build
        plan = build.plan
        flops = {name: centre(component, plan.macros) for name, component in trial.design.components.items()
                 if re.fullmatch(r"spare_\d+_flop", name)}
        if not flops:
            raise PlanError(f"{trial.label}: the trial has no spare flops")
        self.spare_before = reach(trial.tree, flops)
        lacking = [place for name, place in flops.items() if self.spare_before[name] > SPARE_REACH]
        candidates = lacking + [((a[0] + b[0]) / 2, (a[1] + b[1]) / 2) for i, a in enumerate(lacking)
                                for b in lacking[i + 1:] if manhattan(a, b) <= 2 * SPARE_REACH]
        taps = {tap.instance: tap.position for tap in build.taps[:build.regular_taps]}
        room = {tap: FANOUT - len(trial.tree.loads[tap]) for tap in taps}
        self.spare_leaves = []
        while lacking:
            place = max(candidates, key=lambda point: sum(manhattan(point, flop) <= SPARE_REACH for flop in lacking))
            served = [flop for flop in lacking if manhattan(place, flop) <= SPARE_REACH]
            lacking = [flop for flop in lacking if flop not in served]
            hosts = [tap for tap in taps if room[tap] > 0]
            if not hosts:
                raise PlanError("no tap has room for another spare leaf")
            host = min(hosts, key=lambda tap: manhattan(taps[tap], place))
            room[host] -= 1
            name = f"clock_leaf_spare_{len(self.spare_leaves) + 1}"
            self.cells.append((name, SPARE_CELL, place, host, name))
            self.spare_leaves.append((name, host, place, len(served), manhattan(taps[host], place)))

    def write(self, path):
        lines = [f"cell\t{name}\t{cell}\t{place[0]:.3f}\t{place[1]:.3f}\t{net}\t{output}"
                 for name, cell, place, net, output in self.cells]
        lines += [f"connect\t{inst}\t{pin}\t{net}" for inst, pin, net in self.connects]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


# Power at the typical corner

ENERGY_SLEW = 0.05      # ns, input slew at which internal energies are read at the typical corner


class Power:
    """Energy of one clock cycle (pJ) from switched capacitance and the kit's internal energy."""

    def __init__(self, plan):
        self.plan = plan
        self.arcs = {}
        self.scale = plan.frequency * 1e-3         # pJ a cycle to mW

    def arc(self, master):
        if master not in self.arcs:
            library, source = self.plan.typical, self.plan.args.typical_liberty
            cell = liberty_cell(library, master, source)
            output = "GCLK" if "lgcp" in master else "Y" if "_inv_" in master else "X"
            self.arcs[master] = Arc(cell, "CLK" if "lgcp" in master else "A", output, source)
        return self.arcs[master]

    def pin(self, master, pin):
        plan = self.plan
        if (master, pin) in plan.sram_pins:
            return plan.sram_pins[(master, pin)]
        return pin_capacitance(plan.typical, master, pin, plan.args.typical_liberty)

    def switching(self, capacitance):
        return capacitance * self.plan.voltage ** 2

    def gate_clock(self):
        cell = liberty_cell(self.plan.typical, GATE_CELL, self.plan.args.typical_liberty)
        return passive_energy(cell, "CLK", ENERGY_SLEW)

    def cell(self, tree, inst, caps=None):
        """Energy a cycle of one cell of a laid-out tree and its output net, with extracted or spanned wire."""
        plan = self.plan
        design = tree.design
        component = design.components[inst]
        output = component.pins.get("GCLK") or component.pins.get("X") or component.pins.get("Y")
        pins = 0.0
        points = [centre(component, plan.macros)]
        for other, pin in design.nets.get(output, []):
            if other is None or other == inst:
                continue
            loaded = design.components[other]
            pins += self.pin(loaded.master, pin)
            macro = plan.macros[loaded.master]
            points.append(pin_place(loaded, macro, pin) if macro.kind == "BLOCK" else centre(loaded, plan.macros))
        if caps is not None:
            if output not in caps:
                raise PlanError(f"the typical SPEF has no net {output}")
            wire = caps[output]
        else:
            wire = plan.local_wire.nominal * spanning_length(points)
        load = wire + pins
        return self.switching(load) + self.arc(component.master).energy(ENERGY_SLEW, load)

    def tree(self, tree, caps=None, skip=()):
        """Energy a cycle of a tree's cells by part: always running, gate clock pins, and each gate family."""
        always, clocks = 0.0, 0.0
        families = collections.Counter()
        gates = collections.Counter()
        for inst, (master, _, gate) in tree.cells.items():
            if inst.startswith(skip):
                continue
            energy = self.cell(tree, inst, caps)
            if "lgcp" in master:
                clocks += self.gate_clock()
                families[family(inst)] += energy
                gates[family(inst)] += 1
            elif gate is None:
                always += energy
            else:
                families[family(gate)] += energy
        return always, clocks, families, gates


def calibrate(plan):
    """Each gate family's share of its always-enabled energy, from the baseline's measured power.

    The measured power of every cell of the baseline's tree comes from the sign-off run. A family's share is
    its measured power less its gates' clock pins over its modelled energy with the extracted wire. The
    model then prices the baseline's tree with the wire spanned over its pins, as it prices the plan, and
    must come within the calibration limit of the measured figure."""
    power = plan.power = Power(plan)
    tree = plan.tree
    measured = collections.Counter()
    measured_always = 0.0
    for inst, (master, _, gate) in tree.cells.items():
        if inst not in plan.instance_power:
            raise PlanError(f"the sign-off power report has no instance {inst}")
        value = plan.instance_power[inst]
        if "lgcp" in master:
            measured[family(inst)] += value
        elif gate is None:
            measured_always += value
        else:
            measured[family(gate)] += value
    plan.measured_clk = measured_always + sum(measured.values())
    plan.measured_always = measured_always
    always, clocks, families, gates = power.tree(tree, plan.baseline_caps)
    scale = power.scale
    plan.duty = {}
    plan.family_table = []
    for name, energy in families.items():
        pins = gates[name] * power.gate_clock() * scale
        share = max(0.0, (measured[name] - pins) / (energy * scale)) if energy > 0 else 0.0
        plan.duty[name] = share
        plan.family_table.append((name, gates[name], energy * scale, measured[name], share))
    plan.family_table.sort(key=lambda row: -row[2])
    plan.model_always_extracted = (always + clocks) * scale
    spanned = power.tree(tree)
    plan.model_baseline = price(plan, spanned)
    plan.calibration_error = plan.model_baseline["total"] / plan.measured_clk - 1
    if abs(plan.calibration_error) > CALIBRATION_LIMIT:
        raise PlanError(f"the energy model gives the baseline's tree of clk {plan.model_baseline['total']:.2f} mW "
                        f"against {plan.measured_clk:.2f} mW measured, {plan.calibration_error * 100:+.1f}%, over "
                        f"the calibration limit of {CALIBRATION_LIMIT * 100:.0f}%")


def price(plan, parts):
    """mW of a tree's energy by part, each gate family at its measured share."""
    always, clocks, families, _ = parts
    scale = plan.power.scale
    gated = sum(energy * plan.duty[name] for name, energy in families.items()) * scale
    return {"always": always * scale, "clocks": clocks * scale, "gated": gated,
            "total": (always + clocks) * scale + gated}


def spine_energy(build, power):
    """Energy of the spine a cycle: each arm's wire and pins, and its driver."""
    plan = build.plan
    loads = collections.Counter()
    cells = {}
    for stage in build.stages[1:]:
        name, driver, lengths, cell = stage[:4]
        arm = next(arm for arm in build.arms if arm.name == name)
        wire = sum(plan.spine_wires[layer].nominal * length for layer, length in lengths.items())
        pins = 0.0
        for _, _, label in arm.loads:
            if isinstance(label, int):
                pins += power.pin(build.taps[label].arc.cell, "A")
            else:
                pins += power.pin(build.choice[int(label[1]) - 1], "A")
        loads[driver] += wire + pins
        cells[driver] = cell
    return sum(power.switching(load) + power.arc(cells[driver]).energy(ENERGY_SLEW, load)
               for driver, load in loads.items())


def share(plan, gate):
    if family(gate) not in plan.duty:
        raise PlanError(f"gate {gate} of the trial has no family in the baseline")
    return plan.duty[family(gate)]


def trial_power(trial):
    """The trial's tree of clk priced by part, with the derivation's spine."""
    build = trial.build
    plan = build.plan
    power = plan.power
    parts = collections.Counter()
    for inst, (master, _, gate) in trial.tree.cells.items():
        if inst.startswith("clock_spine_"):
            continue
        energy = power.cell(trial.tree, inst) * power.scale
        if "lgcp" in master:
            parts["gate clock pins"] += power.gate_clock() * power.scale
            parts["behind the gates"] += energy * share(plan, inst)
        elif gate is not None:
            key = "port leaves and their pads, behind the gates" if inst.startswith(("clock_leaf_port_",
                                                                                      "clock_pad_")) \
                else "behind the gates"
            parts[key] += energy * share(plan, gate)
        elif inst.startswith("clock_tap_sram_"):
            parts["SRAM taps"] += energy
        elif inst.startswith("clock_tap_") and "_level_" in inst:
            parts["level below the taps"] += energy
        elif inst.startswith("clock_tap_"):
            parts["taps"] += energy
        elif inst.startswith("clock_leaf_spare_"):
            parts["spare leaves"] += energy
        elif inst.startswith("clock_pad_"):
            parts["pads of ungated leaves"] += energy
        elif inst.startswith("clock_leaf_"):
            parts["ungated leaves"] += energy
        else:
            raise PlanError(f"{trial.label}: {inst} ({master}) on the tree of clk is no cell of the plan")
    parts["spine"] = spine_energy(build, power) * power.scale
    return parts


# Figures of the trial against the targets

def figures(trial, arrivals=None):
    """Mean, port skew both sides, cell count and classes of the registers of a trial (or predicted arrivals)."""
    plan = trial.build.plan
    registers = trial.registers()
    times = {inst: (arrivals or {}).get(inst, arrival) for inst, _, arrival, _, _ in registers}
    mean = sum(times.values()) / len(times)
    ports = [times[inst] - mean for inst in times if inst in plan.ports]
    result = {"mean": mean, "early": min(ports), "late": max(ports), "ports": len(ports),
              "registers": len(times), "range": (min(times.values()), max(times.values()))}
    classes = collections.defaultdict(list)
    depths = []
    for inst, pin, _, cells, gate in registers:
        label = ("gated" if gate else "ungated") + (" port" if inst in plan.ports else "")
        classes[label].append((times[inst], cells))
        depths.append((cells, inst))
    result["classes"] = classes
    result["depth"] = max(depths)
    result["depths"] = collections.Counter(cells for cells, _ in depths)
    return result


def clock_fanout(trial):
    """Loads of every net of the trial's tree of clk, by the kind of its driver."""
    kinds = collections.defaultdict(list)
    for inst, (master, _, gate) in trial.tree.cells.items():
        loads = len(trial.tree.loads[inst])
        if inst.startswith("clock_spine_"):
            kind = "spine"
        elif inst.startswith("clock_tap_sram_"):
            kind = "SRAM taps"
        elif inst.startswith("clock_tap_") and "_level_" in inst:
            kind = "level below the taps"
        elif inst.startswith("clock_tap_"):
            kind = "taps"
        elif inst.startswith(("clock_leaf_", "clock_pad_")):
            kind = "leaves and pads of the plan"
        elif "lgcp" in master:
            kind = "gates and copies"
        else:
            kind = "tree builder's cells"
        kinds[kind].append((loads, inst))
    return kinds


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    return "\n".join(lines) + "\n"


def short(cell):
    return cell.replace("sg13g2_", "")


def mix(cells):
    counts = collections.Counter(short(cell) for cell in cells)
    return ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items(), key=lambda item: TREE_CELLS.index(
        "sg13g2_" + item[0]) if "sg13g2_" + item[0] in TREE_CELLS else 99))


def signed(value):
    return f"{value * 1000:+.0f}"


def write_report(plan, build, first, alignment, second, path):
    floorplan = plan.floorplan
    ps = 1000.0
    args = plan.args
    out = [".. Generated by scripts/clock_plan.py (make clock-plan) from the baseline build's final layout, views,\n"
           "   sign-off run and power breakdown, the kit's Liberty, technology LEF and extraction rules, the\n"
           "   function constraints and a trial tree on the baseline's placement. Edit the script, not this file.\n"]

    # Kit and layout figures
    rows = []
    for layer, wire in plan.spine_wires.items():
        rows.append([f"Spine on {wire.label}", f"{wire.resistance * 1e3:.2f}", f"{wire.capacitance * 1e3:.3f}",
                     "resistance of the rules' one width; two neighbours at double spacing in the densest of the "
                     f"rules' neighbourhoods, times {plan.slow_scale:g}"])
    routed, extracted = plan.baseline_wire
    rows.append(["Clock wires below the taps", f"{plan.local_wire.resistance * 1e3:.2f}",
                 f"{plan.local_wire.capacitance * 1e3:.3f}",
                 f"the baseline's clock nets: {extracted:.2f} pF of extracted wire on {routed / 1000:.1f} mm routed, "
                 f"times {plan.slow_scale:g}"])
    out.append(list_table("Wires at the slow corner", ["Wire", "Resistance (ohm/um)", "Capacitance (fF/um)", "Source"],
                          rows, [26, 12, 12, 50]))

    rows = [[short(name), f"{arc.input_capacitance * 1e3:.2f}", f"{arc.max_capacitance * 1e3:.0f}",
             f"{arc.delay(0.1, 0.01)[0] * ps:.0f}, {arc.delay(0.1, 0.1)[0] * ps:.0f}, {arc.delay(0.1, 0.1)[1] * ps:.0f}"]
            for name, arc in plan.buffers.items()]
    rows.append([short(GATE_CELL) + " (``CLK`` to ``GCLK``)", f"{plan.gate.input_capacitance * 1e3:.2f}",
                 f"{plan.gate.max_capacitance * 1e3:.0f}",
                 f"{plan.gate.delay(0.1, 0.01)[0] * ps:.0f}, {plan.gate.delay(0.1, 0.1)[0] * ps:.0f}, "
                 f"{plan.gate.delay(0.1, 0.1)[1] * ps:.0f}"])
    out.append(list_table("Cells at the slow corner (Liberty tables, mean of rise and fall delay, larger slew, "
                          "input slew 100 ps)",
                          ["Cell", "Input (fF)", "Largest load (fF)", "Delay at 10 fF, delay and slew at 100 fF (ps)"],
                          rows))

    pin = floorplan.clock_pin
    points = plan.points
    rows = [
        ["Die", f"{floorplan.die[2] - floorplan.die[0]:,.2f} x {floorplan.die[3] - floorplan.die[1]:,.2f} um"],
        ["``clk`` pin", f"({pin[0]:,.2f}, {pin[1]:.2f}) um on {floorplan.clock_layer}, in the south opening "
                        f"{floorplan.opening[0]:,.2f} to {floorplan.opening[1]:,.2f} um"],
        ["Band S, band N", f"y = {floorplan.band_south[0]:,.2f} to {floorplan.band_south[1]:,.2f} um and "
                           f"{floorplan.band_north[0]:,.2f} to {floorplan.band_north[1]:,.2f} um"],
    ]
    for side, channel in zip(("West", "East"), floorplan.channels):
        rows.append([f"{side} channel", f"x = {channel[0]:,.2f} to {channel[1]:,.2f} um, branch at "
                                        f"x = {floorplan.branch_x(channel):,.2f} um"])
    rows.append(["Pass-through bus", f"{len(floorplan.bus_tracks)} Metal5 tracks, y = {floorplan.bus_tracks[0]:,.2f} "
                                     f"to {floorplan.bus_tracks[-1]:,.2f} um"])
    legs = []
    for band in (floorplan.band_south, floorplan.band_north):
        y = floorplan.leg_y(band)
        below = max(rail for rail in floorplan.rails if rail <= sum(band) / 2)
        legs.append(f"y = {y:,.2f} um, between the rails at {below:,.2f} and {2 * y - below:,.2f} um")
    rows.append(["Spine on Metal5", "; ".join(legs)])
    rows.append(["Clearance of the spine", f"{plan.leg_clearance['Metal5']:.2f} um from the grid's Metal5 "
                                           f"(via pads of the rails), {plan.leg_clearance['Metal4']:.2f} um from "
                                           f"its Metal4, against the rule's {plan.spine_rule[1]:.2f} um; no Metal5 "
                                           f"leg among the bus tracks"])
    rows.append(["Spine buffers", f"B1 at ({points['B1'][0]:,.1f}, {points['B1'][1]:,.1f}), "
                                  f"B2 at ({points['B2'][0]:,.1f}, {points['B2'][1]:,.1f}), "
                                  f"B3 and the band S B4 at x = {points['B3 west'][0]:,.1f} and "
                                  f"{points['B3 east'][0]:,.1f}, the band N B4 above them (um)"])
    out.append(list_table("Floorplan found in the DEF", ["Item", "Value"], rows, [20, 80]))

    # Spine
    rows = []
    for name, driver, lengths, cell, load, slew, delay, wire, arrival, loads in build.stages:
        wires = ", ".join(f"{length:,.0f} {layer}" for layer, length in lengths.items())
        rows.append([name, driver, wires, short(cell), f"{load * 1e3:.0f}", f"{slew * ps:.0f}", f"{delay * ps:.0f}",
                     f"{wire * ps:.0f}", f"{arrival:.3f}", str(loads)])
    out.append(list_table("Spine stages at the slow corner (loads: pins on the driver's net)",
                          ["Stage", "Driver", "Wire (um)", "Cell", "Load (fF)", "Input slew (ps)", "Cell delay (ps)",
                           "Wire to the last load (ps)", "Arrival there (ns)", "Loads"],
                          rows, [18, 10, 14, 8, 7, 7, 7, 8, 8, 6]))

    # Taps
    rows = []
    for index, tap in enumerate(build.taps):
        arrival, slew = build.tap_inputs[index]
        if tap.kind == "tap":
            even = build.even[index]
            levels = mix(level.arc.cell for level in tap.children)
            below = sum(len(level.children) for level in tap.children)
            at = f"{min(even):.3f} to {max(even):.3f}"
            label = str(index + 1)
        else:
            levels, at = "", ""
            below = len(tap.children)
            label = ", ".join(f"``{name.strip()}``" for name in tap.name.split(","))
        rows.append([label, f"{tap.position[0]:,.1f}, {tap.position[1]:,.1f}", f"{arrival:.3f}", f"{slew * ps:.0f}",
                     short(tap.arc.cell), levels, str(below), at])
    out.append(list_table("Taps at the slow corner (the level below drives gate copies and ungated leaves)",
                          ["Tap", "Place (um)", "Arrival (ns)", "Slew (ps)", "Cell", "Level below", "Copies and leaves",
                           "Arrival at them (ns)"], rows, [14, 14, 8, 6, 7, 18, 8, 14]))

    before = [time for times in build.uneven for time in times]
    after = [time for times in build.even for time in times]
    leaves = [leaf for leaf in build.leaves]
    rows = [
        ["Taps", f"{build.regular_taps}, {build.tap_pitch:.0f} um apart along the quadrant arms, and "
                 f"{len(build.taps) - build.regular_taps} for the {len(build.sram_gates)} SRAM clock gates, "
                 f"two gates on one tap where their clock pins stand within {args.sram_tap_share:.0f} um"],
        ["Level below the taps", f"{sum(len(tap.children) for tap in build.taps[:build.regular_taps])} buffers, "
                                 f"{min(len(tap.children) for tap in build.taps[:build.regular_taps])} to "
                                 f"{max(len(tap.children) for tap in build.taps[:build.regular_taps])} a tap "
                                 f"({mix(level.arc.cell for tap in build.taps[:build.regular_taps] for level in tap.children)})"],
        ["Ungated leaves", f"{len(leaves)} ({mix(leaf.arc.cell for leaf in leaves)}), "
                           f"{sum(1 for leaf in leaves if leaf.port)} of them for port registers only, "
                           f"{sum(len(leaf.children) for leaf in leaves)} registers"],
        ["Gate copies", f"{len(build.gates) - len(build.sram_gates)} gates and copies on a {build.copy_pitch:.0f} um "
                        f"grid, each on the level buffer of its tap"],
        ["Arrival at the copies and leaves", f"{min(before):.3f} to {max(before):.3f} ns with the smallest cells that "
                                             f"keep the slew, {min(after):.3f} to {max(after):.3f} ns with the tap "
                                             f"cells sized for the middle tap ({build.even_target:.3f} ns)"],
        ["Placement in the trial", f"every cell within {first.moved:.0f} um of its place after legalization"],
    ]
    out.append(list_table("Distribution below the spine, placed by script", ["Item", "Value"], rows, [30, 70]))

    # Below the copies, from the trial
    builder = [master for inst, (master, _, gate) in first.tree.cells.items()
               if gate is not None and "lgcp" not in master and not inst.startswith("clock_")]
    depth_below = collections.Counter()
    per_copy = collections.defaultdict(list)
    for inst, pin, arrival, cells, gate in first.registers():
        if gate:
            below = first.below[(inst, pin)]
            per_copy[gate].append((len(below) - below.index(gate) - 1, first.arrival(f"{inst}/{pin}")[0] -
                                   first.arrival(f"{gate}/CLK")[0]))
    for gate, members in per_copy.items():
        depth_below[max(levels for levels, _ in members)] += 1
    rows = []
    for levels in sorted(depth_below):
        copies = [members for members in per_copy.values() if max(level for level, _ in members) == levels]
        delays = [delay for members in copies for _, delay in members]
        rows.append([str(levels), str(len(copies)), f"{min(len(members) for members in copies)} to "
                     f"{max(len(members) for members in copies)}", f"{sum(len(members) for members in copies):,}",
                     f"{min(delays):.3f} to {max(delays):.3f}"])
    builder_fanout = max(loads for loads, _ in clock_fanout(first)["tree builder's cells"])
    out.append(list_table(f"Below the gates and copies in trial {args.trial_name} (tree builder: "
                          f"{len(builder)} cells, {mix(builder)}, at most {builder_fanout} loads a net)",
                          ["Cells below the copy", "Gates and copies", "Registers each", "Registers",
                           "Clock pin of the copy to its registers (ns)"], rows))

    # Alignment of the port registers
    derived = figures(first, alignment.predicted)
    raw = figures(first)
    measured = figures(second)
    rows = []
    for late, label in ((True, "Late port registers behind gates, on leaves of their own"),
                        (False, "Early port registers behind gates, on leaves of their own")):
        moves = [move for move in alignment.moves if move[1] == late]
        straight = sum(1 for move in moves if "lgcp" in first.design.components[move[2]].master)
        rows.append([label, f"{sum(move[0] for move in moves)} registers of {len(moves)} copies on "
                            f"{sum(move[6] for move in moves)} leaves ({mix(move[4] for move in moves for _ in range(move[6]))}), "
                            f"under a buffer of their own in {sum(1 for move in moves if move[5])} copies, "
                            f"hung on the copy itself in {straight} and on a cell of its tree below it in "
                            f"{len(moves) - straight}, "
                            f"{sum(move[3] for move in moves)} pads"])
    padded = alignment.padded
    rows.append(["Early ungated port registers, padded in front of their level buffer or leaf",
                 f"{sum(item[1] for item in padded)} registers below {len(padded)} cells "
                 f"({sum(1 for item in padded if '_level_' in item[0])} of them level buffers), "
                 f"{sum(item[2] for item in padded)} pads ({mix(item[3] for item in padded for _ in range(item[2]))}; "
                 + ", ".join(f"{number} with {count} in series" for count, number in
                             sorted(collections.Counter(item[2] for item in padded).items())) + ")"])
    rows.append(["New cells", f"{alignment.port_leaves} port leaves and buffers, {alignment.pads} pads"])
    out.append(list_table(f"Port registers aligned after the tree builder (window {ALIGN_WINDOW * ps:.0f} ps each "
                          f"side of the mean)", ["Item", "Value"], rows, [45, 55]))

    rows = []
    for label in ("gated", "gated port", "ungated port", "ungated"):
        for name, result in (("trial, before", raw), ("derivation", derived), ("trial, aligned", measured)):
            values = result["classes"].get(label, [])
            if values:
                times = [time for time, _ in values]
                rows.append([label, name, f"{len(values):,}", f"{sum(times) / len(times):.3f}",
                             f"{min(times):.3f} to {max(times):.3f}",
                             f"{min(c for _, c in values)} to {max(c for _, c in values)}"])
    for name, trial in (("trial, before", first), ("trial, aligned", second)):
        ahead = []
        captures = collections.defaultdict(list)
        for inst, pin, arrival, cells, gate in trial.registers():
            if gate and ".u_capture_gate." in gate:
                captures[gate.split(".")[0]].append(arrival)
        for inst in trial.tree.cells:
            if inst.endswith(".u_clock_gate.u_cell") and inst.split(".")[0] in captures:
                clock = trial.arrival(f"{inst}/GCLK")[0] + trial.shift(trial.tap_of[next(
                    load for load in trial.tree.loads[inst] if isinstance(load, tuple))])
                ahead.append(min(captures[inst.split(".")[0]]) - clock)
        rows.append(["SRAM clock ahead of its earliest capture register", name, f"{len(ahead)}", "",
                     f"{min(ahead):.3f} to {max(ahead):.3f}", ""])
    out.append(list_table("Arrival at the register clock pins, slow corner, spine of the derivation",
                          ["Registers", "Figures", "Count", "Mean (ns)", "Range (ns)", "Cells from the pin"], rows))

    # Budget
    slow = plan.signoff[SLOW_CORNER]
    views = read_insertion(args.insertion_report)
    spare_over = sum(distance > SPARE_REACH for distance in alignment.spare_before.values())
    base_over = sum(distance > SPARE_REACH for distance in plan.baseline_reach.values())
    after_reach = second.spare_reach
    power = second.power
    rows = [
        ["Mean ``clk`` arrival at the registers (ns)",
         f"{slow['mean']:.3f} (sign-off), {views['mean']:.3f} (views)", f"{derived['mean']:.3f}",
         f"{measured['mean']:.3f}", f"at most {MEAN_TARGET:.1f}"],
        ["Port-register skew, slow corner (ps)",
         f"{slow['skew'] * ps:.0f} (sign-off, {slow['pin'].split('$')[0]} at {slow['arrival']:.3f}), "
         f"{views['skew'] * ps:.0f} (views)",
         f"{max(-derived['early'], derived['late']) * ps:.0f} ({signed(derived['early'])} / {signed(derived['late'])})",
         f"{max(-measured['early'], measured['late']) * ps:.0f} ({signed(measured['early'])} / "
         f"{signed(measured['late'])})", f"at most {PORT_SKEW_TARGET * ps:.0f}"],
        ["Cells from the ``clk`` port to a register", f"{plan.baseline_depth[0]} to {plan.baseline_depth[1]}",
         f"{min(raw['depths'])} to {derived_depth(first, alignment)}",
         f"{min(measured['depths'])} to {measured['depth'][0]}", f"at most {DEPTH_TARGET}"],
        ["Spare flops beyond 150 um of an ungated leaf with a free slot",
         f"{base_over} of {len(plan.baseline_reach)}", f"0 ({spare_over} before the spare leaves)",
         f"{sum(distance > SPARE_REACH for distance in after_reach.values())}, at most "
         f"{max(after_reach.values()):.0f} um", "0"],
        ["Clock tree row of the power breakdown (mW)", f"{plan.tree_row:.2f} (run {args.baseline_run})",
         "priced on the trial",
         f"{power['row']:.2f}", "no higher than the baseline"],
    ]
    out.append(list_table(f"Budget against the targets (baseline: build {args.baseline_build} and its sign-off run "
                          f"{args.baseline_run}; derivation: trial {args.trial_name} before alignment with the "
                          f"alignment predicted; trial: {args.trial_name} aligned)",
                          ["Figure", "Baseline", "Derivation", "Trial", "Target"], rows, [28, 24, 16, 16, 16]))

    rows = [[corner, f"{values['skew'] * ps:.0f}", f"{values['limit'] * ps:.0f}",
             f"{values['pin'].split('$')[0]} at {values['arrival']:.3f}", f"{values['mean']:.3f}",
             f"{values['registers']}"] for corner, values in sorted(plan.signoff.items())]
    out.append(list_table(f"Port-register skew of ``clk`` in mode ``func``, baseline sign-off run {args.baseline_run}",
                          ["Corner", "Skew (ps)", "Limit (ps)", "Farthest register (ns)", "Mean (ns)",
                           "Port registers"], rows))

    cells, worst = measured["depth"]
    chain = second.tree.path((worst, "CLK"))
    rows = [[str(count), f"{number:,}"] for count, number in sorted(measured["depths"].items())]
    out.append(list_table(f"Cells from the ``clk`` port to each register in trial {args.trial_name}, aligned "
                          f"(deepest: ``{worst.split('$')[0]}``, {' '.join(short(second.design.components[cell].master) for cell in chain)})",
                          ["Cells", "Registers"], rows))

    # Fanout of every clock net
    rows = []
    for kind, values in sorted(clock_fanout(second).items()):
        loads, inst = max(values)
        rows.append([kind, f"{len(values):,}", str(loads)])
    out.append(list_table(f"Loads on the nets of ``clk`` in trial {args.trial_name}, aligned (limit {FANOUT})",
                          ["Driver", "Nets", "Most loads"], rows))

    # Spare flops
    rows = [
        ["Spare flops", f"{len(plan.baseline_reach)}"],
        ["Beyond 150 um of a real ungated leaf with a free slot after the tree builder",
         f"{spare_over}, at most {max(alignment.spare_before.values()):.0f} um"],
        ["Spare leaves", f"{len(alignment.spare_leaves)} {short(SPARE_CELL)} on the tap nets, "
                         f"{sum(leaf[4] for leaf in alignment.spare_leaves):,.0f} um from their taps"],
        ["Reach after them", f"at most {max(after_reach.values()):.0f} um"],
    ]
    out.append(list_table("Clock reach of the spare flops (Manhattan)", ["Item", "Value"], rows, [45, 55]))

    # Power
    rows = []
    for name, gates, model, measured_mw, share in plan.family_table[:8]:
        rows.append([f"``{name}``", str(gates), f"{model:.2f}", f"{measured_mw:.2f}", f"{share:.2f}"])
    others = plan.family_table[8:]
    rows.append([f"{len(others)} other gates", str(sum(row[1] for row in others)), f"{sum(row[2] for row in others):.2f}",
                 f"{sum(row[3] for row in others):.2f}", ""])
    out.append(list_table(f"Calibration by gate family on build {args.baseline_build} (measured: sign-off run {args.baseline_run}, "
                          "each gate, its copies and every cell behind them)",
                          ["Gate", "Gate and copies", "Model, always enabled (mW)", "Measured (mW)", "Share"], rows))

    model = plan.model_baseline
    rows = [
        ["Tree row of the breakdown (run " + args.baseline_run + ")", f"{plan.tree_row:.2f}"],
        ["Its cells on the tree of ``clk``, measured", f"{plan.measured_clk:.2f}"],
        ["Their part that always runs, measured and modelled with the extracted wire",
         f"{plan.measured_always:.2f} and {plan.model_always_extracted - model['clocks']:.2f}"],
        ["Model of the tree of ``clk`` with the wire spanned over its pins, families at their shares",
         f"{model['total']:.2f} ({plan.calibration_error * 100:+.1f}%, limit "
         f"{CALIBRATION_LIMIT * 100:.0f}%)"],
    ]
    for key in ("spine", "taps", "level below the taps", "ungated leaves", "pads of ungated leaves", "SRAM taps",
                "spare leaves", "gate clock pins", "behind the gates", "port leaves and their pads, behind the gates"):
        rows.append([f"Plan: {key}", f"{power['parts'].get(key, 0.0):.2f}"])
    rows.append(["Plan: tree of ``clk``", f"{power['clk']:.2f}"])
    rows.append([f"Plan: tree row, with the ``ring_clk`` and ``tck`` trees as measured "
                 f"({plan.tree_row - plan.measured_clk:.2f})", f"{power['row']:.2f}"])
    rows.append(["Plan: tree row, model scaled by the calibration", f"{power['row_scaled']:.2f}"])
    out.append(list_table(f"Clock tree power on the workload, typical corner, {plan.voltage:g} V and "
                          f"{plan.frequency:.0f} MHz (plan: trial {args.trial_name} aligned, spine of the derivation)",
                          ["Part", "mW"], rows, [75, 25]))

    with open(path, "w") as handle:
        handle.write("\n".join(out))


def sinks_below(tree, cell):
    found = []
    for load in tree.loads[cell]:
        found += [load] if isinstance(load, tuple) else sinks_below(tree, load)
    return found


def derived_depth(first, alignment):
    """Deepest register of the trial before alignment, with the predicted pads and leaves in series."""
    added = {cell[0]: cell for cell in alignment.cells}
    drivers = {}
    for inst in first.tree.cells:
        pins = first.design.components[inst].pins
        drivers[pins.get("GCLK") or pins.get("X") or pins.get("Y")] = inst
    depth = {}
    for inst, pin, net in alignment.connects:
        chain = 0
        while net in added:
            chain += 1
            net = added[net][3]
        host = drivers[net]
        if (inst, pin) in first.tree.parent:
            depth[inst] = len(first.tree.path(host)) + 1 + chain
        else:
            for register, register_pin in sinks_below(first.tree, inst):
                depth[register] = len(first.tree.path((register, register_pin))) + chain
    return max(depth.get(inst, cells) for inst, _, _, cells, _ in first.registers())


def read_insertion(path):
    """Mean and port-register spread of clk at the slow corner, from the views' insertion report."""
    if not os.path.isfile(path):
        raise PlanError(f"insertion report not found: {path}")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 11 and words[0] == "clk" and words[2].startswith("slow"):
                try:
                    registers, mean, low, high, ports, _, port_low, port_high = \
                        int(words[3]), *map(float, words[4:7]), int(words[7]), *map(float, words[8:11])
                except ValueError:
                    raise PlanError(f"{path}: unparsable line: {line.strip()}")
                return {"registers": registers, "mean": mean, "low": low, "high": high, "ports": ports,
                        "skew": max(mean - port_low, port_high - mean)}
    raise PlanError(f"{path}: no line for clk at the slow corner")


# The derivation

def aligned_figures(build, alignment, second):
    """Check that the aligned trial holds the alignment's cells, and price it."""
    plan = build.plan
    for name, cell, place, net, output in alignment.cells:
        component = second.design.components.get(name)
        if component is None or name not in second.tree.cells:
            raise PlanError(f"{second.label}: the trial has no {name} on the tree of clk")
        if component.master != cell:
            raise PlanError(f"{second.label}: {name} is {component.master} in the trial, {cell} in the alignment")
    free = [place for _, place, sinks, gated in second.tree.leaves if not gated and sinks < FANOUT]
    free += [centre(second.design.components[name], plan.macros) for name, *_ in alignment.spare_leaves]
    free = numpy.array(free)
    second.spare_reach = {name: float(numpy.abs(free - numpy.array(centre(component, plan.macros))).sum(axis=1).min())
                          for name, component in second.design.components.items()
                          if re.fullmatch(r"spare_\d+_flop", name)}
    parts = trial_power(second)
    clk = sum(parts.values())
    row = clk + plan.tree_row - plan.measured_clk
    scaled = clk / (1 + plan.calibration_error) + plan.tree_row - plan.measured_clk
    second.power = {"parts": parts, "clk": clk, "row": row, "row_scaled": scaled}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the baseline build")
    parser.add_argument("--liberty", required=True, help="standard cells, slow corner")
    parser.add_argument("--typical-liberty", required=True, help="standard cells, typical corner, for power")
    parser.add_argument("--sram-liberty", nargs="+", required=True, help="SRAMs, slow corner")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", help="cell and SRAM LEF files (default: the kit's)")
    parser.add_argument("--rules", required=True, help="extraction rules of the flow")
    parser.add_argument("--slow-spef", required=True, help="the baseline views' SPEF of the slow corner")
    parser.add_argument("--typical-spef", required=True, help="the baseline views' SPEF of the typical corner")
    parser.add_argument("--insertion-report", required=True, help="the baseline views' clock insertion report")
    parser.add_argument("--constraints", required=True, help="function constraints")
    parser.add_argument("--signoff-run", required=True, help="folder of the baseline's sign-off run")
    parser.add_argument("--baseline-run", required=True, help="name of that run")
    parser.add_argument("--baseline-build", required=True, help="name of the baseline build")
    parser.add_argument("--breakdown", required=True, help="power breakdown of that run (JSON)")
    parser.add_argument("--tap-pitch", type=float, default=250.0, help="um between taps along an arm")
    parser.add_argument("--copy-grid", type=float, default=200.0, help="um, the gate copies' grid")
    parser.add_argument("--sram-tap-share", type=float, default=60.0,
                        help="um along an arm within which SRAM clock gates share a tap (0: a tap each)")
    parser.add_argument("--write-placement", help="write the cells and nets that a trial tree places")
    parser.add_argument("--trial", help="folder of a trial tree: trial.def, trial_arrivals.tsv and, once aligned, "
                                        "aligned.def and aligned_arrivals.tsv")
    parser.add_argument("--trial-name", default="trial", help="name of the trial in the tables")
    parser.add_argument("--write-alignment", help="write the leaves, pads and spare leaves for the aligned trial")
    parser.add_argument("--out", help="generated tables (reStructuredText)")
    args = parser.parse_args()

    try:
        plan = Plan(args)
        calibrate(plan)
        build = Build(plan, args.tap_pitch, args.copy_grid, args.sram_tap_share)
        build.choose_spine()
        build.name_cells()
        build.fanout()
        for _ in range(2):
            build.even_taps()
            build.stages, build.spine_inputs, build.tap_inputs = build.spine(build.choice)
        build.even = [build.level_arrivals(tap, tap.arc.cell, [level.arc.cell for level in tap.children])[0]
                      for tap in build.taps[:build.regular_taps]]
        build.fanout()
        print(f"clock_plan: spine {', '.join(short(cell) for cell in build.choice)}, taps at "
              f"{min(time for time, _ in build.tap_inputs.values()):.3f} to "
              f"{max(time for time, _ in build.tap_inputs.values()):.3f} ns, copies and leaves at "
              f"{min(min(times) for times in build.even):.3f} to {max(max(times) for times in build.even):.3f} ns, "
              f"calibration {plan.calibration_error * 100:+.1f}%")
        if args.write_placement:
            write_placement(build, args.write_placement)
            print(f"clock_plan: wrote {args.write_placement}")
        if not (args.write_alignment or args.out):
            return 0
        if not args.trial:
            raise PlanError("the tables need a trial tree (--trial)")
        first = Trial(build, args.trial, "trial")
        alignment = Alignment(first)
        alignment.spares()
        if args.write_alignment:
            alignment.write(args.write_alignment)
            print(f"clock_plan: wrote {args.write_alignment}")
        if not args.out:
            return 0
        second = Trial(build, args.trial, "aligned")
        aligned_figures(build, alignment, second)
        write_report(plan, build, first, alignment, second, args.out)
        derived, measured = figures(first, alignment.predicted), figures(second)
    except (PlanError, layout_db.LayoutError) as error:
        print(f"clock_plan: FAIL, {error}", file=sys.stderr)
        return 1
    skew = max(-measured["early"], measured["late"], -derived["early"], derived["late"])
    depth = max(measured["depth"][0], derived_depth(first, alignment))
    spares = sum(distance > SPARE_REACH for distance in second.spare_reach.values())
    met = max(derived["mean"], measured["mean"]) <= MEAN_TARGET and skew <= PORT_SKEW_TARGET and \
        depth <= DEPTH_TARGET and spares == 0 and second.power["row"] <= plan.tree_row
    print(f"clock_plan: {'PASS' if met else 'MISS'}, mean {derived['mean']:.3f} / {measured['mean']:.3f} ns, "
          f"port skew {skew * 1e3:.0f} ps, depth {depth}, spare flops out of reach {spares}, tree row "
          f"{second.power['row']:.2f} mW against {plan.tree_row:.2f}; wrote {args.out}")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
