Release run
===========

The release run is one ``make signoff`` of commit 9be1450 from a fresh
clone, with its build folder pointed at an empty directory. It placed the
base revision first, then built both revisions side by side on 8 threads
each, ran ``signoff run`` and the project's own checks on each, and
compared the two revisions' databases at placement and on the final
layout.

::

   SIGNOFF PASS nprach: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: nprach: all checks passed
   SIGNOFF PASS nprach_final: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: nprach_final: all checks passed
   signoff: comparison of the two revisions at 3_place
   compare: PASS pin (175 lines) the same in both revisions
   signoff: comparison of the two revisions at 6_final
   compare: PASS strap (60776 lines) the same in both revisions
   signoff: both revisions passed

On the same build, with the working tree moved on to commit 548746b (which
adds this record, the closing notes and the figures of ``--record``),
``signoff run --release`` passed on both levels, its ``record`` check
finding every main figure equal to ``runs/signoff.csv``:

::

   SIGNOFF PASS nprach: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nprach_final: 31 passed; not applicable: rebuilt, levels, faults

The run started at 23:32. The base was placed after 4 minutes, the base's
hand-off views were written after 1 hour 21 minutes and the final
revision's after 1 hour 28 minutes, and the whole target ended after
2 hours 11 minutes (01:43), with both levels' sign-off sharing the machine.

Base revision
-------------

Every stage of the base came out the same as in the fifth run
(``runs/fifth_run.rst``): the global-route, detailed-route and final
summaries are identical line for line (82,683 cells, 1,226,735.8 um2), and
so are the sign-off figures. The base's RTL and flow files have not changed
since commit 188b3e7, and the flow is deterministic at its pinned thread
count.

Final revision
--------------

The final revision passed every check, its frozen pins, pin order and
outline against the base's placed database among them. At both stages the
comparison found the die, core, rows, the ten macros, all 175 pin shapes
and all 60,776 supply strap shapes the same as the base's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final revision
   * - cells, synthesized
     - 68,134
     - 70,445 (+3.4%)
   * - cells, routed
     - 82,683
     - 85,729
   * - utilization (floorplan check)
     - 49.96%
     - 51.66%
   * - setup, func, slow
     - +0.085 ns (hop bank 0 read)
     - +0.009 ns (``rst_n`` into ``u_core_reset.stages[0]``)
   * - hold, func and shift
     - +0.044 ns
     - +0.030 ns (fast corner)
   * - setup, shift, slow
     - +18.1 ns
     - +18.5 ns
   * - port skew, ``clk``, slow
     - 0.254 ns (76 port registers)
     - 0.318 ns (83 port registers)
   * - clock-pin slew, typical
     - 125.7 ps
     - 110.0 ps
   * - worst slew, slow (limit 0.595 ns)
     - met
     - 0.490 ns (hop bank 0 ``A_DIN[14]``)
   * - IR drop
     - 0.056% VDD, 0.050% VSS
     - 0.067% VDD, 0.051% VSS
   * - power, typical, workload run
     - 78.0 mW
     - 79.8 mW
   * - DRC, LVS, routing, antennas
     - clean
     - clean, 212,299 instances compared
   * - sustained sample rate
     - 10.003 Msps
     - 10.003 Msps
   * - coverage, lines and branches
     - 99.82%, 99.03%
     - 99.83%, 99.07%
   * - mutants caught
     - 28 of 30
     - 28 of 30, the same 3 survivors

The smallest setup margin of the final revision is the ``rst_n`` input into
the first stage of the core reset synchronizer, which has the budget of the
reset port's maximum delay. The pin stays where the base placed it, at
x = 1386 um on the south edge, and the final revision's placement put the
synchronizer 567 um north of it, where the base had it 295 um away. The
path closes with 9 ps to spare.

The CORDIC angle loop (``make cordic``) has these slacks at the slow
corner. At placement the clocks are ideal and the wires estimated, and on
the final layout the clocks are propagated and the parasitics extracted.

.. list-table::
   :header-rows: 1

   * - Path
     - Base, placed
     - Base, final
     - Final revision, placed
     - Final revision, final
   * - angle register round its loop
     - +3.647 ns
     - +3.473 ns
     - +1.271 ns
     - +1.306 ns
   * - step angle into the angle register
     - +3.288 ns
     - +3.144 ns
     - +2.916 ns
     - +2.736 ns
   * - loaded angle into the angle register
     - none
     - none
     - +6.792 ns
     - +6.707 ns

In rotation the direction of each micro-rotation follows z[15], so the
final revision's loop runs from the angle register through the direction
multiplexer and the adder back to itself, which costs about 2.2 ns against
the base, where the direction comes from y.

How the final revision was closed
---------------------------------

A trial of the final revision took the placement of the second attempt
(``runs/final_first_run.rst``) on with the clock nets under the default
rule. Global routing then completed: setup before the repair read
-1.668 ns (``u_sample_input.claimed[5]``) and +0.033 ns after it, and
detailed routing ended with no violation. Its sign-off failed three checks:

::

   FAIL  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst g_hop_bank[1].u_hop_bank.u_sram.u_macro/A_ADDR[6] 0.8334 ns (at most 0.5952)
   FAIL  rtl          5 of 6 items passed
           fail registers: 40 of 8276 registers' next states differ from the RTL: g_bank[6].u_bank.product_i[0], ...
           note: 2 registers of the RTL have no partner: g_bank[7].u_bank.address_lane_select, g_bank[6].u_bank.address_lane_select
   FAIL  record       17 of 18 items passed

The slew miss came from a ``sg13g2_buf_1`` that the post-route repair had
put 380 um from the hop bank's address pin, to drive 0.098 pF. That repair
times the nets of its new buffers on the platform's wire capacitance, which
is below the extracted one. The final revision's fix stage now ends with
``flow/nprach_final/route_slew.tcl``, which finds the pins over their slew
limit on the extracted routes, gives their drivers a ``sg13g2_buf_8``,
reroutes the changed nets and stops if any pin is still over. On the
trial's routed database it resized that one buffer and rerouted two nets,
and sign-off's electrical, slack, routing, clocks, antenna and placement
checks then passed.

The ``rtl`` miss concerns banks 6 and 7, which are served by the pool of
one lane. There ``address_lane_select`` always equals ``address_lane``, and
synthesis merges the two registers. The first run of the final revision
matched them, but the trial's run did not. Both registers are now listed
under ``[[retimed]]`` in ``signoff/nprach_final.toml``, so that what they
feed rests on the random runs, and the trial's ``rtl`` check then passed
7 of 7 items. ``record`` failed because ``runs/signoff.csv`` still held the
first run's figures, and the release run wrote new ones with ``--record``.

Earlier attempts at this run were stopped. The first built the final
revision into the base's build folder, because the level's make inherited
the exported ``BUILD_DIR`` and ``RTL_FILES``; each level's make now starts
without them. The next two were stopped to add the slew repair and the
``[[retimed]]`` entry above.

Antenna check with the stricter deck
------------------------------------

The sign-off antenna check cannot see the gates inside the SRAMs, whose
abstracts carry no antenna areas. A copy of the kit's antenna deck that
ignores diodes joined only through a higher metal was run on both GDS
files with KLayout (the base's of the fifth run, which this run reproduced stage for stage,
and the final revision's of this run). The final revision's has no
violation. The base's has one net whose six gates near x = 494 to 503 um,
y = 492 to 494 um reach a cumulative ratio of 201.2 from Metal1 to Metal4
and above, against 200 (196.4 up to Metal3), with no diode. That is within
the ratio of 220 that the sign-off command's notes let stand for this deck,
and the base is left as signed off.

Not checked
-----------

The sign-off command checks the SRAMs as black boxes in LVS and DRC, and
its DRC does not check density. The final revision's case matrix is checked
on the model only.
