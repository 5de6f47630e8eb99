Macro seams
===========

Sign-off's DRC passes every level's layout, but the kit's decks, run on
the places where two SRAMs meet, find NW.b and M2.b markers along
y = 820.79 um in the base outline and, while its floorplan stood row R3
on row R2, y = 779.21 um in the compact derivative's (the top edge of
row R2, where row R3 abuts it). Sign-off
takes the kit's SRAMs as black boxes and does not check the shapes of one
SRAM against those of its neighbour. This record covers the check that
does (``scripts/macro_seams``, ``doc/flow.rst``, Sign-off, Macro seams),
its test layouts, and its runs on the levels' layouts.

Cause
-----

The kit's ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 x 219.77 um) was
read with KLayout in a band 1 um deep along its top edge:

- NWell (31/0): 132 shapes reach the top edge (y = 219.765 or 219.77 um).
- Metal2 (10/0): 1,034 shapes end at y = 219.74 um, 0.03 um inside the
  edge; 906 of them are vertical lines of 0.2 or 0.36 um that run from
  y = 40 to 53 um up to the edge, the bit lines of the array, each its own
  net. Labels near the edge name word lines and address lines.

Row R3 is mirrored (MX) and stands on the top edge of row R2, so the two
SRAMs' top edges meet. Facing Metal2 line ends are then 0.06 um apart
against the 0.21 um of M2.b, and n-well shapes that end 0.005 um short of
the edge leave a 0.01 um notch against the 0.62 um of NW.b. The bit lines
are different nets, so no shape added in the top cell can join them: only
a gap between the rows mends M2.b.

Sign-off's DRC
--------------

``signoff run signoff/nprach.toml --only drc -j 3`` (signoff 1.6d) was run
again on the base revision's layout, ``build/nprach/6_final.gds`` of the
build below, beside two layout runs: drc passed, 3 of 3 items, in
5,734 s, with the notes "black boxes, not checked inside:
RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the
kit's)" and "density was not checked". The seam check finds 2,276 markers
in the same file (Levels, below), so the ``tool:`` row of
``signoff/pending`` stands.

Test layouts
------------

``tests/cases/macro_seams/write.py ROW_GAP HOP_GAP FILE.gds`` places the
kit's SRAMs as banks 3, 4, 6 and 7 and hop banks 0 and 1 stand in the base
outline, with ROW_GAP um between rows R2 and R3 and HOP_GAP um between the
hop banks. The check was run on both layouts with the scripts of this
commit (4 threads, both decks in flat mode, beside two layout runs):

.. list-table::
   :header-rows: 1

   * - Layout
     - Seams
     - ``ihp-sg13g2`` in the seams
     - ``sg13g2_maximal`` in the seams
     - Verdict
     - Time
   * - 0 and 0 (the base outline)
     - 7
     - 2,276: M2.b 2,068 (westernmost at 8.090, 820.790 um), M1.b 201
       (792.160, 1468.550), NW.b 7 (8.070, 820.790)
     - 0
     - FAIL
     - 4 min 19 s
   * - 2.1 and 1.92 (the compact derivative)
     - 7
     - 0
     - 0
     - PASS
     - 4 min 5 s

Outside the judged boxes the decks find 6,010 and 6,654 markers on both
layouts, of rules such as Gat.a, V1.a, CntB.h1 and pSD.c on the clip's cut
edges, and eight ``metal1_pin_Offgrid`` markers 1.47 to 2.07 um inside the
hop banks' facing edges: the kit's 512x64 SRAM holds 256 Metal1 pin shapes
(8/2) off the 5 nm grid in its cell ``RM_IHPSG13_1P_BLDRV``, read from the
kit's GDS. None of these touches a judged box.

The main deck in KLayout's deep mode had run 30 minutes on a first clip,
which flattened the SRAMs into the window, and 9 minutes on the
hierarchical clip without finishing its angle rules; in flat mode it took
44 seconds on 2 threads. The check runs both decks in flat mode.

Levels
------

The base revision's and the final revision's layouts were built on this
machine from commit 1db5f2f's flow, which the check's commit leaves
unchanged for both. The compact derivative's was built with its floorplan
script standing R3 2.1 um above R2 and the hop banks still side by side,
the step before the hop bank gap; that layout is not the flow of any
commit. Metal-only change 1's layout and the compact derivative's with
both gaps were built on this machine from commit 700efc8's flow, side by
side, the change from its clock stage (3 h 22 min to its GDS) and the
compact derivative from placement (3 h 7 min), and each was checked as
its GDS was written (3 min 7 s and 3 min 11 s).

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - ``ihp-sg13g2`` in the seams
     - ``sg13g2_maximal`` in the seams
     - Verdict
   * - base revision
     - ``build/nprach/6_final.gds`` (8 seams)
     - 2,276: M2.b 2,068 (westernmost at 8.090, 820.790 um), M1.b 201
       (792.160, 1468.550), NW.b 7 (8.070, 820.790)
     - 0
     - FAIL
   * - final revision
     - ``build/nprach_final/6_final.gds`` (8 seams)
     - 2,276, the base revision's rule for rule and count for count
     - 0
     - FAIL
   * - compact derivative, R3 2.1 um above R2, hop banks abutting
     - ``6_final.gds`` of that run (8 seams)
     - 201: M1.b 201 (westernmost at 792.160, 1381.610 um), between the
       hop banks
     - 0
     - FAIL
   * - metal-only change 1
     - ``build/nprach_final_eco1/6_final.gds`` (8 seams)
     - 2,276, the base revision's rule for rule and count for count
     - 0
     - FAIL
   * - compact derivative, R3 2.1 um above R2, hop bank 1 1.92 um east
       of hop bank 0
     - ``build/nprach_compact/6_final.gds`` of commit 700efc8's flow
       (8 seams: the gaps of 2.1 and 1.92 um count as seams, being under
       3 um)
     - 0 (6,234 outside the seams, not judged)
     - 0 (7,185 outside the seams, not judged)
     - PASS

The markers of the base and final revisions are those of the test layout
at 0 and 0, rule for rule and count for count, so the block's own shapes
add none in the seams. On the compact layout the 2.1 um gap left no
marker between rows R2 and R3, with the block's routing and rows around
it, and the hop banks' seam kept the 201 M1.b markers of the abutting
512x64 SRAMs, which led to the hop bank gap of 1.92 um. The check took
4 min 56 s on the base revision's layout, 4 min 1 s on the final
revision's and 5 min 13 s on the compact one.

Compact placement with both gaps
--------------------------------

The compact derivative's floorplan and placement stages of the committed
flow (R3 2.1 um above R2, hop bank 1 1.92 um east of hop bank 0) were run
into a separate build folder. The floorplan stage cut 1,185,403 row sites
(1,185,607 with the R3 gap alone) and connected every supply pin. At
placement the worst slack is -0.215 ns and the total -0.367 ns (placement
estimate, slow corner; -0.384 and -27.886 ns for the placement with the R3
gap alone). The floorplan check passes on that placed database, and
``signoff run --early`` passes its four checks (constrained, exceptions,
sdc; placement not applicable).

Compact layout with both gaps
-----------------------------

The level's layout with both gaps was then built in the development
build from commit 700efc8's flow (Levels, above). Worst setup slack at
the slow corner by stage (flow figures): -0.215 ns at placement, 0 after
the clock tree, -0.002 ns at global route, -0.139 ns after detailed
routing, and -0.199 ns (total -0.364 ns) on the extracted final layout.
The macro seam check passed on its GDS (Levels). Sign-off
(``make DESIGN=nprach_compact level-signoff``, 8 cores) failed two items
before the run was stopped after about 20 minutes:

- slack: setup/func/slow, -0.19893 ns,
  ``g_bank[1].u_bank.addend_q[1]`` to
  ``g_bank[1].u_bank.u_sram.write_data[0]``; 3 of 17,572 endpoints miss,
  by 0.3638 ns in all. The last gate of each, an ``sg13g2_a22oi_1``,
  drives about 380 um of wire (0.074 pF, 0.986 ns of slew at the slow
  corner) from x = 1021 um to the register at x = 706 um;
- clocks: slew at the typical corner, 161.17 ps against 150 ps at
  ``u_sample_input.last_quarter[7]``'s clock pin, 1 of 8,454 pins; the
  pin is 380 um from the ``sg13g2_buf_8`` that drives it and one other
  register (0.20 pF of wire, 226.39 ps at the slow corner).

The groups that had ended passed, LVS (11 of 11) and power among them.
The level's final stage now runs a timing ECO ahead of its fill
(``doc/flow.rst``, Compact derivative, Timing ECO). On this layout it
gave ``last_quarter[7]``'s clock pin an ``sg13g2_buf_8`` of its own at
(1349.76, 595.53) um, and the write-data registers 0 to 4 of bank 1
(-0.199 to +0.088 ns, 0.72 to 0.99 ns of slew) an ``sg13g2_buf_4`` each
beside their drivers; it left ``g_lane[1].u_lane.real_high[17]``
(+0.093 ns, 0.354 ns of slew). It rerouted 12 nets with no router
violation and no antenna violation left. The final stage's extraction
then read a worst setup slack of +0.093 ns (slow corner) and no negative
slack. The macro seam
check passed on the new GDS as before (0 and 0 in the seams, 6,234 and
7,185 outside, 3 min 7 s).

Sign-off of the layout with the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make DESIGN=nprach_compact level-signoff SIGNOFF_JOBS=10`` on that
layout (flow of commit e3bd789; about 70 minutes, the sign-off
command's drc 3,175 s of them)::

   SIGNOFF PASS nprach_compact: 30 passed; not applicable: rebuilt, levels, faults, record

slack 42 of 42 (setup +0.092644 ns at the slow corner,
``g_lane[1].u_lane.sine_high[5]`` into ``real_high[17]``; hold
+0.030365 ns at the fast corner in shift mode), clocks 16 of 16
(clock-pin slew 109.49 ps at the typical corner, ``clk`` port skew
0.25976 ns at the slow corner), LVS 11 of 11 (184,203 instances), drc 3
of 3 with the SRAMs as black boxes, IR drop 0.069% VDD and 0.087% VSS,
power 64.292 mW. Every project check of ``level-signoff`` passed: scan
shift through all eight chains, the four-state reset check, the case
matrix (72 of 72 runs, 609 words), the model's cases (900 words), the
delay check and band edge cases (15 of 15 runs), the floorplan check
(utilization 55.05%, 55.97% with spares), the TopMetal2 check, the macro
seam check (0 and 0 in the seams, 3 min 7 s) and the comparison with the
final revision's layout. ``runs/signoff.csv`` holds the run's recorded
figures and ``runs/compact_6_final.png`` its layout picture.
