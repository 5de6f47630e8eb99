#!/usr/bin/env python3
"""Sites of the final revision's spare cell groups.

Reads a JSON file that the spares step writes from the placed database:
  cells     [[x, y, weight], ...] centres of the placed logic cells, in um
  rows      [[x0, y0, x1, y1], ...] the core's standard-cell rows
  barred    [[x0, y0, x1, y1], ...] keep-out, macro halos and port and capture register regions
  half      [hx, hy] half size of a group's footprint (three rows)
  capacity  the largest weight of logic cells that one group serves
  distance  largest Manhattan distance from a logic cell to the nearest group centre, in um
Writes [[x, y], ...], the group centres, to the output file, and prints what it did.

A group goes only where its three-row footprint lies in the rows and clear of every barred box.
Coverage first: a greedy cover puts groups until every logic cell lies within the distance of one,
densest logic first. Density next: while a group serves (is the nearest group of) more than the
capacity's weight of logic, a new group goes to the centre of its farther cells; cells of the final
drop's change-prone logic weigh more, so groups lie densest there. Last, a cell still beyond the
distance gets a group at the free site nearest it. Every step is deterministic, so runs repeat exactly.
"""

import json
import sys

import numpy


def main(source, target):
    plan = json.load(open(source))
    cells = numpy.array(plan["cells"], dtype=float)
    points = cells[:, :2]
    weights = cells[:, 2]
    hx, hy = plan["half"]
    distance = float(plan["distance"])
    capacity = float(plan["capacity"])

    # Free sites: footprint centres every 2 um along each row that has a row below and above it
    rows = sorted(plan["rows"], key=lambda row: (row[1], row[0]))
    by_y = {}
    for row in rows:
        by_y.setdefault(round(row[1], 3), []).append(row)
    heights = sorted(by_y)
    barred = numpy.array(plan["barred"], dtype=float).reshape(-1, 4)

    def covered(y, x0, x1):
        return any(row[0] <= x0 and x1 <= row[2] for row in by_y.get(round(y, 3), []))

    sites = []
    for index in range(1, len(heights) - 1):
        below, middle, above = heights[index - 1], heights[index], heights[index + 1]
        for row in by_y[middle]:
            x = row[0] + hx
            while x + hx <= row[2]:
                box = (x - hx, below, x + hx, above + (above - middle))
                centre_y = (box[1] + box[3]) / 2
                if covered(below, box[0], box[2]) and covered(above, box[0], box[2]):
                    clear = not numpy.any((barred[:, 0] < box[2]) & (box[0] < barred[:, 2]) &
                                          (barred[:, 1] < box[3]) & (box[1] < barred[:, 3]))
                    if clear:
                        sites.append((x, centre_y))
                x += 2.0
    sites = numpy.array(sites)
    print(f"spare sites: {len(points)} logic cells, total weight {weights.sum():.0f}, {len(sites)} free sites")
    taken = numpy.zeros(len(sites), dtype=bool)

    def take(index):
        clash = numpy.abs(sites - sites[index])
        taken[(clash[:, 0] < 2 * hx + 2) & (clash[:, 1] < 2 * hy + 1)] = True
        return sites[index]

    def snap(point):
        distances = numpy.abs(sites - point).sum(axis=1)
        distances[taken] = numpy.inf
        index = int(numpy.argmin(distances))
        if not numpy.isfinite(distances[index]):
            raise SystemExit("spare sites: no free site left")
        return take(index)

    def reach(groups):
        return numpy.min(numpy.abs(points[:, None, :] - numpy.array(groups)[None, :, :]).sum(axis=2), axis=1)

    def close(groups):
        # Until every cell lies within the distance: a group at the free site nearest the centre of the
        # uncovered cells around the farthest one
        while True:
            distances = reach(groups)
            worst = int(numpy.argmax(distances))
            if distances[worst] <= distance:
                return groups
            around = (distances > distance) & (numpy.abs(points - points[worst]).sum(axis=1) <= distance)
            site = snap(points[around].mean(axis=0))
            if numpy.abs(site - points[worst]).sum() > distance:
                site = snap(points[worst])
                if numpy.abs(site - points[worst]).sum() >= distances[worst]:
                    raise SystemExit(f"spare sites: no free site brings the cell at {points[worst]} within {distance} um")
            groups.append(site)

    # Coverage: groups on the lattice of Manhattan balls (diamonds) of the distance, which tiles the
    # plane, where a diamond holds logic, each at the free site nearest its lattice point; then closed
    # where snapping left cells out, and groups that others make redundant taken off. Of sixteen
    # lattice offsets the one that needs the fewest groups is kept.
    pitch = 20.0
    bins = numpy.unique(numpy.floor(points / pitch).astype(int), axis=0)
    bin_centre = (bins + 0.5) * pitch
    lower = points.min(axis=0)
    upper = points.max(axis=0)
    best = None
    for shift_x in range(4):
        for shift_y in range(4):
            taken[:] = False
            origin = lower + distance * numpy.array([shift_x, shift_y]) / 4.0
            span = int(numpy.ceil((upper - lower).sum() / distance)) + 2
            steps = numpy.arange(-span, span + 1)
            i, j = numpy.meshgrid(steps, steps, indexing="ij")
            lattice = origin + distance * numpy.stack([(i + j).ravel(), (i - j).ravel()], axis=1)
            inside = numpy.all((lattice >= lower - distance) & (lattice <= upper + distance), axis=1)
            lattice = lattice[inside]
            holds = (numpy.abs(lattice[:, None, :] - bin_centre[None, :, :]).sum(axis=2) <= distance + pitch).any(axis=1)
            groups = [snap(centre) for centre in lattice[holds]]
            groups = close(groups)
            # Take off redundant groups, least loaded first
            matrix = numpy.abs(points[:, None, :] - numpy.array(groups)[None, :, :]).sum(axis=2) <= distance
            load = numpy.bincount(numpy.argmin(numpy.abs(points[:, None, :] - numpy.array(groups)[None, :, :]).sum(axis=2), axis=1), minlength=len(groups))
            covering = matrix.sum(axis=1)
            keep = list(range(len(groups)))
            for index in numpy.argsort(load, kind="stable"):
                mine = matrix[:, index]
                if numpy.all(covering[mine] >= 2):
                    covering[mine] -= 1
                    keep.remove(index)
            groups = [groups[k] for k in keep]
            if best is None or len(groups) < len(best[0]):
                best = (groups, (shift_x, shift_y))
    groups, shift = best
    taken[:] = False
    for site in groups:
        take(int(numpy.argmin(numpy.abs(sites - site).sum(axis=1))))
    cover_groups = len(groups)
    print(f"spare sites: lattice offset {shift} needs {cover_groups} groups for coverage")

    # Density: no group serves more than the plan's weight of logic. The group that serves most gets a
    # neighbour at the centre of its farther cells (two-means on the cells it serves).
    while True:
        owner = numpy.argmin(numpy.abs(points[:, None, :] - numpy.array(groups)[None, :, :]).sum(axis=2), axis=1)
        load = numpy.bincount(owner, weights=weights, minlength=len(groups))
        busiest = int(numpy.argmax(load))
        if load[busiest] <= capacity:
            break
        mine = points[owner == busiest]
        mine_weight = weights[owner == busiest]
        near, far = groups[busiest], mine[int(numpy.argmax(numpy.abs(mine - groups[busiest]).sum(axis=1)))]
        for _ in range(10):
            side = numpy.abs(mine - far).sum(axis=1) < numpy.abs(mine - near).sum(axis=1)
            if not side.any():
                break
            far = numpy.average(mine[side], axis=0, weights=mine_weight[side])
        groups.append(snap(far))
    density_groups = len(groups) - cover_groups

    # Close coverage again after the density groups (they only add)
    groups = close(groups)
    distances = reach(groups)
    print(f"spare sites: {cover_groups} groups for coverage, {density_groups} for density, "
          f"{len(groups) - cover_groups - density_groups} to close coverage; largest distance from a logic cell "
          f"to a group centre {distances.max():.1f} um (limit {distance:.0f} um), largest load "
          f"{numpy.bincount(numpy.argmin(numpy.abs(points[:, None, :] - numpy.array(groups)[None, :, :]).sum(axis=2), axis=1), weights=weights).max():.0f} (limit {capacity:.0f})")
    json.dump([[round(float(x), 3), round(float(y), 3)] for x, y in groups], open(target, "w"))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
