Leakage rule across band edges
==============================

One strong preamble on a tone next to a band edge was also reported as one
or two preambles of the neighbouring band. Preamble 28 of cell 201 (tones
28, 29, 35 and 34 in groups 0 to 3) at 77.95 samples, R = 1, amplitude 481,
no noise, THRESHOLD 0x48 and LEAKAGE 5 gave three words on every level:

::

   base revision:       0x70272E40 0xA853D840 0xAC54D840
   final revision:      0x70272E40 0xA853D867 0xAC54D868

Cause
-----

At 77.95 samples window 1 holds each group whole, and window 2 holds the
last 1230 samples of a group and the first 50 of the next. The tone is cut
short in window 2 and leaks into the tones beside it. In group 2 the UE is
on tone 35, next to tones 36 and 37 of band 3, which preambles 43 and 42
take in group 2. Their window-2 metrics come out about 33 dB below the UE's
window-1 metric, and the noise sum leaves out each band's strongest
preamble, so both pass the threshold. The leakage rule compared a
preamble only with its own band's strongest preamble (``clean`` in the
estimator, ``band_max[band]`` and ``band_window[band]``). Preamble 43 is band
3's strongest and preamble 42 holds its strongest window, so the rule passed
both. The echo is never compared with the preamble that makes it.

Fix
---

The final revision's estimator applies the rule against its own band and
against each band beside it that exists (NPRACH detector specification,
Final revision, Leakage rule). ``clean_below`` and ``clean_above`` compare
the shifted metric with ``band_max`` of bands b - 1 and b + 1 and pass when
the best windows agree, and ``clean`` is the AND of the three. The change is
in ``eco/rtl.patch`` and ``eco/model.patch``, so the final revision,
metal-only change 1 and the compact derivative carry it. The base revision
has taped out and is unchanged (README, What is open).

Synthesis of the final revision, before and after (``1_synth.log``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (RTL of commit 6be1b8a)
     - After
   * - cells
     - 60,422
     - 61,407
   * - cell area
     - 2,398,555 um2
     - 2,403,685 um2 (+0.21%)

What was run
------------

The three new cases ``final_band_edge_r1_0`` to ``_2`` (cell 201, R = 1,
THRESHOLD 0x48, one UE per carrier 16 to 20 dB above the noise, on tones 11
and 12, 35 and 36, and 23 and 24, 69.75 to 83.25 samples late, so that every
edge is crossed in both directions) are written by
``python3 -m model.cases final_band_edge_r1_0 final_band_edge_r1_1
final_band_edge_r1_2`` in the final revision's source copy. Each expected
file holds one word per UE. At the ports, with the correction enabled,
disabled and at OFFSET_LIMIT 0:

::

   RTL of 6be1b8a:  matrix: FAIL, 9 of 9 runs failed
   RTL with the fix: matrix: PASS, 9 of 9 runs, 18 report words equal to the model's

On the old RTL every run received 2 or 3 words beyond the 2 expected, for
example ``final_band_edge_r1_2 limit0: extra report 2 0x7c375ab1``.

The final revision's case matrix on the locked cases passed 66 of 66 runs
with 492 words, unchanged by the fix. The model's check ``final: echoes
across band edges`` runs the issue's occasion, 60 single UEs on edge tones
without noise (amplitude 300 to 850, THRESHOLD 0x40, delays 0 to 191
samples, random cells) and 40 with noise (amplitude 350 to 500, THRESHOLD
0x48), and a UE 14 dB below a UE of the band below at another delay:

::

   fixed model:            PASS preamble 28 of cell 201 at 77.95 samples: 0x70272E40; other-band reports in 0 of 60 occasions without noise and 0 of 40 with noise; a UE at -14 dB, 14 dB below a UE in the band below, found in 20 of 20 (alone in 20), 0 other reports
   --inject neighbour_leakage: other-band reports in 42 of 60 occasions without noise and 12 of 40 with noise

The other model checks passed (the final revision's 26 of 27, the
metal-only change's 28 of 29). The one failure on each is ``case folders``,
on ``full_scale/expected_final.hex``, whose locked copy predates the fix.

Locked words
------------

The fix removes reports from two case folders:

- ``final_window_check_r1`` (not locked): its five other reports
  (preambles 1 and 37 on carrier 0, 20, 30 and 41 on carrier 1). Each lies
  more than 2^L below the strongest preamble of a band beside its own, at
  another window. The folder's files were written again by the generator,
  and its eight UEs are reported as before.
- ``full_scale/expected_final.hex`` (locked): three of the intermodulation
  products of the clipped input, 0x3C2963DA, 0x9829A39A and 0x9C36A3C8,
  removed the same way. The model now writes 6 reports where the locked
  copy holds 9.

``tests/delay_check/compare.py`` takes the list of removed words
(``tests/band_edge/removed_words.txt``) and requires the model's file to
equal the locked copy with exactly those words taken out. Without the list
it fails with ``7 words against 10 locked``, with two of the three words
listed it fails with ``not the locked 10 less the 2 listed``, and with a
word that is not in the locked copy it fails as well.

Sign-off's bench on the final revision (``--only design,bench``) failed on
the one run that reads the file::

   fail run/test=burst,case=full_scale,ready=random,seed=5,revision=final: BENCH FAIL: full_scale: 6 reports received, 9 expected

The row stands in ``signoff/pending`` for the three levels with the final
revision's RTL, with those of coverage, mutants and gate-level simulation,
which need every bench run to pass.

Layouts
-------

The three levels were laid out from synthesis on the development build of
this machine (15 cores, 47 GB), 8 threads each, side by side, from 20:36 on
2026-12-30, with the base revision's layout beside them from 20:57.

The compact derivative's global route stopped in its own end step::

   grt: 287 clock nets routed again under their rule
   [ERROR EST-0104] inconsistent parasitics state

A copy of the stage with markers around each command showed that
``repair_design`` stopped at once, and again after a second
``estimate_parasitics -global_routing``, and that it ran after an estimate
on the placement followed by one on the global routes. The step now makes
those two estimates (``flow/nprach_compact/hooks/grt_end.tcl``); the base,
the final revision and the change do not run it. The same script had
passed on the delay check's netlist, so the cause lies in which nets the
reroute under the clock rule leaves marked, which was not traced further.

All four layouts reached GDS and hand-off views on this build (the base
unchanged, the compact derivative after the step above). Flow figures
after global route: final revision WNS -0.100 ns on one clock-gating check
in stream bank 4 and no overflow, repaired to +0.127 ns by the fix stage;
metal-only change 1 and the compact derivative 0.

Sign-off of the final revision (``make DESIGN=nprach_final level-signoff``,
6 jobs)::

   SIGNOFF OPEN nprach_final (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record

Only the pending rows of the locked ``full_scale`` words failed. Setup
+0.128 ns (func, slow), hold +0.012 ns (fast), ``clk`` port skew 0.308 ns,
clock-pin slew 102.32 ps, 65.038 mW, IR drop 0.115%, 0 DRC, LVS clean,
78,352 placed cells. Every own check passed: scan shift through the eight
chains, the four-state reset check, the case matrix (66 of 66 runs, 492
words), the model's cases against the locked ones with the listed
removals (777 words), the delay check and band edge cases (15 of 15 runs),
the floorplan check (every logic cell within 184.8 um of a complete spare
group) and the TopMetal2 check.

Sign-off of metal-only change 1 on the same build::

   SIGNOFF FAIL nprach_final_eco1 (not signed off): 21 passed; failed: routing, lvs, parasitics, slack, clocks; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record

Four of the failures are one net. ``rpt_word[11]`` had a wire in
``5_route.odb`` and none in ``5_3_fix.odb`` or ``6_final.odb``, with its
six pins unchanged, and the flow's extraction left it out, so
``split_nets.py`` found no split net on any stage of any level. The
router's ``detailed_route`` on a copy of the fix-stage database routed it
from its stored guides (80). The fix stage of the final revision's levels
now ends with that step (``flow/nprach_final/open_eco/route.tcl``), which
saves nothing where every net is routed; why the fix stage dropped the wire
was not traced. Its hold miss (-0.055 ns into ``cfg_cell_id[8]`` SCD) is on
the open net. The fifth failure is the ``clk`` port skew, 0.570 ns against
0.5: ``u_sample_input.g_buffer[7].entry_i[46]``, behind stream 7's buffer
clock gate, arrives at 4.791 ns against a mean of 4.221 ns. That miss is
open, with a row in ``signoff/pending``; the final revision's layout of the
same flow reads 0.308 ns. The level's own checks passed: scan shift, the
four-state check, its matrix (72 of 72 runs, 24 at OFFSET_LIMIT 0 equal to
the disabled runs in the same cycles), the model's cases (900 words), the
delay check and band edge cases (15 of 15), the floorplan check (every
logic cell within 197.0 um of a complete group) and the TopMetal2 check.

State when this record was committed (02:15 on 2026-12-31): metal-only
change 1 and the compact derivative were in their fix stages again with the
new step (commit 45fdf94); the compact derivative's sign-off and the base's
had not been run on this build, and nor had the comparisons of the base
with the final revision's levels. The final revision's fix stage has not
been rerun with the step, which finds nothing to route on its database
(no signal net without a wire in its ``5_3_fix.odb`` or ``6_final.odb``).

Second part: new locked words and layouts
-----------------------------------------

On a new machine (15 cores, 47 GB; the earlier build was lost with the
machine), from 06:36 on 2026-12-31, development build from an empty
folder.

The locked ``full_scale/expected_final.hex`` now holds the six words that
the leakage rule leaves, and it was copied in (commit 03717e3); the
removed-words list, ``compare.py --removed`` and the pending rows on the
old words were removed. ``make DESIGN=nprach_final model-cases``: PASS, 777
words, 114 other files. The model's checks: 27 of 27 in the final
revision's source copy and 29 of 29 in metal-only change 1's, the case
folders check among them.

The base was placed (8 minutes), then the final revision and the compact
derivative were laid out side by side, 8 threads each, from 06:46, with
the same flow as the first part. Metal-only change 1 was first taken
through its clock stage to read its port registers.

Metal-only change 1's clock step. Timed on placement estimates at the
slow corner, the 83 ``clk`` port registers of its clock stage (the same 83
that sign-off counts) had a spread of 0.357 ns about their mean, with
``u_sample_input.g_buffer[7].entry_i[46]``, the head of a scan chain
behind stream 7's buffer gate, the late one; the final revision's clock
stage read 0.312 ns (its early ``g_lane[2].u_lane.phase_step[4]``, which
sign-off reads at 0.308 ns). The level's clock step now balances them
(commit e4f070b, ``doc/flow.rst``, Metal-only change): 13 moves, the chain
head up two nets of its branch and its gate up the free tree, five early
registers behind a buffer each, four report registers up one net; spread
0.099 ns at the clock stage, 0.157 ns on the global routes. The step
balances about the port registers' own mean; sign-off measures about the
mean arrival at all registers, which on the final revision's layout lay
within a few picoseconds of the same figure at the clock stage (0.312
against 0.308 ns), and which was not computed in the step.

The change's fix stage then stopped in its extraction check (FLW-0072):
stream bank 4's ``A_ADDR[1]`` at 0.699 ns against 0.595 ns, driven by a
``sg13g2_buf_2`` 350 um away whose net the resizer, timing it from
extraction, left alone; the stage deleted its database. The level's
repaired hook now sizes such a driver up (commit ce3324f); run again, it
took that buffer to ``sg13g2_buf_4`` and the check found no pin over its
limit. The fix stage's last step routed one net left without a wire
(``open_eco: routed 1 nets``).

Sign-off (``make DESIGN=LEVEL level-signoff``, 6 jobs each, the final
revision from 08:54 and the compact derivative from 09:08, side by side)::

   SIGNOFF PASS nprach_final: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: nprach_final: all checks passed
   SIGNOFF PASS nprach_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: nprach_compact: all checks passed

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Final revision
     - Compact derivative
   * - setup, func, slow
     - +0.128 ns
     - +0.131 ns
   * - hold, fast
     - +0.012 ns
     - +0.032 ns
   * - ``clk`` port skew, func, slow (limit 0.5 ns)
     - 0.308 ns
     - 0.315 ns
   * - clock-pin slew, typical (limit 150 ps)
     - 102.3 ps
     - 111.1 ps
   * - power, workload energy
     - 65.038 mW, 321,911 nJ
     - 64.266 mW, 318,091 nJ
   * - static IR drop (worst rail)
     - 0.115%
     - 0.082%
   * - cells: synthesized, placed
     - 61,397; 78,352
     - 61,369; 77,973
   * - wire length, vias
     - 4,065,569 um, 538,973
     - 3,973,239 um, 542,115
   * - coverage (lines, branches); mutants (all, control)
     - 99.60%, 98.85%; 93.3%, 95.0%
     - the same
   * - scan shift setup, slow
     - +15.7 ns
     - +16.4 ns

Every own check of both levels passed: scan shift through every chain,
the four-state reset check, the case matrix, the model's cases against the
locked ones, the delay check and band edge cases, the floorplan check, the
TopMetal2 check and, on the compact derivative, the comparison with the
final revision's layout. ``--record`` rewrote both levels' rows of
``runs/signoff.csv``.

Metal-only change 1's layout reached its hand-off views at about 13:10,
and its sign-off (``SIGNOFF_JOBS=12``) started then. State when this part
was committed: that sign-off had not ended; the base had no sign-off on
this build, the comparisons of the base with the final revision's levels
were not run, and no release run was started.

Metal-only change 1's sign-off (12 jobs, from 13:13, ended at about
14:20)::

   SIGNOFF FAIL nprach_final_eco1 (clocks)

The ``clk`` port skew now passes, 0.241 ns against 0.5
(``g_bank[4].u_bank.product_q[9]`` at 4.468 ns, mean 4.227 ns), so its
pending row, under which nothing failed, was removed. The clocks check
fails instead on the clock-pin slew at the typical corner: 159.57 ps
against 150 ps at ``u_sample_input.g_buffer[7].entry_i[46]``, 1 of 8,484
pins. That is the chain head that the new clock step moved up onto its
clock gate's own net, driven by the gate (``sg13g2_slgcp_1``) itself; the
step times arrival and not slew. The level's own checks passed (scan
shift, four-state, matrix, model cases, delay check and band edge cases,
floorplan, TopMetal2), but the target ends "some checks failed" for the
sign-off command. The fix (the step keeping a register on a buffered net,
or checking slew after each move) was not made in this session.

Third part: clock steps that check slew
---------------------------------------

On a new machine (15 cores, 47 GB; the second part's build was lost with
its machine), from 22:31 on 2026-12-31, development build from an empty
folder: the base placed (9 minutes), then the three levels synthesized,
placed (10 to 11 minutes each, side by side) and taken through their clock
stage with the flow of commit 766f3b5.

Cause of the second part's failure: metal-only change 1's port-register
step timed arrival alone and moved a sink onto another net without reading
the slew there. The final revision's SRAM hang (which the change and the
compact derivative also run) moves the SRAMs' clock pins up their branch in
the same way, on arrival alone.

Mend (commit 766f3b5, ``doc/flow.rst``, Final revision and Metal-only
change):

- ``flow/nprach_final/clock.tcl`` sets ``clock_slew_max`` (0.17 ns of slew
  at a sink, on the placement estimate at the slow corner; the compact
  derivative's upsizing step already used that figure) and a procedure
  that reads the worst sink slew of a net. Once ``repair_clock_nets`` has
  buffered the long clock nets, each SRAM whose clock pins or net-mates
  reach the limit moves one net down the path it climbed, until none does.
- ``flow/nprach_final_eco1/clock.tcl``: after each move the step reads the
  sink slew of every net that the move loads; a late register that would
  take its new net to the limit is driven instead by an ``sg13g2_buf_8`` of
  its own on that net, beside the net's driver; a register already behind
  such a buffer on its gate's net goes on by moving the gate; a move that
  leaves a loaded net at the limit is undone.

A first form checked each SRAM's net when it was hung, before
``repair_clock_nets``. On the final revision's placement it read 0.171 to
0.224 ns on nets that the repair later buffers and took three SRAMs down
their branch (``g_bank[1]`` from 0.37 ns ahead of its registers to 0.00),
which would have changed the final revision's signed-off tree; that form
was stopped in its clock stage and not committed.

Clock stage with the mend (``logs/4_1_cts.log``):

- Final revision and compact derivative: no SRAM moved. Sink slew at the
  SRAMs' nets after the repair: final revision 0.058 to 0.144 ns, and
  ``g_hop_bank[0]`` 0.224 ns on the leaf where it started (nothing below
  it, so it stays); compact derivative 0.076 to 0.153 ns. The compact
  derivative's upsizing step replaced two ``sg13g2_buf_4`` (0.177 and
  0.172 ns).
- Metal-only change 1: 83 ``clk`` port registers, spread 0.341 ns about
  their mean before the step, 0.111 ns after 13 moves. The chain head
  ``u_sample_input.g_buffer[7].entry_i[46]`` (+0.341 ns) moved up one net
  (+0.245 ns, 0.151 ns of slew there); on its gate's own net
  ``_052055_`` it would have read 0.270 ns, so it got an ``sg13g2_buf_8``
  of its own there (+0.216 ns, 0.117 ns); the step then moved its gate up
  the free tree (+0.108 ns, 0.056 ns). Five early registers got a buffer
  each and five late ones moved up one net, each at 0.059 to 0.121 ns of
  slew.
- On metal-only change 1's saved clock stage (``4_cts.odb``, after the
  stage's repair, placement estimate, slow corner; a script outside the
  repository): the chain head's clock pin reads 0.053 ns of slew, and the
  worst of the 8,748 ``CLK`` pins, clock gates' among them, 0.191 ns at a
  clock gate.

The development build was not taken further: the release run (below and
``release_1_6_run.rst``) builds the same stages from the same commit.
