#!/usr/bin/env python3
# Macro seam clip: cuts the places where two SRAM macros of a layout meet out of its GDS, for the kit's
# rule decks.
#
# Sign-off's drc takes the kit's SRAMs as black boxes, so a rule broken between the drawn shapes of two
# macros that abut or nearly abut is not seen there. This script finds every pair of macro instances in
# the top cell whose outlines come within REACH of each other. Their seam is the box between the two
# outlines (the line where they abut, or the gap between them, along the length that they face each
# other), widened by MARGIN into both macros: the judged box, written to judged.txt. A marker that
# touches it involves the seam; a marker wholly inside one macro is of the kit's own drawing of that
# macro. The script writes one GDS whose top cell holds the layout (every layer, the macros' cells clipped
# with it, keeping the hierarchy) inside each judged box widened by CONTEXT, so that the decks see the
# shapes of both macros and of the top cell around the seam, and the cut edges stay outside the box.
#
# Usage: clip.py LAYOUT.gds OUT_DIR

import sys

import klayout.db as db

# Macros whose outlines are this close have a seam (um)
REACH = 3.0
# The judged box reaches this far into each macro from its edge at the seam (um)
MARGIN = 0.1
# Layout kept around each judged box, so that the decks' rules (spacings up to a few um, and the n-well
# and latch-up rules that look further) see the real neighbourhood, and cut edges stay outside the box
CONTEXT = 5.0
MACRO_PREFIX = "RM_IHPSG13_"


def fail(message):
    print(f"macro_seams: FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: clip.py LAYOUT.gds OUT_DIR")
gds_file, out_dir = sys.argv[1], sys.argv[2]
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"cannot read {gds_file}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds_file} has {len(tops)} top cells, expected one")
top = tops[0]
dbu = layout.dbu

# The macro instances of the top cell and their outlines (the prBoundary, else the cell's extent)
boundary = layout.find_layer(189, 4)
macros = []
for inst in top.each_inst():
    cell = inst.cell
    if not cell.name.startswith(MACRO_PREFIX):
        continue
    if boundary is not None and not cell.bbox_per_layer(boundary).empty():
        box = cell.bbox_per_layer(boundary).transformed(inst.cplx_trans)
    else:
        box = cell.bbox().transformed(inst.cplx_trans)
    macros.append((cell.name, box))
print(f"macro_seams: {gds_file}: top cell {top.name}, {len(macros)} macro instances")
if not macros:
    fail("no macro instance found in the top cell")



def between(a_low, a_high, b_low, b_high):
    """The common interval of two intervals, or the gap between them."""
    if a_low < b_high and b_low < a_high:
        return max(a_low, b_low), min(a_high, b_high)
    return min(a_high, b_high), max(a_low, b_low)


# Seams: pairs of outlines within REACH of each other, and the box between them
reach = int(round(REACH / dbu))
margin = int(round(MARGIN / dbu))
judged = []
for i in range(len(macros)):
    for j in range(i + 1, len(macros)):
        a, b = macros[i][1], macros[j][1]
        near = a.enlarged(reach, reach) & b.enlarged(reach, reach)
        if near.empty() or near.width() <= 0 or near.height() <= 0:
            continue
        x0, x1 = between(a.left, a.right, b.left, b.right)
        y0, y1 = between(a.bottom, a.top, b.bottom, b.top)
        seam = db.Box(x0, y0, x1, y1).enlarged(margin, margin)
        judged.append(seam)
        print(f"macro_seams: seam of {macros[i][0]} at {macros[i][1].to_dtype(dbu)} "
              f"and {macros[j][0]} at {macros[j][1].to_dtype(dbu)}: {seam.to_dtype(dbu)}")
if not judged:
    print("macro_seams: no two macros come within the reach of each other")

# Clip the layout to a window around each seam, keeping its hierarchy, and place the clips in one new top
# cell. Where windows overlap, their shapes coincide there, and the decks merge each layer before they
# measure it.
context = int(round(CONTEXT / dbu))
clip_top = layout.create_cell("MACRO_SEAMS")
for seam in judged:
    clip = layout.clip(top.cell_index(), seam.enlarged(context, context))
    clip_top.insert(db.CellInstArray(clip, db.Trans()))
options = db.SaveLayoutOptions()
options.add_cell(clip_top.cell_index())
layout.write(f"{out_dir}/seams.gds", options)
with open(f"{out_dir}/judged.txt", "w") as handle:
    for box in judged:
        b = box.to_dtype(dbu)
        handle.write(f"{b.left:.3f} {b.bottom:.3f} {b.right:.3f} {b.top:.3f}\n")
print(f"macro_seams: {len(judged)} seams written to {out_dir}/seams.gds")
