#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through the placed netlist
# ============================================================================
#
# Reads:  a netlist (qpe.v) and the stitch report (chains.txt)
# Writes: the chain table for the shift testbench, one chain a line:
#         group index length inverted
# Checks: each chain runs from its scan output back to its own scan input
#         through scan flops, buffers, inverters and lockup latches only;
#         its flop count and end flops match the report; every scan port
#         has exactly one chain; every scan flop lies on a chain

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
GROUPS = ("scan_core", "scan_cfg", "scan_pt")
STEP_LIMIT = 100000

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^(){},\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*$")


def plain(name):
    """Instance name without escapes, as both files give it."""
    return name.strip().replace("\\", "")


def read_netlist(path):
    """Drivers of each net, the pins of each instance, the port widths."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(");") + 2:text.rindex("endmodule")]

    drivers = {}
    instances = {}
    ports = {}
    for statement in body.split(";"):
        port = PORT.match(statement)
        if port:
            direction, msb, lsb, name = port.groups()
            ports[name] = (direction, int(msb) + 1 if msb is not None else 1)
            continue
        if statement.strip().startswith(("wire", "assign")) or not statement.strip():
            if statement.strip().startswith("assign"):
                sys.exit("scan_chains: assign statements are not handled: " + statement.strip()[:80])
            continue
        found = INSTANCE.match(statement)
        if not found:
            continue
        cell, name, connections = found.groups()
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net:
                pins[pin] = net.strip()
        instances[plain(name)] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (plain(name), pin)
    return drivers, instances, ports


def read_report(path):
    """Rows of chains.txt by scan port: flops, first, last."""
    rows = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ["chain", "clock", "flops"]:
            sys.exit(f"scan_chains: {path} has no chain header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                continue
            chain, clock, flops, first, last = fields[:5]
            found = re.fullmatch(r"(scan_\w+)\[(\d+)\]", chain)
            if not found:
                sys.exit(f"scan_chains: bad chain name {chain}")
            key = (found.group(1), int(found.group(2)))
            if key in rows:
                sys.exit(f"scan_chains: {chain} is listed twice")
            rows[key] = (clock, int(flops), plain(first), plain(last))
    return rows


def trace(group, index, drivers, instances):
    """Flops from scan input to output, inversions, lockups, end port."""
    net = f"{group}_out[{index}]"
    flops = []
    inversions = 0
    lockups = 0
    for _ in range(STEP_LIMIT):
        if net not in drivers:
            return flops[::-1], inversions, lockups, net
        name, _pin = drivers[net]
        cell, pins = instances[name]
        if cell.startswith("SDF"):
            flops.append(name)
            inversions += 1
            net = pins.get("SI")
        elif cell.startswith(("BUF", "HB")):
            net = pins.get("A")
        elif cell.startswith("INV"):
            inversions += 1
            net = pins.get("A")
        elif cell.startswith(("DLL", "DHL")):
            lockups += 1
            net = pins.get("D")
        else:
            return flops[::-1], inversions, lockups, f"cell {name} ({cell})"
        if net is None:
            return flops[::-1], inversions, lockups, f"open input of {name}"
    return flops[::-1], inversions, lockups, "a loop"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("table")
    args = parser.parse_args()

    drivers, instances, ports = read_netlist(args.netlist)
    report = read_report(args.report)
    faults = []

    # Chains expected from the scan ports
    expected = []
    for group in GROUPS:
        if f"{group}_in" not in ports or f"{group}_out" not in ports:
            faults.append(f"no port {group}_in or {group}_out")
            continue
        width = ports[f"{group}_out"][1]
        if ports[f"{group}_in"][1] != width:
            faults.append(f"{group}_in and {group}_out differ in width")
        expected += [(group, index) for index in range(width)]
    for key in sorted(set(report) - set(expected)):
        faults.append(f"{key[0]}[{key[1]}] is reported but has no port")

    # Trace of each chain
    on_chains = set()
    with open(args.table, "w") as table:
        for group, index in expected:
            chain = f"{group}[{index}]"
            if (group, index) not in report:
                faults.append(f"{chain} is missing from the report")
                continue
            clock, length, first, last = report[(group, index)]
            flops, inversions, lockups, start = trace(group, index, drivers, instances)
            on_chains.update(flops)
            inverted = inversions % 2
            print(f"{chain:14s} {clock:9s} flops {len(flops):5d} (report {length:5d})  "
                  f"inversions {inversions:5d}  lockups {lockups}  from {start}")
            if start != f"{group}_in[{index}]":
                faults.append(f"{chain} starts at {start}, not {group}_in[{index}]")
            if len(flops) != length:
                faults.append(f"{chain} has {len(flops)} flops, the report {length}")
            if flops and (flops[0] != first or flops[-1] != last):
                faults.append(f"{chain} runs from {flops[0]} to {flops[-1]}, the report "
                              f"from {first} to {last}")
            table.write(f"{group} {index} {length} {inverted}\n")

    # Scan flops left off every chain
    scan_flops = {name for name, (cell, _pins) in instances.items() if cell.startswith("SDF")}
    off_chains = scan_flops - on_chains
    if off_chains:
        faults.append(f"{len(off_chains)} scan flops lie on no chain, such as {sorted(off_chains)[0]}")
    print(f"scan flops {len(scan_flops)}, on chains {len(on_chains)}")

    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        sys.exit(1)
    print("chains match the report")


if __name__ == "__main__":
    main()
