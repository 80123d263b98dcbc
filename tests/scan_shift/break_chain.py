#!/usr/bin/env python3
# ============================================================================
# break_chain.py : netlist copy with one scan chain broken
# ============================================================================
#
# Reads:  a netlist with stitched chains
# Writes: a copy in which the middle flop of one chain takes its scan
#         input from the net before its predecessor, so that the chain
#         skips one flop

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("broken")
    parser.add_argument("--group", default="scan_cfg")
    parser.add_argument("--index", type=int, default=0)
    args = parser.parse_args()

    drivers, instances, _ports = scan_chains.read_netlist(args.netlist)
    flops, _inversions, _lockups, start = scan_chains.trace(args.group, args.index, drivers, instances)
    if len(flops) < 3:
        sys.exit(f"break_chain: {args.group}[{args.index}] has {len(flops)} flops from {start}")

    # Middle flop and the scan input of the flop before it
    middle = len(flops) // 2
    victim = flops[middle]
    old_net = instances[victim][1]["SI"]
    new_net = instances[flops[middle - 1]][1]["SI"]

    with open(args.netlist) as handle:
        text = handle.read()
    escaped = re.escape(victim) if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", victim) else re.escape("\\" + victim + " ")
    head = re.search(r"\s" + escaped + r"\s*\(", text)
    if not head:
        sys.exit(f"break_chain: instance {victim} not found")
    end = text.index(";", head.end())
    statement = text[head.end():end]
    pin = re.search(r"\.SI\(\s*" + re.escape(old_net) + r"\s*\)", statement)
    if not pin:
        sys.exit(f"break_chain: {victim} has no .SI({old_net})")
    spacer = " " if new_net.startswith("\\") else ""
    statement = statement[:pin.start()] + f".SI({new_net}{spacer})" + statement[pin.end():]

    with open(args.broken, "w") as handle:
        handle.write(text[:head.end()] + statement + text[end:])
    print(f"break_chain: {args.group}[{args.index}] flop {middle} ({victim}) now takes {new_net}, "
          f"not {old_net}")


if __name__ == "__main__":
    main()
