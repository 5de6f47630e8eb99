Compact derivative runs
=======================

The compact derivative (level ``nprach_compact``) was developed on a copy of
the release 1.4 build of commit 3e456aa, whose final revision's routed
database gives the pin order and the region figures of ``doc/flow.rst``
(Compact derivative). Every stage ran with ``make DESIGN=nprach_compact``
on 8 threads. The synthesized netlist came out byte-equal to the metal-only
change's (``cmp`` of the two ``1_synth.v``, 36 s).

Shared files
------------

The level changed these files that the released levels also read, each so
that the released levels' results stay as they were:

.. list-table::
   :header-rows: 1

   * - File
     - Change
     - Released levels
   * - ``flow/lib/global_route.tcl``, ``route.tcl``, ``route_fix.tcl``,
       ``route_hold_shift.tcl``
     - clock nets routed on ``clock_route_layers``
     - ``flow/nprach/setup.tcl`` sets it to ``route_layers``, as before
   * - ``flow/nprach/floorplan.tcl``
     - channel check on the channels as the rows give them
     - base channels 373.69 and 382.16 um, so the check passes as before
   * - ``flow/nprach/setup.tcl``, ``flow/nprach_final/setup.tcl``
     - ``utilization_range`` and ``clock_route_layers``
     - read by the floorplan check and the routing stages only
   * - ``flow/nprach_final/hooks/spares.tcl``
     - reads the level's own spare plan
     - the final revision's plan is its own
   * - ``flow/nprach_final_eco1/splice.tcl``
     - its DEF wire encoder moved to ``flow/lib/wires.tcl``
     - the same procedure, sourced
   * - ``scripts/check_floorplan.tcl``
     - each level's utilization range, the clock rule over spares
     - ranges 49 to 51% (base) and 48 to 55% (final revision and change)
   * - ``scripts/power_sources.py``
     - setup and output as arguments
     - without arguments it writes ``signoff/power_sources.toml``
       byte-equal to the committed file

On the development build, ``make place`` of the base and of the final
revision in build folders of their own gave ``1_synth.v``,
``2_floorplan_area.txt``, ``3_place_summary.txt``, ``3_place_timing.txt``
and ``3_place.odb`` byte-equal to the release 1.4 build, and the floorplan
check passed on the three released final layouts with their utilization
in range (49.95%, 48.93% and 48.93%).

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

Second run: routed
------------------

With the density at 0.66 the global-route stage finished with no
overflow, and the first repair started from -0.961 ns (against -3.231 ns)::

   [INFO GRT-0018] Total wirelength: 5399560 um
   wns_ns                 -0.019
   tns_ns                 -0.019

The router's use of its capacity by region (``scripts/route_use/run.sh`` on
each ``5_1_grt.odb``, demand over capacity after the layer adjustments,
gcells of 7.2 um wholly inside a region) is a little above the final
revision's everywhere, with no region near full:

.. list-table::
   :header-rows: 1

   * - Region
     - Horizontal mean, final revision
     - Horizontal mean, compact
     - Vertical mean, final revision
     - Vertical mean, compact
   * - channel A west
     - 0.64
     - 0.67
     - 0.63
     - 0.64
   * - channel A east
     - 0.61
     - 0.64
     - 0.64
     - 0.66
   * - corridor
     - 0.53
     - 0.56
     - 0.73
     - 0.76
   * - east bay
     - 0.52
     - 0.54
     - 0.64
     - 0.66
   * - channel B west
     - 0.62
     - 0.66
     - 0.61
     - 0.62
   * - channel B east
     - 0.55
     - 0.57
     - 0.63
     - 0.64

Detailed routing converged to no violation in the same number of rounds as
the final revision's, and the final layout met setup and hold on the
extracted parasitics (``6_final_summary.txt``: 76,913 cells with the 1,309
spares, 55.67% with them). Its picture was ``runs/compact_6_final.png`` up to
commit 366ea03; that file now shows the layout of the delay check
(``runs/delay_check.rst``, Third part).

Two checks failed on it. The clock rule over spares found 52 clock wires
over spare pins, all on Metal2, in 39 of the 77 groups, and none over an
OAI21 (41 in the final revision's release 1.3 layout)::

   clock_spares: buf X on Metal2: 18
   clock_spares: flop SCD on Metal2: 3
   clock_spares: inv Y on Metal2: 9
   clock_spares: mux2 A1 on Metal2: 2
   clock_spares: mux2 X on Metal2: 2
   clock_spares: nand2 Y on Metal2: 4
   clock_spares: nor2 Y on Metal2: 4
   clock_spares: xor2 B on Metal2: 5
   clock_spares: xor2 X on Metal2: 5
   clock_spares: FAIL 52 clock wires over spare pins (1309 spare cells, 3400 clock nets, 3.2 s)

16 of them are on the net that clocks the group's own flops, which in
group 8 came down on Metal2 from 14.7 um north of the flops through the
gate row. The clock nets still had 32.8 mm of wire on Metal2 against
88.0 mm on Metal3, mostly where they drop to a sink. The reroute of the
fix stage (``doc/flow.rst``, Spare cells of the compact derivative) was
first run on this layout's ``5_3_fix.odb``: the router left one Metal2
spacing violation between a rerouted clock net and the held
``g_lane[2].u_lane.upd_valid``, the second round released that net, and
the result passed the rule with every other net unchanged, in 4 min 41 s::

   clock_eco: releasing 1 neighbours: g_lane\[2\].u_lane.upd_valid
   clock_eco: spliced 49 nets, 5965.7 um of wire
   clock_spares: PASS no clock wire on Metal1 or Metal2 over a spare pin (1309 spare cells, 3400 clock nets, 2.6 s)
   clock_eco: rerouted: 49, of them clock nets: 48

Sign-off's ``clocks`` failed on the port skew of ``clk``::

   fail port_skew/func/slow_1p08V_125C/clk: 0.68437 ns (at most 0.5), g_lane[3].u_lane.cosine_high[5]$_SDFF_PN0_/CLK at 3.812, mean 4.496; 3 of 82 port registers over

The three are scan chain ends: the head of chain 6 and the tails of chains
5 and 6, two behind lane 3's clock gate and one behind a synthesized gate of
the estimator, while the port registers of the sample, report and ring
links all hang on the free tree. The level's spares step now moves a flop
of the free tree to each end of every chain of ``clk`` (``doc/flow.rst``,
Scan chain ends), which changed the ends of chains 0, 1, 2, 5 and 6. Every
other item of the sign-off run on this layout passed, ``frozen`` (ports and
pin order against the final revision) among them.

Third run: rows trimmed, chain ends on the free tree
----------------------------------------------------

The row trim took the top row of channel B under the hop banks (``floorplan:
trimmed 1 rows whose n-well faces an SRAM edge within 1.8 um``), and
placement put 78 spare groups. The chain-end step changed the ends of
chains 5 and 6, whose stitched ends lay behind lane 3's clock gate::

   scan: chain 6, 1196 flops, ends g_hop_bank\[0\].u_hop_bank.read_pending$_DFF_PN0_ and g_hop_bank\[0\].u_hop_bank.memory_write_data\[20\]$_SDFFE_PP0P_, were g_lane\[3\].u_lane.cosine_high\[0\]$_DFF_P_ ...

Global routing ended with no overflow at -0.028 ns, and detailed routing
converged to no violation. The first attempt at the fix stage stopped in
make before it ran, because the fix stamp named the metal-only change's
``hold_nets.py`` through a variable that is set further down the Makefile
(``No rule to make target '/hold_nets.py'``); the stamp now names the file by
its path. CI does not reach the fix stage, so it could not show this.

The reroute's first attempt in the stage stopped in the splice on a
``TAPER`` path of ``delaynet_206_clk``, a tree net under the tree builder's
non-default rule, which the DEF wire encoder did not read; make's
``.DELETE_ON_ERROR`` then removed the stage's ``5_3_fix.odb``. The encoder
now gives a net under a rule the rule's width on each path not marked
``TAPER`` (the metal-only change's stage rebuilt byte-equal with it, its
``6_final.odb`` against release 1.4's), and the fix stage ran again whole.
The reroute then took one round::

   clock_spares: FAIL 32 clock wires over spare pins (1326 spare cells, 3379 clock nets, 2.5 s)
   clock_eco: round 1, 30 nets to route
   clock_eco: spliced 30 nets, 3442.4 um of wire
   clock_spares: PASS no clock wire on Metal1 or Metal2 over a spare pin (1326 spare cells, 3379 clock nets, 2.6 s)

The final layout has 77,030 cells with the 1,326 spares (75,704 without,
against the final revision's 75,934), at 55.72% with the spares and 54.79%
without, and met setup and hold on the extracted parasitics. The floorplan
check's clock rule passed on it. Sign-off on the development build (12
jobs) passed every item up to the decks but two::

   FAIL  parasitics   0 of 3 items passed, 119 s
           fail slow_1p08V_125C: 1 of 74877 loaded nets have no or partial parasitics (unrouted or open?): sg13g2_tielo_net_986
   FAIL  clocks       14 of 16 items passed, 207 s
           fail slew/func/typ_1p20V_25C: 154.14 ps (at most 150), g_lane[1].u_lane.work_n[16]$_DFFE_PP_/CLK; 6 of 8454 pins over

The port skew now passes (port registers of ``clk`` spread over 0.406 ns
late at the slow corner in the level's own clock report, against 1.179 ns
in the first routed run). ``sg13g2_tielo_net_986`` ties eight BIST and data
inputs of stream bank 4's SRAM; in the extracted network its pin
``B_BIST_DIN[23]`` hangs on a node that no resistor joins to the rest,
although the router's check finds the net routed and closed. The net was not
rerouted by the fix stage's clock reroute. The six pins over the clock slew
limit are the sinks of ``clknet_3_1__leaf__050965_``, a leaf of one of
the synthesized clock gates, which the reroute did not touch either. Both
are open; the first routed run had neither.

The decks then passed (``drc`` 3 of 3, so the row trim removed the NW.b1
marker), and the run ended::

   SIGNOFF FAIL nprach_compact (not signed off): 28 passed; failed: parasitics, clocks; not applicable: rebuilt, levels, faults, record

with power 64.061 mW on the workload run, setup +0.153 ns and hold
+0.029 ns. Every own check of the level passed on the same layout: scan
shift through all eight chains (34 passed), the four-state reset check
(ID 0x4E500003, 1,326 spares accounted for), the case matrix (72 of 72
runs, 24 limit-0 runs equal to the disabled runs in the same cycles), the
floorplan check (utilization 54.78%, every logic cell within 185.8 um of a
complete group, no clock wire over a spare pin), the TopMetal2 check and the
derivative comparison against the final revision (8 of 8 items). The
development sign-off's ``--record`` rows were taken back out of
``runs/signoff.csv``, whose rows for the level come from the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed run
     - Third run
   * - cells, spares aside
     - 75,604
     - 75,704
   * - utilization, spares aside and with them
     - 54.74%, 55.66%
     - 54.78%, 55.72%
   * - spare groups, largest distance to one
     - 77, 185.4 um (placement)
     - 78, 185.8 um
   * - global route, overflow and wire length
     - 0, 5,399,560 um
     - 0, 5,366,433 um
   * - setup, hold (sign-off)
     - +0.087 ns, +0.034 ns
     - +0.153 ns, +0.029 ns
   * - power, workload run
     - 64.074 mW
     - 64.061 mW
   * - ``clk`` late mean and spread, slow corner
     - 4.721 ns, 1.528 ns
     - 4.660 ns, 1.261 ns
   * - ``clk`` port registers, late spread (level's report)
     - 1.179 ns
     - 0.406 ns
   * - sign-off
     - FAIL: drc, clocks (port skew)
     - FAIL: parasitics, clocks (clock-pin slew)
   * - clock wires over spare pins
     - 52
     - 0

After the run
-------------

The clock step of the level now replaces a clock net's ``sg13g2_buf_4`` by
an ``sg13g2_buf_8`` where its sinks reach 0.17 ns of slew on the placement
estimate at the slow corner (``doc/flow.rst``, Clock-pin slew). The six
sinks of ``clknet_3_1__leaf__050965_`` read 0.205 ns on the third run's
estimate, 0.255 ns extracted at the slow corner and 154.14 ps at sign-off's
typical corner. Run on the third run's ``3_place.odb`` in a build folder of
its own, the clock tree stage replaced five drivers and left no register's
clock pin above 0.166 ns on the estimate, with setup and hold met at that
stage; it has not been routed.

The extracted network of ``sg13g2_tielo_net_986`` joins its route to the
pin ``B_BIST_DIN[23]`` of stream bank 4's SRAM (at x = 1226.10 to
1226.36 um on the macro's lower edge) through a Metal2 jog of 0.48 um from
the via at (1225.68, 559.02) um. In the SPEF the pin's node has no resistor
to the rest of the net, so the jog, or the via's patch beside it, is lost in
extraction. The fix stage's reroute now also takes every net whose
extracted network is split (``split_nets.py`` on the stage's SPEF). Tried on
the third run's routed database with its final SPEF, it found exactly this
net, rerouted it alone (75.7 um) with every other net unchanged, and the
extraction after it found no split net, in 63 s. It has not yet run in a
whole flow.


Fourth run: clock step and split-net reroute
--------------------------------------------

The fourth development run (the flow of commit 66c93c3, which commit
736fa9b leaves as it is) started from the clock tree stage of the third
run's placement and, after a session end, resumed from its saved detailed
route. The clock step replaced five drivers::

   clock: 0.206 ns on clknet_3_1__leaf__050965_, its driver clkbuf_3_1__f__050965_ now a buf_8
   clock: 5 clock buffers upsized for slew

Global routing ended with no overflow (5,365,418 um) at -0.035 ns, and
detailed routing converged to no violation. In the fix stage the clock rule
found 33 clock wires over spare pins, and ``split_nets.py`` found no split
net in this routing (0 of 74,849). The reroute took two rounds: the first
left three shorts and a spacing marker on Metal2 beside a spare, so the
second also released the neighbouring tie net ``sg13g2_tiehi_net_387``::

   clock_eco: round 2, 32 nets to route
   clock_eco: spliced 32 nets, 3708.5 um of wire
   clock_spares: PASS no clock wire on Metal1 or Metal2 over a spare pin (1326 spare cells, 3379 clock nets, 2.7 s)
   clock_eco: rerouted: 32, of them clock nets: 31
   clock_eco: differ without being rerouted: 0
   split_nets: 0 of 74849 extracted nets leave a pin apart

Sign-off on the development build (5 jobs, beside the clean-checkout run of
the release) passed every item::

   PASS  parasitics   3 of 3 items passed, 468 s
   PASS  clocks       16 of 16 items passed, 1636 s
   SIGNOFF PASS nprach_compact: 30 passed; not applicable: rebuilt, levels, faults, record

The clock-pin slew is now 102.13 ps at the typical corner (154.14 ps in the
third run), the port skew of ``clk`` 0.279 ns at the slow corner, setup
+0.179 ns, hold +0.029 ns, power 64.032 mW and 316,648 nJ on the workload
run, static IR drop 0.069% (VDD) and 0.067% (VSS). Every own check passed:
scan shift through all eight chains, the four-state reset check
(ID 0x4E500003), the case matrix (72 of 72 runs, 609 report words, 24
limit-0 runs equal to the disabled runs), the floorplan check (utilization
54.76%, 55.69% with the 1,326 spares; 78 complete groups, every logic cell
within 185.8 um of one; no clock wire over a spare pin), the TopMetal2 check
and the derivative comparison. The layout has 76,994 cells with the spares
(75,668 without). The release's figures are those of the clean-checkout run
(``runs/release_1_5_run.rst``), not of this one.
