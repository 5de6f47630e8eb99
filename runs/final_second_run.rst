Final revision, second run: resets, estimates and setup repair
=============================================================

Release 1.1 reworked the final revision's flow in its own scripts: the
clock nets keep their rule (``clock_rule.rst``), the reset synchronizers
sit beside their pins, every stage estimates wires on the capacitance
fitted to extraction, and the rows are filled with decaps
(``decap_fill.rst``). These runs took the final revision from a new
placement to a filled layout in a build of their own, on 8 threads, with
the base's placed database of release 1.0.

Resets
------

At release 1.0 the final revision's worst setup path was the ``rst_n``
input into the first stage of the core reset synchronizer, at +0.009 ns,
with the synchronizer 567 um from its pin. Two causes added up.

- The regions left both reset synchronizers out of the port registers,
  so placement put them where their other connections pulled them.
- The constraints referred the reset's input delay of 3.333 ns to the
  mean clock arrival at the registers (3.67 ns at the slow corner), while
  the maximum delay of one period ignored latency at the capture. The path
  from the pin to the first stage therefore had about 1.0 ns less the
  setup time, and a 567 um route took it:

::

   3.6701 ^ g_bank[7].u_bank.request_group[15]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
   3.3330    7.0031 ^ input external delay
   ...
   7.9382 ^ u_core_reset.stages[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   8.3330    8.3330   max_delay
  -0.3855    7.9475   library setup time
             0.0093   slack (MET)

The final revision's own functional constraints now give each reset an
input delay on its clock alone, so both ends of the maximum delay leave
the latency out (integration notes, Clocks and resets). Read on release
1.0's final layout with ``signoff run --only timing``, the new constraints
pass every timing check, and the ``rst_n`` path has +3.679 ns. The first
two stages of each synchronizer now join the south port region.

The first placement with that region failed the floorplan check: 9 of the
80 port registers lay beyond 40 um of their pins (``ring_out_data[0]`` at
236.7 um). The port registers are slid along the edge to face their pins,
and the reset pins lie 2 um west of the region, so the reset stages were
slid out of it. The legalizer then packed every register of the region
against its two ends, in columns 16.8 um apart, instead of placing each
at its pin. The reset stages are no longer slid, and on the second
placement all 80 port registers are within 40 um, with the core
synchronizer's first stage 30 um from ``rst_n`` and the ring
synchronizer's 11 um from ``ring_rst_n``.

Estimates
---------

The post-route repair timed the nets that it changed on wire load models,
because no parasitic source was set after the extracted parasitics were
read (``EST-0027 no estimated parasitics. Using wire load models``). The
final revision now sets placement as the source there, and every stage
takes the layer capacitances fitted to extraction, with their mean over the
routed length of each layer for placement estimates (1.72e-4 pF/um at the
slow corner, against the platform's 1.73e-4). Setting global routing as the
source was tried first and stopped the repair on a net whose stored route
reached 1 of its 8 pins (RSZ-0074).

With the new estimates, the repair's nets against extraction:

.. list-table::
   :header-rows: 1

   * - Run
     - Repaired nets compared
     - Extracted over estimated capacitance
     - Pins over their slew limit
   * - second placement, stock post-route repair
     - 22 (3 gone in later repairs)
     - 0.67 to 1.67, median 1.06
     - 0
   * - second placement, repair without swaps, 0.1 ns margin
     - 23 (7 gone)
     - 0.67 to 1.72, median 1.11
     - 0

No pin is over its slew limit on the extracted routes, so the extracted
slew repair of release 1.0 was removed. Its step now only compares and
stops on any pin over its limit. On a copy of the flow whose functional
constraints cap every pin's slew at 0.3 ns, where the repaired layout
reaches 0.48 ns (``tests/cases/estimates_bad/run.sh``), it stopped with
FLW-0072 on 44,449 pins. A first bad input, a weaker driver swapped in on
an SRAM address net, did not serve: the smaller cell's output pin no
longer met the routed wire, so extraction left the net without wire
capacitance.

Setup repair after routing
--------------------------

On the second placement, setup read -0.184 ns at global route and
-0.480 ns once routed and extracted (``g_lane[0].u_lane.issue_q[7]``).
The post-route repair reported +0.074 ns, but the final layout read
-0.203 ns on ``g_lane[0].u_lane.issue_i[1]``. The repair had swapped the
inputs of five gates on that path. One swap moved the 0.114 pF net
``_039178_`` from pin A2 to pin A1 of ``_096088_``, so the net was
rerouted, and the repair timed it on its placement estimate of 0.068 pF.
The net runs round a macro row, and once rerouted it extracted at
0.114 pF again:

::

   5_route  1  0.114  1.106  1.197  10.798 v _096086_/Y (sg13g2_a22oi_1)   -0.188 slack
   6_final  1  0.114  1.481  1.346  10.851 ^ _096086_/Y (sg13g2_a22oi_1)   -0.203 slack

.. list-table::
   :header-rows: 1

   * - Post-route setup repair
     - Repair's own figure
     - Extracted, repaired database
   * - stock, 0.02 ns margin
     - +0.074 ns
     - -0.203 ns (final layout)
   * - no gate input swaps, 0.02 ns margin
     - +0.014 ns
     - -0.018 ns
   * - no gate input swaps, 0.1 ns margin
     - +0.066 ns
     - +0.032 ns, hold +0.031 ns

The final revision's post-route setup repair now swaps no inputs and keeps
0.1 ns of margin (``flow/nprach_final/hooks/route_setup.tcl``). Its five
upsized gates and one buffer still read up to 0.07 ns slower once
extracted than estimated, which the margin covers. The clock net of one
upsized scan flop was rerouted under its rule without a router fault.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Cells
     - Utilization
   * - ``3_place``
     - -0.207 (placement estimate)
     - 77,641
     - 46.53%
   * - ``4_1_cts``
     - 0.000
     - 81,766
     - 49.70%
   * - ``5_1_grt``
     - -0.184
     - 85,499
     - 51.61%
   * - ``5_route``, extracted
     - -0.480
     - 85,544
     - 51.62%
   * - ``5_3_fix``, extracted, repair without swaps and 0.1 ns margin
     - +0.032
     - 85,554 at ``6_final``
     - 51.63%

The clean-checkout run of release 1.1 (``release_1_1_run.rst``) repeats
this flow, and its figures are the ones that are signed off.
