Delay check of the final revision
=================================

The final revision's delay step 2 took the candidate 128 samples late for
some clean preambles near a window start at offsets from about 300 Hz, with
the offset field half a turn off (``runs/window_choice_study.rst``). This
record covers the mend: the rule, its RTL, the checks run on it, and the
new layouts of the three levels that carry it.

Rule and RTL
------------

The rule is the 5/16-turn delay check of the study (NPRACH detector
specification, Final revision, Delay check). In the estimator
(``eco/rtl.patch``) it is a pass of its own after CHOOSE: with a flag
``checking`` set, the 6-tone pass reads U6 and D6 of the winner's window,
turns them by the unlimited phi (the flag lifts OFFSET_LIMIT from phi_a and
turns the sums even with the correction off), forms C6, its angle and e, and
a new state CHECK compares e with 0x5000 to 0xB000. Where the other
candidate exists and e fails, CHECK takes it (the candidate's bits 17:16 and
its window) when the correction is enabled with OFFSET_LIMIT above 0
(``use_checked``); otherwise it keeps the winner for the delay and sets
``field_flip``, which inverts bit 5 of the offset field in the report word,
the half turn of phi. Delay step 3 then runs as before. The model
(``eco/model.patch``) makes the same choice; the metal-only change's model
patch only moved with it.

What was run
------------

On the development build, beside the three levels' layouts (below).

- Verilator lint of the estimator alone (``-Wall``, with a stub for the kit's clock-gate cell): clean.
- The RTL against the model: the final revision's matrix runner on the
  cases that the patched model writes (``python3 -m model.cases --root``),
  66 of 66 runs, ``matrix: PASS, 66 of 66 runs, 492 report words equal to
  the model's (377 s)``.
- The two new cases at the ports, on the RTL with the check and on a
  checkout of 77c528c (the RTL before it):

  ::

     before: matrix: FAIL, 6 of 6 runs failed, logs in build/matrix_old/logs (131 s)
       [  4954.300 us] BENCH FAIL: final_window_check_r1 enabled: report 0 at 4588.046 us is 0x006bea3e, expected 0x00212a1e
       [  9251.061 us] BENCH FAIL: final_window_check_r2 enabled: report 6 at 9192.781 us is 0x7e566a02, expected 0x7e212a22
     after:  matrix: PASS, 6 of 6 runs, 63 report words equal to the model's (143 s)

  Report 0 of R = 1 is preamble 0 at 66 samples and +330 Hz: TA 431 and
  field -2 before, TA 132 and field +30 after. The metal-only change's
  runner passed the same cases with its limit-0 runs equal to the disabled
  runs in the same cycles (``2 runs at OFFSET_LIMIT 0 equal to the disabled
  runs in the same cycles``).
- Cost: against the RTL before the check, every report of the two cases
  left 69 clk cycles later per detected preamble before it, in all six
  runs (enabled, disabled and limit 0), as the specification derives.
- The model's checks (``python3 -m model.tests``, one thread each): the
  final revision's 24 passed and 2 failed, the metal-only change's 25
  passed and 3 failed. The new check ``final: delay check at large
  offsets`` passed on both: preamble 19 of cell 17 at 68.3 samples and
  -330 Hz reads TA 137 and field -30, and of 384 UEs of all 48 preambles
  at 66 and 126 samples and +-345 and +-357 Hz, 67 metric winners were
  rejected and none was outside the TA bound or the field tolerance. The
  failures are ``case folders``, ``final_matrix`` and, on the metal-only
  change, ``OFFSET_LIMIT 0 as OFFSET_ENABLE 0 in the case folders``: each
  compares the locked case folders, which hold the old words. On copies of
  the two source trees whose case folders the model wrote, the three
  checks passed (2 of 2 and 3 of 3).
- ``tests/delay_check/compare.py`` on the cases that the final revision's,
  the metal-only change's and the compact derivative's models write:
  ``PASS, 699 words compared, 77 changed, 77 listed`` (final revision) and
  ``PASS, 822 words compared, 77 changed, 77 listed`` (the other two). With
  the list's last line removed: ``FAIL ... offsets/expected_final.hex report
  1: 78581DCF -> 78581DEF, not listed``.
- Sign-off's bench, coverage and mutants on the final revision
  (``--only lock,design,bench,coverage,mutants -j 4``): lock and design
  passed; the bench passed 12 of 16 items, failing delay_sweep (twice),
  burst on full_scale and resets on offsets on the locked words; coverage
  and mutants stopped with an error because a bench run fails. With the
  rows of ``signoff/pending``: ``SIGNOFF PARTIAL nprach_final (not signed
  off): 2 passed; open: bench, coverage, mutants``, exit 0.

Changed words
-------------

``tests/delay_check/changed_words.txt`` (at commit 0127692; removed when
the locked copies took the new words) listed the 77 words with their
locked and new values. 57 runs of 19 matrix folders hold 72 of them, all
UEs at +-400 Hz that the metric winner put 128 samples off and the check
keeps; with the correction enabled their TA now meets the bound (for
example final_matrix_r1_2 report 1, preamble 20 at 10 samples and +400 Hz,
TA 318 to 19), and in every file their field moves by half a turn to the
wrapped offset. The other five:

.. list-table::
   :header-rows: 1

   * - Case and file
     - Report
     - Locked, new
     - UE
     - Field, locked to new (true)
   * - delay_sweep, expected_final.hex
     - 13
     - 360E9A03, 360E9A23
     - preamble 13 of carrier 1, 27 samples, 0 Hz, -14 dB
     - +3 to -29 (0), worse
   * - delay_sweep, expected_final.hex
     - 15
     - 52065B1E, 52065B3E
     - preamble 20 of carrier 1, 140 samples, 0 Hz
     - +30 to -2 (0)
   * - full_scale, expected_final.hex
     - 6
     - 3A3FF260, 3A3FF240
     - preamble 14 of carrier 1, 0 samples, 0 Hz
     - -32 to 0 (0)
   * - full_scale, expected_final.hex
     - 7
     - 424DE3D0, 424DE3F0
     - preamble 16 of carrier 1, a clipping product, no UE
     - +16 to -16
   * - offsets, expected_final.hex
     - 1
     - 78581DCF, 78581DEF
     - preamble 30 of carrier 0, 60 samples, -200 Hz
     - +15 to -17 (-18)

These files are read at the reset values (OFFSET_ENABLE clear), so their
timing advances do not change. The regeneration command is
``python3 -m model.cases``, run in ``build/nprach_final/src`` (or the
metal-only change's copy, which writes the same words and adds its two
limit-0 folders).

Layouts
-------

A first attempt on an earlier machine (the final revision, metal-only change
1 and the compact derivative side by side from 03:50, 8 threads each) lost
its build with the machine. It had reached detailed routing on the final
revision and the change, and had stopped the compact derivative at the
route stage's gate: ``[ERROR FLW-0040] setup WNS of -0.807 ns at global
route is below -0.3 ns`` (TNS -0.929 ns). The path ran from
``g_bank[0].upd_stream[7]`` through an ``o21ai_1`` at (1417.4, 616.1) um that
drove 0.281 pF at 4.1 ns of slew to a ``buf_8`` at (1102.1, 525.4) um, into
``g_bank[3].read_address[4]``. The last repair inside the incremental router
had ended at +0.046 ns; the loss came in the level's end step, which routes
every net again from scratch with the clock nets back on Metal3 to Metal5,
after repairs that had timed the signal nets with the clock nets on the
signal layers. The compact derivative's ``grt_end`` now repairs slew,
capacitance and setup on those routes and routes every net from scratch
once more (commit 5463a25; ``doc/flow.rst``, Compact derivative).

The second attempt, on the development build of this machine (15 cores,
47 GB), started the base's placement (for the final revision's outline) and
the three levels from synthesis at 18:09 to 18:27, 8 threads each. Flow
figures at the slow corner (func) from each stage's summary:

.. list-table::
   :header-rows: 1

   * - Stage
     - Final revision
     - Metal-only change 1
     - Compact derivative
   * - global route: cells, utilization, overflow, wire
     - 77,057, 49.60%, 0, 5,353,020 um
     - 77,317, 49.70%, 0, 5,389,632 um
     - 77,558, 55.92%, 0, 5,442,667 um
   * - global route: WNS, TNS
     - 0, 0
     - 0, 0
     - 0, 0 (the new repair: 11 buffers on 6 slew, 2 fanout and 1
       capacitance violation, then 3 endpoints from -0.122 to +0.046 ns)
   * - detailed route: markers, wire
     - 0, 3,964,748 um
     - 0, 3,995,174 um
     - 0, 4,048,994 um
   * - after the post-route repair: WNS, TNS (extracted)
     - 0, 0
     - -0.044, -0.044
     - 0, 0
   * - final: cells, utilization, worst setup (extracted)
     - 77,157, 49.63%, +0.105 ns
     - 77,413, 49.73%, +0.025 ns
     - stopped, below
   * - final: router markers after fill
     - 0
     - 0
     - 1

Both outline levels reached their final layout, GDS and hand-off views by
23:30; the layout pictures are
``runs/final_revision_6_final.png`` and ``runs/final_eco1_6_final.png``.
The compact derivative's final stage stopped at 23:27 on one router marker
that its decap fill left::

   fill: marker on Metal2 at (2524.0350, 807.3850) - (2524.2350, 807.5150)
   fill: 1 markers, 0 decaps refused
   [ERROR FLW-0080] router markers remain after the refused decaps were replaced, see reports/6_final_fill_drc.rpt

The marker is a Metal2 spacing violation with one source,
``u_report_fifo.entries[2][4]``, inside ``sg13g2_a221oi_1`` ``_097727_``
(2520.96 to 2524.80 um by 805.14 to 808.92 um), and no decap was refused,
so the fill step's own repair did not reach it. This record first said that
the marker was not there before fill, from the empty reports of the route
and fix stages; the router's check of ``5_route.odb`` and ``5_3_fix.odb``
alone found it in both (Third part, below).

No full sign-off was run on any of the three new layouts within the
session, so none of them is signed off. A subset of sign-off's layout and
timing checks ran on the final revision and the change from 00:42
(``signoff run ... -j 6 --only
corners,parasitics,slack,clocks,electrical,routing,antenna,placement,macros,grid``,
own output folders), and passed the same on both levels::

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed

::

   final revision:      setup_slack_ns=0.10464 hold_slack_ns=0.032036 wire_length_um=3.9668e+06
   SIGNOFF PARTIAL nprach_final (not signed off): 10 passed; not run: lock, design, bench, ...
   metal-only change 1: setup_slack_ns=0.02547 hold_slack_ns=0.024249 wire_length_um=3.9967e+06
   SIGNOFF PARTIAL nprach_final_eco1 (not signed off): 10 passed; not run: lock, design, bench, ...

The other checks (among them bench, gatesim, equiv, rtl, power, ir, drc and
lvs) and the project's own checks (scan shift, four-state reset, case
matrices, floorplan and TopMetal2) were not run on the new layouts.

Sign-off's ``gatesim`` repeats every bench run on the two netlists, so it
is expected to fail on the same four runs as ``bench`` (the locked words);
it has not been run on these layouts, and ``signoff/pending`` has no row
for it until its item names are seen.

Third part: locked words, the compact derivative's marker and full sign-off
---------------------------------------------------------------------------

On the same development build, from 01:53 on 2026-12-30, with the
layouts of the second attempt.

Locked words. The locked copies of 80 case files now hold the words of the
delay check (the 77 words above and the new ``case.txt`` of the 19 matrix
folders and final_full_scale); they were copied in unchanged (commit
a1ba90d). ``tests/delay_check/compare.py`` now requires equality:

::

   final revision:      model cases: PASS, 768 words compared, 0 changed, 105 other files compared, 0 problems
   metal-only change 1: model cases: PASS, 891 words compared, 0 changed, 111 other files compared, 0 problems
   compact derivative:  model cases: PASS, 891 words compared, 0 changed, 111 other files compared, 0 problems
   one word changed:    model cases: FAIL, 768 words compared, 1 changed, 105 other files compared, 1 problems

The model's checks (``python3 -m model.tests``) in the source copies:
the final revision's 26 passed and 0 failed, the metal-only change's 28
passed and 0 failed (``case folders``: ``14 case folders rebuild exactly
and match expected.hex``).

The compact derivative's marker. The router's check of the whole database
(``drt::check_drc``, here limited to a box around the marker) found the
marker in ``5_route.odb`` and ``5_3_fix.odb`` alike, with no decap placed,
although the route stage's and the fix stage's router reports were empty.
Probes on a copy of ``5_3_fix.odb``, none of them part of the flow:

- the net's wires removed and routed again alone (``detailed_route``,
  20 iterations): the same wires, the same marker;
- a Metal2 patch of 0.21 um over the whole via stack (the widths of the
  two vias' Metal2 differ by 10 nm) and three other patches: the marker
  stayed in each;
- the marker's area blocked on Metal2 before the router's first command,
  the net routed again and the blockage removed: the net now reaches its
  A2 pin from below on Metal3, and a new process found no marker in the
  box. The router reads its database once per process, so a blockage made
  or removed after its first command is not seen by it (a check in the same
  process still reported a marker against the removed blockage).

The cause of the marker within the router's check was not found. The third
probe is now the level's last fix-stage step (``flow/nprach_compact/marker_eco``,
commit 216702f), run on the existing ``5_3_fix.odb`` of this build rather
than by redoing the fix stage (its stamp was renewed by hand): 1 marker
found, the net routed again, ``marker_eco: no router marker left`` in a new
process, 33 minutes. The final stage then placed its decaps with ``fill: 0
markers, 0 decaps refused`` and the level reached GDS and hand-off views
(77,626 cells, 55.94%, flow setup slack +0.136 ns extracted at the slow
corner; layout picture ``runs/compact_6_final.png``).

Full sign-off of the final revision and metal-only change 1
(``make DESIGN=LEVEL level-signoff``, side by side from 02:18, ``-j 6``):

::

   SIGNOFF PASS nprach_final: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS nprach_final_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Final revision
     - Metal-only change 1
   * - setup, hold slack
     - +0.105 ns, +0.032 ns
     - +0.025 ns, +0.024 ns
   * - power, workload energy
     - 64.858 mW, 321,021 nJ
     - 64.571 mW, 319,601 nJ
   * - gatesim, drc, mutants
     - 24 of 24, 3 of 3, 2 of 2
     - the same
   * - mutants' survivors
     - 12 and 109 (config_sync), 25 (sample_input)
     - the same

No mutant of the estimator, where the delay check is, survived. The
project's own checks in the same target: scan shift through all eight
chains (34 passed on each level), the case matrices on the locked cases
(``matrix: PASS, 66 of 66 runs, 492 report words equal to the model's``;
the change: ``72 of 72 runs, 609 report words ..., 24 runs at OFFSET_LIMIT
0 equal to the disabled runs in the same cycles``), the model's cases
against the locked ones, the two delay check cases (6 of 6 on each), the
floorplan check (utilization 48.68% and 48.85%) and the TopMetal2 check
passed. The four-state reset check failed on both levels at its build:
Icarus asks for an explicit cast at the estimator's ``state <= checking ?
CHECK : PRODUCT;``. ``scripts/xcheck_spares/run.sh`` now hands such a file
to the check with the assignment written as an if-else (commit 366ea03);
run again on the two hand-off netlists it passed 5 of 5 on each. The
target's verdict was ``some checks failed`` on both levels for that check
alone; the target as a whole was not run again.

Full sign-off of the compact derivative (``make DESIGN=nprach_compact
SIGNOFF_JOBS=10 level-signoff``, alone, from 04:47 to 06:28), with the
wrapper of commit 366ea03:

::

   SIGNOFF PASS nprach_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   setup_slack_ns=0.13612 hold_slack_ns=0.034289 power_mw=64.528 wire_length_um=4.0494e+06
   signoff: nprach_compact: all checks passed

Workload energy 319,389 nJ; the mutants' survivors are the two levels'
three above. Its own checks: scan shift (34 passed), the four-state reset
check (5 passed, with the estimator's assignment written out), the case
matrix (72 of 72 runs, 24 limit-0 runs equal to the disabled runs), the
model's cases, the delay check cases (6 of 6), the floorplan check
(utilization 54.98% without and 55.93% with the 1,343 spare cells), the
TopMetal2 check and the derivative comparison against the final
revision's new layout (``compare: PASS all 8 items the same``).

Not run on this build: the base revision past placement, and so the
comparisons of the base with the final revision and the change on the
final layout; a clean-checkout ``make signoff`` of the four levels.
