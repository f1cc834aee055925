#!/usr/bin/env python3
# ============================================================================
# power_units.py : power of lufira_gcr by unit and by kind
# ============================================================================

import argparse
import collections
import csv
import json
import math
import pathlib
import re
import sys

TOLERANCE_MW = 0.05
ROW_TOLERANCE = 1e-6

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

CHANNELS = ("0", "1")
CHANNEL_PARTS = [("u_filter", "filter"), ("u_est", "estimator"), ("u_lms", "LMS tracker"),
                 ("u_place", "placement"), ("u_sync", "sync detector")]
UNITS = ([f"ch{channel} {label}" for channel in CHANNELS for label in
          [label for _, label in CHANNEL_PARTS] + ["channel top"]]
         + ["selector", "register file", "register port", "top level",
            "shared clock tree", "spare cells", "physical"])
TOP_UNITS = {"u_sel": "selector", "u_regs": "register file", "u_reg_port": "register port"}

# Spare gates, flops and their tie cells (flow/spares.tcl)
SPARE_NAME = re.compile(r"spare_\d+_\d+_\w+")

FLOP_FREE = "flops, every cycle"
FLOP_GATED = "flops, gated"
CLOCK_TREE = "clock tree"
CLOCK_GATE = "clock gates"
SRAM = "SRAMs"
REPAIR = "repair buffers"
LOGIC = "other logic"
KINDS = [FLOP_FREE, FLOP_GATED, CLOCK_TREE, CLOCK_GATE, SRAM, REPAIR, LOGIC]

# Cell classes from the liberty
C_FLOP, C_LATCH, C_GATE, C_SRAM, C_BUF, C_INV, C_TIE, C_PHYS, C_LOGIC = range(9)
REGISTER_LIKE = {C_FLOP, C_LATCH, C_GATE, C_SRAM}
COMBINATIONAL = {C_BUF, C_INV, C_TIE, C_LOGIC}

# Reasons for a buffer or inverter
TRANSITION = "transition"
FANOUT = "fanout"
SETUP = "setup"
HOLD = "hold"
REMAP = "remap"
CLOCK_REASON = "clock tree"
PORTS = "ports and scan"
SPARE = "spare"
SYNTHESIZED = "synthesized"
REASONS = [TRANSITION, FANOUT, SETUP, HOLD, REMAP, CLOCK_REASON, PORTS, SPARE, SYNTHESIZED]

# Names that synthesis and the layout flow give to cells they create; an
# ECO's cells carry its prefix (eco1_) before the synthesized name
SYNTH_NAME = re.compile(r"(eco\d+_)?_\d+_")
FLOW_REASONS = [
    (r"(load_slew|wire|max_cap)\d+", TRANSITION),
    (r"fanout\d+", FANOUT),
    (r"(rebuffer|split)\d+", SETUP),
    (r"hold\d+", HOLD),
    (r"remap\d+", REMAP),
    (r"clkbuf_\S+|clkload\d+", CLOCK_REASON),
    (r"(input|output)\d+|port_buffer_\d+|scan_(in|out)_buffer_\d+", PORTS),
]
FLOW_OTHER_NAME = re.compile(r"eco\d+_tie_\d|(FILLER|TAP|ANTENNA|PHY_EDGE_ROW)_\w+")
FLOW_NAME = re.compile("|".join(f"(?:{pattern})" for pattern, _ in FLOW_REASONS) + "|" + FLOW_OTHER_NAME.pattern)
REASON_NAMES = [(re.compile(pattern), reason) for pattern, reason in FLOW_REASONS]
REMAP_NAME = re.compile(r"remap\d+")
CLOCK_BUFFER_NAME = re.compile(r"clkbuf_\S+")

# A flat name of letters and a number that no rule above knows
FLOW_LIKE_NAME = re.compile(r"([A-Za-z_]*[A-Za-z])_?\d\w*")
DELAY_CELL = re.compile(r"sg13g2_dly\w+")


class Unreadable(Exception):
    pass


class Rejected(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# ============================================================================
# Liberty
# ============================================================================

LIB_TOKEN = re.compile(r'(?P<open>(?P<group>\w+)\s*\((?P<arg>[^(){};]*)\)\s*\{)|(?P<close>\})'
                       r'|(?P<attr>(?P<name>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}"]*?)\s*;)')


class CellView:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.functions = {}
        self.groups = set()
        self.gate_clock = None
        self.gate_out = None
        self.area = None
        self.kind = None


def read_liberty(path, views):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found.group().count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    stack = []
    cell = None
    for found in LIB_TOKEN.finditer(text):
        if found.group("open"):
            group = found.group("group")
            arg = found.group("arg").strip().strip('"')
            stack.append((group, arg))
            if group == "cell" and len(stack) == 2:
                cell = CellView(arg)
                views[arg] = cell
            elif cell is not None and len(stack) == 3:
                if group in ("pin", "bus"):
                    cell.pins[arg] = None
                else:
                    cell.groups.add(group)
        elif found.group("close"):
            if not stack:
                raise Unreadable(f"{path}: line {line_of(text, found.start())}: unbalanced brace")
            if len(stack) == 2:
                cell = None
            stack.pop()
        elif cell is not None and len(stack) == 2:
            if found.group("name") == "clock_gating_integrated_cell":
                cell.groups.add("clock_gate")
            elif found.group("name") == "area":
                value = found.group("value").strip('"').strip()
                try:
                    cell.area = float(value)
                except ValueError:
                    raise Unreadable(f"{path}: line {line_of(text, found.start())}: "
                                     f"area '{value}' of cell {cell.name} is not a number")
        elif cell is not None and len(stack) == 3 and stack[-1][0] in ("pin", "bus"):
            pin = stack[-1][1]
            name = found.group("name")
            value = found.group("value").strip('"').strip()
            if name == "direction":
                cell.pins[pin] = value
            elif name == "clock" and value == "true":
                cell.clock_pins.add(pin)
            elif name == "function":
                cell.functions[pin] = value.replace(" ", "")
            elif name == "clock_gate_clock_pin" and value == "true":
                cell.gate_clock = pin
            elif name == "clock_gate_out_pin" and value == "true":
                cell.gate_out = pin
    if stack:
        raise Unreadable(f"{path}: ends inside group {stack[-1][0]} ({stack[-1][1]})")


def classify(view):
    inputs = [pin for pin, direction in view.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in view.pins.items() if direction == "output"]
    if "memory" in view.groups:
        return C_SRAM
    if "clock_gate" in view.groups:
        if view.gate_clock is None or view.gate_out is None:
            raise Unreadable(f"clock gate {view.name}: no clock or gated clock pin in the liberty")
        return C_GATE
    if "ff" in view.groups or "ff_bank" in view.groups:
        return C_FLOP
    if "latch" in view.groups or "latch_bank" in view.groups:
        return C_LATCH
    if not outputs:
        return C_PHYS
    if not inputs:
        return C_TIE
    if len(inputs) == 1 and len(outputs) == 1:
        function = view.functions.get(outputs[0], "")
        source = inputs[0]
        if function in (source, f"({source})"):
            return C_BUF
        if function in (f"!{source}", f"{source}'", f"(!{source})", f"!({source})"):
            return C_INV
    return C_LOGIC


# ============================================================================
# Report
# ============================================================================

def read_report(path):
    text = read_text(path)
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != HEADER:
        raise Unreadable(f"{path}: line 1: header is not {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        where = f"{path}: line {number}"
        if len(fields) != len(HEADER):
            raise Unreadable(f"{where}: {len(fields)} fields, {len(HEADER)} expected")
        name, cell = fields[0], fields[1]
        if not name or not cell:
            raise Unreadable(f"{where}: empty instance or cell name")
        values = []
        for text_value in fields[2:]:
            try:
                value = float(text_value)
            except ValueError:
                raise Unreadable(f"{where}: '{text_value}' is not a number")
            if not math.isfinite(value):
                raise Unreadable(f"{where}: '{text_value}' is not a finite number")
            values.append(value)
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > ROW_TOLERANCE * abs(total) + 1e-15:
            raise Rejected(f"{where}: {name}: internal, switching and leakage power add up to "
                           f"{internal + switching + leakage:.6e} W, not the total {total:.6e} W")
        if name in rows:
            raise Unreadable(f"{where}: instance {name} is listed twice")
        rows[name] = (cell, values)
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


def read_figures(path, names):
    try:
        figures = json.loads(read_text(path))["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no figures ({error})")
    values = {}
    for name in names:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise Unreadable(f"{path}: figure {name} is missing or not a number")
        values[name] = float(value)
    return values


# ============================================================================
# Netlist
# ============================================================================

VLOG_TOKEN = re.compile(r"(?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))|(?P<escaped>\\\S+)"
                        r"|(?P<word>[A-Za-z_][\w$]*)|(?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
                        r"|(?P<mark>[()\[\]{}:;,.=])|(?P<bad>\S)", re.S)
PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


class Netlist:
    def __init__(self):
        self.module = None
        self.instances = []
        self.inputs = []
        self.outputs = []
        self.aliases = []


class NetlistParser:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.tokens = self.scan()
        self.kind, self.value, self.position = next(self.tokens)
        self.vectors = {}

    def scan(self):
        for found in VLOG_TOKEN.finditer(self.text):
            kind = found.lastgroup
            if kind == "comment":
                continue
            if kind == "bad":
                self.position = found.start()
                self.fail(f"unexpected '{found.group()}'")
            yield kind, found.group(), found.start()
        yield "end", "", len(self.text)

    def fail(self, message):
        raise Unreadable(f"{self.path}: line {line_of(self.text, self.position)}: {message}")

    def advance(self):
        token = self.value
        self.kind, self.value, self.position = next(self.tokens)
        return token

    def expect(self, mark):
        if self.value != mark or self.kind not in ("mark", "word"):
            self.fail(f"'{mark}' expected, found '{self.value}'")
        self.advance()

    def name(self):
        if self.kind == "word" and self.value not in KEYWORDS:
            return self.advance()
        if self.kind == "escaped":
            text = self.advance()[1:]
            return text if PLAIN_NAME.fullmatch(text) else "\\" + text
        self.fail(f"name expected, found '{self.value or 'end of file'}'")

    def integer(self):
        if self.kind != "number" or not self.value.isdigit():
            self.fail(f"integer expected, found '{self.value}'")
        return int(self.advance())

    def bit_range(self):
        self.expect("[")
        high = self.integer()
        self.expect(":")
        low = self.integer()
        self.expect("]")
        return high, low

    @staticmethod
    def bits(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        if self.value == "{" and self.kind == "mark":
            self.advance()
            bits = self.expression()
            while self.value == ",":
                self.advance()
                bits += self.expression()
            self.expect("}")
            return bits
        if self.kind == "number":
            text = self.advance()
            width = int(text.split("'")[0]) if "'" in text and text.split("'")[0] else 1
            return [None] * width
        name = self.name()
        if self.value == "[":
            self.advance()
            high = self.integer()
            if self.value == ":":
                self.advance()
                low = self.integer()
                self.expect("]")
                return self.bits(name, high, low)
            self.expect("]")
            return [f"{name}[{high}]"]
        if name in self.vectors:
            return self.bits(name, *self.vectors[name])
        return [name]

    def declaration(self, netlist):
        keyword = self.advance()
        span = self.bit_range() if self.value == "[" else None
        names = [self.name()]
        while self.value == ",":
            self.advance()
            names.append(self.name())
        self.expect(";")
        for name in names:
            if span:
                self.vectors[name] = span
            bits = self.bits(name, *span) if span else [name]
            if keyword == "input":
                netlist.inputs += bits
            elif keyword == "output":
                netlist.outputs += bits
            elif keyword == "inout":
                self.fail(f"inout port {name} is not supported")

    def instance(self, netlist):
        cell = self.name()
        instance = self.name()
        if instance.startswith("\\"):
            instance = instance[1:]
        self.expect("(")
        pins = []
        if self.value != ")":
            while True:
                self.expect(".")
                if self.kind != "word":
                    self.fail(f"pin name expected, found '{self.value}'")
                pin = self.advance()
                self.expect("(")
                bits = [] if self.value == ")" else self.expression()
                self.expect(")")
                pins.append((pin, bits))
                if self.value != ",":
                    break
                self.advance()
        self.expect(")")
        self.expect(";")
        netlist.instances.append((instance, cell, pins))

    def parse(self):
        netlist = Netlist()
        self.expect("module")
        netlist.module = self.name()
        if self.value == "(":
            self.advance()
            while self.value != ")":
                self.name()
                if self.value == ",":
                    self.advance()
            self.expect(")")
        self.expect(";")
        while True:
            if self.kind == "end":
                self.fail("endmodule expected before the end of the file")
            if self.kind == "word" and self.value == "endmodule":
                self.advance()
                break
            if self.kind == "word" and self.value in ("input", "output", "inout", "wire"):
                self.declaration(netlist)
            elif self.kind == "word" and self.value == "assign":
                self.advance()
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                netlist.aliases += [(a, b) for a, b in zip(left, right) if a is not None and b is not None]
            elif self.kind in ("word", "escaped"):
                self.instance(netlist)
            else:
                self.fail(f"statement expected, found '{self.value}'")
        if self.kind != "end":
            self.fail(f"a flat netlist of one module expected, found '{self.value}' after endmodule")
        return netlist


# ============================================================================
# Connectivity
# ============================================================================

class Design:
    """Flat cells and nets, each cell with its liberty class and each net with its driver."""

    def __init__(self, netlist, views, path):
        self.names = []
        self.cells = []
        self.classes = []
        self.outs = []
        self.ins = []
        self.index = {}
        self.driver = []
        self.loads = []
        self.port_loads = []
        self.net_names = []
        parent = {}

        def root(name):
            while parent.get(name, name) != name:
                name = parent[name]
            return name

        for left, right in netlist.aliases:
            a, b = root(left), root(right)
            if a != b:
                parent[a] = b
        net_ids = {}

        def net(name):
            name = root(name)
            number = net_ids.get(name)
            if number is None:
                number = net_ids[name] = len(net_ids)
                self.driver.append(None)
                self.loads.append([])
                self.port_loads.append(False)
                self.net_names.append(name)
            return number

        for name in netlist.inputs:
            self.driver[net(name)] = "port"
        for name in netlist.outputs:
            self.port_loads[net(name)] = True

        for instance, cell, pins in netlist.instances:
            if instance in self.index:
                raise Unreadable(f"{path}: instance {instance} is defined twice")
            view = views.get(cell)
            if view is None:
                raise Rejected(f"instance {instance}: cell {cell} is in no liberty that was read")
            number = len(self.names)
            self.index[instance] = number
            self.names.append(instance)
            self.cells.append(cell)
            self.classes.append(view.kind)
            outs, ins = [], []
            for pin, bits in pins:
                direction = view.pins.get(pin)
                if direction not in ("input", "output"):
                    raise Rejected(f"instance {instance}: cell {cell} has no input or output pin {pin}")
                for bit in bits:
                    if bit is None:
                        continue
                    wire = net(bit)
                    if direction == "output":
                        if self.driver[wire] is not None:
                            raise Rejected(f"net {self.net_names[wire]} has two drivers, "
                                           f"the second is {instance} pin {pin}")
                        self.driver[wire] = number
                        outs.append(wire)
                    else:
                        self.loads[wire].append((number, pin))
                        ins.append((wire, pin))
            self.outs.append(outs)
            self.ins.append(ins)

        for wire, loads in enumerate(self.loads):
            if self.driver[wire] is None and (loads or self.port_loads[wire]):
                first = self.names[loads[0][0]] if loads else "an output port"
                raise Rejected(f"net {self.net_names[wire]} has no driver (it feeds {first})")


# ============================================================================
# Clock tree
# ============================================================================

def clock_pins(design, views, number):
    view = views[design.cells[number]]
    kind = design.classes[number]
    if kind == C_GATE:
        return {view.gate_clock}
    if kind in (C_FLOP, C_LATCH, C_SRAM):
        return view.clock_pins
    return set()


def trace_clock(design, views, wire):
    """The port behind a clock pin and whether a gate lies on the way, None for any other cell."""
    behind_gate = False
    for _ in range(len(design.names) + 1):
        driver = design.driver[wire]
        if driver == "port":
            return design.net_names[wire], behind_gate
        if driver is None or design.classes[driver] not in (C_BUF, C_INV, C_GATE):
            return None
        source = views[design.cells[driver]].gate_clock if design.classes[driver] == C_GATE else None
        inputs = [w for w, pin in design.ins[driver] if source is None or pin == source]
        if not inputs:
            return None
        behind_gate |= source is not None
        wire = inputs[0]
    return None


def trace_clocks(design, views):
    ports = set()
    gated = {}
    unclocked = []
    for number, kind in enumerate(design.classes):
        if kind not in REGISTER_LIKE:
            continue
        pins = clock_pins(design, views, number)
        if kind != C_SRAM and not pins:
            raise Rejected(f"register {design.names[number]}: cell {design.cells[number]} has no clock pin")
        found = [trace for trace in (trace_clock(design, views, wire)
                                     for wire, pin in design.ins[number] if pin in pins) if trace]
        if kind != C_SRAM and not found:
            unclocked.append(design.names[number])
        ports.update(port for port, _ in found)
        gated[number] = any(behind for _, behind in found)
    if unclocked:
        raise Rejected(f"registers without a clock from a port through buffers, inverters and "
                       f"clock gates: {len(unclocked)}, first {unclocked[0]}")

    # Nets below the clock ports
    clock_nets = set()
    stack = [wire for wire, name in enumerate(design.net_names) if name in ports]
    while stack:
        wire = stack.pop()
        if wire in clock_nets:
            continue
        clock_nets.add(wire)
        for load, pin in design.loads[wire]:
            kind = design.classes[load]
            if kind in (C_BUF, C_INV) or (kind == C_GATE and pin == views[design.cells[load]].gate_clock):
                stack += design.outs[load]
    return sorted(ports), clock_nets, gated


# ============================================================================
# Units
# ============================================================================

def unit_by_name(name):
    """The unit of a cell named by the RTL hierarchy, None for a synthesis or flow name."""
    if SPARE_NAME.fullmatch(name):
        return "spare cells"
    if "." in name:
        parts = name.split(".")
        found = re.fullmatch(r"u_ch(\d+)", parts[0])
        if found:
            if found.group(1) not in CHANNELS:
                raise Rejected(f"instance {name}: no channel {found.group(1)}")
            label = dict(CHANNEL_PARTS).get(parts[1], "channel top")
            return f"ch{found.group(1)} {label}"
        return TOP_UNITS.get(parts[0], "top level")
    if SYNTH_NAME.fullmatch(name) or FLOW_NAME.fullmatch(name):
        return None
    if "$" in name:
        return "top level"
    found = FLOW_LIKE_NAME.fullmatch(name)
    if found:
        raise Rejected(f"instance {name}: unknown flow prefix {found.group(1)}")
    raise Rejected(f"instance {name}: no rule places this name in a unit")


def cone_masks(design, members, register_unit, forward):
    """Bit mask of the units of the registers that each cell reaches (or is reached from)."""
    masks = {}
    for start in members:
        if start in masks:
            continue
        stack = [(start, False)]
        pending = set()
        while stack:
            number, expanded = stack.pop()
            if number in masks:
                continue
            if expanded:
                mask = 0
                for other in neighbours(design, number, forward):
                    if other in register_unit:
                        mask |= 1 << register_unit[other]
                    elif other in members:
                        mask |= masks[other]
                masks[number] = mask
                pending.discard(number)
                continue
            if number in pending:
                raise Rejected(f"combinational loop through {design.names[number]}")
            pending.add(number)
            stack.append((number, True))
            for other in neighbours(design, number, forward):
                if other in members and other not in masks:
                    if other in pending:
                        raise Rejected(f"combinational loop through {design.names[other]}")
                    stack.append((other, False))
    return masks


def neighbours(design, number, forward):
    if forward:
        for wire in design.outs[number]:
            for load, _ in design.loads[wire]:
                yield load
    else:
        for wire, _ in design.ins[number]:
            driver = design.driver[wire]
            if driver is not None and driver != "port":
                yield driver


def majority(design, start, members, register_unit, forward):
    """Distinct registers of each unit in the cone of one cell."""
    counts = collections.Counter()
    seen = {start}
    stack = [start]
    while stack:
        number = stack.pop()
        for other in neighbours(design, number, forward):
            if other in seen:
                continue
            seen.add(other)
            if other in register_unit:
                counts[register_unit[other]] += 1
            elif other in members:
                stack.append(other)
    best = max(counts.values())
    return min(unit for unit, count in counts.items() if count == best)


def place_units(design, views, clock_cells):
    unit_index = {name: number for number, name in enumerate(UNITS)}
    units = [None] * len(design.names)
    for number, name in enumerate(design.names):
        if design.classes[number] == C_PHYS:
            units[number] = unit_index["physical"]
            continue
        unit = unit_by_name(name)
        if unit is not None:
            units[number] = unit_index[unit]

    register_unit = {}
    for number, kind in enumerate(design.classes):
        if kind in REGISTER_LIKE:
            if units[number] is None:
                raise Rejected(f"register {design.names[number]} ({design.cells[number]}) "
                               f"has no hierarchical name to place it by")
            register_unit[number] = units[number]

    notes = collections.defaultdict(set)

    # Clock tree cells by the clock pins below them
    sinks = {}
    order = []
    seen = set()
    for start in clock_cells:
        if start in seen:
            continue
        stack = [(start, False)]
        while stack:
            number, expanded = stack.pop()
            if expanded:
                order.append(number)
                continue
            if number in seen:
                continue
            seen.add(number)
            stack.append((number, True))
            for wire in design.outs[number]:
                for load, _ in design.loads[wire]:
                    if load in clock_cells and load not in seen:
                        stack.append((load, False))
    for number in order:
        mask = 0
        for wire in design.outs[number]:
            for load, pin in design.loads[wire]:
                if load in clock_cells:
                    mask |= sinks[load]
                elif pin in clock_pins(design, views, load):
                    mask |= 1 << register_unit[load]
                else:
                    notes["cells loading a clock net at a pin other than a clock pin"].add(load)
        sinks[number] = mask
    for number in clock_cells:
        if units[number] is not None:
            continue
        mask = sinks[number]
        if mask == 0:
            raise Rejected(f"clock buffer {design.names[number]} feeds no register, gate or SRAM")
        if mask & (mask - 1):
            units[number] = unit_index["shared clock tree"]
        else:
            units[number] = mask.bit_length() - 1

    # Logic and repair cells by the registers after them, else before them
    members = {number for number, kind in enumerate(design.classes)
               if kind in COMBINATIONAL and number not in clock_cells}
    open_cells = sorted(number for number in members if units[number] is None)
    forward = cone_masks(design, members, register_unit, True)
    backward = None
    for number in open_cells:
        mask = forward[number]
        direction = True
        if mask == 0:
            if backward is None:
                backward = cone_masks(design, members, register_unit, False)
            mask = backward[number]
            direction = False
            notes["logic cells placed by the registers that drive them"].add(number)
        if mask == 0:
            raise Rejected(f"instance {design.names[number]} ({design.cells[number]}) reaches no "
                           f"register and is reached from none, so no rule places it")
        if mask & (mask - 1):
            units[number] = majority(design, number, members, register_unit, direction)
            notes["logic cells whose cone spans units, placed by majority"].add(number)
        else:
            units[number] = mask.bit_length() - 1
    return units, notes


# ============================================================================
# Kinds
# ============================================================================

def kinds_of(design, clock_nets, gated):
    kinds = [None] * len(design.names)
    clock_cells = set()
    for number, kind in enumerate(design.classes):
        name = design.names[number]
        if kind == C_SRAM:
            kinds[number] = SRAM
        elif kind == C_GATE:
            kinds[number] = CLOCK_GATE
        elif kind in (C_FLOP, C_LATCH):
            kinds[number] = FLOP_GATED if gated[number] else FLOP_FREE
        elif kind in (C_BUF, C_INV):
            on_clock = any(wire in clock_nets for wire, _ in design.ins[number])
            if on_clock or CLOCK_BUFFER_NAME.fullmatch(name):
                kinds[number] = CLOCK_TREE
                clock_cells.add(number)
            elif FLOW_NAME.fullmatch(name):
                kinds[number] = REPAIR
            else:
                kinds[number] = LOGIC
        else:
            kinds[number] = LOGIC
    return kinds, clock_cells


# ============================================================================
# Census
# ============================================================================

AREA_TOLERANCE = 0.5

BUFFER_PARTS = ("buffers", "inverters", "delay cells")


class Tally:
    def __init__(self):
        self.parts = collections.Counter()
        self.area = 0.0
        self.power = [0.0] * 4

    def add(self, part, area, values):
        self.parts[part] += 1
        self.area += area
        for position, value in enumerate(values):
            self.power[position] += value

    def absorb(self, other):
        self.parts.update(other.parts)
        self.area += other.area
        for position, value in enumerate(other.power):
            self.power[position] += value

    @property
    def cells(self):
        return sum(self.parts.values())


def reason_of(name):
    if SPARE_NAME.fullmatch(name):
        return SPARE
    for pattern, reason in REASON_NAMES:
        if pattern.fullmatch(name):
            return reason
    if FLOW_OTHER_NAME.fullmatch(name):
        raise Rejected(f"instance {name}: a buffer or inverter carries the name of a tie or physical cell")
    if SYNTH_NAME.fullmatch(name) or "." in name or "$" in name:
        return SYNTHESIZED
    raise Rejected(f"instance {name}: no reason is known for this name")


def area_of(areas, cell):
    view = areas.get(cell)
    if view is None or view.area is None:
        raise Rejected(f"cell {cell}: no area in the liberty read for areas")
    return view.area


def census(design, units, report, areas):
    """Buffers, inverters and delay cells by reason and unit, and the remap cells by unit."""
    buffers = collections.defaultdict(Tally)
    remapped = collections.defaultdict(Tally)
    for name, number in design.index.items():
        kind = design.classes[number]
        cell = design.cells[number]
        values = report[name][1]
        if kind == C_INV:
            part = "inverters"
        elif kind == C_BUF:
            part = "delay cells" if DELAY_CELL.fullmatch(cell) else "buffers"
        else:
            part = "logic gates"
        unit = UNITS[units[number]]
        if part != "logic gates":
            buffers[(reason_of(name), unit)].add(part, area_of(areas, cell), values)
        if REMAP_NAME.fullmatch(name):
            remapped[unit].add(part, area_of(areas, cell), values)
    return buffers, remapped


def merged(tallies):
    whole = Tally()
    for tally in tallies:
        whole.absorb(tally)
    return whole


def census_report(design, units, report, absent, areas, figures, whole_w):
    buffers, remapped = census(design, units, report, areas)
    lines = []
    rule = "=" * 78

    def section(title):
        lines.extend(["", rule, title, rule])

    # Cell areas
    standard = Tally()
    srams = Tally()
    physical = collections.defaultdict(Tally)
    for name, number in design.index.items():
        cell = design.cells[number]
        kind = design.classes[number]
        values = report[name][1]
        if kind == C_PHYS:
            physical[re.sub(r"_\d+$", "", cell)].add("physical", area_of(areas, cell), values)
        elif kind == C_SRAM:
            srams.add("SRAMs", area_of(areas, cell), values)
        else:
            standard.add("standard", area_of(areas, cell), values)
    for name in absent:
        cell = report[name][0]
        physical[re.sub(r"_\d+$", "", cell)].add("physical", area_of(areas, cell), report[name][1])

    def share(part, whole):
        return 100 * part / whole if whole else 0.0

    reason_totals = {reason: merged(t for (r, _), t in buffers.items() if r == reason) for reason in REASONS}
    everything = merged(reason_totals.values())
    section("Buffers, inverters and delay cells by reason")
    lines.append(f"{'reason':<16} {'cells':>7} {'buffers':>8} {'inverters':>9} {'delay':>6} "
                 f"{'area um2':>11} {'area %':>7} {'mW':>8} {'power %':>8}")
    for reason, tally in list(reason_totals.items()) + [("all", everything)]:
        lines.append(f"{reason:<16} {tally.cells:>7} {tally.parts['buffers']:>8} {tally.parts['inverters']:>9} "
                     f"{tally.parts['delay cells']:>6} {tally.area:>11.1f} {share(tally.area, standard.area):>7.2f} "
                     f"{mw(tally.power[3]):>8.3f} {share(tally.power[3], whole_w):>8.2f}")
    lines.append("")
    lines.append(f"area % is of the standard cell area ({standard.area:.1f} um2), "
                 f"power % of the whole design ({mw(whole_w):.3f} mW)")

    short = {TRANSITION: "trans", FANOUT: "fanout", SETUP: "setup", HOLD: "hold", REMAP: "remap",
             CLOCK_REASON: "clock", PORTS: "ports", SPARE: "spare", SYNTHESIZED: "synth"}
    present = [unit for unit in UNITS if any(u == unit for _, u in buffers)]
    matrices = [("cells", lambda tally: f"{tally.cells:>8}", 8),
                ("area um2", lambda tally: f"{tally.area:>10.1f}", 10),
                ("mW", lambda tally: f"{mw(tally.power[3]):>8.3f}", 8)]
    for title, cell_text, width in matrices:
        section(f"Buffers, inverters and delay cells by unit and reason, {title}")
        lines.append(f"{'unit':<22}" + "".join(f" {short[reason]:>{width}}" for reason in REASONS)
                     + f" {'all':>{width}}")
        for unit in present:
            row = [buffers.get((reason, unit), Tally()) for reason in REASONS]
            lines.append(f"{unit:<22}" + "".join(f" {cell_text(tally)}" for tally in row)
                         + f" {cell_text(merged(row))}")
        lines.append(f"{'all':<22}" + "".join(f" {cell_text(reason_totals[reason])}" for reason in REASONS)
                     + f" {cell_text(everything)}")

    def remap_line(unit, tally):
        gates = tally.parts["logic gates"]
        return (f"{unit:<22} {tally.cells:>7} {tally.cells - gates:>8} {gates:>7} "
                f"{tally.area:>11.1f} {mw(tally.power[3]):>8.3f}")

    section("Restructured logic (remap) by unit")
    lines.append(f"{'unit':<22} {'cells':>7} {'buf/inv':>8} {'gates':>7} {'area um2':>11} {'mW':>8}")
    for unit in UNITS:
        tally = remapped.get(unit)
        if tally:
            lines.append(remap_line(unit, tally))
    lines.append(remap_line("all", merged(remapped.values())))

    section("Cell area from the liberty, um2")
    antenna = merged(t for cell, t in physical.items() if "antenna" in cell)
    rows = [("standard cells", standard), ("SRAMs", srams),
            ("without fill, tap and decap", merged([standard, srams]))]
    rows += [(f"{cell} (physical)", tally) for cell, tally in sorted(physical.items())]
    rows.append(("all", merged([standard, srams] + list(physical.values()))))
    lines.append(f"{'cells':<34} {'count':>8} {'area um2':>13}")
    for label, tally in rows:
        lines.append(f"{label:<34} {tally.cells:>8} {tally.area:>13.3f}")

    lines.append("")
    sums = {"standard cells": standard.area,
            "standard cells + antenna": standard.area + antenna.area,
            "standard cells + SRAMs": standard.area + srams.area,
            "SRAMs": srams.area}
    compared = [("cell_area_um2", ["standard cells", "standard cells + antenna", "standard cells + SRAMs"]),
                ("macro_area_um2", ["SRAMs"])]
    lines.append(f"{'figure':<16} {'value':>13}  {'cells summed':<26} {'sum':>13} {'diff':>11}  result")
    for figure, candidates in compared:
        for candidate in candidates:
            difference = sums[candidate] - figures[figure]
            result = "equal" if abs(difference) <= AREA_TOLERANCE else "differs"
            lines.append(f"{figure:<16} {figures[figure]:>13.3f}  {candidate:<26} {sums[candidate]:>13.3f} "
                         f"{difference:>+11.3f}  {result}")
    lines.append("")
    for figure, candidates in compared:
        held = [c for c in candidates if abs(sums[c] - figures[figure]) <= AREA_TOLERANCE]
        meaning = " or ".join(held) if held else f"none of the sums above within {AREA_TOLERANCE} um2"
        lines.append(f"{figure} holds {meaning}")

    table = []
    for (reason, unit), tally in sorted(buffers.items(), key=lambda item: (REASONS.index(item[0][0]),
                                                                           UNITS.index(item[0][1]))):
        table.append(["buffers", reason, unit, tally.cells] + [tally.parts[part] for part in BUFFER_PARTS]
                     + [0, f"{tally.area:.4f}"] + [f"{mw(value):.6f}" for value in tally.power])
    for unit in UNITS:
        tally = remapped.get(unit)
        if tally:
            table.append(["remap", REMAP, unit, tally.cells] + [tally.parts[part] for part in BUFFER_PARTS]
                         + [tally.parts["logic gates"], f"{tally.area:.4f}"]
                         + [f"{mw(value):.6f}" for value in tally.power])
    return lines, table


# ============================================================================
# Table
# ============================================================================

def mw(watts):
    return watts * 1e3


def write_outputs(out_dir, lines, rows, census_lines, census_rows):
    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "power_units.txt").write_text("\n".join(lines) + "\n")
    with open(out_dir / "power_units.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["unit", "kind", "instances", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
        writer.writerows(rows)
    (out_dir / "census.txt").write_text("\n".join(census_lines) + "\n")
    with open(out_dir / "census.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["set", "reason", "unit", "cells", "buffers", "inverters", "delay_cells", "logic_cells",
                         "area_um2", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
        writer.writerows(census_rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="per-instance power report (instances.tsv)")
    parser.add_argument("netlist", help="routed flat netlist")
    parser.add_argument("figures", help="report.json of the same sign-off run")
    parser.add_argument("--liberty", action="append", default=[], required=True,
                        help="liberty of the standard cells or SRAMs, for pin directions and cell functions")
    parser.add_argument("--area-liberty", action="append", default=[],
                        help="liberty for cell areas, else the --liberty files")
    parser.add_argument("--out", default="build/power", help="folder for power_units and census, .txt and .csv")
    args = parser.parse_args()
    out_dir = pathlib.Path(args.out)
    for name in ("power_units.txt", "power_units.csv", "census.txt", "census.csv"):
        (out_dir / name).unlink(missing_ok=True)

    try:
        figures = read_figures(args.figures, ["power_mw", "macro_power_mw", "sequential_power_mw",
                                              "clock_power_mw", "combinational_power_mw"])
        area_figures = read_figures(args.figures, ["cell_area_um2", "macro_area_um2"])
        report = read_report(args.report)
        views = {}
        for path in args.liberty:
            read_liberty(path, views)
        for view in views.values():
            view.kind = classify(view)
        areas = views
        if args.area_liberty:
            areas = {}
            for path in args.area_liberty:
                read_liberty(path, areas)
        netlist = NetlistParser(args.netlist).parse()
        design = Design(netlist, views, args.netlist)

        # Report against netlist
        listed = set(report)
        built = set(design.index)
        absent = sorted(listed - built)
        netlist_classes = collections.Counter(views[cell].kind for cell in design.cells)
        absent_physical = collections.Counter()
        for name in absent:
            cell = report[name][0]
            if cell not in views:
                raise Rejected(f"instance {name} of the report: cell {cell} is in no liberty that was read")
            if views[cell].kind != C_PHYS or netlist_classes[C_PHYS]:
                raise Rejected(f"instance {name} ({cell}) of the report is not in the netlist")
            absent_physical[re.sub(r"_\d+$", "", cell)] += 1
        extra = sorted(built - listed)
        if extra:
            raise Rejected(f"instances of the netlist not in the report: {len(extra)}, first {extra[0]}")
        for name, number in design.index.items():
            if report[name][0] != design.cells[number]:
                raise Rejected(f"instance {name}: cell {report[name][0]} in the report, "
                               f"{design.cells[number]} in the netlist")

        ports, clock_nets, gated = trace_clocks(design, views)
        kinds, clock_cells = kinds_of(design, clock_nets, gated)
        units, notes = place_units(design, views, clock_cells)
        whole_w = sum(values[3] for _, values in report.values())
        census_lines, census_rows = census_report(design, units, report, absent, areas, area_figures, whole_w)
    except (Unreadable, Rejected) as error:
        print(f"POWER FAIL: {error}")
        return 1

    # Sums
    power = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])

    def add(unit, kind, values):
        entry = power[(unit, kind)]
        entry[0] += 1
        for position in range(4):
            entry[position + 1] += values[position]

    for name, number in design.index.items():
        add(UNITS[units[number]], kinds[number], report[name][1])
    for name in absent:
        add("physical", LOGIC, report[name][1])

    def total(unit=None, kind=None, field=4):
        return sum(entry[field] for (u, k), entry in power.items()
                   if (unit is None or u == unit) and (kind is None or k == kind))

    def count(unit=None, kind=None):
        return total(unit, kind, 0)

    whole = mw(total())
    lines = []
    rule = "=" * 78

    def section(title):
        lines.extend(["", rule, title, rule])

    lines.append(f"{'report':<13}{args.report}")
    lines.append(f"{'netlist':<13}{args.netlist}")
    lines.append(f"{'figures':<13}{args.figures}")
    lines.append(f"{'instances':<13}{len(report)} in the report, {len(design.names)} in the netlist")
    if absent_physical:
        items = ", ".join(f"{number} {cell}" for cell, number in sorted(absent_physical.items()))
        lines.append(f"{'':<13}physical only, not in the netlist: {items}")
    lines.append(f"{'clock ports':<13}{' '.join(ports)}")
    for note, members in sorted(notes.items()):
        note_power = mw(sum(report[design.names[number]][1][3] for number in members))
        lines.append(f"{'note':<13}{len(members)} {note}, {note_power:.3f} mW")

    flop_kinds = (FLOP_FREE, FLOP_GATED)
    section("By unit")
    lines.append(f"{'unit':<22} {'cells':>8} {'flops':>7} {'mW':>9} {'share %':>8} {'flops mW':>9}")
    for unit in UNITS:
        cells = count(unit)
        if not cells:
            continue
        flops = sum(count(unit, kind) for kind in flop_kinds)
        flop_power = mw(sum(total(unit, kind) for kind in flop_kinds))
        lines.append(f"{unit:<22} {cells:>8} {flops:>7} {mw(total(unit)):>9.3f} "
                     f"{100 * mw(total(unit)) / whole:>8.2f} {flop_power:>9.3f}")
    lines.append(f"{'all':<22} {count():>8} {sum(count(None, k) for k in flop_kinds):>7} {whole:>9.3f} "
                 f"{100.0:>8.2f} {mw(sum(total(None, k) for k in flop_kinds)):>9.3f}")

    section("By kind")
    lines.append(f"{'kind':<22} {'cells':>8} {'mW':>9} {'share %':>8} {'uW each':>9}")
    for kind in KINDS:
        cells = count(None, kind)
        value = mw(total(None, kind))
        each = f"{1e3 * value / cells:>9.3f}" if cells else f"{'-':>9}"
        lines.append(f"{kind:<22} {cells:>8} {value:>9.3f} {100 * value / whole:>8.2f} {each}")
    lines.append(f"{'all':<22} {count():>8} {whole:>9.3f} {100.0:>8.2f}")

    section("Unit by kind, mW")
    short = {FLOP_FREE: "flop free", FLOP_GATED: "flop gate", CLOCK_TREE: "clk tree",
             CLOCK_GATE: "clk gate", SRAM: "SRAM", REPAIR: "repair", LOGIC: "logic"}
    lines.append(f"{'unit':<22} " + " ".join(f"{short[kind]:>9}" for kind in KINDS) + f" {'all':>9}")
    for unit in UNITS:
        if count(unit):
            lines.append(f"{unit:<22} " + " ".join(f"{mw(total(unit, kind)):>9.3f}" for kind in KINDS)
                         + f" {mw(total(unit)):>9.3f}")
    lines.append(f"{'all':<22} " + " ".join(f"{mw(total(None, kind)):>9.3f}" for kind in KINDS)
                 + f" {whole:>9.3f}")

    section("Flops, uW each")
    lines.append(f"{'unit':<22} {'free':>7} {'uW':>8} {'gated':>7} {'uW':>8}")
    for unit in UNITS:
        free, behind = count(unit, FLOP_FREE), count(unit, FLOP_GATED)
        if not free and not behind:
            continue
        free_uw = f"{1e6 * total(unit, FLOP_FREE) / free:>8.3f}" if free else f"{'-':>8}"
        behind_uw = f"{1e6 * total(unit, FLOP_GATED) / behind:>8.3f}" if behind else f"{'-':>8}"
        lines.append(f"{unit:<22} {free:>7} {free_uw} {behind:>7} {behind_uw}")

    # Checks against report.json
    section("Against report.json, mW")
    sums = {
        "flops": mw(sum(total(None, k) for k in flop_kinds)),
        "flops + clock gates": mw(sum(total(None, k) for k in flop_kinds + (CLOCK_GATE,))),
        "clock tree": mw(total(None, CLOCK_TREE)),
        "clock tree + clock gates": mw(total(None, CLOCK_TREE) + total(None, CLOCK_GATE)),
        "SRAMs": mw(total(None, SRAM)),
        "other logic + repair": mw(total(None, LOGIC) + total(None, REPAIR)),
        "all kinds": whole,
    }
    compared = [
        ("power_mw", ["all kinds"], True),
        ("macro_power_mw", ["SRAMs"], True),
        ("sequential_power_mw", ["flops", "flops + clock gates"], False),
        ("clock_power_mw", ["clock tree", "clock tree + clock gates"], False),
        ("combinational_power_mw", ["other logic + repair"], False),
    ]
    failures = []
    lines.append(f"{'figure':<24} {'value':>9}  {'sum of kinds':<26} {'sum':>9} {'diff':>8}  result")
    for figure, candidates, judged in compared:
        value = figures[figure]
        for candidate in candidates:
            difference = sums[candidate] - value
            within = abs(difference) <= TOLERANCE_MW
            if judged:
                result = "PASS" if within else "FAIL"
                if not within:
                    failures.append(f"{candidate} {sums[candidate]:.3f} mW against {figure} "
                                    f"{value:.3f} mW, {difference:+.3f} mW")
            else:
                result = "equal" if within else "differs"
            lines.append(f"{figure:<24} {value:>9.3f}  {candidate:<26} {sums[candidate]:>9.3f} "
                         f"{difference:>+8.3f}  {result}")
    lines.append("")
    for figure, candidates, judged in compared:
        if judged:
            continue
        held = [c for c in candidates if abs(sums[c] - figures[figure]) <= TOLERANCE_MW]
        meaning = " or ".join(held) if held else f"none of the sums above within {TOLERANCE_MW} mW"
        lines.append(f"{figure} holds {meaning}")

    lines.append("")
    lines.append(f"POWER {'FAIL' if failures else 'PASS'}: {whole:.3f} mW in {count()} instances")
    for failure in failures:
        lines.append(f"POWER FAIL: {failure}")

    rows = []
    for unit in UNITS:
        for kind in KINDS:
            entry = power.get((unit, kind))
            if entry:
                rows.append([unit, kind, entry[0]] + [f"{mw(value):.6f}" for value in entry[1:]])
    area_files = args.area_liberty or args.liberty
    census_lines = ([f"{'report':<13}{args.report}", f"{'netlist':<13}{args.netlist}"]
                    + [f"{'area from' if number == 0 else '':<13}{path}" for number, path in enumerate(area_files)]
                    + census_lines)
    write_outputs(out_dir, lines, rows, census_lines, census_rows)
    print("\n".join(lines))
    print("\n".join(census_lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
