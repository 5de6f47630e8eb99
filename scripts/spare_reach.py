#!/usr/bin/env python3
"""Reach of a spare group: the delay that a metal-only change adds to a path, from the slow Liberty.

A change that uses spares routes from a logic cell to the nearest group, through up to three spare
gates there, and back to a logic cell: two wires of the distance D and three short hops inside the
group. Each long wire is driven by the weakest output a change may have there, a spare NOR2_1 rising
(the slowest arc of the group's gates), into two gate inputs. The wire capacitance is the flow's fitted
Metal3 figure at the slow corner (0.152 fF/um nominal, times the kit's spread of 1.12); wire resistance
is left out (under 0.1 kohm for 200 um of Metal3, against several kohm of drive).
Prints the added delay for each D and the largest D within the budget.

Usage: scripts/spare_reach.py [LIBERTY] [BUDGET_NS]
"""

import os
import re
import sys

import numpy

LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
WIRE_PF_PER_UM = 0.152e-3 * 1.12
INPUT_SLEW_NS = 0.174
INNER_WIRE_UM = 10.0


def cell_text(library, name):
    match = re.search(r'\n\s*cell\s*\(\s*"?' + name + r'"?\s*\)', library)
    if match is None:
        raise SystemExit(f"spare reach: no cell {name}")
    start = match.start()
    end = library.find("\n  cell (", start + 10)
    return library[start:end]


def table(text, kind):
    match = re.search(kind + r'\s*\("?\w+"?\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);\s*values\s*\(([^;]+)\);', text)
    if match is None:
        raise SystemExit(f"spare reach: no {kind} table")
    slews = [float(x) for x in match.group(1).split(",")]
    loads = [float(x) for x in match.group(2).split(",")]
    rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
    return numpy.array(slews), numpy.array(loads), numpy.array(rows)


def lookup(tables, slew, load):
    slews, loads, values = tables
    by_slew = [numpy.interp(load, loads, row) for row in values]
    return float(numpy.interp(slew, slews, by_slew))


def pin_capacitance(text, pin):
    match = re.search(r'pin\s*\("?' + pin + r'"?\)\s*\{[^}]*?capacitance\s*:\s*([\d.]+)', text)
    if match is None:
        raise SystemExit(f"spare reach: no capacitance for pin {pin}")
    return float(match.group(1))


def main():
    liberty = sys.argv[1] if len(sys.argv) > 1 else LIBERTY
    budget = float(sys.argv[2]) if len(sys.argv) > 2 else 1.5
    library = open(liberty).read()
    nor2 = cell_text(library, "sg13g2_nor2_1")
    rise = table(nor2, "cell_rise")
    rise_slew = table(nor2, "rise_transition")
    load_pins = 2 * pin_capacitance(nor2, "A")
    inner = lookup(rise, INPUT_SLEW_NS, INNER_WIRE_UM * WIRE_PF_PER_UM + load_pins)
    print(f"spare reach: {os.path.basename(liberty)}, NOR2_1 rising, input slew {INPUT_SLEW_NS} ns, "
          f"wire {WIRE_PF_PER_UM * 1e3:.3f} fF/um, two input pins {load_pins * 1e3:.1f} fF")
    print(f"spare reach: one hop inside a group ({INNER_WIRE_UM:.0f} um) {inner:.3f} ns")
    print("   D um   wire fF   delay ns   slew ns   added ns (2 wires + 3 hops)")
    largest = None
    for distance in range(50, 401, 25):
        load = distance * WIRE_PF_PER_UM + load_pins
        delay = lookup(rise, INPUT_SLEW_NS, load)
        slew = lookup(rise_slew, INPUT_SLEW_NS, load)
        added = 2 * delay + 3 * inner
        if added <= budget:
            largest = distance
        print(f"  {distance:5d}   {load * 1e3:7.1f}   {delay:8.3f}   {slew:7.3f}   {added:8.3f}")
    if largest is None:
        raise SystemExit(f"spare reach: no distance fits {budget} ns")
    print(f"spare reach: largest distance within {budget} ns: {largest} um")


if __name__ == "__main__":
    main()
