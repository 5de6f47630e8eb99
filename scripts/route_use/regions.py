#!/usr/bin/env python3
"""Global-route use by floorplan region, from scripts/route_use/dump.tcl

Use is the router's demand over its capacity after the layer adjustments, per gcell, for the
horizontal layers (Metal3, Metal5) and the vertical ones (Metal2, Metal4). A gcell counts in a region
when it lies whole inside it.
"""
import sys

import numpy


def main(path):
    macros = {}
    cells = []
    for line in open(path):
        words = line.split()
        if words[0] == "core":
            core = [int(value) for value in words[1:]]
        elif words[0] == "macro":
            macros[words[1]] = [int(value) for value in words[2:]]
        elif words[0] == "keepout":
            keepout = [int(value) for value in words[1:]]
        elif words[0] == "gcell":
            cells.append([float(value) for value in words[1:]])
    if len(macros) != 10 or not cells:
        sys.exit(f"route_use: FAIL {path} has {len(macros)} macros and {len(cells)} gcells")

    def box(index, hop=False):
        prefix = "g_hop_bank\\[%d\\]" % index if hop else "g_bank\\[%d\\]" % index
        for name, value in macros.items():
            if name.startswith(prefix):
                return value
        sys.exit(f"route_use: FAIL no macro {prefix}")

    corridor_x0, corridor_x1 = box(1)[2], box(2)[0]
    regions = {
        "A west": (core[0], box(0)[3], corridor_x0, box(3)[1]),
        "A east": (corridor_x0, box(0)[3], core[2], box(3)[1]),
        "corridor": (corridor_x0, box(3)[1], corridor_x1, box(3)[3]),
        "bay": (corridor_x0, box(3)[3], core[2], box(6)[3]),
        "B west": (core[0], box(6)[3], corridor_x0, box(0, True)[1]),
        "B east": (corridor_x0, box(6)[3], keepout[0], box(0, True)[1]),
    }
    data = numpy.array(cells)
    pitch = data[1, 1] - data[0, 1] if data[1, 0] == data[0, 0] else 0
    if pitch <= 0:
        sys.exit("route_use: FAIL cannot read the gcell size")
    x, y = data[:, 0], data[:, 1]
    horizontal = (data[:, 3] + data[:, 5]) / numpy.maximum(data[:, 2] + data[:, 4], 1)
    vertical = (data[:, 7] + data[:, 9]) / numpy.maximum(data[:, 6] + data[:, 8], 1)
    overflow = int(((data[:, 3] > data[:, 2]) | (data[:, 5] > data[:, 4]) | (data[:, 7] > data[:, 6]) | (data[:, 9] > data[:, 8])).sum())
    print(f"route_use: {path}, {len(data)} gcells of {pitch / 1000:.1f} um, {overflow} over capacity on a layer")
    print("%-9s %7s  %8s %8s %6s  %8s %8s %6s" % ("region", "gcells", "H mean", "H p95", "H full", "V mean", "V p95", "V full"))
    for name, (x0, y0, x1, y1) in regions.items():
        inside = (x >= x0) & (x + pitch <= x1) & (y >= y0) & (y + pitch <= y1)
        if not inside.any():
            sys.exit(f"route_use: FAIL no gcell in region {name}")
        h, v = horizontal[inside], vertical[inside]
        print("%-9s %7d  %8.2f %8.2f %6d  %8.2f %8.2f %6d" % (
            name, inside.sum(), h.mean(), numpy.percentile(h, 95), (h >= 1).sum(),
            v.mean(), numpy.percentile(v, 95), (v >= 1).sum()))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
