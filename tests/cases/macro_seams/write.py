#!/usr/bin/env python3
# Test layouts for the macro seam check (scripts/macro_seams): the kit's SRAMs as the base revision's
# floorplan places stream banks 3, 4, 6 and 7 (512x32 two-port, rows R2 and R3 of columns 0 and 1: banks 3
# and 4 R0, banks 6 and 7 mirrored above them, back to back) and hop banks 0 and 1 (512x64 single-port,
# row R4, side by side), with ROW_GAP um between rows R2 and R3 and HOP_GAP um between the hop banks. At
# 0 and 0 the macros stand as in the base revision's outline, which the check must fail; at the compact
# derivative's 2.1 and 1.92 it must pass. Written into the build folder from the kit's GDS at run time.
#
# Usage: write.py ROW_GAP HOP_GAP OUT.gds

import os
import sys

import klayout.db as db

STREAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
HOP = "RM_IHPSG13_1P_512x64_c2_bm_bist"
if len(sys.argv) != 4:
    sys.exit("usage: write.py ROW_GAP HOP_GAP OUT.gds")
row_gap, hop_gap, out_file = float(sys.argv[1]), float(sys.argv[2]), sys.argv[3]
layout = db.Layout()
for master in (STREAM, HOP):
    layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/gds", master + ".gds"))
stream, hop = layout.cell(STREAM), layout.cell(HOP)
top = layout.create_cell("SEAM_CASE")

# Base outline: core from (7.68, 7.56) to (2628.48, 1614.06) um
x0 = 7.68
stream_width, stream_height = 685.49, 219.77
hop_width, hop_height = 784.48, 191.34
y_r2 = 601.02
y_r3 = y_r2 + stream_height + row_gap
y_r4 = 1614.06 - hop_height
for column in (0, 1):
    x = x0 + column * stream_width
    top.insert(db.DCellInstArray(stream.cell_index(), db.DTrans(db.DTrans.R0, db.DVector(x, y_r2))))
    top.insert(db.DCellInstArray(stream.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(x, y_r3 + stream_height))))
for bank in (0, 1):
    x = x0 + bank * (hop_width + hop_gap)
    top.insert(db.DCellInstArray(hop.cell_index(), db.DTrans(db.DTrans.R0, db.DVector(x, y_r4))))
layout.write(out_file)
print(f"macro_seams case: {out_file}: rows R2 and R3 {row_gap} um apart, hop banks {hop_gap} um apart")
