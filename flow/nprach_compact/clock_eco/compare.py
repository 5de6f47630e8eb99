#!/usr/bin/env python3
"""Every net but the rerouted ones is as it was

Usage: compare.py START_DEF END_DEF REROUTED_NETS REPORT
"""
import re
import sys


def nets(path):
    text = open(path).read()
    match = re.search(r"\nNETS \d+ ;\n(.*?)\nEND NETS", text, re.S)
    if not match:
        sys.exit(f"clock_eco: FAIL, no NETS section in {path}")
    return {entry.split()[1]: " ".join(entry.split()) for entry in re.findall(r"^\s*- .*?;\s*$", match.group(1), re.S | re.M)}


def main(start_def, end_def, rerouted_file, report_file):
    rerouted = {line.strip() for line in open(rerouted_file) if line.strip()}
    start, end = nets(start_def), nets(end_def)
    differ = sorted(name for name in set(start) | set(end) if start.get(name) != end.get(name))
    unexpected = [name for name in differ if name not in rerouted]
    clocks = [name for name in differ if "+ USE CLOCK" in start.get(name, "")]
    lines = [f"nets: {len(start)} before, {len(end)} after",
             f"rerouted: {len(differ)}, of them clock nets: {len(clocks)}",
             f"differ without being rerouted: {len(unexpected)} {' '.join(unexpected)}"]
    open(report_file, "w").write("\n".join(lines) + "\n")
    for line in lines:
        print(f"clock_eco: {line}")
    if unexpected or set(start) != set(end):
        print("clock_eco: FAIL, other nets changed")
        sys.exit(1)
    print("clock_eco: every other net is as routed")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
