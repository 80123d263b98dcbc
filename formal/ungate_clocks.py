#!/usr/bin/env python3
# ============================================================================
# ungate_clocks.py : a unit's clock gates turned back into enables
# ============================================================================
#
# Reads:  one unit's SystemVerilog source
# Writes: the copy, in which each qpe_clock_gate instance is gone and each
#         block on its gated clock runs on the gate's clock under the
#         gate's enable: always_ff @(posedge G) begin becomes
#         always_ff @(posedge CLK) if (ENABLE) begin
# Checks: every gate's gated clock clocks a block after it, and no
#         qpe_clock_gate instance is left
#
# The proofs run on one clock and step every flip-flop at each step, so a
# register behind a gate would load in every step. With the gate read as
# the enable of its registers, a register loads in the steps in which the
# gate would open with scan_en low, as the kit cell does.
#
# Usage:  python3 ungate_clocks.py IN.sv OUT.sv

import re
import sys

GATE = re.compile(r"^[ \t]*qpe_clock_gate\s+([A-Za-z_][A-Za-z0-9_]*)\s*\(", re.M)


def balanced(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("ungate_clocks: unbalanced parentheses")


def connections(text):
    """Pin name -> expression of a port list '( .pin (expr), .. )'."""
    pins = {}
    for found in re.finditer(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(", text):
        open_at = found.end() - 1
        pins[found.group(1)] = text[open_at + 1:balanced(text, open_at) - 1].strip()
    return pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ungate_clocks.py IN.sv OUT.sv")
    with open(sys.argv[1]) as handle:
        text = handle.read()

    gates = 0
    while True:
        found = GATE.search(text)
        if not found:
            break
        open_at = found.end() - 1
        close_at = balanced(text, open_at)
        end = text.index(";", close_at) + 1
        pins = connections(text[open_at:close_at])
        for pin in ("clk", "enable", "gated_clk"):
            if pin not in pins:
                sys.exit(f"ungate_clocks: gate {found.group(1)} has no pin {pin}")
        gated = re.escape(pins["gated_clk"])
        # The instance and its blank line go
        line_start = text.rfind("\n", 0, found.start()) + 1
        text = text[:line_start] + text[end:].lstrip("\n")
        # Its block follows it; a gated clock of the same name in another
        # generate block belongs to that block's own gate
        after, blocks = re.subn(rf"always_ff @\(posedge {gated}\) begin",
                                f"always_ff @(posedge {pins['clk']}) if ({pins['enable']}) begin",
                                text[line_start:], count=1)
        if blocks == 0:
            sys.exit(f"ungate_clocks: gate {found.group(1)} clocks no block")
        before = re.sub(rf"^[ \t]*logic\s+{gated};[ \t]*\n", "", text[:line_start], count=1, flags=re.M)
        text = before + after
        gates += 1

    if re.search(r"\bqpe_clock_gate\b", text):
        sys.exit("ungate_clocks: a qpe_clock_gate instance is left")
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(f"ungate_clocks: {sys.argv[1]}: {gates} gates")


if __name__ == "__main__":
    main()
