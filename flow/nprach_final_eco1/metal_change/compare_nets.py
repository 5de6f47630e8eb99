#!/usr/bin/env python3
"""Compare the nets of the metal-only change with the released layout.

Usage: compare_nets.py START_DEF CHANGE_DEF CHANGED_NETS REMOVED_NETS REPORT [NET ...]

Every net of CHANGE_DEF must equal its entry in START_DEF, pins and wires alike, except the nets
listed in CHANGED_NETS, the nets given on the command line (rerouted on purpose), the nets that
the change adds and those whose every load it moved (REMOVED_NETS, one a line, may be empty).
Any other difference fails, and so does any clock net that differs at all.
"""

import re
import sys


def nets(path):
    text = open(path).read()
    match = re.search(r"\nNETS \d+ ;\n(.*?)\nEND NETS", text, re.S)
    if not match:
        raise SystemExit(f"compare: FAIL, no NETS section in {path}")
    entries = {}
    for entry in re.findall(r"^\s*- .*?;\s*$", match.group(1), re.S | re.M):
        words = entry.split()
        entries[words[1]] = " ".join(words)
    return entries


def main():
    start_def, change_def, changed_file, removed_file, report_file = sys.argv[1:6]
    allowed = {line.strip() for line in open(changed_file) if line.strip()} | set(sys.argv[6:])
    opened = {line.strip() for line in open(removed_file) if line.strip()}
    print(f"compare: reading {start_def} and {change_def}")
    start = nets(start_def)
    change = nets(change_def)

    added = sorted(set(change) - set(start))
    removed = sorted(set(start) - set(change))
    differ = sorted(name for name in set(start) & set(change) if start[name] != change[name])
    clocks = sorted(name for name in differ if "+ USE CLOCK" in start[name] or "+ USE CLOCK" in change[name])
    unexpected = sorted(name for name in differ if name not in allowed)
    clock_count = sum(1 for entry in start.values() if "+ USE CLOCK" in entry)

    lines = [
        f"nets in the release: {len(start)}",
        f"nets in the change: {len(change)}",
        f"nets added: {len(added)} {' '.join(added)}",
        f"nets removed: {len(removed)} {' '.join(removed)}",
        f"nets rerouted: {len(differ)} {' '.join(differ)}",
        f"clock nets: {clock_count}, of which differ: {len(clocks)} {' '.join(clocks)}",
        f"nets that differ without being changed: {len(unexpected)} {' '.join(unexpected)}",
    ]
    with open(report_file, "w") as file:
        file.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"compare: {line}")

    failed = bool(set(removed) - opened or clocks or unexpected or any(name not in allowed for name in added))
    print("compare: FAIL" if failed else "compare: PASS, every other net is as released")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
