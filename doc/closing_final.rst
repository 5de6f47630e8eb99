Closing note, final revision
============================

The final revision (level nprach_final) adds residual frequency-offset
correction to the base revision (``doc/plan.rst``, section Final revision).
It measures each detected preamble's offset from its two 1-tone angles,
reports it in bits 5:0 of the report word, and with OFFSET_ENABLE set turns
the 6-tone sums back by it before the 6-tone refinement. It is built from
the base's frozen RTL with the patches in ``eco/``, in the base's die, with
the base's pins, pin order, macro placement and power grid.

Sign-off
--------

The release run, a ``make signoff`` of commit 9be1450 from a clean
checkout with an empty build folder, ended with
``SIGNOFF PASS nprach_final: 30 passed``, its frozen pins, pin order and
outline judged against the base's placed database. The project's own checks
passed: scan shift through all eight
chains, the four-state reset check (ID 0x4E500002), the floorplan check
against the final revision's "about 55%", the TopMetal2 check, and the
comparison of the two revisions' databases at placement and on the final
layout. The run is recorded in ``runs/release_run.rst``.
``signoff run signoff/nprach_final.toml --release`` then passed on the same build at commit 548746b, which changes
only documents and records (31 passed), and that commit is release 1.0.

.. list-table:: Smallest margins
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - setup, func, slow corner
     - 0 ns
     - +0.009 ns (``rst_n`` into the first stage of the core reset
       synchronizer, 567 um from its pin)
   * - hold, fast corner, func and shift
     - 0 ns
     - +0.030 ns (``buf_n[81]`` into the scan input of a bank's partial-sum
       register)
   * - slew, slow corner
     - 0.595 ns at the SRAM inputs
     - 0.490 ns (hop bank 0 ``A_DIN[14]``)
   * - SRAM read data load
     - 64 fF
     - 60.3 fF
   * - clock-pin slew, typical corner
     - 150 ps
     - 110 ps
   * - port skew, ``clk``
     - 0.5 ns
     - 0.318 ns over 83 port registers
   * - static IR drop
     - 2% per rail
     - 0.067% VDD, 0.051% VSS
   * - CORDIC angle loop, slow corner
     - 0 ns
     - +1.271 ns placed, +1.306 ns on the final layout
   * - utilization
     - about 55%
     - 51.66%

Power is 79.8 mW at the typical corner on the workload run, against 78.0 mW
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
     - model check ``final_width``; unit bench ``estimator_final`` at full
       scale. Not reached at the ports
   * - F-5, registers outside the configuration copy
     - fixed: both registers join the held configuration word
     - bench run ``offset_writes``

Not run
-------

- The case matrix (``final_matrix_*``, 162 preambles) is checked on the
  model only. The testbench has twelve runs, the most that sign-off takes,
  and none of them reads the matrix.
- F-4 (a turned sum above 5.09 M) is not reached at the ports.
- The SRAMs are black boxes in LVS and DRC, and the sign-off DRC does not
  check density. A stricter copy of the kit's antenna deck found nothing in
  the final revision's GDS (``runs/release_run.rst``).

Open items
----------

- Beyond 357 Hz the correction does not hold the timing advance. The
  offset field wraps, and the window choice then usually takes the
  candidate 128 samples away, as in the base. In the matrix, 24 of the 36
  preambles at +-400 Hz are aliased so (``doc/plan.rst``, Offset range).
- Utilization is 51.66% against "about 55%", because the outline was
  frozen for the base at 51% and the final revision added 3.4% of cells
  rather than the planned 8%.
- The clock nets are routed under the default rule, because the tree
  builder's non-default rule stopped the incremental global router
  (GRT-0229). Clock-pin slew and skew still pass.
- The setup margin of the ``rst_n`` input is 9 ps. The pin is where the
  base put it, and the final revision's placement put the core reset
  synchronizer farther from it than the base's did.
- Three mutants survive the bench, the same as in the base.
- ``python3 -m model.show`` labels bits 5:0 of a final case's report
  "reserved".
