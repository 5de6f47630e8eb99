Integration notes
=================

The detector is delivered as one hard block with its own power grid, clock
trees and scan chains, in two revisions: the base revision (level nprach)
and the final revision (level nprach_final), which adds residual
frequency-offset correction. Both have the same die, pins, pin order, macro
placement and power grid, so either drops into the same place on the chip.
Where a figure below differs between them, both are given. These notes tell
you what the chip must provide around the block. The ports, their protocols and the ring register map
are in ``doc/interface.rst``.

Outline and pins
----------------

The die is 2636.16 x 1621.62 um (4.2749 mm2) and was fixed at RTL freeze.
The north-east corner, 20% of the width by 30% of the height, is left to
the chip's process monitor. It holds no cells and no Metal1 to Metal5,
only the block's TopMetal1 supply straps. You can route the sense lines
over it on any layer, and over the rest of the block on TopMetal2 only.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - west
     - sample link, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - Metal3
   * - east, below the keep-out
     - report link, ``occ_strobe``
     - Metal3
   * - south, in the gap of the lowest macro row
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ring ports
     - Metal2

Every port except ``rpt_ready``, the clocks and the resets is registered
within 40 um of its pin. ``rpt_ready`` enables the report output registers
in the cycle of the transfer and has 3.88 ns inside the block.

Power
-----

The supply pins are the vertical TopMetal1 straps of VDD and VSS, 3.6 um
wide, one pair every 75.6 um over the whole core. Below them the block has
the Metal1 rails and, inside each SRAM only, horizontal Metal5 straps.
TopMetal2 is the chip's, and the block draws nothing on it.

The IR analysis assumes chip TopMetal2 straps every 100 um for each
supply, VDD at y = 50 + 100 k um and VSS at y = 100 + 100 k um, joined to
every TopMetal1 strap they cross. The feed points are listed in
``signoff/power_sources.toml``, written by ``scripts/power_sources.py``. If
the chip's straps are sparser, the block's drop grows, and the 2% limit per
rail must then be shared out between the chip grid and the block.

Clocks and resets
-----------------

``clk`` (120 MHz) and ``ring_clk`` (25 MHz) are asynchronous to each other
and enter on the south edge. Each has its own tree inside the block. The
port budgets in the constraints count from the mean clock arrival at the
registers, so the chip's clock at the pin may arrive at any time, provided
the external delays are met against that arrival.

The chip must balance its own clocks against the block's insertion delay.
The table gives the arrival of each clock's rising edge at the block's
sinks, measured from the clock pin on the extracted layout. The late
figures carry the 5% late derate of the constraints, and the early mean the
5% early derate. The spread is the late maximum less the late minimum.

.. list-table:: Clock insertion delay in ns (fifth run)
   :header-rows: 1

   * - Clock
     - Sinks
     - Corner
     - Early mean
     - Late minimum
     - Late mean
     - Late maximum
     - Spread
   * - ``clk``
     - registers
     - slow
     - 3.237
     - 3.009
     - 3.577
     - 4.107
     - 1.098
   * - ``clk``
     - registers
     - fast
     - 1.379
     - 1.267
     - 1.524
     - 1.761
     - 0.494
   * - ``clk``
     - SRAMs
     - slow
     - 2.945
     - 3.066
     - 3.255
     - 3.603
     - 0.537
   * - ``clk``
     - SRAMs
     - fast
     - 1.260
     - 1.305
     - 1.392
     - 1.565
     - 0.261
   * - ``clk``
     - port registers
     - slow
     - 3.170
     - 3.372
     - 3.504
     - 3.844
     - 0.472
   * - ``clk``
     - port registers
     - fast
     - 1.364
     - 1.436
     - 1.507
     - 1.624
     - 0.189
   * - ``ring_clk``
     - registers
     - slow
     - 1.523
     - 1.473
     - 1.684
     - 1.793
     - 0.320
   * - ``ring_clk``
     - registers
     - fast
     - 0.656
     - 0.625
     - 0.725
     - 0.796
     - 0.171
   * - ``ring_clk``
     - port registers
     - slow
     - 1.499
     - 1.473
     - 1.657
     - 1.679
     - 0.206
   * - ``ring_clk``
     - port registers
     - fast
     - 0.634
     - 0.625
     - 0.701
     - 0.713
     - 0.088

At the slow corner the mean late arrival at the ``clk`` registers, 3.58 ns,
is 43% of the clock period. The sign-off command's port-skew check, which
counts its own set of 76 port registers against their mean arrival of
3.407 ns, read 0.254 ns for ``clk`` and 0.201 ns for ``ring_clk`` at the
slow corner in the same run.

The final revision's tree is built the same way, but 250 of its 264 clock
gates come from synthesis, and the tree builder pads the early gated
branches to balance them (``doc/flow.rst``, Final revision). Its late mean
arrival at the ``clk`` registers is about 1.0 ns later than the base's at
the slow corner (4.596 against 3.577 ns), so balance the chip's clock
against the revision that it carries. The figures below are the level's
clock reports on its layout with the delay check and the leakage rule
across band edges (development build, ``runs/release_1_6_run.rst``, Run of
commit 08cfeb3).

.. list-table:: Clock insertion delay of the final revision in ns
   :header-rows: 1

   * - Clock
     - Sinks
     - Corner
     - Early mean
     - Late minimum
     - Late mean
     - Late maximum
     - Spread
   * - ``clk``
     - registers
     - slow
     - 4.158
     - 4.049
     - 4.596
     - 5.514
     - 1.465
   * - ``clk``
     - registers
     - fast
     - 1.710
     - 1.645
     - 1.890
     - 2.234
     - 0.589
   * - ``clk``
     - SRAMs
     - slow
     - 3.789
     - 3.652
     - 4.188
     - 4.410
     - 0.758
   * - ``clk``
     - SRAMs
     - fast
     - 1.570
     - 1.484
     - 1.735
     - 1.842
     - 0.358
   * - ``clk``
     - port registers
     - slow
     - 4.148
     - 4.273
     - 4.585
     - 4.791
     - 0.518
   * - ``clk``
     - port registers
     - fast
     - 1.732
     - 1.716
     - 1.915
     - 2.023
     - 0.307
   * - ``ring_clk``
     - registers
     - slow
     - 1.534
     - 1.575
     - 1.695
     - 1.914
     - 0.339
   * - ``ring_clk``
     - registers
     - fast
     - 0.638
     - 0.661
     - 0.705
     - 0.798
     - 0.137
   * - ``ring_clk``
     - port registers
     - slow
     - 1.483
     - 1.580
     - 1.640
     - 1.819
     - 0.239
   * - ``ring_clk``
     - port registers
     - fast
     - 0.621
     - 0.665
     - 0.687
     - 0.745
     - 0.080


Metal-only change 1 is laid out from its own RTL in the final revision's outline and flow, so its
tree is built anew, with the same method. The figures below are the level's clock reports on its
layout with both changes of the final revision (development build, ``runs/release_1_6_run.rst``,
Run of commit 08cfeb3):

.. list-table:: Clock insertion delay of metal-only change 1 in ns
   :header-rows: 1

   * - Clock
     - Sinks
     - Corner
     - Early mean
     - Late minimum
     - Late mean
     - Late maximum
     - Spread
   * - ``clk``
     - registers
     - slow
     - 4.049
     - 3.850
     - 4.475
     - 5.163
     - 1.313
   * - ``clk``
     - registers
     - fast
     - 1.671
     - 1.559
     - 1.847
     - 2.107
     - 0.549
   * - ``clk``
     - SRAMs
     - slow
     - 3.738
     - 3.647
     - 4.132
     - 4.395
     - 0.748
   * - ``clk``
     - SRAMs
     - fast
     - 1.570
     - 1.498
     - 1.735
     - 1.855
     - 0.357
   * - ``clk``
     - port registers
     - slow
     - 4.008
     - 4.313
     - 4.430
     - 4.701
     - 0.389
   * - ``clk``
     - port registers
     - fast
     - 1.689
     - 1.755
     - 1.867
     - 1.966
     - 0.211
   * - ``ring_clk``
     - registers
     - slow
     - 1.526
     - 1.559
     - 1.686
     - 1.887
     - 0.328
   * - ``ring_clk``
     - registers
     - fast
     - 0.636
     - 0.657
     - 0.703
     - 0.787
     - 0.130
   * - ``ring_clk``
     - port registers
     - slow
     - 1.479
     - 1.589
     - 1.635
     - 1.790
     - 0.201
   * - ``ring_clk``
     - port registers
     - fast
     - 0.622
     - 0.669
     - 0.687
     - 0.736
     - 0.067


The hand-off writes these figures to ``nprach_clocks_slow.txt`` and
``nprach_clocks_fast.txt``. Sign-off's port-skew check read 0.308 ns for
the final revision's ``clk`` in the functional mode at the slow corner, over
83 port registers (``runs/band_edge.rst``, Second part), and 0.327 ns for
metal-only change 1's (``runs/release_1_6_run.rst``), against its limit of
0.5 ns.

The port registers are the registers whose data input is driven from an
input pin, or whose output drives an output pin, through buffers, hold
delay cells and load-enable multiplexers only. The spread over all ``clk``
registers is about the same behind the clock gates as on the free-running
branches, so it comes from the tree's reach across the die, and the block's
own timing closes with it.

Both resets are asynchronous, active low, and synchronized inside the
block. The clocks must run during reset. ``rst_n`` must stay low for at
least 32 ``clk`` cycles (267 ns) and ``ring_rst_n`` for at least 4
``ring_clk`` cycles (160 ns). The two resets may be asserted and released in
any order. In scan shift they bypass the synchronizers and reach every
register directly.

Each reset is released by the chip's reset controller without any relation
to the block's clock trees, and only the first stage of its synchronizer
samples it. Its budget is therefore counted from the clock edge at the
block's clock pin, with the tree's latency left out at both ends, and the
period is shared between the chip and the block:

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Chip's share, from the clock edge at the clock pin to the reset pin
     - Block's share, from the reset pin to the first synchronizer stage
   * - ``rst_n``
     - ``clk``, 8.333 ns
     - 3.333 ns (40% of the period)
     - 5.0 ns less the stage's setup time
   * - ``ring_rst_n``
     - ``ring_clk``, 40 ns
     - 16.0 ns (40% of the period)
     - 24.0 ns less the stage's setup time

The chip's share is the specification's budget for a port without a figure
of its own. In the final revision's constraints the input delay of each
reset names only its clock, and a maximum delay of one period, with clock
latency ignored, bounds the path from the pin to the first stage. The base
revision's constraints, with which it taped out, refer the same input delay
to the mean clock arrival at the registers (3.58 ns at the slow corner),
while the maximum delay ignores latency at the capture. They therefore
leave the block only about 1.4 ns less the setup time from the pin to the
first stage, which the base meets by 0.205 ns with its synchronizer 295 um
from the pin. The final revision places the first two stages of each
synchronizer within 40 um of the pin.

Constraints
-----------

The block is timed in two modes. ``flow/nprach/nprach_func.sdc`` sets the
functional budgets of the specification. ``flow/nprach/nprach_shift.sdc``
sets scan shift at 25 MHz on both clocks. The final revision's functional
constraints, ``flow/nprach_final/nprach_func.sdc``, differ from the base's
only in the reset budgets described above, and it shares the base's scan
shift constraints. ``make handoff`` writes both modes of each revision as
resolved on its built tree (``build/nprach/handoff/`` and
``build/nprach_final/handoff/``), so that they need no helper script.

Hand-off views
--------------

``make handoff`` writes the views of both revisions, the base's into
``build/nprach/handoff/`` and the final revision's into
``build/nprach_final/handoff/``. The top module is ``nprach`` in both, so the
file names are the same:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``nprach.gds``
     - the layout, with the kit's cell and SRAM layouts
   * - ``nprach.lef``
     - the abstract, with the occupied layers bloated
   * - ``nprach_slow.lib``, ``nprach_fast.lib``
     - timing views at the slow and fast corners, each written in a session
       with only that corner loaded, from the functional constraints
       without their driving cell, so that no arc includes the delay of a
       driver at the clock port (27 ps at the fast corner)
   * - ``nprach.v``, ``nprach_pg.v``
     - the final netlist, without and with supply pins, which lists the
       fill and decap cells as instances without signal pins
   * - ``nprach_slow.spef``, ``nprach_fast.spef``
     - extracted parasitics with the kit's capacitance spread (1.12 and 0.88)
   * - ``nprach_func_*.sdc``, ``nprach_shift_slow.sdc``
     - the constraints of each mode as resolved on the built tree
   * - ``nprach_clocks_slow.txt``, ``nprach_clocks_fast.txt``
     - the clock arrivals at the sinks of each clock, which the table
       above gives

Compact derivative
------------------

The compact derivative (level ``nprach_compact``) has the metal-only
change's function, ports and register map in a smaller die, for a chip
that places the block at about 55% utilization. What the sections above
say of the final revision holds for it, except for what follows.

The die is 2598.24 x 1534.68 um (3.9875 mm2), the core 2582.88 x
1519.56 um from (7.68, 7.56) um. The keep-out in the north-east corner
starts at x = 2078.40 um and y = 1073.52 um, 519.84 x 461.16 um of the die,
and is kept as in the base. Each pin lies on the edge of the final revision and in
the same order along it, on these segments:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Segment (um)
     - Layer
   * - west
     - sample link, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
       (47 pins)
     - y = 232.68 to 554.82
     - Metal3
   * - east, below the keep-out
     - report link, ``occ_strobe`` (35 pins)
     - y = 784.98 to 1000.44
     - Metal3
   * - south, in the gap of the lowest macro row
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ring ports
       (24 pins)
     - x = 1386.24 to 1904.16
     - Metal2

The exact pin shapes are in the level's abstract
(``build/nprach_compact/handoff/nprach.lef``). The supply pins are the same
TopMetal1 straps, 3.6 um wide, one pair every 75.6 um, 34 of each supply.
The IR analysis assumes the same chip TopMetal2 straps, and its feed points
are in ``signoff/power_sources_compact.toml`` (510 per supply).

Its clock tree is built as the final revision's, and every scan chain of
``clk`` begins and ends on a flop of the free tree. The arrivals on the
extracted layout with the SRAM gaps (``runs/macro_seams.rst``, Compact
layout with both gaps), from the level's clock reports
(``nprach_clocks_slow.txt`` and ``nprach_clocks_fast.txt`` among its
views), are:

.. list-table:: Clock insertion delay of the compact derivative in ns (layout with the SRAM gaps)
   :header-rows: 1

   * - Clock
     - Sinks
     - Corner
     - Early mean
     - Late minimum
     - Late mean
     - Late maximum
     - Spread
   * - ``clk``
     - registers
     - slow
     - 4.390
     - 4.255
     - 4.852
     - 5.613
     - 1.357
   * - ``clk``
     - registers
     - fast
     - 1.796
     - 1.715
     - 1.985
     - 2.272
     - 0.557
   * - ``clk``
     - SRAMs
     - slow
     - 3.995
     - 4.032
     - 4.415
     - 4.666
     - 0.635
   * - ``clk``
     - SRAMs
     - fast
     - 1.650
     - 1.669
     - 1.823
     - 1.939
     - 0.270
   * - ``clk``
     - port registers
     - slow
     - 4.312
     - 4.579
     - 4.766
     - 5.016
     - 0.437
   * - ``clk``
     - port registers
     - fast
     - 1.793
     - 1.887
     - 1.982
     - 2.084
     - 0.197
   * - ``ring_clk``
     - registers
     - slow
     - 1.511
     - 1.539
     - 1.671
     - 1.775
     - 0.236
   * - ``ring_clk``
     - registers
     - fast
     - 0.628
     - 0.650
     - 0.694
     - 0.730
     - 0.080
   * - ``ring_clk``
     - port registers
     - slow
     - 1.442
     - 1.539
     - 1.594
     - 1.774
     - 0.235
   * - ``ring_clk``
     - port registers
     - fast
     - 0.608
     - 0.650
     - 0.671
     - 0.729
     - 0.079


Sign-off's port-skew check read 0.260 ns for its ``clk`` in the functional
mode at the slow corner, over 83 port registers (the same run).

``make DESIGN=nprach_compact level-handoff`` writes its views into
``build/nprach_compact/handoff/``, under the same names as the other
levels'.
