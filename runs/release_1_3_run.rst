Release 1.3 runs
================

Release 1.3 adds spare cells to the final revision ahead of its tapeout
(``doc/flow.rst``, Spare cells). The base revision stays as released. Each
run below is one ``make signoff`` from a clean checkout with an empty build
folder, both levels side by side on 8 threads each.

Before the first run
--------------------

The spare placement step was tried on release 1.2's placed database inputs
in a working build (commit e3ad499's flow). Placement passed its own checks
with the spares in: ``check_setup`` clean, so the spare flops on ``clk`` are
clocked registers (S-1). On that placed database:

- an early sign-off run (``--early``) passed ``constrained`` (19 of 19
  items), ``sdc`` and ``exceptions``;
- ``signoff run --only equiv,structure -D stage=3_place`` passed: structure
  7 of 7 items (no unlisted constant output, unread input or undriven net),
  and equivalence proved 8,298 of 8,298 registers, so the spare flops, which
  drive nothing, are not compared;
- the floorplan check passed, with 85 groups, every logic cell within
  184.6 um of a complete group, and the spares left out of the utilization;
- the scan shift check passed on all eight chains (34 passed), leaving out
  the 170 spare flops;
- ``tests/cases/spares_bad/run.sh`` made the floorplan check fail on each of
  its four broken groups.

The site script first took the groups by weighted k-means and closed the
coverage one cell at a time: with 60 groups by density it needed 87 more
for coverage (147 in all, 2,499 cells), and the legalizer moved spares up
to 30 um, six of them into a barred region. A greedy cover of the logic
then still needed 89 groups for coverage. The lattice of Manhattan balls
needs 76, and the spares are now locked on their sites before the
legalizer runs, so the logic moves round them.

First run, commit e3ad499
-------------------------

The base revision came out as in release 1.2: its synthesis netlist is the
same byte for byte, and every stage report and the final DEF are equal
(``4_cts_skew.txt`` names another register of the same latency, as in
earlier releases). Its sign-off was stopped with the run. The final revision placed the 85 groups (1,445 cells), built
its tree and routed with 0 violations; the global-route tie split made the
same 1,100 tie cells as in release 1.2 and left the spares' tie nets alone
(S-3). Its post-route shift hold repair then stopped::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_090405_/Y' and net '_039472_' at grid (1774800, 1292400): found route to 1 pins, expected 2

The repair had put one hold buffer in, rerouted, and repaired antennas; one
new diode took a net to 9 loads, and the flow library's split of such nets
ran ``repair_design`` inside an incremental global route. The final
revision estimates the nets that a repair changes from their placement (its
``extracted`` step), but by then the resizer built them from global routes,
and one net's route no longer reached its pins. The same split had run
without a fault in the post-route repair of the same run. The split now
runs the block's ``extracted`` step first (commit a261788); the base has
none, so its commands are unchanged. On a copy of this run's build, the
post-route repair and the shift hold repair then passed, with the split in
both. The run was stopped there.

Second run, commit a261788
--------------------------

The second run had the fix for the first run's stop. While it ran, the rest
of the final revision's flow and a full sign-off (``signoff run``, no
``--record``) were run on the copy of the first run's build with that fix.
The post-route repair and the shift hold repair passed, each with one split
of a net that a diode had taken to 9 loads, and sign-off passed every item
it reached (structure, equivalence, LVS with 11 of 11 items, slack,
electrical, clocks, constrained, frozen, placement, routing, coverage,
power at 65.163 mW) except the antenna check::

   fail nets: 1 nets break an antenna rule: net18921 on Metal3 at _099397_/A (ratio 319.10, at most 200.00)

``net18921`` is one of the nets of the split in the shift hold repair. The
flow library's split reroutes its new nets and checks antennas, but repairs
none: the repair before it had already run. The split now ends with the
final revision's ``split_routed`` step, which repairs the antennas of the
rerouted nets and routes them again (commit 5a80519); the base has no such
step. On that copy of the build the step found and repaired one antenna
violation after the split in each of the two repairs. The second run was
stopped in detailed routing, and that copy's sign-off was stopped in its
DRC, IR drop, gate-level simulation, RTL and mutant checks.

Third run, commit 5a80519
-------------------------

The third run, with both fixes, took 2 h 46 min (a CI run shared the
machine for its last half hour) and ended::

   SIGNOFF PASS nprach: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nprach_final: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: both revisions passed

The base came out as released: its synthesis netlist, every stage report
from synthesis to the final layout, and its final DEF equal the release 1.2
run's, and so does every sign-off figure but the bench's simulation time.
Its own checks passed.

The final revision's placement is the same database as the first run's.
After the split of a net that a diode took to 9 loads, the ``split_routed``
step ran in the post-route repair and in the shift hold repair, and the
router's antenna check found no violation after either. The project's own
checks passed on both levels:

- scan shift through all eight chains (34 passed); the trace leaves the 170
  spare flops out by name, and each holds its scan enable on a tie-low cell;
- the four-state reset check (5 passed), which runs on the RTL; its
  wrapper counted 1,445 spare cells, 170 of them flops, in the hand-off
  netlist and says that it leaves them all out, and why;
- the case matrix at the ports (66 of 66 runs, 492 report words);
- the floorplan check, with utilization 48.9% and the spares apart (22,208
  um2, 1.85% of the cell area), every group complete, tied and open, every
  spare flop on ``clk``, every spare locked and its gates ``dont_touch``,
  none in a barred box, and all 74,733 logic cells within 185.4 um of a
  complete group (plan 200 um; the farthest is the hold buffer
  ``hold17491``);
- the TopMetal2 check, and the comparison of the two revisions at placement
  and on the final layout (die, core, rows, 10 macros, 175 pin shapes,
  60,776 strap shapes).

Sign-off items that the spares reach, as read on this run's report:

- structure: 7 of 7 items, no unlisted constant output, unread input or
  undriven net; the open spare outputs have no net;
- equivalence: 8,298 of 8,298 registers proved, the spare flops not among
  them, since they drive nothing; the RTL check passed 7 of 7 items (29
  compare points rest on random cycles, as in release 1.2's note);
- LVS: 11 of 11 items; DRC: 3 of 3 items (the SRAMs black boxes, density
  not checked, as before);
- antennas: 1 of 1 item, and the router found none on the spares' tie
  nets, which are the groups' own and short;
- power: 65.163 mW and 322,241 nJ, under 70.9 mW and 350,800 nJ. The spare
  cells take 0.873 mW, all in the spare flops' clock pins, with 0.3 uW of
  leakage (sign-off's per-instance table). Split by
  ``scripts/power_breakdown.py``, the clock tree rose from 15.07 to
  15.89 mW and the register clock pins from 14.89 to 15.76 mW against
  release 1.2; register data fell from 4.20 to 4.15 mW, and logic rose from
  11.28 to 11.46 mW;
- clocks: 16 of 16 items; clock-pin slew 132.9 ps (112 ps in release 1.2,
  limit 150 ps); ``clk`` port skew 0.416 ns (0.432 ns, limit 0.5 ns).

.. list-table:: Final revision, release 1.2 against the third run
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - spare cells
     - none
     - 85 groups, 1,445 cells, 22,208 um2
   * - ``power_mw``
     - 63.327
     - 65.163
   * - ``workload_energy_nj``
     - 313,162
     - 322,241
   * - leakage
     - 0.089 mW
     - 0.088 mW
   * - setup, func, slow corner
     - +0.136 ns
     - +0.096 ns, ``g_bank[7].u_bank.addend_i[0]`` into
       ``g_bank[7].u_bank.u_sram.write_data[17]``
   * - hold, fast corner
     - +0.031 ns
     - +0.033 ns (func and shift), ``g_bank[6].u_bank.lane_product_q[4]``
       into ``g_bank[7].u_bank.product_q[4]``
   * - cells (placed, fill, decaps and spares aside)
     - 75,748
     - 75,934
   * - utilization, spares aside
     - 48.81%
     - 48.94%
   * - ``clk`` insertion, slow corner, late mean
     - 4.849 ns
     - 4.840 ns (8,240 registers, the 170 spare flops among them)
   * - ``clk`` spread over the registers, slow corner
     - 1.475 ns
     - 1.362 ns
   * - ``clk`` port skew, slow corner
     - 0.432 ns
     - 0.416 ns
   * - clock-pin slew, typical corner
     - 112 ps
     - 133 ps
   * - static IR drop
     - 0.101% VDD, 0.055% VSS
     - 0.067% VDD, 0.045% VSS

``signoff run --release`` then passed on the third run's build with the
working tree at commit d2a1e6e, which changes only documents, records and
``runs/signoff.csv`` after 5a80519 (the final revision's rows renewed from
this run's ``--record``, the base's left as they were)::

   SIGNOFF PASS nprach: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nprach_final: 31 passed; not applicable: rebuilt, levels, faults

The worst setup path lost 40 ps. It runs inside stream bank 7 from an
adder input register through a hold delay cell and fifteen gates to the
SRAM write register. The logic around the spares was placed again, so the
paths differ from release 1.2's; this one was not traced further.

Stricter antenna deck
---------------------

The stricter copy of the kit's antenna deck (the sign-off command's notes,
ihp-sg13g2) was run with KLayout on this run's final GDS of the final
revision (about 22 minutes). It finds one location: two gate shapes at
x = 1061.35 to 1061.48 um, y = 648.3 to 650.9 um, inside the outline of
stream bank 4's SRAM (``g_bank[4]``), whose cumulative ratio reaches about
250 (Metal2 72.5, Metal3 1.4, Metal4 176.0) against 200. That is above the
220 that the notes let stand for this deck. Sign-off's antenna check passes
the layout. Which SRAM pin and net the gates belong to, and whether the
flow's diode beside that pin is joined only above Metal4, was not traced.
The same location was found on the copy of the first run's build, together
with ``net18921`` (317.8 on Metal3), which the ``split_routed`` step now
repairs. It stays open.
