#!/usr/bin/env python3
"""Text view of the memory BIST and of the TAP sequence that runs it."""

import argparse
import os
import re
import sys
from collections import deque


class ViewError(Exception):
    pass


def read(path):
    with open(path) as handle:
        return handle.read()


def find(pattern, text, where, flags=re.S):
    match = re.search(pattern, text, flags)
    if not match:
        raise ViewError(f"{where}: found no {pattern!r}")
    return match


def require(line, text, where):
    if " ".join(line.split()) not in " ".join(text.split()):
        raise ViewError(f"{where}: the sequencing that this view models has changed, no '{line}'")


def literal(text):
    match = re.fullmatch(r"\s*(\d+)'([bdh])([0-9a-fA-F_]+)\s*", text)
    if match:
        width, base, digits = match.groups()
        return int(width), int(digits.replace("_", ""), {"b": 2, "d": 10, "h": 16}[base])
    if re.fullmatch(r"\s*\d+\s*", text):
        return None, int(text)
    raise ViewError(f"not a number: {text!r}")


def evaluate(expression, values, where):
    """Value of a small SystemVerilog expression of comparisons and logic."""
    code = re.sub(r"\d+'[bdh][0-9a-fA-F_]+", lambda m: str(literal(m.group(0))[1]), expression)
    code = code.replace("&&", " and ").replace("||", " or ")
    code = re.sub(r"!(?!=)", " not ", code)
    for name in re.findall(r"[A-Za-z_]\w*", code):
        if name not in ("and", "or", "not") and name not in values:
            raise ViewError(f"{where}: {name} in {expression!r} is unknown")
    return int(bool(eval(code, {"__builtins__": {}}, dict(values))))


def widths(text):
    found = {}
    for width, names in re.findall(r"^\s*logic\s+(?:\[(\d+):0\]\s+)?([\w\s,]+);", text, re.M):
        for name in names.split(","):
            found[name.strip()] = int(width) + 1 if width else 1
    return found


# Memory BIST controller

def march(path):
    text = read(path)
    decode = find(r"always_comb begin(.*?two_ops\s*=.*?)\n  end\n", text, path).group(1)
    assignments = re.findall(r"^\s*(\w+)\s*=\s*(.*?);", decode.split("unique case")[0], re.M)
    selector, cases = find(r"unique case \((\w+)\)(.*?)endcase", decode, path).groups()
    items = re.findall(r"^\s*([^:\n]+):\s*(\w+)\s*=\s*(.*?);", cases, re.M)
    if not assignments or not items:
        raise ViewError(f"{path}: no operation decode found")

    march_branch = find(r"\n\s*MARCH: begin(.*?)\n        end\n\n        EXIT:", text, path).group(1)
    for line in ("bist_wen_q <= op_write;", "bist_ren_q <= !op_write;",
                 "bist_addr_q <= op_down ? ~count_q : count_q;", "bist_data_q <= op_data;",
                 "if (!element_end) begin phase_q <= 1'b1;", "phase_q <= 1'b0;",
                 "if (last_op) begin"):
        require(line, march_branch, path)
    step = find(r"count_q <= count_q \+ (\S+);\s*if \(count_q == (\S+)\) begin\s*element_q <= element_q \+ (\S+);",
                march_branch, path)
    last_count = literal(step.group(2))[1]
    for line in ("element_q <= 3'd0;", "count_q <= 9'd0;", "phase_q <= 1'b0;"):
        require(line, text.split("MARCH: begin")[0], path)
    size = widths(text).get("count_q")
    if size is None:
        raise ViewError(f"{path}: no width for count_q")
    words = 1 << size

    def decoded(element, count, phase):
        values = {"element_q": element, "count_q": count, "phase_q": phase}
        for name, expression in assignments:
            values[name] = evaluate(expression, values, path)
        chosen = None
        for labels, name, expression in items:
            if labels.strip() == "default":
                if chosen is None:
                    chosen = (name, expression)
            elif element in [literal(label)[1] for label in labels.split(",")] and chosen is None:
                chosen = (name, expression)
        values[chosen[0]] = evaluate(chosen[1], values, path)
        return values

    # Every operation the controller issues, one a cycle
    operations = []
    element = count = phase = 0
    while len(operations) < 64 * words:
        values = decoded(element, count, phase)
        address = (~count & (words - 1)) if values["op_down"] else count
        operations.append((element, "w" if values["op_write"] else "r", values["op_data"], address))
        if values["last_op"]:
            break
        if not values["element_end"]:
            phase = 1
        else:
            phase = 0
            if count == last_count:
                element += 1
            count = (count + 1) & (words - 1)
    else:
        raise ViewError(f"{path}: the March does not end")

    elements = []
    for index in sorted({op[0] for op in operations}):
        ops = [op for op in operations if op[0] == index]
        addresses = list(dict.fromkeys(op[3] for op in ops))
        if addresses == list(range(words)):
            order = "up"
        elif addresses == list(reversed(range(words))):
            order = "down"
        else:
            raise ViewError(f"{path}: element {index} does not walk the addresses in order")
        per_word = [tuple(f"{op[1]}{op[2]}" for op in ops if op[3] == address) for address in addresses]
        if len(set(per_word)) != 1:
            raise ViewError(f"{path}: element {index} does not repeat one operation list on every word")
        elements.append((order, per_word[0]))
    return elements, len(operations), words


# TAP controller

class Tap:
    def __init__(self, path):
        text = read(path)
        self.path = path
        self.states = [s.strip() for s in find(r"typedef enum logic \[\d+:0\] \{(.*?)\} tap_state_t;",
                                                text, path).group(1).split(",")]
        self.next = {}
        for state, on_one, on_zero in re.findall(r"^\s*(\w+):\s*state_next = tap_tms \? (\w+) : (\w+);", text, re.M):
            self.next[state] = {0: on_zero, 1: on_one}
        missing = [s for s in self.states if s not in self.next]
        if missing:
            raise ViewError(f"{path}: no transition for {', '.join(missing)}")

        self.signal_widths = widths(text)
        self.ir_length = self.signal_widths.get("ir_q")
        if not self.ir_length:
            raise ViewError(f"{path}: no width for ir_q")
        self.opcodes = {}
        self.constants = {}
        for width, name, value in re.findall(r"localparam logic \[(\d+):0\] (\w+) = ([^;]+);", text):
            if int(width) + 1 == self.ir_length:
                self.opcodes[name] = literal(value)[1]
            else:
                self.constants[name] = literal(value)
        self.ir_capture = literal(find(r"state_q == CAPTURE_IR\) begin\s*ir_shift_q <= ([^;]+);", text, path).group(1))[1]
        reset = find(r"if \(!tap_trst_n\) begin\s*ir_q <= (\w+);", text, path).group(1)
        logic_reset = find(r"state_q == TEST_LOGIC_RESET\) begin\s*ir_q <= (\w+);", text, path).group(1)
        if reset != logic_reset or reset not in self.opcodes:
            raise ViewError(f"{path}: tap_trst_n loads {reset}, Test-Logic-Reset {logic_reset}")
        self.ir_reset = reset
        process = r"always_ff @\((posedge|negedge) tap_tck or negedge tap_trst_n\) begin\s*if \(!tap_trst_n\) begin\s*{} <="
        edge_names = {"posedge": "rising", "negedge": "falling"}
        self.ir_edge = edge_names[find(process.format("ir_q"), text, path).group(1)]
        self.run_edge = edge_names[find(process.format("run_level_q"), text, path).group(1)]

        capture = find(r"state_q == CAPTURE_DR\) begin\s*unique case \(ir_q\)(.*?)endcase", text, path).group(1)
        shift = find(r"state_q == SHIFT_DR\) begin\s*unique case \(ir_q\)(.*?)endcase", text, path).group(1)
        self.capture = dict(re.findall(r"^\s*(\w+):\s*dr_shift_q <= ([^;]+);", capture, re.M))
        self.length = {}
        for name, expression in re.findall(r"^\s*(\w+):\s*dr_shift_q <= ([^;]+);", shift, re.M):
            top = re.search(r"tap_tdi,\s*dr_shift_q\[(\d+):1\]\s*\}", expression)
            if top:
                self.length[name] = int(top.group(1)) + 1
            elif re.search(r"tap_tdi\s*\}\s*$", expression):
                self.length[name] = 1
            else:
                raise ViewError(f"{path}: no register length in {expression!r}")
        if "default" not in self.capture or "default" not in self.length:
            raise ViewError(f"{path}: no default data register")
        require("if (state_q == SHIFT_IR) begin tdo_q <= ir_shift_q[0];", text, path)
        require("end else if (state_q == SHIFT_DR) begin tdo_q <= dr_shift_q[0];", text, path)
        require("ir_shift_q <= {tap_tdi, ir_shift_q[3:1]};", text, path)
        require("end else if (state_q == UPDATE_IR) begin ir_q <= ir_shift_q;", text, path)
        require("end else if (state_q == UPDATE_DR && ir_q == BIST_RUN) begin run_level_q <= dr_shift_q[0];", text, path)
        self.text = text

    def register(self, instruction):
        key = instruction if instruction in self.capture else "default"
        length = self.length.get(instruction, self.length["default"])
        return key, length

    def captured_bits(self, instruction):
        """Captured value, LSB first, as constants or (signal, bit)."""
        key, length = self.register(instruction)
        expression = self.capture[key].strip()
        parts = [p.strip() for p in expression.strip("{}").split(",")] if expression.startswith("{") else [expression]
        bits = []
        for part in reversed(parts):
            if part in self.constants:
                width, value = self.constants[part]
                bits += [(value >> i) & 1 for i in range(width)]
            elif re.match(r"\d+'", part):
                width, value = literal(part)
                bits += [(value >> i) & 1 for i in range(width)]
            elif part in self.signal_widths:
                bits += [(part, i) for i in range(self.signal_widths[part])]
            else:
                raise ViewError(f"{self.path}: {part} in the capture of {key} is unknown")
        return bits[:length]

    def idcode(self):
        """IDCODE value, and the instance of me_idcode that gives bits 31 to 1 if there is one."""
        expression = re.sub(r"\s+", "", self.capture.get("IDCODE", ""))
        if expression in self.constants:
            return self.constants[expression][1], None
        wrapper = re.search(r"me_idcode\s*#\(\s*\.VALUE\s*\((\w+)\)\s*\)\s*(\w+)\s*\(\s*\.code\s*\((\w+)\)\s*\);",
                            self.text)
        if wrapper and wrapper.group(1) in self.constants and expression == f"{{{wrapper.group(3)},1'b1}}":
            return self.constants[wrapper.group(1)][1], wrapper.group(2)
        raise ViewError(f"{self.path}: IDCODE captures {expression!r}, neither a constant nor the tie cells of me_idcode")

    def path_to(self, start, goal):
        """Shortest TMS sequence from one state to another."""
        queue = deque([(start, [])])
        seen = {start}
        while queue:
            state, tms = queue.popleft()
            if state == goal:
                return tms
            for bit in (0, 1):
                following = self.next[state][bit]
                if following not in seen:
                    seen.add(following)
                    queue.append((following, tms + [bit]))
        raise ViewError(f"{self.path}: {goal} cannot be reached from {start}")


STATE_NAMES = {
    "TEST_LOGIC_RESET": "Test-Logic-Reset", "RUN_TEST_IDLE": "Run-Test/Idle",
    "SELECT_DR": "Select-DR-Scan", "CAPTURE_DR": "Capture-DR", "SHIFT_DR": "Shift-DR",
    "EXIT1_DR": "Exit1-DR", "PAUSE_DR": "Pause-DR", "EXIT2_DR": "Exit2-DR", "UPDATE_DR": "Update-DR",
    "SELECT_IR": "Select-IR-Scan", "CAPTURE_IR": "Capture-IR", "SHIFT_IR": "Shift-IR",
    "EXIT1_IR": "Exit1-IR", "PAUSE_IR": "Pause-IR", "EXIT2_IR": "Exit2-IR", "UPDATE_IR": "Update-IR",
}


class Sequence:
    """TCK cycles from Test-Logic-Reset, with the TDO that a passing part gives."""

    def __init__(self, tap, levels):
        self.tap = tap
        self.levels = levels
        self.state = "TEST_LOGIC_RESET"
        self.ir = tap.opcodes[tap.ir_reset]
        self.ir_shift = 0
        self.dr_shift = []
        self.rows = []

    def instruction(self):
        for name, code in self.tap.opcodes.items():
            if code == self.ir:
                return name
        return "BYPASS"

    def clock(self, tms, tdi, note=""):
        state = self.state
        tdo = "-"
        if state == "SHIFT_IR":
            tdo = str(self.ir_shift & 1)
        elif state == "SHIFT_DR":
            bit = self.dr_shift[0]
            tdo = str(bit) if isinstance(bit, int) else str(self.levels.get(bit, "x"))
        self.rows.append((STATE_NAMES.get(state, state), tms, tdi, tdo, note))
        width = self.tap.ir_length
        if state == "CAPTURE_IR":
            self.ir_shift = self.tap.ir_capture
        elif state == "SHIFT_IR":
            self.ir_shift = (self.ir_shift >> 1) | (tdi << (width - 1))
        elif state == "UPDATE_IR":
            self.ir = self.ir_shift
        elif state == "CAPTURE_DR":
            self.dr_shift = self.tap.captured_bits(self.instruction())
        elif state == "SHIFT_DR":
            self.dr_shift = self.dr_shift[1:] + [tdi]
        self.state = self.tap.next[state][tms]

    def go(self, goal, note=""):
        for bit in self.tap.path_to(self.state, goal):
            self.clock(bit, 0, note)
            note = ""

    def scan(self, kind, bits, note):
        self.go(f"SHIFT_{kind}", note)
        for position, bit in enumerate(bits):
            self.clock(int(position == len(bits) - 1), bit)
        self.go(f"UPDATE_{kind}")
        self.go("RUN_TEST_IDLE")


# Top level: macros and their flags

def macros(path, rtl):
    text = read(path)
    found = []
    for wrapper, instance, ports in re.findall(r"^\s*(me_sram_\w+)\s+(u_\w+)\s*\((.*?)\);", text, re.M | re.S):
        flag = find(r"\.bist_mismatch\s*\(\s*bist_mismatch\[(\d+)\]\s*\)", ports, f"{path} {instance}").group(1)
        wrapper_text = read(os.path.join(rtl, f"{wrapper}.sv"))
        cell, macro = find(r"^\s*(RM_\w+)\s+(\w+)\s*\(", wrapper_text, wrapper, re.M).groups()
        found.append((int(flag), instance, f"{instance}.{macro}", cell))
    found.sort()
    if [entry[0] for entry in found] != list(range(len(found))) or not found:
        raise ViewError(f"{path}: the macros' mismatch bits are not 0 to {len(found) - 1}")
    for module, port in (("me_mbist", "bist_fail"), ("me_mbist", "bist_mismatch"),
                         ("me_mbist", "bist_done"), ("me_tap", "bist_fail"), ("me_tap", "bist_done"),
                         ("me_tap", "bist_run"), ("me_mbist", "bist_run")):
        block = find(rf"\b{module}\s+\w+\s*\((.*?)\);", text, path).group(1)
        find(rf"\.{port}\s*\(\s*{port}\s*\)", block, f"{path} {module}")
    return found


def flag_links(tap_path, mbist_path):
    tap = read(tap_path)
    mbist = read(mbist_path)
    find(r"\.d\s*\(\s*bist_done\s*\),\s*\.q\s*\(\s*done_seen\s*\)", tap, tap_path)
    find(r"\.d\s*\(\s*bist_fail\[i\]\s*\),\s*\.q\s*\(\s*fail_seen\[i\]\s*\)", tap, tap_path)
    require("bist_fail_q <= bist_fail_q | bist_mismatch;", mbist, mbist_path)
    require("assign bist_fail = bist_fail_q;", mbist, mbist_path)


# Bench log

def bench_figures(path):
    text = read(path)
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        raise ViewError(f"{path}: the bench run did not pass")
    cycles = find(r"^FIGURE bist_cycles (\d+)$", text, path, re.M).group(1)
    done = find(r"^BIST done after (\d+) cycles, status ([0-9a-fA-F]{4})$", text, path, re.M)
    if done.group(1) != cycles:
        raise ViewError(f"{path}: bist_cycles {cycles} and 'BIST done after {done.group(1)}' differ")
    faults = re.findall(r"^BIST with a stuck-at-([01]) bit at word (\d+) in \d+ macros done at cycle \d+, "
                        r"status ([0-9a-fA-F]{4})$", text, re.M)
    return int(cycles), int(done.group(2), 16), [(f"stuck-at-{v} bit at word {w}", int(s, 16)) for v, w, s in faults]


def build_view(args):
    rtl = args.rtl
    mbist_path = os.path.join(rtl, "me_mbist.sv")
    tap_path = os.path.join(rtl, "me_tap.sv")
    top_path = os.path.join(rtl, "motion_estimator.sv")
    elements, operation_count, words = march(mbist_path)
    issued = "; ".join(f"{order}({', '.join(ops)})" for order, ops in elements)
    specified = find(r"^\s*(up\(w0\);.*?)\.?$", read(args.spec), args.spec, re.M).group(1)
    if " ".join(specified.split()) != issued:
        raise ViewError(f"{mbist_path} issues {issued}, {args.spec} gives {specified}")
    tap = Tap(tap_path)
    flag_links(tap_path, mbist_path)
    macro_list = macros(top_path, rtl)
    cycles, run_status, faults = bench_figures(args.log)

    for name in ("BIST_RUN", "BIST_STATUS", "IDCODE"):
        if name not in tap.opcodes:
            raise ViewError(f"{tap_path}: no instruction {name}")

    # Status register as shifted out
    status_bits = tap.captured_bits("BIST_STATUS")
    fail_width = tap.signal_widths.get("fail_seen")
    if fail_width != len(macro_list):
        raise ViewError(f"{tap_path}: {fail_width} fail flags for {len(macro_list)} macros")
    passing = {("done_seen", 0): 1, **{("fail_seen", i): 0 for i in range(fail_width)}}
    passing_status = sum(passing.get(bit, bit if isinstance(bit, int) else 0) << i for i, bit in enumerate(status_bits))
    if run_status != passing_status:
        raise ViewError(f"{args.log}: the run read status {run_status:04x}, a passing part gives {passing_status:04x}")
    flag_bit = {bit[1]: position for position, bit in enumerate(status_bits) if isinstance(bit, tuple)
                and bit[0] == "fail_seen"}
    done_bit = status_bits.index(("done_seen", 0))

    # The bench's stuck-bit runs: in run k the macros whose status bit has bit k set are faulty.
    if len(faults) != 4:
        raise ViewError(f"{args.log}: {len(faults)} runs with stuck bits, expected 4")
    for k, (what, status) in enumerate(faults):
        expected = (1 << done_bit) | sum(1 << flag_bit[i] for i in range(fail_width) if (flag_bit[i] >> k) & 1)
        if status != expected:
            raise ViewError(f"{args.log}: the run with a {what} read {status:04x}, expected {expected:04x}")

    # Every state reaches Test-Logic-Reset with TMS high for five cycles
    for start in tap.states:
        state = start
        for _ in range(5):
            state = tap.next[state][1]
        if state != "TEST_LOGIC_RESET":
            raise ViewError(f"{tap_path}: five TCK cycles with TMS high leave {start} in {state}")

    def code_bits(name):
        return [(tap.opcodes[name] >> i) & 1 for i in range(tap.ir_length)]

    status_length = tap.register("BIST_STATUS")[1]
    sequence = Sequence(tap, {("run_level_q", 0): 0, ("done_seen", 0): "x",
                              **{("fail_seen", i): "x" for i in range(fail_width)}})
    for _ in range(5):
        sequence.clock(1, 0)
    sequence.rows[:5] = [("any",) + row[1:] for row in sequence.rows[:5]]
    sequence.rows[0] = sequence.rows[0][:4] + ("reset (or tap_trst_n low)",)
    sequence.go("RUN_TEST_IDLE")
    sequence.scan("IR", code_bits("BIST_RUN"), "load BIST_RUN")
    sequence.scan("DR", [1], "run level 1")
    start_row = len(sequence.rows) - 1
    sequence.rows[start_row] = sequence.rows[start_row][:4] + ("BIST starts",)
    sequence.scan("IR", code_bits("BIST_STATUS"), "load BIST_STATUS")
    poll_start = len(sequence.rows)
    sequence.levels = {("done_seen", 0): 1, **{("fail_seen", i): 0 for i in range(fail_width)}}
    sequence.scan("DR", [0] * status_length, "read status")
    poll_end = len(sequence.rows)
    final_tdo = "".join(row[3] for row in sequence.rows[poll_start:poll_end] if row[0] == "Shift-DR")

    return write_view(args, tap, elements, operation_count, words, cycles, faults, macro_list, flag_bit,
                      done_bit, status_length, passing_status, sequence, start_row, poll_start, poll_end, final_tdo)


def write_view(args, tap, elements, operation_count, words, cycles, faults, macro_list, flag_bit, done_bit,
               status_length, passing_status, sequence, start_row, poll_start, poll_end, final_tdo):
    lines = []
    log = "/".join(os.path.abspath(args.log).split(os.sep)[-2:])
    lines.append(f"# Generated by scripts/write_bist_view.py from {args.rtl}/me_mbist.sv, {args.rtl}/me_tap.sv, "
                 f"{args.rtl}/motion_estimator.sv, {args.spec} and the bench log {log}. Do not edit.")
    lines.append("")
    lines.append("Memory BIST of motion_estimator")
    lines.append("")
    lines.append("March C-, as the controller (me_mbist) issues it on all 15 macros at once, one")
    lines.append(f"operation a clk cycle, addresses 0 to {words - 1}. A 0 is the all-zero word and a 1 the all-one word.")
    lines.append("")
    lines.append(f"  {'element':<9}{'order':<7}operations on each word")
    for number, (order, ops) in enumerate(elements, 1):
        lines.append(f"  {number:<9}{order:<7}{', '.join(ops)}")
    lines.append("")
    lines.append("  " + "; ".join(f"{order}({', '.join(ops)})" for order, ops in elements))
    lines.append(f"  {operation_count} operations in all.")
    lines.append("")
    lines.append(f"Cycle count, from the bench's BIST run through the TAP ({args.run}):")
    lines.append(f"{cycles} cycles of clk from the falling TCK edge in Update-DR that starts BIST to the")
    lines.append("rising TCK edge that samples the first bit of the BIST_STATUS scan showing done.")
    lines.append("")
    lines.append("Fail flags in BIST_STATUS. A flag is set when a read of its macro returns a wrong")
    lines.append("word. Read them only once done is set.")
    lines.append("")
    lines.append(f"  {'bit':<5}{'flag':<14}{'wrapper':<14}{'macro':<22}cell")
    lines.append(f"  {done_bit:<5}{'done':<14}{'-':<14}{'-':<22}-")
    for index, wrapper, macro, cell in macro_list:
        lines.append(f"  {flag_bit[index]:<5}{f'bist_fail[{index}]':<14}{wrapper:<14}{macro:<22}{cell}")
    lines.append("")
    lines.append("The same run checks the map with four BIST runs with a stuck bit, in which the macros")
    lines.append("whose status bit has bit k set are faulty in run k (k = 0 to 3). It read:")
    lines.append("")
    for k, (what, status) in enumerate(faults):
        lines.append(f"  run {k}, {what}: status 0x{status:04x}")
    lines.append("")
    lines.append("TAP instructions (me_tap)")
    lines.append("")
    lines.append(f"  IR length {tap.ir_length}, Capture-IR loads {tap.ir_capture:0{tap.ir_length}b}, "
                 f"tap_trst_n and Test-Logic-Reset load {tap.opcodes[tap.ir_reset]:0{tap.ir_length}b} ({tap.ir_reset}).")
    lines.append(f"  The instruction register loads on the {tap.ir_edge} TCK edge in Update-IR and Test-Logic-Reset.")
    lines.append("")
    lines.append(f"  {'code':<7}{'name':<14}register length")
    for name, code in sorted(tap.opcodes.items(), key=lambda item: item[1]):
        lines.append(f"  {code:0{tap.ir_length}b}   {name:<14}{tap.register(name)[1]}")
    lines.append(f"  other  {'BYPASS':<14}{tap.length['default']}")
    value, ties = tap.idcode()
    lines.append("")
    lines.append(f"  IDCODE captures 0x{value:08X}: version 0x{value >> 28:X}, part number 0x{(value >> 12) & 0xFFFF:04X}, "
                 f"manufacturer 0x{(value >> 1) & 0x7FF:03X}, bit 0 {value & 1}.")
    if ties:
        lines.append(f"  Bits 31 to 1 come from the tie cell pairs of {ties} (me_idcode), one pair a bit.")
    lines.append("")
    lines.append("TAP sequence that starts BIST, polls for done and reads the flags")
    lines.append("")
    lines.append("One line a TCK cycle, starting from any state. TMS and TDI are applied after a falling")
    lines.append("edge and sampled on the next rising edge. TDO is the value on that rising edge, and it")
    lines.append("changes on falling edges. A '-' marks a cycle with nothing to compare on TDO, because")
    lines.append("tap_tdo_en is low or the state is not yet known. Scans shift LSB first, so bits are")
    lines.append("listed in the order they are shifted.")
    lines.append("")
    lines.append(f"  {'cycle':<7}{'state':<18}{'TMS':<5}{'TDI':<5}TDO")
    for number, (state, tms, tdi, tdo, note) in enumerate(sequence.rows, 1):
        text = f"  {number:<7}{state:<18}{tms:<5}{tdi:<5}{tdo:<5}{note}"
        lines.append(text.rstrip())
    lines.append("")
    if tap.run_edge == "falling":
        lines.append(f"The run level rises on the falling TCK edge in Update-DR, in cycle {start_row + 1}, and BIST starts")
    else:
        lines.append(f"The run level rises on the rising TCK edge that ends cycle {start_row + 1}, and BIST starts")
    lines.append(f"once the core has synchronized it. Cycles {poll_start + 1} to {poll_end} are the poll: repeat them until the")
    lines.append(f"first TDO bit of the scan (done) is 1. That scan then shifts out {final_tdo}, status")
    lines.append(f"0x{passing_status:0{status_length // 4}x}: done set and all {len(macro_list)} flags clear. A failing macro gives a 1 at its bit.")
    lines.append("Scans before done read 0 first and then flags that may still change.")
    lines.append("The run level stays 1 after the run. A new run needs it to fall and rise again:")
    lines.append("shift 0 and then 1 into BIST_RUN. A falling level during a run aborts it.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of the bench's BIST run (+test=bist)")
    parser.add_argument("--run", default="+test=bist +case=static on the RTL", help="what the log is a run of")
    parser.add_argument("--rtl", default="rtl", help="RTL folder")
    parser.add_argument("--spec", default="doc/specification.rst", help="specification, for the March elements")
    parser.add_argument("--out", required=True, help="view to write")
    args = parser.parse_args()

    try:
        text = build_view(args)
    except (ViewError, OSError, ValueError, KeyError) as error:
        print(f"write_bist_view: FAIL, {error}")
        return 1
    with open(args.out + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.out + ".new", args.out)
    print(f"write_bist_view: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
