Release 1.6 run
===============

Release 1.6 carries the final revision's delay check on the final
revision, metal-only change 1 and the compact derivative, with the base
revision unchanged. Its release needs one clean-checkout ``make signoff``
at SIGNOFF PASS with every own check on all four levels, and
``signoff run --release`` on all four on its build.

Commit c642c92 gives ``make signoff`` two things for this (``Makefile``,
``signoff-%``; no flow stage or check changed):

- ``SIGNOFF_FLAGS`` (by default ``--record``) is handed to each level's
  ``signoff run``. With ``SIGNOFF_FLAGS=--release`` the level's sign-off
  in the run is ``signoff run --release`` itself, whose ``record`` check
  compares the level's figures with the rows of ``runs/signoff.csv``
  (written by the development build's ``--record``, commit 32f5cc6 for the
  three levels of the delay check), so one run gives the clean-checkout
  sign-off and the release checks.
- A level whose sign-off passed is not signed off again by a later
  ``make signoff`` with the same commit, flags, final layout and hand-off
  files (``build/signoff/LEVEL.passed``). Every flow stage was already
  redone only when its inputs' content changes, so a run stopped at a
  session's end goes on from where it stopped when the same command is
  given again in the same checkout and build.

The second was needed because on this machine (15 cores, 47 GB) the run
takes longer than a working session: the delay check's three layouts took
about 5 hours 20 minutes side by side from synthesis to hand-off, and a
level's sign-off 1.7 to 2.3 hours, at most two side by side
(``delay_check.rst``, Third part). The skip was tried on the development
build with a stand-in for the level's make (``LEVEL_MAKE=true``, then
``false``): the first call recorded a pass, the second printed "passed
earlier in this build" and did not call the stand-in, and a call with
other flags ran it again.

First sitting
-------------

A clean clone of c642c92 beside the lock folder (``/work/rel16``), its
``build`` a link to an empty folder under ``/var/cache``, and
``make signoff SIGNOFF_FLAGS=--release`` from 07:14 on 2026-12-30, with
nothing else of the project's on the machine but document edits. A
sampler wrote the machine's memory every 20 s, and a watchdog was set to
stop the run's process group with SIGTERM at 14:58, before the session's
end, so that make deletes the target of any stage it stops.

The base was placed from 07:14, and the four layouts then ran side by side
(8 threads each, a load of about 31 on the 15 cores during detailed
routing). Compared by content with the development build, on which the
three levels of the delay check were signed off:

- synthesis netlists of all four levels, ``2_floorplan.odb`` and
  ``3_place.odb`` of all four: the same;
- ``4_cts.odb`` and ``5_1_grt.odb`` of the final revision, the change and
  the compact derivative: the same. (The development build holds the
  base only to placement.)

Compared later in the sitting: ``5_route.odb`` of the three levels, and
``5_3_fix.odb`` of the final revision and the change after the fix
stage's hold step: the same as the development build's.

State at 13:13, when this record was committed: the base's layout and
hand-off views were complete (``7_handoff_shift.log`` at 12:18) and its
``signoff run --release`` had started at about 12:18; the final revision
and the change were in their final stage (decap fill and extraction); the
compact derivative was in its fix stage's hold step, with its clock
reroute and marker step still to run. About 20 GB of memory was
available. No level had a sign-off verdict, and nothing of this sitting
gives a release yet. The run was left going, to be stopped by the
watchdog at 14:58 or by the session's end; the next sitting gives the
same command in the same checkout and build and records what it redid.

End of the first sitting
------------------------

The session ended before the watchdog's stop, and the machine was
replaced before the next session, so the build under ``/var/cache`` and the
run's logs were lost. No level of the run had a sign-off verdict on record.
Commit c642c92 does not carry the final revision's leakage rule across
band edges (``band_edge.rst``), so this run would not give release 1.6 even
if it were taken up again. Release 1.6 needs a new release run of a commit
that carries the rule, after the locked copy of
``tests/cases/full_scale/expected_final.hex`` holds its words.

Run of commit 766f3b5
---------------------

Commit 766f3b5 carries the delay check, the leakage rule across band edges
with the locked words, and the clock steps that check slew
(``band_edge.rst``, Third part). A clean clone of it beside the lock folder
(``/work/rel16b``), its ``build`` a link to an empty folder under
``/var/cache``, and ``make signoff SIGNOFF_FLAGS=--release`` from 23:14 on
2026-12-31. A sampler wrote the machine's memory and load every 20 s, and a
watchdog was set to stop the run's process group at 06:10. The development
build of the same commit had finished the three levels' clock stages
before the run started and ran nothing beside it afterwards, except one
timing script on its metal-only change 1 clock stage for a few minutes.

The base was placed by 23:24, and the four layouts then ran side by side
(8 threads each, a load of 24 to 31 on the 15 cores). Compared by content
with the development build of the same commit: the synthesis netlists and
``3_place.odb`` of all four levels, and ``4_1_cts.odb`` and ``4_cts.odb``
of the final revision, metal-only change 1 and the compact derivative, are
the same. Global routing ended between 23:53 and 00:11 with no overflow
(metal-only change 1: no setup or hold violation on the global-route
estimate), and detailed routing between 01:43 and 02:11. The fix stages,
whose post-route repairs route again, took until after 04:00, far longer
than the earlier machine's (``band_edge.rst``, Second part: about two
hours from synthesis to hand-off for three levels side by side).

At 04:12, with the four layouts still in their fix and final stages, the
run could no longer end inside the session, and metal-only change 1's
layout, the one whose clock step changed, was behind the others. The
processes of the base's GDS stage, the final revision's hold step of its
fix stage and the compact derivative's final stage were paused (SIGSTOP),
so that metal-only change 1's layout ran alone; nothing was killed, and no
file of the run was touched. make itself was left as it was: with the
change's layout done it waits for the final revision's sign-off before the
change's.

Metal-only change 1's layout ran alone from 04:12: its fix stage ended at
about 05:00 (the open-net step found every net routed), its final stage
saved ``6_final.odb`` at 05:10, and its hand-off views were written by
05:18. make then waited, as it should, for the final revision's sign-off.
A full sign-off of the change takes about an hour alone on this machine
(``band_edge.rst``, Second part), more than was left of the session, so
the sign-off command was run on groups of its checks, each into its own
output folder under ``build/signoff_only`` in the release clone, with the
working tree untouched.

``signoff run signoff/nprach_final_eco1.toml --only clocks -j 4`` from
05:15 (6 minutes)::

   PASS  clocks       16 of 16 items passed, 367 s
   SIGNOFF PARTIAL nprach_final_eco1 (not signed off): 1 passed; not run: (every other check)

.. list-table::
   :header-rows: 1

   * - Item
     - Reading (limit)
   * - clock-pin slew, func and shift, typical corner
     - 104.97 ps (150 ps), at ``g_bank[7].u_bank.addend_q[0]``; 0 of 8,484 pins over
   * - ``clk`` port skew, func, slow corner
     - 0.327 ns (0.5 ns), the chain head
       ``u_sample_input.g_buffer[7].entry_i[46]`` at 4.589 ns, mean 4.262 ns,
       83 port registers
   * - ``clk`` port skew, func, typical and fast corners
     - 0.192 ns and 0.117 ns (0.5 ns), the same register
   * - ``ring_clk`` port skew, func, slow corner
     - 0.099 ns (1.2 ns)
   * - ``clk`` port skew, shift, slow corner
     - 0.595 ns (1.2 ns), 2,110 port registers
   * - mean ``clk`` arrival at the registers, slow, typical and fast
     - 4.262, 2.642 and 1.759 ns

The chain head that failed the second part's sign-off at 159.57 ps is now
behind an ``sg13g2_buf_8`` of its own on its gate's net, and is no longer
the pin of the worst slew. It is the latest ``clk`` port register, at
0.327 ns after the mean (0.241 ns in the second part, where it sat on the
gate's net itself).

At 05:22 the final revision's and the compact derivative's layouts were
resumed (SIGCONT), and two more groups of the change's checks were started
side by side: ``--only timing`` (4 jobs) and ``--only layout`` (5 jobs).
The base's GDS stage stayed paused.

Groups of checks run on metal-only change 1's layout of this run, each
``signoff run signoff/nprach_final_eco1.toml --only GROUP`` into its own
folder (verdict SIGNOFF PARTIAL, not signed off):

- ``timing`` (05:22, 8 minutes): electrical 19 of 19, parasitics 3 of 3,
  slack 42 of 42, corners 12 of 12, constrained 19 of 19, exceptions 3 of
  3, clocks 16 of 16, sdc 21 of 21 passed; setup +0.229 ns, hold
  +0.030 ns, 39,716 timed endpoints.
- ``logic`` (05:34, 10 minutes): size 2 of 2, structure 7 of 7, equiv 6 of
  6, crossings 6 of 6, frozen 3 of 3, rtl 7 of 7 passed; 61,369
  synthesized cells.
- ``frozen,lock,goals``: lock 3 of 3 and frozen 3 of 3 passed; goals
  could not be judged (ERROR), since a run of these checks alone measures
  none of the figures that the goals bound (power, energy, die area,
  sustained rate). That is a limit of the subset, not a reading.
- ``layout`` (05:22, 5 jobs, 39 minutes): placement 3 of 3, antenna 1 of
  1, grid 7 of 7, macros 11 of 11, power 4 of 4, ir 2 of 2 and routing 6
  of 6 passed; 78,042 placed cells, 4,022,811 um of wire, 535,780 vias, no
  router violation; 65.060 mW and 322,021 nJ in the workload run; static
  IR drop 0.123%. This group does not hold DRC and LVS, which were not
  run on this layout.

Not run on this layout: bench, coverage, mutants, gatesim, design (the
function group, which runs on the RTL and the netlist and took over an
hour on earlier levels), rebuilt, levels, faults and record. The
project's own checks run on it by hand in the clone: the TopMetal2 check
(PASS, no shape on TopMetal2), the floorplan check (PASS, utilization
48.80%, 49.77% with the spares; every logic cell within 194.6 um of a
complete spare group), and the scan shift through every chain (34 passed,
0 failed), the four-state reset check with its spare-cell account on the
level's hand-off netlist (5 passed, 0 failed; ID 0x4E500003), and the
delay check and band edge cases at the ports on the level's RTL (15 of
15 runs, 66 report words equal to the model's, 5 limit-0 runs equal to
the disabled runs). Not run on this build: the level's case matrix on the
locked cases and the model's cases against the locked ones, which run on
the RTL, unchanged since the second part, where they passed.

State at 05:50: the compact derivative's layout and hand-off views were
complete and its sign-off waited for the base's; the final revision was in
its final stage; the base's GDS stage was still paused; no level had
begun its full sign-off. The watchdog stops the run at 06:22, before the
session ends, so this run gives no release. The next release run needs a
machine that keeps its build folder between sessions, or about eight
hours in one (the layouts took over five hours side by side on this one).

Run of commit 08cfeb3
---------------------

Commit 08cfeb3 takes two fix-stage steps out of the flow that had found
nothing to do on the development build's layouts of all three levels
(``flow/nprach_compact/marker_eco`` reported no router marker;
``flow/nprach_final/open_eco`` printed "every net of two or more pins is
routed, nothing to route" on the final revision, metal-only change 1 and
the compact derivative). Neither step writes the stage's database when it
has nothing to do, so the layouts stay as they were. Their scripts stay in
the tree, outside make and CI.

A clean clone of 08cfeb3 beside the lock folder (``/work/rel17``), its
``build`` a link to an empty folder under ``/var/cache``, and
``make signoff SIGNOFF_FLAGS=--release`` from 07:20 on 2027-01-02. A
sampler writes the machine's memory and load every minute, and a watchdog
stops the run's process group with SIGTERM at 14:55, before the session's
end, if a flow stage is still running then, so that make deletes the
target of any stage it stops (from 10:20 it leaves sign-off commands,
which write no flow target, to run). Beside it ran
only metal-only change 1's sign-off on the development build (below, until
08:50), two ``--only timing`` sign-off runs and a hand-off of the final
revision on that build (each a few minutes, before 07:45).

The base was placed by about 07:30; the four layouts then ran side by side
(8 threads each, a load of up to 31 on the 15 cores; at least 13.3 GB of
memory free up to 10:00). Detailed routing ended at 09:11 (final
revision), 09:13 (base), 09:29 (metal-only change 1) and 09:51 (compact
derivative). Compared by content with the development build: the
synthesis netlists, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb`` and
``5_route.odb`` of all four levels are the same byte for byte.

Metal-only change 1 on the development build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Its layout of the development build, from the flow of commit 700efc8
(the same fix-stage and final-stage inputs as 08cfeb3's but for the two
steps above, which found nothing to do), got its hand-off views and then
``make DESIGN=nprach_final_eco1 level-signoff SIGNOFF_JOBS=6`` (with
``--record``) from 07:19 to 08:50, beside the release run::

   SIGNOFF PASS nprach_final_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: nprach_final_eco1: some checks failed

Every check of the sign-off command passed, DRC (862 rules, 4,671 s of
the run) and LVS (208,746 instances, 77,544 nets, 108 ports) among them.
The project's checks:

- scan shift through every chain: 34 passed, 0 failed (8 chains, 8,300
  flops; 184 spare flops off the chains with their scan enable tied low);
- four-state reset check with the spare-cell account: 5 passed, 0 failed;
- case matrix on the locked cases: PASS, 72 of 72 runs, 609 report words
  equal to the model's, 24 runs at OFFSET_LIMIT 0 equal to the disabled
  runs in the same cycles;
- the model's cases against the locked ones: PASS, 900 words, 0 changed,
  120 other files;
- delay check and band edge cases at the ports: PASS, 15 of 15 runs, 66
  words;
- floorplan check: PASS (utilization 48.80%, 49.77% with the 1,564 spare
  cells; 92 complete groups, every one of 75,284 logic cells within
  194.6 um of one);
- TopMetal2 check: PASS;
- macro seam check: FAIL, 2,276 markers of the main deck in the seams
  (M2.b 2,068, NW.b 7, M1.b 201), the listed miss of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Metal-only change 1
   * - setup, func, slow
     - +0.229 ns, ``rpt_ready`` into ``rpt_data[28]``
   * - hold, fast (func; shift)
     - +0.030 ns, ``g_bank[1].u_bank.hop_rd_data[23]`` into the scan input
       of ``g_bank[1].u_bank.product_i[6]``; +0.030 ns, the same
   * - scan shift setup, slow
     - +15.9 ns
   * - ``clk`` port skew, func, slow (limit 0.5 ns)
     - 0.327 ns (``u_sample_input.g_buffer[7].entry_i[46]`` at 4.589 ns,
       mean 4.262 ns)
   * - clock-pin slew, typical (limit 150 ps)
     - 104.97 ps (``g_bank[7].u_bank.addend_q[0]``), 0 of 8,484 pins over
   * - power (clock, sequential, combinational, macros), workload energy
     - 65.060 mW (16.486, 20.037, 11.115, 17.423), 322,021 nJ
   * - static IR drop
     - 0.123% VDD, 0.071% VSS
   * - cells: synthesized (sign-off's count), placed
     - 61,369; 78,042
   * - wire length, vias
     - 4,022,811 um, 535,780
   * - coverage (lines, branches); mutants (all, control)
     - 99.60%, 98.85%; 93.3%, 95.0%

These are the figures that the groups of checks read on the same layout
in the run of commit 766f3b5 (above): setup +0.229 ns, hold +0.030 ns,
0.327 ns, 104.97 ps, 65.060 mW and 0.123%. ``--record`` rewrote the
level's rows of ``runs/signoff.csv``: setup +0.229 ns, hold +0.030 ns,
65.06 mW, cell area 1,222,483 um2 and wire length 4,022,811 um, where the
old rows held a failed layout's figures (hold -0.055 ns). The level's
clock reports of its hand-off views are in ``doc/integration.rst``.

On the same development build, ``signoff run --only timing`` (4 jobs) on
the base's and the final revision's layouts read the figures of their rows
in ``runs/signoff.csv`` to the last digit (base: setup 0.085165, hold
0.043963 ns; final revision: 0.127776 and 0.012247 ns), so the release
run's record check compares them with rows of the same layouts.

Layouts and hand-off views were complete at 10:58 (base), 11:56 (final
revision) and 12:24 (metal-only change 1); the compact derivative's final
stage, with its timing ECO and fill, was still running at 12:35. Compared
by content with the development build: ``5_3_fix.odb`` of all four
levels, and ``6_final.odb`` and ``6_final.def`` of the base, the final
revision and metal-only change 1, are the same byte for byte, and their
GDS files differ only in the dates of the library and cell headers
(compared record by record). So metal-only change 1's layout of this run
is the one signed off on the development build (above), and the final
revision's is the development build's layout whose timing figures equal
its rows.

The base revision's sign-off in the run (``signoff run --release``, 6
jobs, from 10:58)::

   SIGNOFF PASS nprach: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` passed 18 of 18 items (setup 0.085165 ns, hold 0.043963 ns,
78.035 mW, as its rows). The project's checks: scan shift 34 passed, 0
failed (8 chains, 8,097 flops); four-state reset check 5 passed, 0
failed; floorplan check PASS; TopMetal2 check PASS; macro seam check FAIL,
2,276 markers in the seams, the listed miss. ``level-signoff`` therefore
ends "some checks failed" for the base, on the listed miss alone.

The compact derivative's layout and hand-off views were complete at 12:30,
and its ``6_final.odb`` and ``6_final.def`` equal the development build's
byte for byte (GDS apart from the header dates), the layout signed off on
that build (``macro_seams.rst``, Compact layout with both gaps).

The final revision's sign-off in the run (``signoff run --release``, 6
jobs, from 11:56)::

   SIGNOFF PASS nprach_final: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed 18 of 18 items, every figure equal to its row. Setup
+0.128 ns at the slow corner (``g_bank[2].u_bank.addend_q[0]`` into
``g_bank[2].u_bank.u_sram.write_data[13]``), hold +0.012 ns at the fast
corner in both modes (``g_lane[3].u_lane.work_q[10]`` into the scan input
of ``g_lane[3].u_lane.issue_i[4]``), ``clk`` port skew 0.308 ns,
clock-pin slew 102.32 ps, 65.038 mW and 321,911 nJ, IR drop 0.115% VDD
and 0.069% VSS, LVS 208,556 instances, 77,859 nets and 108 ports. The
project's checks: scan shift 34 passed, 0 failed; four-state reset check
5 passed, 0 failed; case matrix PASS, 66 of 66 runs, 492 words; the
model's cases PASS, 777 words, 0 changed, 114 other files; delay check
and band edge cases PASS, 15 of 15 runs, 66 words; floorplan check PASS
(utilization 49.08%, every one of 75,735 logic cells within 184.8 um of a
complete spare group); TopMetal2 check PASS; macro seam check FAIL, 2,276
markers, the listed miss. It ended at 13:30, and metal-only change 1's
sign-off started then.

The compact derivative's sign-off in the run (``signoff run --release``,
6 jobs, from about 12:30)::

   SIGNOFF PASS nprach_compact: 31 passed; not applicable: rebuilt, levels, faults
   signoff: nprach_compact: all checks passed

``record`` passed 18 of 18 items (setup 0.092644 ns and hold 0.030365 ns
as recorded, 64.292 mW against 64.291). Clock-pin slew 109.49 ps, ``clk``
port skew 0.260 ns, LVS 184,203 instances, 77,757 nets and 108 ports.
Every project check passed: scan shift 34 of 34; four-state reset check 5
of 5; case matrix 72 of 72 runs, 609 words, 24 limit-0 runs equal to the
disabled runs; the model's cases 900 words, 0 changed; delay check and
band edge cases 15 of 15 runs; floorplan check (utilization 55.05% in 54
to 56%); TopMetal2; macro seam check, no marker of either deck in the
seams; the derivative comparison against the final revision's layout, all
8 items the same. Its pass key is in the build
(``build/signoff/nprach_compact.passed``), ended at about 14:05. A level whose
``level-signoff`` fails, on a listed seam miss or otherwise, leaves no
pass key, so a later ``make signoff`` in the same build signs it off
again: if this sitting ends before the run does, the next one redoes the
base's, the final revision's and metal-only change 1's sign-offs (about
1.5 hours each, two side by side).

Metal-only change 1's sign-off in the run (``signoff run --release``, 6
jobs, from 13:30)::

   SIGNOFF PASS nprach_final_eco1: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed 18 of 18 items against the rows of commit 08cfeb3, which
held figures of an earlier layout of the level: hold 0.030249 ns against
-0.054755 ns, setup 0.22872 against 0.17324 ns (each within 0.167 ns),
power 65.06 against 65.036 mW and wire length 4,022,811 against
4,013,090 um (within 2%). The rows committed after 08cfeb3 are the same
layout's, from its development sign-off (above). Its own checks started
at about 14:48.

Its own checks in the run, by 15:03: scan shift 34 passed, 0 failed;
four-state reset check 5 passed, 0 failed; case matrix PASS, 72 of 72
runs, 609 words, 24 limit-0 runs equal to the disabled runs; the model's
cases PASS, 900 words, 0 changed; delay check and band edge cases PASS,
15 of 15 runs. The floorplan, TopMetal2 and macro seam checks were still
to run.

State at 15:03: metal-only change 1's last own checks running, and after them
the comparisons of the base with the final revision (at placement and on
the final layout) and with the change (on the final layout), which end
the run. The session ends at about 15:15. If the run has not ended by
then, the next sitting gives the same command in the same clone and
build; the compact derivative's pass key spares its sign-off, but the
base's, the final revision's and metal-only change 1's sign-offs run
again, since their ``level-signoff`` ends on the listed seam misses.

