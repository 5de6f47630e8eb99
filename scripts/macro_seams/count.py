#!/usr/bin/env python3
# Macro seam markers: reads the kit decks' marker databases of the seam clip and counts, rule by rule, the
# markers that touch a judged seam box. Markers wholly outside every judged box lie on the clip's cut edges
# or inside one macro's own drawing, and are counted apart. Any marker in a judged box fails the check, as
# does an unreadable database or a marker of a kind this script does not read.
#
# Usage: count.py JUDGED.txt REPORT.lyrdb [REPORT.lyrdb ...]

import sys

import klayout.db as db
import klayout.rdb as rdb


def fail(message):
    print(f"macro_seams: FAIL {message}")
    sys.exit(1)


if len(sys.argv) < 3:
    fail("usage: count.py JUDGED.txt REPORT.lyrdb [REPORT.lyrdb ...]")
judged = []
with open(sys.argv[1]) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 4:
            fail(f"unparsed line in {sys.argv[1]}: {line.strip()}")
        judged.append(db.DBox(*[float(field) for field in fields]))


def value_box(value):
    if value.is_box():
        return value.box()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_path():
        return value.path().bbox()
    if value.is_text():
        return value.text().bbox()
    return None


failed = 0
for report_file in sys.argv[2:]:
    report = rdb.ReportDatabase("")
    try:
        report.load(report_file)
    except Exception as error:
        fail(f"cannot read {report_file}: {error}")
    inside = {}
    outside = {}
    first = {}
    for item in report.each_item():
        category = report.category_by_id(item.category_id()).name()
        boxes = []
        for value in item.each_value():
            box = value_box(value)
            if box is None:
                fail(f"{report_file}: a marker of rule {category} holds a value of a kind not read here")
            boxes.append(box)
        if not boxes:
            fail(f"{report_file}: a marker of rule {category} holds no shape")
        touches = any(box.overlaps(seam) or box.touches(seam) for box in boxes for seam in judged)
        counter = inside if touches else outside
        counter[category] = counter.get(category, 0) + 1
        if touches:
            point = boxes[0].center()
            if category not in first or (point.x, point.y) < (first[category].x, first[category].y):
                first[category] = point
    name = report_file.rsplit("/", 1)[-1]
    print(f"macro_seams: {name}: {sum(inside.values())} markers in the seams, "
          f"{sum(outside.values())} outside them (not judged)")
    for category in sorted(inside):
        point = first[category]
        print(f"macro_seams: {name}: {category}: {inside[category]} markers in the seams, "
              f"westernmost at ({point.x:.3f}, {point.y:.3f}) um")
    for category in sorted(outside):
        print(f"macro_seams: {name}: {category}: {outside[category]} markers outside the seams")
    failed += sum(inside.values())
if failed:
    print(f"macro_seams: FAIL {failed} markers of the kit's decks in the macro seams")
    sys.exit(1)
print("macro_seams: PASS no marker of the kit's decks in the macro seams")
