Closing note, final revision
============================

The final revision (level nprach_final) adds residual frequency-offset
correction to the base revision (``doc/plan.rst``, section Final revision).
It measures each detected preamble's offset from its two 1-tone angles,
reports it in bits 5:0 of the report word, and with OFFSET_ENABLE set turns
the 6-tone sums back by it before the 6-tone refinement. It is built from
the base's frozen RTL with the patches in ``eco/``, in the base's die, with
the base's pins, pin order, macro placement and power grid. It also checks
the candidate of delay step 2 against the 6-tone hop, and applies the
leakage rule against the bands beside a preamble's own (``doc/plan.rst``,
Final revision, Delay check and Leakage rule).

Sign-off
--------

Its layout with the delay check and the leakage rule signed off in the
release run of commit 08cfeb3, a clean-checkout ``make signoff
SIGNOFF_FLAGS=--release`` (``runs/release_1_6_run.rst``, Run of commit
08cfeb3)::

   SIGNOFF PASS nprach_final: 31 passed; not applicable: rebuilt, levels, faults

Every project check passed on it in the same run (scan shift, the
four-state reset check, the case matrix on the locked cases, the model's
cases against the locked ones, the delay check and band edge cases, the
floorplan check and the TopMetal2 check) but the macro seam check, which
finds the base's 2,276 markers in its seams, a listed miss, since the
specification requires the base's macro placement
(``runs/macro_seams.rst``). Release 1.6 is not declared until the run has
ended on every level (README, Status, Release 1.6).

Smallest margins: hold +0.012 ns at the fast corner in both modes
(``g_lane[3].u_lane.work_q[10]`` into the scan input of
``g_lane[3].u_lane.issue_i[4]``), setup +0.128 ns at the slow corner,
``clk`` port skew 0.308 ns against 0.5 ns, clock-pin slew 102.32 ps
against 150 ps; power 65.038 mW and 321,911 nJ; utilization 49.08%
(49.98% with the spare cells).

Earlier releases
----------------

Release 1.4 leaves the final revision as released in 1.3 and adds its first
metal-only change as a level of its own (``doc/closing_final_eco1.rst``).
In the release run of release 1.4 (a clean ``make signoff`` of commit
3e456aa, ``runs/release_1_4_run.rst``, Fourth run) the final revision's
synthesis netlist, stage summaries and final DEF equal release 1.3's, every
own check passed, and its sign-off ended
``SIGNOFF PASS nprach_final: 30 passed`` in the same run as the base and the
metal-only change. In the earlier run of 444ff38 its sign-off command had
been killed by the out-of-memory killer and passed only when run again by
hand on that build.

Release 1.3 adds spare cells, ahead of the final revision's tapeout, so
that a late logic change can be made in Metal1 and above and their vias
alone: 85 complete groups, 1,445 cells and 22,208 um2, placed after scan
stitching and locked, every logic cell within 185.4 um of a complete group
against the plan's 200 um (``doc/flow.rst``, Spare cells; the metal-only
change is written down there as a plan, and none has been made or run).
The third release 1.3 run, a ``make signoff`` of commit 5a80519 from a
clean checkout with an empty build folder, ended
``SIGNOFF PASS nprach_final: 30 passed``, and the project's own checks
passed, the spares counted apart in the scan, four-state and floorplan
checks (``runs/release_1_3_run.rst``). Power is 65.163 mW and 322,241 nJ,
of which the spare flops' clock pins take 0.873 mW; setup +0.096 ns, hold
+0.033 ns, ``clk`` port skew 0.416 ns, clock-pin slew 133 ps, utilization
48.94% with the spares aside. The first two runs stopped on faults of the
post-route repairs that the new placement exposed: RSZ-0074 in the split of
a net that a diode took over the fanout limit, and an antenna on a net of
that split; both are fixed in the final revision's own steps, at two hook
points of the flow library that the base does not use. The figures against
release 1.2 are in the README (Release 1.3).

Release 1.2 cut the final revision's power on the workload run from
78.828 mW to 63.327 mW (313,162 nJ), under its limits of 70.9 mW and
350,800 nJ, in its own scripts only: clock gates from synthesis, a clock
tree padded with ``sg13g2_buf_4`` and gates at their registers' centre, a
buffer beside each SRAM output whose routed load is over 80% of its limit,
and a port-register slide that takes only a port's data register
(``runs/power_plan.rst``, ``runs/clock_gating.rst``). The second release 1.2
run, a ``make signoff`` of commit 370bcad from a clean checkout with an
empty build folder, ended ``SIGNOFF PASS nprach_final: 30 passed``, and the
project's own checks passed (``runs/release_1_2_run.rst``). Its figures
against release 1.1 are in the README (Release 1.2). The smallest margins
that changed are setup +0.136 ns, hold +0.031 ns, port skew for ``clk``
0.432 ns against 0.5 ns, and utilization 48.81% against "about 55%". The
first release 1.2 run (314814c) failed on one SRAM output at 65.85 fF and
one port register 224.1 um from its pin, which those two fixes address.

Release 1.1 reworked the final revision's flow in its own scripts, and the
release 1.1 run, a ``make signoff`` of commit ead5f20 from a clean checkout
with an empty build folder, signed it off again with
``SIGNOFF PASS nprach_final: 30 passed``, its frozen pins, pin order and
outline judged against the base's placed database. The project's own
checks passed: scan shift through all eight chains, the four-state reset
check, the floorplan check against the final revision's "about 55%", the
TopMetal2 check, the case matrix at the ports (66 runs, 492 report words),
and the comparison of the two revisions' databases at placement and on the
final layout. The run is recorded in ``runs/release_1_1_run.rst``, and the
changes behind it in ``runs/clock_rule.rst``, ``runs/final_second_run.rst``
and ``runs/decap_fill.rst``. ``signoff run signoff/nprach_final.toml
--release`` then passed on the same build at commit a05ada9, which changes
only documents and records (31 passed), and that commit is release 1.1.

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - worst setup path, func, slow corner
     - +0.009 ns, ``rst_n`` into the first stage of the core reset
       synchronizer, 567 um from its pin
     - +0.032 ns, ``g_bank[5].u_bank.part_pending[0]`` into
       ``g_lane[0].u_lane.issue_i[1]``
   * - ``rst_n`` and ``ring_rst_n`` into their synchronizers, slow corner
     - +0.009 ns and +20.860 ns
     - +3.460 ns and +22.469 ns, first stages 30 um and 11 um from their
       pins
   * - hold, fast corner, func and shift
     - +0.030 ns
     - +0.031 ns
   * - clock nets under the tree builder's rule
     - none of 153
     - all 147
   * - decap cells
     - none
     - 88,911 (73,270 ``sg13g2_decap_8`` and 15,641 ``sg13g2_decap_4``),
       1,044,104 um2
   * - utilization
     - 51.66%
     - 51.63%
   * - cells, fill and decaps aside
     - 85,729
     - 85,554
   * - static IR drop
     - 0.067% VDD, 0.051% VSS
     - 0.079% VDD, 0.053% VSS
   * - power, typical corner, workload run
     - 79.8 mW (0.020 mW leakage)
     - 78.8 mW (0.084 mW leakage, the decaps included)
   * - extracted slew repair after the post-route repair
     - one buffer resized (``A_ADDR[6]`` of hop bank 1 at 0.833 ns)
     - removed, no pin over its limit
   * - clock spread over the ``clk`` registers, slow corner, late
     - 1.325 ns
     - 0.944 ns

.. list-table:: Smallest margins
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - setup, func, slow corner
     - 0 ns
     - +0.032 ns (``g_bank[5].u_bank.part_pending[0]`` into
       ``g_lane[0].u_lane.issue_i[1]``)
   * - hold, fast corner, func and shift
     - 0 ns
     - +0.031 ns (``g_lane[3].u_lane.imag_low[7]`` into the scan input of
       ``g_hop_bank[0].u_hop_bank.first_address[6]``)
   * - slew, slow corner
     - 0.595 ns at the SRAM inputs
     - 0.481 ns (bank 4 ``A_ADDR[5]``)
   * - SRAM read data load
     - 64 fF
     - 55.8 fF
   * - clock-pin slew, typical corner
     - 150 ps
     - 110 ps
   * - port skew, ``clk``
     - 0.5 ns
     - 0.300 ns over 83 port registers
   * - static IR drop
     - 2% per rail
     - 0.079% VDD, 0.053% VSS
   * - CORDIC angle loop, slow corner
     - 0 ns
     - +1.260 ns placed, +1.119 ns on the final layout
   * - utilization
     - about 55%
     - 51.63%

Power is 78.8 mW at the typical corner on the workload run, against 78.0 mW
for the base.

Review cases
------------

The five cases of the final revision's review (``doc/design_review.rst``)
were each built into the specification, the model and the RTL, and each has
a test that was seen to fail on a faulty copy.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Shown by
   * - F-1, rotation sense and range
     - fixed: rotation mode in full, with the negated offset and a
       half-turn pre-rotation into the table's range
     - model checks ``final_rotation``, ``offset_limit``, ``offset_sweep``
       and ``final_matrix``; unit bench ``cordic_final``; bench runs
       ``final_offsets_r2``, ``final_offsets_r4`` and ``offset_writes``
   * - F-2, offset field
     - fixed: the field is rounded, signed and unambiguous within +-357 Hz
     - model checks ``final_field`` and ``final_matrix``; every bench run of
       the final revision compares bits 5:0
   * - F-3, offset range of the base
     - fixed in this revision with the correction enabled; the base
       revision's limit stays and is stated in its specification
     - model checks ``final_base_limits`` and ``final_matrix`` (unequal hop
       counts at R = 1, 2 and 4, correction enabled and disabled)
   * - F-4, widths of the turned sums
     - fixed: 26-bit turned sums and a 27-bit C6
     - model checks ``final_width`` and the F-4 case at full scale; unit
       bench ``estimator_final``; at the ports in ``make matrix`` with the
       case ``final_full_scale``
   * - F-5, registers outside the configuration copy
     - fixed: both registers join the held configuration word
     - bench run ``offset_writes``

Not run
-------

- The case matrix (``final_matrix_*``, 162 preambles) and the F-4 case run
  at the ports in ``make matrix``, outside sign-off's bench, so sign-off's
  coverage and mutants do not include them.
- The SRAMs are black boxes in LVS and DRC, and the sign-off DRC does not
  check density. The stricter copy of the kit's antenna deck was run on the
  release 1.3 layout and finds two gates inside stream bank 4's SRAM at a
  cumulative ratio of about 250 (``runs/release_1_3_run.rst``); their pin
  and net were not traced.
- No metal-only change has been made or run on the spares.
- The decaps were checked against the routed wires with the router's rules
  and by the kit's deck in sign-off. The router's check does not see a
  conflict between the shapes of two cells.

Open items
----------

- The final revision keeps the base revision's macro placement, whose
  SRAM seams break the kit's NW.b, M2.b and M1.b rules
  (``runs/macro_seams.rst``); sign-off's DRC does not see them.
- Beyond 357 Hz the offset field wraps and the correction does not hold
  the timing advance; the delay check rejects the candidate 128 samples
  away that the base's window choice usually takes there
  (``doc/plan.rst``, Offset range).
- Utilization is 49.08% (spares aside) against "about 55%", because the outline was
  frozen for the base at 51%, the final revision added 3.4% of cells
  rather than the planned 8%, and release 1.2's clock gates replaced about
  10,000 enable multiplexers.
- The clock tree arrives at 4.596 ns (late mean, slow corner) with a
  spread of 1.465 ns, against 3.671 and 0.944 ns at release 1.1, because
  the tree builder pads the early gated branches; the 168 spare flops hang
  on it as free sinks.
- The spares take 2.10% of the placed cell area at placement, a little over
  the plan's "about 1 to 2%", and cost about 1.7 mW in their clock pins and
  the tree.
- The stricter antenna deck's finding above (about 250 against 200, above
  the 220 that may stand).
- The post-route repair times the nets that it changes on placement
  estimates, and their extracted capacitance is 0.56 to 11.68 times the
  estimate in the release 1.3 run (the largest on the nets behind the new
  SRAM output buffers). The repair keeps 0.1 ns of setup margin, and the
  worst path of the current layout ends at +0.128 ns.
- Three mutants survive the bench, the same as in the base.
- ``python3 -m model.show`` labels bits 5:0 of a final case's report
  "reserved".
