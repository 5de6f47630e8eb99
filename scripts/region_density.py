#!/usr/bin/env python3
"""Cell and wire density by floorplan region of a routed DEF

Usage: scripts/region_density.py CELL_LEF DEF

The regions follow the macro rows: the R1 pin gap, channel A west and east of the corridor, the
corridor through R2, the east bay beside R3, channel B west and east of the corridor (less the
keep-out), and the strip east of the hop banks. Cells leave out fill, decaps and spares, which are
counted apart. Wire use is routed length times the layer's track pitch over the region's area.
"""
import re
import sys

PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}


def fail(message):
    sys.exit(f"region_density: FAIL {message}")


def main(cell_lef, def_file):
    areas = {}
    master = None
    for line in open(cell_lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            areas[master] = float(words[1]) * float(words[3])

    # Die, macros and keep-out
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = {}
    for name, kind, index, x, y in re.findall(r"- ((g_bank|g_hop_bank)\\\[(\d)\\\]\S*) RM_\S+ \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text):
        macros[(kind, int(index))] = (int(x) / units, int(y) / units)
    if len(macros) != 10:
        fail(f"found {len(macros)} of 10 macros in {def_file}")
    keepout = re.search(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not keepout:
        fail(f"no placement blockage in {def_file}")
    keepout_x, keepout_y = int(keepout.group(1)) / units, int(keepout.group(2)) / units
    rows = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\nROW \S+ \S+ (\d+) (\d+)", text)]
    if not rows:
        fail(f"no rows in {def_file}")
    core_x0 = min(x for x, y in rows)
    core_y0 = min(y for x, y in rows)
    core_y1 = max(y for x, y in rows) + 3.78
    core_x1 = die[2] - core_x0

    # Region edges from the macro rows
    r2_y = macros[("g_bank", 3)][1]
    r3_y = macros[("g_bank", 6)][1]
    stream_height = r3_y - r2_y
    r3_top = r3_y + stream_height
    r4_y = macros[("g_hop_bank", 0)][1]
    corridor_x0 = 2 * macros[("g_bank", 1)][0] - macros[("g_bank", 0)][0]
    corridor_x1 = macros[("g_bank", 2)][0]
    north_x0 = 2 * macros[("g_hop_bank", 1)][0] - macros[("g_hop_bank", 0)][0]
    r1_top = core_y0 + stream_height

    def region(x, y):
        if y < r1_top:
            return "gap" if corridor_x0 <= x < corridor_x1 else None
        if y < r2_y:
            return "A west" if x < corridor_x0 else "A east"
        if y < r3_y:
            return "corridor" if corridor_x0 <= x < corridor_x1 else None
        if y < r3_top:
            return "bay" if x >= corridor_x0 else None
        if y < r4_y:
            if x >= keepout_x and y >= keepout_y:
                return None
            return "B west" if x < corridor_x0 else "B east"
        return "north" if north_x0 <= x < keepout_x else None

    region_area = {
        "gap": (corridor_x1 - corridor_x0) * (r1_top - core_y0),
        "A west": (corridor_x0 - core_x0) * (r2_y - r1_top),
        "A east": (core_x1 - corridor_x0) * (r2_y - r1_top),
        "corridor": (corridor_x1 - corridor_x0) * (r3_y - r2_y),
        "bay": (core_x1 - corridor_x0) * (r3_top - r3_y),
        "B west": (corridor_x0 - core_x0) * (r4_y - r3_top),
        "B east": (core_x1 - corridor_x0) * (r4_y - r3_top) - (core_x1 - keepout_x) * max(0.0, r4_y - keepout_y),
        "north": (keepout_x - north_x0) * (core_y1 - r4_y),
    }
    cells = dict.fromkeys(region_area, 0.0)
    decaps = dict.fromkeys(region_area, 0.0)
    spares = dict.fromkeys(region_area, 0.0)
    wires = {(name, layer): 0.0 for name in region_area for layer in PITCH}

    # Cells by region
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for name, cell, x, y in re.findall(r"- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", components):
        if cell.startswith("RM_") or cell.startswith("sg13g2_fill"):
            continue
        if cell not in areas:
            fail(f"no size for {cell}")
        where = region(int(x) / units, int(y) / units)
        if where is None:
            continue
        if cell.startswith("sg13g2_decap"):
            decaps[where] += areas[cell]
        elif name.startswith("spare_g"):
            spares[where] += areas[cell]
        else:
            cells[where] += areas[cell]

    # Routed wire length by region and layer
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    segment = re.compile(r"(?:ROUTED|NEW) (Metal\d) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)")
    for layer, x0, y0, x1, y1 in segment.findall(nets):
        if layer not in PITCH:
            continue
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        where = region((x0 + x1) / 2 / units, (y0 + y1) / 2 / units)
        if where is not None:
            wires[(where, layer)] += (abs(x1 - x0) + abs(y1 - y0)) / units

    print(f"region_density: {def_file}, die {die[2]:.2f} x {die[3]:.2f} um")
    print("%-9s %9s %9s %6s %6s %6s %s" % ("region", "area", "cells", "cell%", "decap%", "spare%",
                                          " ".join("%7s" % (layer + "%") for layer in PITCH)))
    for name, area in region_area.items():
        use = " ".join("%7.1f" % (100 * wires[(name, layer)] * PITCH[layer] / area) for layer in PITCH)
        print("%-9s %9.0f %9.0f %6.1f %6.1f %6.1f %s" % (name, area, cells[name], 100 * cells[name] / area,
                                                         100 * decaps[name] / area, 100 * spares[name] / area, use))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
