#!/usr/bin/env python3
# ============================================================================
# check_clock_gates.py : every clock gate is an instance of qpe_clock_gate
# ============================================================================
#
# Reads:  a flat gate-level netlist (synthesized); the RTL elaborated with
#         its hierarchy kept (gatesyn elab --keep-hier); the wrapper's
#         source; the simulation models' folder; the list of the kit's
#         clock-gate cells
# Writes: a summary to standard output, and each fault found
# Checks: each clock-gate cell of the netlist sits at the instance path of
#         a qpe_clock_gate instance of the RTL, inside it under the
#         wrapper's instance name; its SE pin is on the net of the input
#         port scan_en; its cell is the one the wrapper names; every
#         wrapper instance of the RTL has its cell in the netlist; the RTL
#         holds no clock-gate cell outside the wrapper; the wrapper's cell
#         has a model in the models' folder. Any fault fails the check.
#
# Usage:  python3 scripts/check_clock_gates.py NETLIST --hierarchy ELAB.v
#           --wrapper rtl/qpe_clock_gate.sv --models rtl/models
#           --gate-cells CELL_LIST [--top qpe]

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_gates import ParseError, read_netlist  # noqa: E402

WRAPPER = "qpe_clock_gate"
SCAN_ENABLE = "scan_en"
MODULE = re.compile(r"^module\s+(\S+?)\s*\(", re.M)
INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
INPUT = re.compile(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)\s*;", re.M)


def wrapper_cell(path):
    """The one cell that the wrapper instantiates, and its instance name."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    body = text.split(f"module {WRAPPER}", 1)
    if len(body) != 2:
        sys.exit(f"check_clock_gates: {path} declares no module {WRAPPER}")
    body = body[1].split("endmodule", 1)[0]
    body = body.split(");", 1)[1] if ");" in body else body
    cells = INSTANCE.findall(body)
    if len(cells) != 1:
        sys.exit(f"check_clock_gates: {path}: {len(cells)} instances in {WRAPPER}, one expected")
    return cells[0]


def hierarchy_modules(path):
    """Module name -> list of (type, instance name) of the elaborated RTL."""
    with open(path) as handle:
        text = handle.read()
    modules = {}
    starts = [(found.start(), found.group(1)) for found in MODULE.finditer(text)]
    if not starts:
        sys.exit(f"check_clock_gates: {path} holds no module")
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end].split(");", 1)[1]
        instances = []
        for kind, instance in INSTANCE.findall(body):
            if kind in ("input", "output", "inout", "wire", "reg", "assign"):
                continue
            instances.append((kind, instance.lstrip("\\")))
        modules[name] = instances
    return modules


def is_gate(cell, gate_cells):
    """A clock-gate cell of the kit: listed, or of the ICG family."""
    return cell in gate_cells or cell.startswith("ICG")


def wrapper_paths(modules, top, gate_cells):
    """Paths of the wrapper instances, and of clock-gate cells outside it."""
    wrappers = []
    loose = []
    pending = [(top, "")]
    while pending:
        module, prefix = pending.pop()
        for kind, instance in modules.get(module, []):
            path = prefix + instance
            if kind == WRAPPER or kind.startswith(WRAPPER + "__"):
                wrappers.append(path)
            elif is_gate(kind, gate_cells) and module != WRAPPER and not module.startswith(WRAPPER + "__"):
                loose.append((path, kind))
            elif kind in modules:
                pending.append((kind, path + "."))
    return wrappers, loose


def top_inputs(path):
    with open(path) as handle:
        return set(INPUT.findall(handle.read()))


def main():
    parser = argparse.ArgumentParser(description="every clock gate is an instance of qpe_clock_gate")
    parser.add_argument("netlist")
    parser.add_argument("--hierarchy", required=True)
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--gate-cells", required=True)
    parser.add_argument("--top", default="qpe")
    arguments = parser.parse_args()

    with open(arguments.gate_cells) as handle:
        gate_cells = {line.strip() for line in handle if line.strip()}
    if not gate_cells:
        sys.exit(f"check_clock_gates: {arguments.gate_cells} names no cell")
    cell, inner = wrapper_cell(arguments.wrapper)
    modules = hierarchy_modules(arguments.hierarchy)
    if arguments.top not in modules:
        sys.exit(f"check_clock_gates: {arguments.hierarchy} has no module {arguments.top}")
    wrappers, loose = wrapper_paths(modules, arguments.top, gate_cells)
    expected = {path + "." + inner for path in wrappers}
    try:
        instances = read_netlist(arguments.netlist)
    except ParseError as error:
        sys.exit(f"check_clock_gates: {arguments.netlist}: {error}")

    faults = []
    if cell not in gate_cells:
        faults.append(f"the wrapper names {cell}, which is no clock-gate cell of the kit")
    model = os.path.join(arguments.models, cell + ".sv")
    if not os.path.isfile(model):
        faults.append(f"the wrapper's cell {cell} has no model {model}")
    else:
        with open(model) as handle:
            if not re.search(rf"^\s*module\s+{re.escape(cell)}\b", handle.read(), re.M):
                faults.append(f"{model} declares no module {cell}")
    for path, kind in loose:
        faults.append(f"the RTL instantiates {kind} at {path}, outside {WRAPPER}")

    if SCAN_ENABLE not in top_inputs(arguments.netlist):
        faults.append(f"the netlist has no input port {SCAN_ENABLE}")
    gates = {name: pins for name, (kind, pins) in instances.items() if is_gate(kind, gate_cells)}
    outside = sorted(name for name in gates if name not in expected)
    other_cell = sorted(name for name in gates if instances[name][0] != cell)
    other_se = sorted(name for name, pins in gates.items() if pins.get("SE") != SCAN_ENABLE)
    missing = sorted(expected - set(gates))
    for label, names in (("clock gates outside a qpe_clock_gate instance", outside),
                         (f"clock gates of another cell than {cell}", other_cell),
                         (f"clock gates whose SE is not on {SCAN_ENABLE}", other_se),
                         ("wrapper instances without their cell in the netlist", missing)):
        if names:
            faults.append(f"{len(names)} {label}, such as {names[0]}"
                          + (f" (SE on {gates[names[0]].get('SE', 'a constant')})"
                             if label.startswith("clock gates whose SE") else ""))

    print(f"check_clock_gates: {len(gates)} clock gates in the netlist, "
          f"{len(wrappers)} {WRAPPER} instances in the RTL, wrapper cell {cell}")
    if not wrappers and not gates:
        faults.append("neither the RTL nor the netlist holds a clock gate")
    for fault in faults:
        print(f"check_clock_gates: FAIL: {fault}")
    if faults:
        sys.exit(1)
    print(f"check_clock_gates: pass, every clock gate is {cell} inside a {WRAPPER} "
          f"instance, with SE on {SCAN_ENABLE}")


if __name__ == "__main__":
    main()
