Own checks on bad inputs
========================

The four-state reset check, the scan shift simulation, the comparison of
the two revisions' databases, the final revision's case matrix at the ports
and its estimates step were each run once on a deliberately broken input
and once on the design as it stands. Each fails on the broken input
and passes on the good one.

Bad inputs
----------

``tests/cases/xcheck_bad/report_fifo.sv`` is a copy of
``rtl/report_fifo.sv`` with the reset of the ``stored`` counter removed.
``filled`` and then ``rpt_valid`` are unknown from the first clock after
reset, and they stay unknown because neither later reset clears ``stored``.

``build/scan_bad/netlist.v`` is written by
``tests/cases/scan_bad/break_chain.py`` from the netlist that the good scan
run wrote and its chain listing (now under ``build/scan/nprach/6_final``, so
give the script ``--netlist`` and ``--members``). The
script ties the SCD pin of the flop at position 500 of chain 3
(``cfg_threshold[3]$_DFFE_PP_``) to ``1'b0``. Its scan input was
``u_hop_correlator.u_pattern.x2[7]``, the flop at position 499. The netlist
is not kept in the repository.

``build/compare_bad/3_place.odb`` is written by
``tests/cases/compare_bad/move_pin.tcl`` from the final revision's placed
database. It moves the ``rst_n`` pin one Metal2 track (0.48 um) east along
the south edge. CI writes it and runs the comparison on it at every landing.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 30 14

   * - Check
     - Bad input
     - Command
     - Result on the bad input
     - Result on the good input
   * - Four-state reset check
     - ``stored`` not reset in ``report_fifo.sv``
     - ``tests/xcheck/run.sh tests/cases/xcheck_bad/report_fifo.sv``
     - Exit 1, 4 passed, 1 failed.
       ``[883.4 ns] unknown rpt_valid = x`` and
       ``FAIL control outputs known after both resets: 7053 unknown samples
       of smp_ready, rpt_valid, ring_out_valid or ring_out_start``
     - ``tests/xcheck/run.sh`` exits 0, 5 passed, 0 failed
   * - Scan shift simulation
     - SCD of chain 3 position 500 tied to ``1'b0``
     - ``scripts/scan_shift/run.sh --netlist build/scan_bad/netlist.v``
     - Exit 1, 29 passed, 3 failed.
       ``FAIL chain 3 breaks after u_hop_correlator.u_pattern.x2[7]$_DFFE_PP_,
       which reaches no scan input and not scan_out[3]``,
       ``FAIL 630 of 8112 flops are on no chain``,
       ``FAIL chain 3: no traced length``
     - ``scripts/scan_shift/run.sh build/nprach/6_final.odb`` exits 0,
       33 passed, 0 failed, with every chain returning its pattern
       (lengths 1129, 1128, 1154, 1130, 1101, 1128, 1128, 214)
   * - Comparison of the two revisions
     - ``rst_n`` moved by 0.48 um in the final revision's placed database
     - ``FINAL_DB=build/compare_bad/3_place.odb scripts/compare_revisions/run.sh 3_place``
     - Exit 1. ``compare: FAIL pin differs, 2 lines in
       build/compare/pin.diff``, the diff giving ``pin rst_n Metal2 1386140
       0 1386340 720`` against ``1386620 0 1386820 720``. Die, core, rows,
       macros and straps pass.
     - ``scripts/compare_revisions/run.sh 3_place`` exits 0 with all seven
       kinds the same (10 macros, 175 pin shapes, 60,776 strap shapes)

   * - Case matrix at the ports
     - one timing-advance bit flipped in report 4 of
       ``final_matrix_r2_3``'s ``expected_limit0.hex``
       (``tests/cases/matrix_bad/alter_word.py``)
     - ``MATRIX_DIR=build/matrix_bad/run tests/matrix/run.sh --cases
       build/matrix_bad/cases final_matrix_r2_3``
     - Exit 1. ``matrix: FAIL, 1 of 3 runs failed``, with ``report 4 at
       9141.610 us is 0x2a0863c9, expected 0x2a0823c9``
     - ``make matrix`` exits 0, 66 of 66 runs, 492 words
   * - Estimates step of the final revision's fix stage
     - every pin's slew capped at 0.3 ns in a copy of the flow
       (``tests/cases/estimates_bad/run.sh``)
     - the script itself, on the repaired database of the final
       revision's second run
     - The step stops with ``[ERROR FLW-0072] slew: 44449 pins over their
       limit on the extracted routes``
     - the same step in the flow passes with no pin over its limit

The comparison runs above used the final revision's placement of commit
cb42462, whose pins, die and macros equal those of the later flow. CI runs
the matrix case at every landing. The estimates case needs a routed
database, which CI does not build, so it was run by hand on the build of
the final revision's second run.

In the broken scan run the trace of chain 3 stops after 500 flops, and the
630 flops behind the break are reported as on no chain. The simulation then
searched every latency up to 2310 cycles for chain 3 and found none at which
its pattern returns. The other seven chains pass at their traced lengths.

Limit of the four-state check
-----------------------------

A second copy of ``report_fifo.sv``, in which ``rpt_valid`` itself had no
reset, passed the check (5 passed, 0 failed). The clock runs during reset
and the testbench holds ``rpt_ready`` high, so the flop loads ``filled``
(0) before the reset is released and is never unknown at the port. The
check therefore finds a control output that is unknown after reset, not a
flop that lacks a reset. That copy was not kept.
