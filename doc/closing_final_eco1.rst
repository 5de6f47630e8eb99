Closing note, metal-only change 1
=================================

Metal-only change 1 (level nprach_final_eco1) is the final revision's first
late change, made in Metal1 to Metal5 and their vias on the final
revision's released routed database, so that the final revision's tapeout
takes every layer below Metal1 as released in 1.3. An OFFSET_LIMIT of 0
copied at an occasion's strobe now turns the correction off, so that the
occasion runs exactly as with OFFSET_ENABLE clear and keeps the base
revision's timing advance, and the ID register reads 0x4E500003
(``doc/plan.rst``, Metal-only change 1). Nothing else changes.

Sign-off
--------

The release run, a ``make signoff`` of commit 3e456aa from a clean checkout
with an empty build folder, built the change from the final revision's
routed database of the same build, which equals release 1.3's, and signed
off all three levels in the one run (``runs/release_1_4_run.rst``, Fourth
run)::

   SIGNOFF PASS nprach_final_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Every project check of the level passed in it: scan shift through all
eight chains, the four-state reset check with ID 0x4E500003, the case
matrix (72 runs, 609 report words, 24 limit-0 runs equal to the disabled
runs in the same cycles), the floorplan check, the TopMetal2 check, the
mask comparison and the comparison with the base on the final layout. An
earlier clean run of 444ff38 built the same layout, but its sign-off
command was killed by the out-of-memory killer and passed only when run
again by hand on that build; commit 3e456aa runs the three sign-off
commands on 5 cores each.
``frozen`` found the base layers, pins, pin order and outline unchanged,
the goals hold ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0, ``nets_rerouted`` is 30, ``equiv`` proved the layout
against the resynthesized netlist and ``rtl`` against the changed RTL.
Power is 65.163 mW and 322,244 nJ on the workload run, as for the final
revision.

The change uses ten spares of the two complete groups nearest the changed
loads, with no cell added, removed, resized or moved:

.. list-table::
   :header-rows: 1

   * - Group
     - Spares used
     - Function
   * - 76, beside ``occ_offset_enable``
     - NOR2 x2, NAND2 x2, MUX2, AOI21, INV x2
     - OFFSET_ENABLE and a nonzero OFFSET_LIMIT into ``occ_offset_enable``
   * - 49, beside the ring node's read-data select
     - NOR2, MUX2
     - read bit 0 also at address 0, for the ID's bit 0

Its 27 routed nets (the changed nets, the spares' tie nets and two released
neighbours) were routed on Metal1 to Metal4 with every other net held, and
no clock net differs from the release. The stage's comparison of the nets
and sign-off's ``frozen`` and ``equiv`` items are the evidence that nothing
else moved and that the layout does what the changed RTL says.

Smallest margins
----------------

The change leaves the final revision's margins as they were: setup
+0.096 ns, hold +0.033 ns, ``clk`` port skew 0.416 ns against 0.5 ns,
clock-pin slew 133 ps against 150 ps. The changed paths have 6.0 ns of setup
slack at the slow corner and 0.29 ns of hold slack at the fast corner
(``reports/6_final_spare_paths.txt``).

Open
----

- The change keeps the final revision's macro placement, and with it the
  SRAM seams that break the kit's NW.b, M2.b and M1.b rules in the base
  and final revisions: the macro seam check finds the same 2,276
  markers on its layout (``runs/macro_seams.rst``).
- 83 complete groups remain; the area around the used group 49 is now
  farther than 200 um from a complete group (README, What is open).
- Clock wires cover the output pins of some spares on Metal2, so those
  cells cannot be used without moving a clock.
- The final revision's own release 1.3 GDS keeps the 250.8 antenna ratio
  on bank 4's ``A_ADDR[6]`` under the stricter deck; only this change's
  layout carries the jumper, and the deck finds no marker on the whole of
  its GDS as released.
