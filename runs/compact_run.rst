Compact derivative runs
=======================

The compact derivative (level ``nprach_compact``) was developed on a copy of
the release 1.4 build of commit 3e456aa, whose final revision's routed
database gives the pin order and the region figures of ``doc/flow.rst``
(Compact derivative). Every stage ran with ``make DESIGN=nprach_compact``
on 8 threads. The synthesized netlist came out byte-equal to the metal-only
change's (``cmp`` of the two ``1_synth.v``, 36 s).

First run: placement density 0.60
----------------------------------

The floorplan placed the ten macros with a corridor of 526.41 um and
channels of 332.11 and 336.80 um, and the pins in the final revision's
order::

   floorplan: placed 10 macros, corridor 526.41 um
   pins: 47 west pins from 232.68 to 554.82 um in the final revision's order
   pins: 35 east pins from 784.98 to 1000.44 um in the final revision's order
   pins: 24 south pins from 1386.24 to 1904.16 um in the final revision's order
   floorplan: channel A 332.11 um, channel B 336.80 um

Placement put 77 spare groups (1,309 cells) with every logic cell within
185.4 um of one, at 48.28% utilization spares aside (49.20% with them).
The floorplan check and the derivative comparison against the final
revision passed on the placed database, and so did ``signoff run --early``
(4 passed).

The global-route stage stopped twice in its last setup repair, after the
antenna repair, at the same place in channel B (about 865 to 893 um east,
1072 to 1101 um north). With the clock nets on Metal3 to Metal5 during the
repairs, the incremental router's usage of an edge wrapped below zero::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (119, 149) usage=65429 limit=3400

With the clock nets on Metal2 to Metal5 during the repairs and on their own
layers only in the last route from scratch, the same repair ended in::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

with gcells of that place at 65 tracks used of 22. The first global route
had needed 13 extra iterations to clear its overflow, and the repairs
started from -3.231 ns (a clock gate's enable, ``_103004_/GATE``) where the
final revision's had started from -0.570 ns. The worst path at the last
repair ran from the sample input's ``align_tag`` registers in channel A
through 27 buffers in a row (``rebuffer19255`` to ``rebuffer19281``) to
``u_sample_input.sample_count[135]`` at -1.064 ns. The stage's database
after the antenna repair held 128 such rebuffering cells against 29 in the
final revision's.

The placement was the cause. 112 of the 160 ``sample_count`` registers of
the sample input lay in channel B, against none in the final revision, so
their logic and the paths from channel A went round the macro rows. At the
same target density (0.60) the compact die has 10% more cells per free
area than the final revision's, and the placer spread the sample input's
registers across the rows. On the stage's database after the antenna
repair, the last repair finished with buffer removal left out
(``-skip_buffer_removal``) and wrapped the edge usage with any of the other
moves left out, so the wrap rides on the removal of buffers at that place.
No flow setting was changed for it, since it went with the placement.

Two placements with the target density raised held every ``sample_count``
register in channel A (``scripts/channel_crossings.tcl`` on each
``3_place.odb``, which also counts the signal nets with cells in both
channels west of the corridor):

.. list-table::
   :header-rows: 1

   * - Placement
     - ``sample_count`` registers in channel B
     - Nets across the macro rows
   * - final revision, 0.60
     - 0 of 160
     - 105
   * - compact, 0.60
     - 112 of 160
     - 116
   * - compact, 0.66
     - 0 of 160
     - 103
   * - compact, 0.70
     - 0 of 160
     - 100

The level sets ``place_density`` to 0.66, the final revision's 0.60 scaled
by the utilization (55 / 49.85).
