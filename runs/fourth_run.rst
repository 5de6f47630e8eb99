Fourth full run
===============

The third full run met setup but missed utilization (52.7% against 51%),
shift-mode hold by 0.0185 ns, the slew limit on 19 tied SRAM inputs, and
had one Metal2 short at the pin edge of hop bank 0. The fourth run changed
the clock tree, the tie cells and the post-route stage, and rebuilt
everything from the clock tree on. The databases through placement were
taken from the third run, whose inputs are unchanged.

Area
----

The cell area grew by 42,727 um2 between the trial and the third run. Two
groups of cells explained most of the 52.7%, as read from the third run's
final database:

.. list-table::
   :header-rows: 1

   * - Cells
     - Third run
     - Fourth run
   * - clock tree buffers
     - 1,938 ``sg13g2_buf_16``, 87,908 um2
     - 974 ``buf_4``, 902 ``buf_8``, 62 ``buf_16``, 38,226 um2
   * - tie cells
     - 3,080, 22,353 um2
     - 1,079, 7,831 um2
   * - cell area, routed
     - 1,294,725 um2 (52.73%)
     - 1,226,719 um2 (49.96%)

The tree builder had chosen ``sg13g2_buf_16`` for every cluster and trunk
segment (``CTS-0051 Sink buffer is sg13g2_buf_16``). Naming
``sg13g2_buf_4`` as the sink buffer and ``sg13g2_buf_8`` as the tree
buffer cut the cell area after the tree from 1,232,444 to 1,180,924 um2.
The insertion delay stayed at 3.73 ns (3.64 ns before) at the slow corner,
and setup was met after the tree's repair. Clock-pin slew at the
typical corner rose from 84 to 126 ps against the limit of 150 ps.

The post-route stage of the third run had given 2,051 SRAM inputs a tie
cell each, because the tie split before global routing grouped SRAM pins
by the macro's origin and put their tie cells up to 480 um away. Global
routing now groups the SRAM inputs of each macro in runs of at most 8
neighbouring pins within 40 um along the pin edge, with the tie cell one
row outside the edge. That gave 342 tie cells at the SRAM pins. On the
placement estimate their worst slew was 22 ps, the post-route stage re-tied
none of them, and the Metal2 short at hop bank 0, which was on a re-tied
net, did not come back.

First attempt
-------------

The first attempt (clock and tie changes, and a post-route stage that
repairs shift-mode hold in a session of its own) ran the flow in 1 hour
30 minutes from the clock tree to the hand-off views: 22 minutes of global
routing, 38 of detailed routing and 20 of post-route repair. Sign-off
passed setup (+0.085 ns), hold in both modes (+0.044 ns functional,
+0.018 ns shift, both at the fast corner), routing, LVS, DRC, antennas, IR
drop and clocks. It failed one net:

::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst reg_write_data[19]$_DFFE_PP_/Q 413.3 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 4 pins over; worst _113884_/A1 2.657 ns (at most 2.507), _113924_/A 2.599 ns (at most 2.507)

The register sits above macro row R2 in the east bay and one of its loads
below it. ``g_bank[5]`` reaches the east edge, so the route goes west
through the corridor and back, about 1.5 mm for 300 um of span. The
placement estimate sees the span only, and the post-route stage can resize
but not rebuffer, while the scan flops were barred from resizing with the
rest of the synthesis don't-use list.

The post-route stage now frees ``sg13g2_sdfrbpq_2`` and
``sg13g2_sdfrbp_2``. A trial of that stage on the first attempt's routed
database upsized the register and cleared the capacitance and slew, but
its antenna repair put a diode beside each of seven gates on a net with
eight loads. The flow's report then showed fanout 15 against 8 on that
net, because a diode pin counts as a load. The stage now splits any net
that the diodes take over the fanout limit with ``repair_design`` and
routes its parts again, and it reroutes every net whose pins changed.

Second attempt
--------------

The second attempt ran the new post-route stage on the first attempt's
routed database (the stages before it have the same inputs), then the
final, GDS and hand-off stages and ``make signoff``. The split made 4 nets
to reroute, the last detailed route ended with no violation, and the
flow's final report lists no slew, capacitance or fanout miss.

``make signoff`` ended ``SIGNOFF PASS nprach: 29 passed`` and
``signoff: all checks passed``, with ``signoff/pending`` empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (4cfe52f)
     - Fourth run (72d9005)
   * - setup, func, slow
     - +0.111 ns
     - +0.085 ns (hop bank 0 read into ``est_rd_data[9]``)
   * - hold, fast
     - func +0.034 ns; shift -0.0185 ns
     - func +0.044 ns; shift +0.018 ns (``rst_n`` to the first
       reset synchronizer stage)
   * - slew, capacitance, fanout
     - 19 slew pins
     - met
   * - clock-pin slew, typical
     - 84 ps
     - 126 ps (limit 150 ps)
   * - routing and LVS
     - one Metal2 short
     - clean, 211,907 instances compared
   * - DRC, antennas
     - 0, 0
     - 0 of 862 rules, 0 nets
   * - IR drop
     - 0.080% VDD, 0.088% VSS
     - 0.056% VDD, 0.050% VSS
   * - power, typical, workload run
     - 94.7 mW
     - 78.0 mW
   * - utilization
     - 52.7%
     - 49.96% (floorplan check 49.9%)
   * - cells routed
     - 84,826
     - 82,682

The project's own checks passed: scan shift through all eight chains
(214 to 1,259 flops), the four-state reset check, the floorplan check and
TopMetal2. Sign-off took 40 minutes on 8 threads, bound by its DRC check.

In this attempt the shift-mode hold on the reset port was met by only
18 ps at the fast corner, although the flow's repair after routing had read
no hold path below 40 ps in shift mode. The next section gives the cause.

Constraints on the extracted tree
---------------------------------

The flow's shift-mode repair after routing had read no hold path below
40 ps, yet sign-off put ``rst_n`` into the first reset synchronizer stage
at 18 ps. The port budgets count from the mean clock arrival at the
registers, which the SDC takes when it is read, and the post-route stages
read it before the extracted parasitics. On the second attempt's final
database, in shift mode at the fast corner:

::

   constraints read before the SPEF:  u_core_reset.stages[0]$_DFF_P_/D  1.4296  1.5014  0.0718 (MET)
   constraints read again after it:   u_core_reset.stages[0]$_DFF_P_/D  1.4296  1.4479  0.0183 (MET)

The post-route, final and hand-off stages now read the constraints again
after the parasitics. The third attempt ran the post-route stage again on
the same routed database. The shift-mode repair then found the endpoint
under its 30 ps margin, added one hold buffer and rerouted 2 nets.

``make signoff`` on the flow of commit 9c7c819 again ended
``SIGNOFF PASS nprach: 29 passed`` and ``signoff: all checks passed``.
Against the second attempt, the worst shift-mode hold moved from +0.018 ns
on ``rst_n`` to +0.044 ns on a register-to-register path (the same as
functional hold), setup stayed at +0.085 ns, and the cell count grew by
one (82,683). DRC, LVS, routing, antennas, slew, capacitance and fanout
stayed clean, and IR drop, clock slew and power were unchanged.
``runs/signoff.csv``, the picture and the README's figures are from this
attempt.

Unchecked
---------

The tie groups were judged on the placement estimate and by sign-off's
slew check on the routed layout, not by a separate extraction of the tie
nets. The fourth run reuses the placed database of the third run, and so
of the second run's clean checkout, through make's content hashes. It was
not itself started from an empty build folder.
