#!/usr/bin/env python3
# ------------------------------------------------------------------
# sram_clocks.py   SRAM clock pins behind their own gates
# ------------------------------------------------------------------

import bisect
import re
import sys
from collections import defaultdict
from pathlib import Path

CHECK = "sram-clocks"
CLOCK_PORT = "clk"
MACRO_MASTER = "fakeregfile_128x64"
CLOCK_PINS = ("rclk", "wclk")

# Macro instance and the wrapper that holds its gates, or None for a
# macro that stays on the register tree
SRAMS = {
    "u_table_gen[0].u_table.u_sram.u_macro": "u_table_gen[0].u_table.u_sram",
    "u_table_gen[1].u_table.u_sram.u_macro": "u_table_gen[1].u_table.u_sram",
    "u_adapt.u_accum.u_macro":               "u_adapt.u_accum",
    "u_lookahead_unit.u_lookahead.u_macro":  None,
    "u_energy.u_history.u_macro":            None,
}

# Output pins of the kit cells and of the macro. Every other pin is
# taken as an input, so that a missed output shows up as a net with no
# driver or with two, and never as a pass.
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = {"rdata_out"}

BUFFER = re.compile(r"^BUF\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"{CHECK}: FAIL {message}")
    sys.exit(1)


def gate_name(wrapper, pin):
    return f"{wrapper}.g_gated.u_{pin}_gate.u_icg"


# ==================================================================
# Netlist reader
# ==================================================================

TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<number>[0-9]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+|[0-9]+)
    | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.DOTALL)


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []
        self.drivers = defaultdict(list)
        self.read()
        self.find_drivers()

    # Tokens

    def read(self):
        try:
            text = Path(self.path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise NetlistError(f"cannot read {self.path}: {error}")

        # Comments are blanked with their newlines kept, so that line
        # numbers stay right.
        text = COMMENT.sub(lambda found: re.sub(r"[^\n]", " ", found.group(0)), text)
        self.line_starts = [0] + [found.end() for found in re.finditer("\n", text)]

        self.tokens = []
        position = 0
        while position < len(text):
            found = TOKEN.match(text, position)
            if not found:
                raise NetlistError(f"{self.path} line {self.line(position)} not understood: "
                                   f"{text[position:position + 40].splitlines()[0]}")
            if found.lastgroup != "space":
                self.tokens.append((found.lastgroup, found.group(), position))
            position = found.end()
        self.tokens.append(("end", "end of file", len(text)))
        self.index = 0

        self.parse_module()
        if self.peek()[0] != "end":
            raise self.error("more than one module, the netlist is not flat")

    def line(self, position):
        return bisect.bisect_right(self.line_starts, position)

    def error(self, message=None):
        _, value, position = self.tokens[self.index]
        return NetlistError(f"{self.path} line {self.line(position)} not understood at '{value}'"
                            + (f": {message}" if message else ""))

    def peek(self, ahead=0):
        return self.tokens[min(self.index + ahead, len(self.tokens) - 1)]

    def take(self, value=None, kinds=None):
        kind, text, _ = self.peek()
        if (value is not None and text != value) or (kinds is not None and kind not in kinds):
            raise self.error(f"expected {value or ' or '.join(kinds)}")
        self.index += 1
        return text

    def identifier(self):
        text = self.take(kinds=("name", "escaped"))
        return text[1:] if text.startswith("\\") else text

    def integer(self):
        text = self.take(kinds=("number",))
        if not text.isdigit():
            raise self.error("expected a plain integer")
        return int(text)

    # Module

    def parse_module(self):
        self.take("module")
        self.module = self.identifier()
        header = []
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                header.append(self.identifier())
                if self.peek()[1] != ")":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            kind, text, _ = self.peek()
            if text == "endmodule" and kind == "name":
                self.take()
                break
            if kind == "end":
                raise self.error("no endmodule")
            if text in ("input", "output", "inout"):
                self.parse_declaration(direction=self.take())
            elif text in ("wire", "tri", "supply0", "supply1"):
                self.take()
                self.parse_declaration()
            elif text == "assign":
                self.parse_assign()
            elif kind in ("name", "escaped"):
                self.parse_instance()
            else:
                raise self.error()

        missing = [name for name in header if name not in self.ports]
        if missing:
            raise NetlistError(f"{self.path}: port {missing[0]} has no direction")

    def parse_range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def parse_declaration(self, direction=None):
        if direction and self.peek()[1] in ("wire", "reg"):
            self.take()
        bounds = self.parse_range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if bounds:
                self.vectors[name] = bounds
            if direction:
                self.ports[name] = direction
            if self.peek()[1] == ";":
                break
            self.take(",")
        self.take(";")

    def parse_assign(self):
        self.take("assign")
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            if len(left) != len(right):
                raise self.error(f"assign of {len(right)} bits to {len(left)}")
            self.assigns.extend(zip(left, right))
            if self.peek()[1] == ";":
                break
            self.take(",")
        self.take(";")

    def parse_instance(self):
        master = self.identifier()
        if self.peek()[1] == "#":
            raise self.error("parameters on a cell")
        name = self.identifier()
        if name in self.instances:
            raise self.error(f"instance {name} twice")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise self.error("connection by position")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (master, pins)

    # Connections, one net name or None (a constant) per bit, MSB first

    def expression(self):
        kind, text, _ = self.peek()
        if text == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            width = re.match(r"\s*([0-9]*)\s*'", text) if "'" in text else None
            return [None] * (int(width.group(1)) if width and width.group(1) else 1)

        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.integer()
            self.take("]")
            return [f"{name}[{bit}]" for bit in span(high, low)]
        if name in self.vectors:
            return [f"{name}[{bit}]" for bit in span(*self.vectors[name])]
        return [name]

    # Drivers

    def find_drivers(self):
        for name, direction in self.ports.items():
            if direction == "output":
                continue
            bits = [f"{name}[{bit}]" for bit in span(*self.vectors[name])] if name in self.vectors else [name]
            for bit in bits:
                self.drivers[bit].append(("port", bit))

        for name, (master, pins) in self.instances.items():
            outputs = MACRO_OUTPUTS if master == MACRO_MASTER else CELL_OUTPUTS
            for pin, nets in pins.items():
                if pin in outputs:
                    for net in nets:
                        if net is not None:
                            self.drivers[net].append(("cell", name, pin))

        for left, right in self.assigns:
            if left is not None:
                self.drivers[left].append(("assign", right))

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin)
        if not nets or len(nets) != 1 or nets[0] is None:
            return None
        return nets[0]


def span(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


# ==================================================================
# Tracing
# ==================================================================

class Trace:
    """Cells passed from a net back to its source, and that source."""

    def __init__(self):
        self.buffers = []
        self.port = None
        self.cell = None
        self.pin = None
        self.problem = None


def trace_back(netlist, net):
    trace = Trace()
    seen = set()
    while True:
        if net in seen:
            trace.problem = f"net {net} loops back on itself"
            return trace
        seen.add(net)

        drivers = netlist.drivers.get(net, [])
        if not drivers:
            trace.problem = f"net {net} has no driver"
            return trace
        if len(drivers) > 1:
            trace.problem = f"net {net} has {len(drivers)} drivers"
            return trace

        driver = drivers[0]
        if driver[0] == "port":
            trace.port = driver[1]
            return trace
        if driver[0] == "assign":
            if driver[1] is None:
                trace.problem = f"net {net} is tied to a constant"
                return trace
            net = driver[1]
            continue

        _, name, pin = driver
        master, pins = netlist.instances[name]
        if BUFFER.match(master) and pin == "Y" and set(pins) == {"A", "Y"}:
            trace.buffers.append(name)
            net = netlist.net(name, "A")
            if net is None:
                trace.problem = f"buffer {name} has no input net"
                return trace
            continue

        trace.cell = name
        trace.pin = pin
        return trace


def describe(netlist, trace):
    steps = [f"{name} ({netlist.master(name)})" for name in trace.buffers]
    if trace.port:
        steps.append(f"port {trace.port}")
    elif trace.cell:
        steps.append(f"{trace.cell}/{trace.pin} ({netlist.master(trace.cell)})")
    return steps


def source_problem(netlist, trace, gate):
    """Why a trace that should end at gate, or at the clk port when gate
    is None, does not."""
    if trace.problem:
        return trace.problem
    if trace.port == CLOCK_PORT:
        return f"reaches port {CLOCK_PORT} without its gate {gate}" if gate else None
    if trace.port:
        return f"driven from port {trace.port}"
    master = netlist.master(trace.cell)
    if trace.cell == gate and trace.pin == "GCLK":
        return None if CLOCK_GATE.match(master) else f"gate {gate} is a {master}, not a clock gate"
    if CLOCK_GATE.match(master):
        if gate:
            return f"behind gate {trace.cell}, not its own gate {gate}"
        return f"behind gate {trace.cell}, not on the {CLOCK_PORT} tree"
    return f"passes {trace.cell} ({master}), which is not a buffer"


def check_pin(netlist, macro, pin, wrapper):
    """Returns the problem or None, and the cells from the pin back to
    the clk port."""
    if netlist.master(macro) != MACRO_MASTER:
        return f"is a {netlist.master(macro)}, not a {MACRO_MASTER}", []
    net = netlist.net(macro, pin)
    if net is None:
        return f"pin {pin} is not connected to one net", []

    gate = gate_name(wrapper, pin) if wrapper else None
    trace = trace_back(netlist, net)
    steps = describe(netlist, trace)
    problem = source_problem(netlist, trace, gate)
    if gate and gate not in netlist.instances:
        return f"{problem}, and the gate is not in the netlist", steps
    if problem or not gate:
        return problem, steps

    clock_net = netlist.net(gate, "CLK")
    if clock_net is None:
        return f"gate {gate} has no CLK net", steps
    trace = trace_back(netlist, clock_net)
    steps += describe(netlist, trace)
    problem = source_problem(netlist, trace, None)
    return (f"gate {gate} CLK {problem}" if problem else None), steps


# ==================================================================
# Report
# ==================================================================

def main():
    if len(sys.argv) != 2:
        fail("usage: sram_clocks.py NETLIST.v")
    path = sys.argv[1]

    try:
        netlist = Netlist(path)
    except NetlistError as error:
        fail(str(error))

    if netlist.ports.get(CLOCK_PORT) != "input":
        fail(f"{path} has no input port {CLOCK_PORT}")

    # The five named macros, then any other macro of the kind, which
    # fails because the check does not know how it should be clocked
    found = sorted(name for name, (master, _) in netlist.instances.items() if master == MACRO_MASTER)
    macros = list(SRAMS) + [name for name in found if name not in SRAMS]

    print(f"{CHECK}: {len(found)} {MACRO_MASTER} instances in {path} (module {netlist.module})")
    print()

    failures = []
    gated = 0
    for macro in macros:
        for pin in CLOCK_PINS:
            if macro not in netlist.instances:
                problem, steps = "instance is not in the netlist", []
            elif macro not in SRAMS:
                problem, steps = "is not one of the five SRAM instances", []
            else:
                problem, steps = check_pin(netlist, macro, pin, SRAMS[macro])

            chain = " < ".join(steps)
            if problem:
                failures.append(f"{macro} {pin}: {problem}")
                print(f"{macro:<38} {pin:<5} FAIL {problem}" + (f" ({chain})" if chain else ""))
            else:
                gated += 1 if SRAMS[macro] else 0
                print(f"{macro:<38} {pin:<5} ok   {chain}")

    total = 2 * len(macros)
    print()
    if failures:
        fail(f"{len(failures)} of {total} pins, first {failures[0]}")
    print(f"{CHECK}: PASS {total} pins, {gated} behind their own gate and "
          f"{total - gated} on the {CLOCK_PORT} tree")


if __name__ == "__main__":
    main()
