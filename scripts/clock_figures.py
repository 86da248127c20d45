#!/usr/bin/env python3
"""Figures of the clk tree on a routed layout: arrival, port skew, cell count, spare reach and tree power."""

import argparse
import collections
import hashlib
import json
import math
import os
import re
import statistics
import sys

import numpy

from check_spares import SPARE, clock_leaves, nearest, placed_centre, read_spare_use
from layout_db import LayoutError, default_lefs, read_def, read_lefs

PARTS = ("arrival", "skew", "depth", "spares", "power")
SINKS_HEADER = ["pin", "master", "kind", "port", "arrival_ns", "cells", "gates", "leaf"]
CELLS_HEADER = ["output", "instance", "master", "kind", "input", "input_ns", "output_ns", "depth", "previous"]
SINK_KINDS = ("flop", "latch", "macro")
SKEW_TEXT = re.compile(r"(?P<skew>\S+) ns \(at most (?P<limit>\S+)\), (?P<pin>\S+) at (?P<arrival>\S+), "
                       r"mean (?P<mean>\S+); (?P<over>\d+) of (?P<ports>\d+) port registers over")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
FUNCTION_MODE = "func"
TREE_ROW = "clock tree"

# The sum of a path's stage delays is held to its register's arrival within
# this, since the timer writes every arrival to 1 fs.
PATH_TOLERANCE_NS = 1e-4


class FigureError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise FigureError(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise FigureError(f"{where}: {text!r} is not a finite number")
    return value


def integer(text, where):
    if not text.isdigit():
        raise FigureError(f"{where}: {text!r} is not a count")
    return int(text)


def read_table(path, header):
    """Rows of a tab-separated file of the timer session, every field checked."""
    if not os.path.isfile(path):
        raise FigureError(f"{path} is missing")
    rows = []
    with open(path) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise FigureError(f"{path} line 1 is not the header {' '.join(header)}")
        for count, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise FigureError(f"{path} line {count} does not parse: {len(fields)} fields, expected {len(header)}")
            rows.append((count, dict(zip(header, fields))))
    return rows


class Timing:
    """Register clock pins and clock path cells from the timer session."""

    def __init__(self, folder):
        summary_path = os.path.join(folder, "clock_timing.txt")
        if not os.path.isfile(summary_path):
            log = os.path.join(folder, "timing.log")
            raise FigureError(f"{summary_path} is missing, so the timer session did not end{last_error(log)}")
        self.summary = {}
        self.other_clocks = {}
        with open(summary_path) as handle:
            for line in handle:
                key, _, value = line.rstrip("\n").partition(" ")
                if key == "other":
                    clocks, _, count = value.rpartition(" ")
                    self.other_clocks[clocks] = integer(count, f"{summary_path} line {line.strip()!r}")
                else:
                    self.summary[key] = value
        for key in ("clock", "netlist", "spef", "sdc", "liberty", "sinks", "deepest", "source_arrival_ns", "tied"):
            if key not in self.summary:
                raise FigureError(f"{summary_path} has no line {key}")
        self.clock = self.summary["clock"]
        corner = re.search(r"sg13g2_stdcell_(\S+?)\.lib", self.summary["liberty"])
        self.corner = corner.group(1) if corner else "unknown corner"
        self.source_arrival = number(self.summary["source_arrival_ns"], f"{summary_path} source_arrival_ns")
        tied = self.summary["tied"].split()
        self.tied = tied[1:]
        if not tied or integer(tied[0], f"{summary_path} line tied") != len(self.tied):
            raise FigureError(f"{summary_path}: the line tied does not parse")
        self.sink_count = integer(self.summary["sinks"], f"{summary_path} line sinks")

        sinks_path = os.path.join(folder, "clock_sinks.tsv")
        self.sinks = []
        for count, row in read_table(sinks_path, SINKS_HEADER):
            where = f"{sinks_path} line {count}"
            if row["kind"] not in SINK_KINDS or row["port"] not in ("0", "1"):
                raise FigureError(f"{where} does not parse: kind {row['kind']!r}, port {row['port']!r}")
            row["port"] = row["port"] == "1"
            row["arrival_ns"] = number(row["arrival_ns"], where)
            row["cells"] = integer(row["cells"], where)
            row["gates"] = integer(row["gates"], where)
            self.sinks.append(row)
        if len(self.sinks) != self.sink_count:
            raise FigureError(f"{sinks_path} has {len(self.sinks)} rows, the session counted {self.summary['sinks']}")
        if not self.sinks:
            raise FigureError(f"{sinks_path} holds no register clock pin of {self.clock}")

        cells_path = os.path.join(folder, "clock_cells.tsv")
        self.cells = {}
        for count, row in read_table(cells_path, CELLS_HEADER):
            where = f"{cells_path} line {count}"
            row["input_ns"] = number(row["input_ns"], where)
            row["output_ns"] = number(row["output_ns"], where)
            self.cells[row["output"]] = row

    def path(self, sink):
        """Cells from the clock port to a sink, port first."""
        stages = []
        output = sink["leaf"]
        while output != "-":
            if output not in self.cells or len(stages) > len(self.cells):
                raise FigureError(f"the clock path to {sink['pin']} breaks at {output}, which clock_cells.tsv lacks")
            stages.append(self.cells[output])
            output = self.cells[output]["previous"]
        return stages[::-1]


def last_error(log):
    if not os.path.isfile(log):
        return f" ({log} is missing)"
    with open(log, errors="replace") as handle:
        errors = [line.strip() for line in handle if line.startswith("Error")]
    return f": {errors[-1]}" if errors else f" (no error line in {log})"


def spread(values):
    return {"count": len(values), "mean_ns": statistics.fmean(values), "min_ns": min(values), "max_ns": max(values)}


def extreme(rows, pick):
    row = pick(rows, key=lambda item: item["arrival_ns"])
    return {"pin": row["pin"], "arrival_ns": row["arrival_ns"]}


# Figure 1: mean arrival at the registers
def arrival_figure(timing, limits):
    registers = [sink for sink in timing.sinks if sink["kind"] != "macro"]
    macros = [sink for sink in timing.sinks if sink["kind"] == "macro"]
    ports = [sink for sink in registers if sink["port"]]
    if not registers:
        raise FigureError(f"no flip-flop or latch of {timing.clock} among the register clock pins")
    if not ports:
        raise FigureError(f"no register of {timing.clock} is on a port path")
    figure = {"registers": spread([sink["arrival_ns"] for sink in registers]),
              "flops": sum(sink["kind"] == "flop" for sink in registers),
              "latches": sum(sink["kind"] == "latch" for sink in registers),
              "earliest": extreme(registers, min), "latest": extreme(registers, max),
              "port_registers": spread([sink["arrival_ns"] for sink in ports]),
              "earliest_port_register": extreme(ports, min),
              "macro_clock_pins": spread([sink["arrival_ns"] for sink in macros]) if macros else None,
              "tied_clock_pins": len(timing.tied), "other_clocks": timing.other_clocks}
    whole = registers + macros
    figure["all_clock_pins_mean_ns"] = statistics.fmean(sink["arrival_ns"] for sink in whole)
    figure["mean_less_earliest_port_ns"] = figure["all_clock_pins_mean_ns"] - figure["port_registers"]["min_ns"]

    mean = figure["registers"]["mean_ns"]
    lines = [f"1. mean {timing.clock} arrival at the registers: {mean:.3f} ns "
             f"({figure['registers']['count']} flip-flops and latches, {timing.corner}, no derates, propagated)",
             f"   registers: flip-flops {figure['flops']}, latches {figure['latches']}, "
             f"{figure['registers']['min_ns']:.3f} to {figure['registers']['max_ns']:.3f} ns "
             f"({figure['earliest']['pin']} to {figure['latest']['pin']})",
             f"   port registers {figure['port_registers']['count']}, mean {figure['port_registers']['mean_ns']:.3f} ns, "
             f"{figure['port_registers']['min_ns']:.3f} to {figure['port_registers']['max_ns']:.3f} ns "
             f"(earliest {figure['earliest_port_register']['pin']})"]
    if macros:
        lines.append(f"   SRAM clock pins, apart from the registers: {len(macros)}, mean "
                     f"{figure['macro_clock_pins']['mean_ns']:.3f} ns, {figure['macro_clock_pins']['min_ns']:.3f} to "
                     f"{figure['macro_clock_pins']['max_ns']:.3f} ns")
    lines.append(f"   mean over every clock pin, SRAMs included, {figure['all_clock_pins_mean_ns']:.3f} ns, less the "
                 f"earliest port register {figure['mean_less_earliest_port_ns']:.3f} ns")
    spares = sum(bool(SPARE.match(pin.rsplit("/", 1)[0])) for pin in timing.tied)
    others = ", ".join(f"{count} on {clocks}" for clocks, count in sorted(timing.other_clocks.items()))
    lines.append(f"   left out: {len(timing.tied)} registers with the clock pin on a tie cell ({spares} of them "
                 f"spare flops){', ' + others if others else ''}")
    misses = []
    if limits.max_mean_arrival is not None and mean > limits.max_mean_arrival:
        misses.append(f"mean {timing.clock} arrival {mean:.3f} ns at the registers, over the limit of "
                      f"{limits.max_mean_arrival:.3f} ns")
    return figure, lines, misses


# Figure 2: port-register skew from the sign-off run
def skew_figure(path, clock, def_file, limits):
    if not os.path.isfile(path):
        raise FigureError(f"{path} is missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
        items = report["checks"]["clocks"]["items"]
    except (ValueError, KeyError, TypeError) as error:
        raise FigureError(f"{path} has no items of the clocks check ({error!r})")

    # The sign-off run must be of the layout that the other figures measure
    if def_file:
        if not os.path.isfile(def_file):
            raise FigureError(f"{def_file} is missing")
        digests = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith("6_final.def")}
        if len(digests) == 1:
            with open(def_file, "rb") as handle:
                digest = hashlib.file_digest(handle, "sha256").hexdigest()
            name, expected = digests.popitem()
            if digest != expected:
                raise FigureError(f"{path} was made on another layout: its {name} is {expected[:12]}..., "
                                  f"{def_file} is {digest[:12]}...")

    rows = []
    for item in items:
        parts = item.get("name", "").split("/")
        if len(parts) != 4 or parts[0] != "port_skew" or parts[3] != clock:
            continue
        match = SKEW_TEXT.fullmatch(item.get("text", ""))
        if not match:
            raise FigureError(f"{path}: item {item['name']} does not parse: {item.get('text')!r}")
        where = f"{path} item {item['name']}"
        rows.append({"mode": parts[1], "corner": parts[2], "status": str(item.get("status")),
                     "skew_ns": number(match["skew"], where), "limit_ns": number(match["limit"], where),
                     "earliest_pin": match["pin"], "earliest_ns": number(match["arrival"], where),
                     "mean_ns": number(match["mean"], where), "over": int(match["over"]),
                     "port_registers": int(match["ports"])})
    if not rows:
        raise FigureError(f"{path} has no port_skew items of {clock} (port_skew/MODE/CORNER/{clock})")
    missing = [corner for corner in CORNERS
               if not any(row["mode"] == FUNCTION_MODE and row["corner"] == corner for row in rows)]
    if missing:
        raise FigureError(f"{path} has no port_skew item of {clock} in mode {FUNCTION_MODE} at {', '.join(missing)}")

    slow = next(row for row in rows if row["mode"] == FUNCTION_MODE and row["corner"] == CORNERS[0])
    figure = {"report": path, "run": report.get("name"), "verdict": report.get("verdict"), "items": rows,
              "function_slow_ns": slow["skew_ns"]}
    lines = [f"2. port-register skew of {clock}: {slow['skew_ns']:.3f} ns in {FUNCTION_MODE} at {CORNERS[0]} "
             f"(the sign-off command's limit {slow['limit_ns']:g} ns), from {path}",
             f"   {'mode':8s} {'corner':16s} {'skew ns':>8s} {'limit ns':>8s} {'status':6s} {'mean ns':>8s}  earliest port register"]
    for row in rows:
        lines.append(f"   {row['mode']:8s} {row['corner']:16s} {row['skew_ns']:8.3f} {row['limit_ns']:8.3f} "
                     f"{row['status']:6s} {row['mean_ns']:8.3f}  {row['earliest_pin']} at {row['earliest_ns']:.3f}")
    figure["function_ns"] = {corner: next(row["skew_ns"] for row in rows
                                          if row["mode"] == FUNCTION_MODE and row["corner"] == corner)
                             for corner in CORNERS}
    misses = []
    # One limit holds the slow corner alone; three hold slow, typical and fast.
    for corner, limit in zip(CORNERS, limits.max_port_skew or []):
        skew = figure["function_ns"][corner]
        if skew > limit:
            misses.append(f"port skew of {clock} {skew:.3f} ns in {FUNCTION_MODE} at {corner}, over the "
                          f"limit of {limit:.3f} ns")
    return figure, lines, misses


# Figure 3: cells from the clock port to every register clock pin
def depth_figure(timing, limits):
    deepest_name = timing.summary["deepest"].split()[0]
    by_pin = {sink["pin"]: sink for sink in timing.sinks}
    if deepest_name not in by_pin:
        raise FigureError(f"the deepest clock pin {deepest_name} of the session is not in clock_sinks.tsv")
    deepest = by_pin[deepest_name]
    most = max(sink["cells"] for sink in timing.sinks)
    if deepest["cells"] != most:
        raise FigureError(f"the session's deepest clock pin {deepest_name} has {deepest['cells']} cells, "
                          f"but another has {most}")

    # Deepest path, stage by stage, held to the register's arrival
    stages = timing.path(deepest)
    if len(stages) != deepest["cells"]:
        raise FigureError(f"the clock path to {deepest_name} has {len(stages)} cells in clock_cells.tsv, "
                          f"{deepest['cells']} in clock_sinks.tsv")
    path = []
    time = timing.source_arrival
    for stage in stages:
        path.append({"instance": stage["instance"], "master": stage["master"], "kind": stage["kind"],
                     "wire_ns": stage["input_ns"] - time, "cell_ns": stage["output_ns"] - stage["input_ns"],
                     "arrival_ns": stage["output_ns"]})
        time = stage["output_ns"]
    final_wire = deepest["arrival_ns"] - time
    total = timing.source_arrival + sum(s["wire_ns"] + s["cell_ns"] for s in path) + final_wire
    negative = [stage["instance"] for stage in path if stage["cell_ns"] < 0]
    if negative:
        raise FigureError(f"the clock path to {deepest_name} has cells of negative delay: {', '.join(negative)}")
    if abs(total - deepest["arrival_ns"]) > PATH_TOLERANCE_NS:
        raise FigureError(f"the stage delays of the clock path to {deepest_name} add up to {total:.6f} ns, "
                          f"not to its arrival of {deepest['arrival_ns']:.6f} ns")

    histogram = collections.defaultdict(lambda: {"registers": 0, "ungated": 0, "gated": 0, "macros": 0})
    for sink in timing.sinks:
        row = histogram[sink["cells"]]
        if sink["kind"] == "macro":
            row["macros"] += 1
        else:
            row["registers"] += 1
            row["gated" if sink["gates"] else "ungated"] += 1
    registers = [sink["cells"] for sink in timing.sinks if sink["kind"] != "macro"]
    kinds = collections.Counter(cell["kind"] for cell in timing.cells.values())
    figure = {"max_cells": most, "min_cells": min(sink["cells"] for sink in timing.sinks),
              "register_min_cells": min(registers), "register_max_cells": max(registers),
              "median_cells": statistics.median(registers), "cells_on_paths": len(timing.cells),
              "cells_by_kind": dict(kinds),
              "histogram": [{"cells": cells, **histogram[cells]} for cells in sorted(histogram)],
              "deepest": {"pin": deepest_name, "cells": deepest["cells"], "gates": deepest["gates"],
                          "arrival_ns": deepest["arrival_ns"], "source_arrival_ns": timing.source_arrival,
                          "final_wire_ns": final_wire, "path": path}}

    kind_text = ", ".join(f"{count} {kind}s" for kind, count in sorted(kinds.items()))
    lines = [f"3. cells from the {timing.clock} port to a register clock pin: {figure['register_min_cells']} to "
             f"{figure['register_max_cells']} (median {figure['median_cells']:g}), from the timing graph; "
             f"{len(timing.cells)} cells on the paths ({kind_text})",
             f"   {'cells':>5s} {'registers':>9s} {'ungated':>8s} {'gated':>7s} {'SRAMs':>6s}"]
    for row in figure["histogram"]:
        lines.append(f"   {row['cells']:5d} {row['registers']:9d} {row['ungated']:8d} {row['gated']:7d} {row['macros']:6d}")
    lines.append(f"   deepest: {deepest_name}, {deepest['cells']} cells, clock gates among them "
                 f"{deepest['gates']}, arrival {deepest['arrival_ns']:.4f} ns ({timing.corner})")
    width = max(len(name) for name in [deepest_name] + [stage["instance"] for stage in path])
    lines.append(f"   {'':3s} {'instance':{width}s} {'master':16s} {'kind':8s} {'wire ns':>8s} {'cell ns':>8s} "
                 f"{'at ns':>8s}")
    lines.append(f"   {'':3s} {timing.clock + ' (port)':{width}s} {'':16s} {'':8s} {'':>8s} {'':>8s} "
                 f"{timing.source_arrival:8.4f}")
    for index, stage in enumerate(path, 1):
        lines.append(f"   {index:3d} {stage['instance']:{width}s} {stage['master']:16s} {stage['kind']:8s} "
                     f"{stage['wire_ns']:8.4f} {stage['cell_ns']:8.4f} {stage['arrival_ns']:8.4f}")
    lines.append(f"   {'':3s} {deepest_name:{width}s} {'':16s} {'':8s} {final_wire:8.4f} {'':>8s} "
                 f"{deepest['arrival_ns']:8.4f}")
    lines.append(f"   sum of the wire and cell delays {total - timing.source_arrival:.4f} ns from the port")
    misses = []
    if limits.max_cells is not None and most > limits.max_cells:
        over = sum(sink["cells"] > limits.max_cells for sink in timing.sinks)
        misses.append(f"{over} of {len(timing.sinks)} clock pins of {timing.clock} more than {limits.max_cells} "
                      f"cells from the port, the deepest {deepest_name} with {most}")
    if limits.max_median_cells is not None and figure["median_cells"] > limits.max_median_cells:
        misses.append(f"median of {figure['median_cells']:g} cells from the {timing.clock} port to a register clock "
                      f"pin, over the limit of {limits.max_median_cells:g}")
    return figure, lines, misses


# Figure 4: spare flops against the ungated leaves with a free slot
def spares_figure(def_file, lefs, spare_use, clock, fanout, radius, limits):
    try:
        macros, _, _ = read_lefs(lefs)
        design = read_def(def_file)
        used = read_spare_use(spare_use)
        leaves = clock_leaves(design, macros, clock)
    except (LayoutError, OSError) as error:
        raise FigureError(str(error))
    flops = sorted((component for name, component in design.components.items()
                    if SPARE.match(name) and SPARE.match(name).group(2) == "flop" and name not in used),
                   key=lambda component: component.name)
    if not flops:
        raise FigureError(f"{def_file} has no spare flop out of use")
    unplaced = [flop.name for flop in flops if flop.x is None]
    if unplaced:
        raise FigureError(f"{len(unplaced)} spare flops are not placed, such as {unplaced[0]}")
    if not leaves:
        raise FigureError(f"{def_file} has no leaf of {clock} (a buffer or inverter driving register clock pins)")
    ungated = [leaf for leaf in leaves if not leaf[4] and leaf[3] < fanout]
    if not ungated:
        raise FigureError(f"{def_file} has no ungated leaf of {clock} with fewer than {fanout} loads")

    unknown = sorted({flop.master for flop in flops if flop.master not in macros})
    if unknown:
        raise FigureError(f"no LEF for {', '.join(unknown)}")
    points = numpy.array([placed_centre(flop, macros) for flop in flops])
    distances, which = nearest(points, numpy.array([leaf[2] for leaf in ungated]), "manhattan")
    order = numpy.argsort(-distances)
    farthest = int(order[0])
    beyond = int((distances > radius).sum())
    figure = {"def": def_file, "spare_flops": len(flops), "leaves": len(leaves),
              "ungated_leaves_with_slot": len(ungated), "fanout": fanout,
              "largest_um": float(distances[farthest]), "farthest_flop": flops[farthest].name,
              "farthest_leaf": ungated[which[farthest]][1], "median_um": float(numpy.median(distances)),
              "radius_um": radius, "over_radius": beyond,
              "flops": [{"flop": flop.name, "distance_um": round(float(distance), 2), "leaf": ungated[index][1]}
                        for flop, distance, index in zip(flops, distances, which)]}
    lines = [f"4. spare flop to the nearest ungated {clock} leaf with fewer than {fanout} loads (Manhattan): "
             f"largest {figure['largest_um']:.1f} um, median {figure['median_um']:.1f} um, {beyond} of {len(flops)} "
             f"over {radius:g} um",
             f"   {len(ungated)} ungated leaves with a free slot of {len(leaves)} leaves; farthest "
             f"{figure['farthest_flop']} to {figure['farthest_leaf']}"]
    if len(flops) > 1:
        lines[-1] += "; the next: " + ", ".join(f"{flops[i].name} {distances[i]:.1f} um" for i in order[1:5])
    misses = []
    if limits.max_spare_distance is not None and figure["largest_um"] > limits.max_spare_distance:
        over = int((distances > limits.max_spare_distance).sum())
        misses.append(f"{over} of {len(flops)} spare flops farther than {limits.max_spare_distance:g} um from an "
                      f"ungated {clock} leaf with a free slot, the farthest {figure['farthest_flop']} at "
                      f"{figure['largest_um']:.1f} um")
    if limits.max_far_spares is not None and beyond > limits.max_far_spares:
        misses.append(f"{beyond} of {len(flops)} spare flops over {radius:g} um from an ungated {clock} leaf with a "
                      f"free slot, over the limit of {limits.max_far_spares}")
    return figure, lines, misses


# Figure 5: the clock tree's row of the power breakdown
def power_figure(path, limits):
    if not os.path.isfile(path):
        raise FigureError(f"{path} is missing")
    try:
        with open(path) as handle:
            breakdown = json.load(handle)
    except ValueError as error:
        raise FigureError(f"{path} is not JSON ({error})")
    units = breakdown.get("units") if isinstance(breakdown, dict) else None
    if not isinstance(units, list):
        raise FigureError(f"{path} has no units, so it is not a power breakdown")
    rows = [row for row in units if isinstance(row, dict) and row.get("unit") == TREE_ROW]
    if len(rows) != 1:
        raise FigureError(f"{path} has {len(rows)} rows of the unit '{TREE_ROW}', expected one")
    row = rows[0]
    figure = {"breakdown": path, "run": breakdown.get("run")}
    for key in ("total_mw", "internal_mw", "switching_mw", "leakage_mw", "share_pct", "energy_nj", "instances"):
        value = row.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise FigureError(f"{path}: the '{TREE_ROW}' row has no number {key}")
        figure[key] = value
    lines = [f"5. clock tree row of the power breakdown (run {figure['run']}): {figure['total_mw']:.2f} mW, "
             f"{figure['share_pct']:.1f}% of the function power, {figure['instances']} instances",
             f"   internal {figure['internal_mw']:.3f} mW, switching {figure['switching_mw']:.3f} mW, "
             f"leakage {figure['leakage_mw']:.4f} mW; {figure['energy_nj']:,.0f} nJ over the workload"]
    kinds = {entry.get("name"): entry.get("report_mw") for entry in breakdown.get("kinds", [])
             if isinstance(entry, dict)}
    if isinstance(kinds.get("clock"), (int, float)):
        figure["report_clock_mw"] = kinds["clock"]
        lines.append(f"   for comparison, the power check's own clock class {kinds['clock']:.2f} mW")
    misses = []
    if limits.max_tree_power is not None and figure["total_mw"] > limits.max_tree_power:
        misses.append(f"clock tree row {figure['total_mw']:.4f} mW, over the limit of {limits.max_tree_power:g} mW by "
                      f"{figure['total_mw'] - limits.max_tree_power:.2g} mW")
    if limits.max_tree_cells is not None and figure["instances"] > limits.max_tree_cells:
        misses.append(f"clock tree row {figure['instances']} instances, over the limit of {limits.max_tree_cells}")
    return figure, lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--parts", nargs="+", choices=PARTS, default=list(PARTS))
    parser.add_argument("--timing", help="folder of the timer session's clock_sinks.tsv, clock_cells.tsv and "
                                         "clock_timing.txt (arrival and depth)")
    parser.add_argument("--signoff-report", help="report.json of the sign-off run (skew)")
    parser.add_argument("--def", dest="def_file", help="routed DEF (spares, and the layout of the sign-off run)")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and SRAMs)")
    parser.add_argument("--spare-use", default=os.path.join(os.path.dirname(os.path.dirname(
        os.path.abspath(__file__))), "flow", "spare_use.txt"), help="list of spare cells in use")
    parser.add_argument("--power-breakdown", help="power_breakdown.json of the sign-off run (power)")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-fanout", type=int, default=8, help="loads of a full clock leaf")
    parser.add_argument("--spare-radius", type=float, default=150.0, help="distance in um that the spare count uses")
    parser.add_argument("--max-mean-arrival", type=float, metavar="NS")
    parser.add_argument("--max-port-skew", type=float, nargs="+", metavar="NS",
                        help="in mode func: at the slow corner, or at the slow, typical and fast corners")
    parser.add_argument("--max-cells", type=int, metavar="N", help="cells from the port to the deepest clock pin")
    parser.add_argument("--max-median-cells", type=float, metavar="N",
                        help="median of the cells from the port to a register clock pin")
    parser.add_argument("--max-spare-distance", type=float, metavar="UM")
    parser.add_argument("--max-far-spares", type=int, metavar="N",
                        help="spare flops farther than --spare-radius from an ungated leaf with a free slot")
    parser.add_argument("--max-tree-power", type=float, metavar="MW")
    parser.add_argument("--max-tree-cells", type=int, metavar="N", help="instances of the clock tree row")
    parser.add_argument("--out", required=True, help="folder for clock_figures.json and clock_figures.txt")
    args = parser.parse_args()
    if args.max_port_skew is not None and len(args.max_port_skew) not in (1, len(CORNERS)):
        parser.error(f"--max-port-skew takes one limit or {len(CORNERS)}, not {len(args.max_port_skew)}")

    figures = {}
    errors = {}
    misses = []
    lines = []
    timing = None
    for part in PARTS:
        if part not in args.parts:
            continue
        try:
            if part in ("arrival", "depth"):
                if not args.timing:
                    raise FigureError("no --timing folder")
                timing = timing or Timing(args.timing)
                figure, text, missed = (arrival_figure if part == "arrival" else depth_figure)(timing, args)
            elif part == "skew":
                if not args.signoff_report:
                    raise FigureError("no --signoff-report")
                figure, text, missed = skew_figure(args.signoff_report, args.clock, args.def_file, args)
            elif part == "spares":
                if not args.def_file:
                    raise FigureError("no --def")
                figure, text, missed = spares_figure(args.def_file, args.lef or default_lefs(), args.spare_use,
                                                     args.clock, args.clock_fanout, args.spare_radius, args)
            else:
                if not args.power_breakdown:
                    raise FigureError("no --power-breakdown")
                figure, text, missed = power_figure(args.power_breakdown, args)
        except FigureError as error:
            errors[part] = str(error)
            lines.append(f"{PARTS.index(part) + 1}. {part}: could not be measured, {error}")
            continue
        figures[part] = figure
        lines += text
        misses += [f"{part}: {miss}" for miss in missed]

    limits = {name: getattr(args, name) for name in ("max_mean_arrival", "max_port_skew", "max_cells",
                                                      "max_median_cells", "max_spare_distance", "max_far_spares",
                                                      "max_tree_power", "max_tree_cells")}
    status = "FAIL" if errors or misses else "PASS"
    header = [f"clock figures of {args.clock}"]
    if timing:
        header.append(f"  timing: {timing.summary['netlist']}, {timing.summary['spef']}, {timing.summary['sdc']}, "
                      f"corner {timing.corner}")
    for label, path, parts in (("sign-off report", args.signoff_report, ("skew",)),
                               ("DEF", args.def_file, ("skew", "spares")),
                               ("power breakdown", args.power_breakdown, ("power",))):
        if path and set(parts) & set(args.parts):
            header.append(f"  {label}: {path}")
    set_limits = ", ".join(f"{name} {' / '.join(f'{item:g}' for item in value) if isinstance(value, list) else f'{value:g}'}"
                           for name, value in limits.items() if value is not None)
    header.append(f"  limits: {set_limits or 'none'}")
    result = [f"clock_figures: {part} FAIL, {message}" for part, message in errors.items()]
    result += [f"clock_figures: limit missed, {miss}" for miss in misses]
    verdict = (f"clock_figures: {status}" + (f", {len(errors)} parts could not be measured" if errors else "")
               + (f", {len(misses)} limits missed" if misses else ""))
    report = header + [""] + lines + [""] + result + [verdict]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "clock_figures.json"), "w") as handle:
        json.dump({"clock": args.clock, "corner": timing.corner if timing else None, "parts": args.parts,
                   "figures": figures, "errors": errors, "limits": limits, "misses": misses, "status": status},
                  handle, indent=1)
    with open(os.path.join(args.out, "clock_figures.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"clock_figures: wrote {args.out}/clock_figures.json and clock_figures.txt")
    return 1 if status == "FAIL" else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"clock_figures: FAIL, could not run: {error!r}")
        sys.exit(1)
