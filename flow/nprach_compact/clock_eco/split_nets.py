#!/usr/bin/env python3
"""Nets whose extracted network leaves a pin apart from the rest

Usage: split_nets.py SPEF OUT_NETS

A net's *CONN pins and *RES resistors form a graph. Every net whose pins fall in more than one piece of
it is written to OUT_NETS, one a line, under its name as the DEF gives it.
"""
import re
import sys


def main(spef, target):
    names = {}
    split = []
    nets = 0
    part = None
    mapped = True
    with open(spef) as handle:
        for line in handle:
            if mapped:
                match = re.match(r"^(\*\d+) (\S+)\s*$", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
            if line.startswith("*D_NET"):
                mapped = False
                net = line.split()[1]
                pins = []
                parent = {}
                part = "head"
                nets += 1
                continue
            if line.startswith("*CONN"):
                part = "conn"
                continue
            if line.startswith("*CAP"):
                part = "cap"
                continue
            if line.startswith("*RES"):
                part = "res"
                continue
            if line.startswith("*END"):
                def find(node):
                    while parent.get(node, node) != node:
                        node = parent.get(node, node)
                    return node
                if len(pins) > 1 and len({find(pin) for pin in pins}) > 1:
                    split.append(names.get(net, net))
                part = None
                continue
            if part == "conn":
                words = line.split()
                if len(words) >= 2 and words[0] in ("*I", "*P"):
                    pins.append(words[1])
            elif part == "res":
                words = line.split()
                if len(words) >= 4:
                    a, b = words[1], words[2]
                    root_a, root_b = a, b
                    while parent.get(root_a, root_a) != root_a:
                        root_a = parent[root_a]
                    while parent.get(root_b, root_b) != root_b:
                        root_b = parent[root_b]
                    if root_a != root_b:
                        parent[root_a] = root_b
    if not nets:
        sys.exit(f"split_nets: FAIL no nets in {spef}")
    with open(target, "w") as handle:
        handle.writelines(name.replace("[", "\\[").replace("]", "\\]") + "\n" for name in split)
    print(f"split_nets: {len(split)} of {nets} extracted nets leave a pin apart{': ' + ' '.join(split) if split else ''}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
