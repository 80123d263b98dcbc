#!/usr/bin/env python3
# ============================================================================
# clock_gates.py : clock gates and registers behind each
# ============================================================================
#
# Reads:  a gate-level netlist of one flat module (synthesized or final)
# Writes: the table of clock gates by the registers behind each, tab
#         separated, to standard output or to --out
# Checks: every statement parses; the netlist holds a clock gate; each
#         load on a gated clock is classed (register, latch, macro, gate,
#         buffer or inverter), and the count of other loads is printed
#
# Usage:  $PYTHON_EXE scripts/clock_gates.py NETLIST [--out TABLE]

import argparse
import re
import sys

# ASAP7 cell classes by name: clock input, clock output
CELL_CLASSES = (
    ("gate", re.compile(r"ICGx"), "CLK", "GCLK"),
    ("register", re.compile(r"(ASYNC_)?S?DFF|SDF[HL]x"), "CLK", None),
    ("latch", re.compile(r"DHLx|DLLx"), "CLK", None),
    ("buffer", re.compile(r"BUFx|HB[0-9]x"), "A", "Y"),
    ("inverter", re.compile(r"INVx|CKINVDCx"), "A", "Y"),
    ("macro", re.compile(r"fakeram"), "clk", None),
)

# Histogram rows: label, least and most registers behind one gate; the
# row 0 shows only where a gate drives no register
BINS = (
    ("0", 0, 0),
    ("1", 1, 1),
    ("2", 2, 2),
    ("3", 3, 3),
    ("4 to 7", 4, 7),
    ("8 to 15", 8, 15),
    ("16 and more", 16, None),
)

TOKEN = re.compile(
    r"\\\S+"                               # escaped identifier
    r"|[A-Za-z_][A-Za-z0-9_$]*"            # identifier
    r"|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+"  # sized constant
    r"|\d+"
    r"|[()\[\]{},;:.=#]"
)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class ParseError(Exception):
    pass


def tokens_of(text):
    """Tokens of the netlist, comments removed; stray characters fail."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    position = 0
    for found in TOKEN.finditer(text):
        gap = text[position:found.start()]
        if gap.strip():
            raise ParseError(f"unexpected text {gap.strip()[:40]!r}")
        tokens.append(found.group(0))
        position = found.end()
    if text[position:].strip():
        raise ParseError(f"unexpected text {text[position:].strip()[:40]!r}")
    return tokens


class Reader:
    """Recursive descent over the tokens of one module."""

    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            raise ParseError("the netlist ends inside a statement")
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise ParseError(f"expected {expected!r}, found {token!r} at token {self.index}")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if not (token.startswith("\\") or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token)):
            raise ParseError(f"expected a name, found {token!r} at token {self.index}")
        return token.lstrip("\\")

    def bit_select(self):
        """An optional [n] or [m:n] after a name, as text."""
        if self.peek() != "[":
            return ""
        self.take("[")
        high = self.take()
        if self.peek() == ":":
            self.take(":")
            low = self.take()
            self.take("]")
            return f"[{high}:{low}]"
        self.take("]")
        return f"[{high}]"

    def expression(self):
        """A net, a part of a bus, a constant or a concatenation.
        Returns the net name for a single bit, else None."""
        token = self.peek()
        if token == "{":
            self.take("{")
            while True:
                self.expression()
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return None
        if "'" in token or token.isdigit():
            self.take()
            return None
        net = self.name()
        select = self.bit_select()
        return None if ":" in select else net + select

    def skip_to_semicolon(self):
        while self.take() != ";":
            pass


def read_netlist(path):
    """Instances of the one module: name -> (cell, {pin: net})."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(str(error))
    reader = Reader(tokens_of(text))
    modules = 0
    instances = {}
    while reader.index < len(reader.tokens):
        reader.take("module")
        modules += 1
        reader.name()
        reader.skip_to_semicolon()
        while reader.peek() != "endmodule":
            keyword = reader.peek()
            if keyword in DECLARATIONS or keyword == "assign":
                if keyword == "assign":
                    raise ParseError("assign statements are not handled")
                reader.skip_to_semicolon()
                continue
            cell = reader.name()
            if reader.peek() == "#":
                raise ParseError(f"parameters of {cell} are not handled")
            instance = reader.name()
            reader.take("(")
            pins = {}
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.name()
                reader.take("(")
                if reader.peek() != ")":
                    net = reader.expression()
                    if net is not None:
                        pins[pin] = net
                reader.take(")")
                if reader.peek() != ")":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            if instance in instances:
                raise ParseError(f"instance {instance} appears twice")
            instances[instance] = (cell, pins)
        reader.take("endmodule")
    if modules != 1:
        raise ParseError(f"{modules} modules; one flat module is expected")
    return instances


def class_of(cell):
    for kind, pattern, clock_in, clock_out in CELL_CLASSES:
        if pattern.match(cell):
            return kind, clock_in, clock_out
    return "other", None, None


def trace_gates(instances):
    """For each clock gate, the registers, latches, macros and gates that
    its clock output reaches through buffers and inverters."""
    loads = {}
    for instance, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((instance, pin))

    gates = {}
    others = 0
    for instance, (cell, pins) in instances.items():
        kind, _, clock_out = class_of(cell)
        if kind != "gate":
            continue
        behind = {"register": 0, "latch": 0, "macro": 0, "gate": 0}
        pending = [(pins.get(clock_out), instance)]
        seen = set()
        while pending:
            net, driver = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in loads[net]:
                load_kind, clock_in, load_out = class_of(instances[load][0])
                if load == driver and pin == load_out:
                    continue
                if pin != clock_in or load_kind == "other":
                    others += 1
                elif load_kind in ("buffer", "inverter"):
                    pending.append((instances[load][1].get(load_out), load))
                else:
                    behind[load_kind] += 1
        gates[instance] = behind
    return gates, others


def table(instances, gates, others):
    registers_all = sum(1 for cell, _ in instances.values()
                        if class_of(cell)[0] in ("register", "latch"))
    lines = ["registers behind one gate\tgates\tregisters"]
    for label, least, most in BINS:
        counts = [behind["register"] + behind["latch"] for behind in gates.values()]
        chosen = [count for count in counts
                  if count >= least and (most is None or count <= most)]
        if label == "0" and not chosen:
            continue
        lines.append(f"{label}\t{len(chosen)}\t{sum(chosen)}")
    gated = sum(behind["register"] + behind["latch"] for behind in gates.values())
    lines.append("")
    lines.append(f"clock gates\t{len(gates)}")
    lines.append(f"registers in the netlist\t{registers_all}")
    lines.append(f"registers behind a gate\t{gated}")
    lines.append(f"registers behind no gate\t{registers_all - gated}")
    lines.append(f"macros behind a gate\t{sum(behind['macro'] for behind in gates.values())}")
    lines.append(f"gates behind a gate\t{sum(behind['gate'] for behind in gates.values())}")
    lines.append(f"other loads of gated clocks\t{others}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="clock gates and the registers behind each")
    parser.add_argument("netlist")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    try:
        instances = read_netlist(arguments.netlist)
    except ParseError as error:
        sys.exit(f"clock_gates: {arguments.netlist}: {error}")
    gates, others = trace_gates(instances)
    if not gates:
        sys.exit(f"clock_gates: {arguments.netlist}: no clock gate")
    result = table(instances, gates, others)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(result)
    else:
        sys.stdout.write(result)


if __name__ == "__main__":
    main()
