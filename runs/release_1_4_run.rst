Release 1.4 runs
================

Release 1.4 adds metal-only change 1 (level ``nprach_final_eco1``) to the
base and final revisions, which stay as released in 1.3. Two clean-checkout
runs of ``make signoff`` decided it, each from an empty build folder: the
base and the final revision side by side, then the final revision's
sign-off and the change's stage and sign-off beside the base's.

- The third run, of commit 444ff38 (Result below), built all three levels,
  but the out-of-memory killer stopped two of its three sign-off commands.
- The fourth run, of commit 3e456aa (Fourth run below), which runs each
  level's sign-off command on 5 cores instead of 8, gave SIGNOFF PASS on
  all three levels in the one run. It is the release run.

The development of the change and the misses that stopped the first two
clean runs (56e3672, 0595a59) are in ``runs/eco1_run.rst``.

Fourth run
----------

A clean checkout of commit 3e456aa beside the lock folder, with an empty
build folder, ``make signoff`` with nothing else on the machine except a
stricter-deck run during its first half hour (below). Commit 3e456aa
differs from 444ff38 only in documents and in the ``make signoff`` target's
sign-off command, which runs on ``SIGNOFF_JOBS`` = 5 cores instead of 8, so
that the three levels side by side use the machine's 15 cores; no flow
stage or check changed. It took 3 h 38 min (``real 218m26.590s``) and
ended::

   SIGNOFF PASS nprach: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: nprach: all checks passed
   SIGNOFF PASS nprach_final: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: nprach_final: all checks passed
   SIGNOFF PASS nprach_final_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: nprach_final_eco1: all checks passed
   signoff: comparison of the two revisions at 3_place
   signoff: comparison of the two revisions at 6_final
   signoff: comparison of the base and the metal-only change at 6_final
   signoff: all three levels passed

``lock`` ran and passed on all three levels (the checkout had the lock
folder beside it). A sampler of the machine's memory every 20 s found at
least 7.7 GB of the 47 GB available throughout; the least was at 12:06,
with the three sign-off commands running side by side.

What the run built, compared with earlier runs by content:

- Base and final revision: synthesis netlists, the five stage summaries
  (placement, clock tree, global route, detailed route, final) and the
  final DEFs are byte for byte those of release 1.3's third run (commit
  5a80519) and of the third run below.
- Metal-only change: the resynthesized netlist, the final DEF and
  ``6_final.odb`` are byte for byte those of the third run. Its GDS equals
  the third run's record for record apart from the dates in its 380
  library and structure headers (a record comparison that blanks the GDS
  date fields); the GDS of every level carries the date it was written.
- ``runs/signoff.csv``: the three sign-off commands' ``--record`` wrote
  every row of all three levels equal to the committed file, so the file is
  unchanged.

Own checks, all passed in the run:

- scan shift through all eight chains: 34 passed on each level (22 chain
  items of the tracer on each);
- four-state reset check: 5 passed on each level, ID 0x4E500003 on the
  change;
- case matrix of the final revision: 66 of 66 runs, 492 report words equal
  to the model's; of the change: 72 of 72 runs, 609 report words, 24 runs
  at OFFSET_LIMIT 0 equal to the disabled runs in the same cycles;
- floorplan check: base 49.9% utilization; final revision 85 complete
  groups, every logic cell within 185.4 um of one; change: 10 spares used
  in groups 76 and 49, 83 complete groups, largest distance 261.2 um
  (``_102811_``), 575 logic cells beyond 200 um in the box (1975.0, 825.9)
  to (2163.8, 1022.5) um, reported and not held;
- TopMetal2 check: no shape on TopMetal2 on each level;
- the change's net comparison: 10 nets added, 1 removed (``_041606_``), 19
  rerouted, 0 of 3,441 clock nets differ, 0 other nets differ;
- mask comparison of the change against the final revision's GDS of the
  run: the same nine layers and areas as in the third run (Metal1 to
  Metal5, Via1 to Via4; Via4 and Metal5 only at x = 1062.7 um, the antenna
  jumper), no layer below Metal1;
- comparisons of the base with the final revision at placement and on the
  final layout, and with the change on the final layout: die, core, rows,
  10 macros, 175 pin shapes and 60,776 strap shapes the same.

Third run: result
-----------------

This and the sections below, up to Release, describe the third run, a
clean checkout of commit 444ff38 without the lock folder beside it. The
fourth run built the same layouts (Fourth run above).

The run took 2 h 42 min (``real 162m23.950s``) and ended::

   SIGNOFF PASS nprach: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff: nprach: all checks passed
   signoff: nprach_final: some checks failed
   signoff: nprach_final_eco1: some checks failed
   signoff: some checks failed

The kernel's out-of-memory killer stopped the sign-off command of the final
revision and of the metal-only change within two minutes of each other,
while the three levels' DRC ran, each sign-off on up to 8 jobs::

   Out of memory: Killed process 16766 (python3) ... anon-rss:7780808kB
   Out of memory: Killed process 13211 (python3) ... anon-rss:7037528kB

Besides the three sign-offs, a full run of the stricter antenna deck on the
change's GDS (about 5.5 GB) and two OpenROAD timing sessions had been
started on the machine by hand, so the run had less than its 47 GB. The
items that had finished by then had passed on both levels. Every project
check of the two levels ran to the end in the same ``make signoff`` and
passed. The DRC processes that the killed commands left were stopped, and
the sign-off command was then run again on the same build for the two
levels, with 4 jobs each and nothing else beside them:

::

   SIGNOFF PASS nprach_final: 29 passed; not applicable: lock, rebuilt, levels, faults, record      (83 min)
   SIGNOFF PASS nprach_final_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record (89 min)

So the base passed in the ``make signoff`` itself, and the final revision
and the metal-only change passed on its build with the sign-off command
run again by hand; no single ``make signoff`` gave all three. ``lock`` is
not applicable in a checkout that has no lock folder beside it; it passes
in the project's own checkout (``signoff run --release`` below).

Base and final revisions
------------------------

Both came out as released in 1.3. Their synthesis netlists, their five stage
summaries (placement, clock tree, global route, detailed route and final)
and their final DEFs are byte for byte those of release 1.3's third run
(commit 5a80519). Their rows of ``runs/signoff.csv`` are left as they were.
Own checks of the final revision: scan shift 34 passed on all eight chains,
four-state reset 5 passed, case matrix 66 of 66 runs and 492 report words,
floorplan check (85 complete groups, every logic cell within 185.4 um),
TopMetal2. The comparisons of the base with the final revision at placement
and on the final layout passed (die, core, rows, 10 macros, 175 pin lines,
60,776 strap lines).

Metal-only change 1
-------------------

The stage started from the final revision's ``6_final.odb`` and
``6_final.def`` of this run, which equal release 1.3's. It used 10 spares and
routed 28 nets with every other net held (5 router iterations, 0
violations, 0 antenna violations) and wrote a DEF equal to the development
build's. Its net comparison::

   compare: nets added: 10
   compare: nets removed: 1 _041606_
   compare: nets rerouted: 19
   compare: clock nets: 3441, of which differ: 0
   compare: nets that differ without being changed: 0
   compare: PASS, every other net is as released

Own checks: scan shift 34 passed (no spare flop is used, so the chains are
the final revision's), four-state reset 5 passed with ID 0x4E500003, case
matrix 72 of 72 runs and 609 report words with 24 limit-0 runs equal to the
disabled runs in the same cycles, floorplan check, TopMetal2, the mask
comparison, and the comparison with the base on the final layout. The
floorplan check reported::

   check: spares: 10 cells used in 2 groups, which are no longer complete; 83 complete groups remain
   check: spares: largest distance from a logic cell to a remaining complete group 261.2 um against
          the plan's 200.0 um, not held on a metal-only change: farthest _102811_ at (2039.3, 905.3) um,
          84.5 um from g_bank\[5\].u_bank.u_sram.u_macro
   check: spares: 575 of 74743 logic cells lie beyond 200.0 um, within (1975.0, 825.9) to
          (2163.8, 1022.5) um; their nearest group before the change: spare_g049 (575)

Masks (``reports/6_final_masks.txt``, 225 s)::

   differs  8/0 Metal1.drawing   0.178 um2 in 8 polygons
   differs 10/0 Metal2.drawing 157.537 um2 in 182 polygons
   differs 19/0 Via1.drawing     1.172 um2 in 43 polygons
   differs 29/0 Via2.drawing     6.547 um2 in 183 polygons
   differs 30/0 Metal3.drawing 486.969 um2 in 97 polygons
   differs 49/0 Via3.drawing     1.155 um2 in 32 polygons
   differs 50/0 Metal4.drawing  61.787 um2 in 20 polygons
   differs 66/0 Via4.drawing     0.072 um2 in 2 polygons
   differs 67/0 Metal5.drawing   0.394 um2 in 1 polygons
   masks: PASS no layer below Metal1 differs (9 metal layers differ)

Via4 and Metal5 differ only at x = 1062.7 um, the antenna jumper.

Changed paths
~~~~~~~~~~~~~

From ``reports/6_final_spare_paths.txt`` (extracted, slow corner for setup
and fast for hold) and ``reports/6_2_routes.txt``:

.. list-table::
   :header-rows: 1

   * - Path
     - Spares
     - Setup, slow
     - Hold, fast
     - Wire from the spares to the load
   * - ``cfg_offset_limit`` and ``cfg_offset_enable`` into
       ``occ_offset_enable``
     - group 76: NOR2, NOR2, MUX2, NAND2, NAND2, AOI21, INV, INV
     - +5.985 ns
     - +0.276 ns
     - 57.7 um; the inputs come from the hold delay cells over nets of
       268 to 293 um
   * - read bit 0 into ``reg_write_data[8]`` (``ring_clk``)
     - group 49: NOR2, MUX2
     - +35.758 ns
     - +0.429 ns
     - 134.6 um; inputs over nets of 122 to 243 um

The spare plan derived 1.49 ns at the slow corner for three spare gates and
two 200 um wires (``doc/flow.rst``, Spare cells). Measured once on this
layout against the final revision's, with the same extracted parasitics
and constraints: the ring path from ``reg_address[6]`` arrives at
``reg_write_data[8]`` 0.586 ns later (4.751 to 5.337 ns) through its two
spare gates and 122 and 135 um of new wire; ``cfg_offset_enable`` arrives at
``occ_offset_enable`` 0.451 ns later (6.296 to 6.747 ns) through three spare
gates; and the slowest limit bit arrives there at 6.986 ns, 1.03 ns after
the same bit reaches its own occasion copy in the final revision
(5.957 ns), through five spare gates behind a 293 um input net.

Stricter antenna deck
~~~~~~~~~~~~~~~~~~~~~

The stricter copy of the kit's antenna deck (the sign-off command's notes,
ihp-sg13g2) was run on a clip of 490 x 285 um around stream bank 4's
``A_ADDR[6]`` (x 1010 to 1500 um, y 415 to 700 um) of this run's GDS of each
level, about a minute each:

.. list-table::
   :header-rows: 1

   * - GDS
     - Markers on bank 4's ``A_ADDR[6]``
     - Other markers in the clip
   * - final revision (equal to release 1.3)
     - 8, cumulative ratio 250.84
     - 408
   * - metal-only change 1
     - none
     - the same 408, on nets that the clip cuts off from their drivers

The full deck over the whole chip took 33 minutes on the development
build of the change, whose jumper left only via pads on Metal4 under the
pin, and found no marker at all (``runs/eco1_run.rst``). A full run on this
run's GDS was started beside the sign-offs and stopped when memory ran out
(Third run: result above). It was run again on the same GDS (the metal-only change's
``6_final.gds`` of this run, the jumper as released) at the start of the
fourth run below, on 2 threads with nothing but that run's synthesis and
placement beside it: 26 min 36 s, and the report holds no marker in any of
its 31 categories, where the same deck found 8 on the final revision's
release 1.3 GDS. The fourth run's GDS of the change equals this one record
for record apart from the dates in its 380 library and structure headers
(Fourth run).


Release
-------

``signoff run --release`` ran on the fourth run's build in the project's
own checkout, with the working tree at commit 316791c (the fourth run's
records on 3e456aa; edits to the README and the closing notes were not yet
committed), on the three levels side by side with 5 jobs each, in 29 to
54 minutes:

::

   SIGNOFF PASS nprach: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nprach_final: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nprach_final_eco1: 31 passed; not applicable: rebuilt, levels, faults

``lock`` and ``record`` passed on all three levels.

CI
--

``bash .ci/run`` in a fresh clone of commit 3e456aa with an empty HOME
passed 21 of 21 steps in 1,526 s, at a lowered priority beside the fourth
run's last sign-off command and then the three release sign-offs.

Release 1.4 was first declared at commit 1c6675c on the third run's build.
``signoff run --release`` ran on that build in the project's own checkout,
with the working tree at commit 1c6675c, on the three levels side by side
with 5 jobs each:

::

   SIGNOFF PASS nprach: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nprach_final: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS nprach_final_eco1: 31 passed; not applicable: rebuilt, levels, faults
