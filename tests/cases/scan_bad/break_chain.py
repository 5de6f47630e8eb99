#!/usr/bin/env python3
# Broken scan chain netlist

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\S+)\s*\(")
SCAN_INPUT = re.compile(r"\.SCD\((\\\S+ |[^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/scan/6_final/netlist.v")
    parser.add_argument("--members", default="build/scan/6_final/members.txt")
    parser.add_argument("--output", default="build/scan_bad/netlist.v")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=500)
    parser.add_argument("--tie", default="1'b0")
    arguments = parser.parse_args()

    # Find the flop at the chosen place in the traced chain
    print(f"break_chain: reading {arguments.members}")
    target = None
    with open(arguments.members) as members:
        for line in members:
            chain, position, _, name = line.split(maxsplit=3)
            if int(chain) == arguments.chain and int(position) == arguments.position:
                target = name.strip()
                break
    if target is None:
        print(f"break_chain: no flop at position {arguments.position} of chain {arguments.chain}")
        return 1
    print(f"break_chain: chain {arguments.chain}, position {arguments.position}, flop {target}")

    # Copy the netlist, tying the scan input of that flop
    print(f"break_chain: reading {arguments.netlist}")
    with open(arguments.netlist) as text:
        lines = text.readlines()
    inside = False
    replaced = None
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match:
            inside = match.group(2).lstrip("\\") == target
        if inside and replaced is None:
            found = SCAN_INPUT.search(line)
            if found:
                replaced = found.group(1).strip()
                lines[index] = line[:found.start()] + f".SCD({arguments.tie})" + line[found.end():]
        if inside and line.rstrip().endswith(");"):
            inside = False
    if replaced is None:
        print(f"break_chain: no SCD pin found on {target}")
        return 1
    print(f"break_chain: SCD of {target} moved from {replaced} to {arguments.tie}")

    # Write the broken copy
    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output, "w") as output:
        output.writelines(lines)
    print(f"break_chain: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
