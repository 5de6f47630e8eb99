Closing note, base revision
===========================

The base revision (level nprach) is the NPRACH detector without residual
frequency-offset correction. It is signed off, and it is the revision that
tapes out first.

Sign-off
--------

The release run, a ``make signoff`` of commit 9be1450 from a clean
checkout with an empty build folder, ended with
``SIGNOFF PASS nprach: 29 passed``. The project's own checks passed: scan
shift through all eight chains, the four-state reset check, the floorplan
check and the TopMetal2 check. Every figure of this revision equals the
fifth run's (commit 188b3e7, ``runs/fifth_run.rst``), because the base's
RTL and flow files have not changed since, and the flow is deterministic at
its pinned thread count. The run is recorded in ``runs/release_run.rst``.
``signoff run signoff/nprach.toml --release`` then passed on the same build at commit 548746b, which changes
only documents and records (30 passed), and that commit is release 1.0.

The base revision has taped out as released. Release 1.1 changed the flow
library only by adding named points at which a block's own steps run, and
the base has no such steps, so its stages run the same commands. The
release 1.1 run (commit ead5f20, ``runs/release_1_1_run.rst``) rebuilt the
base from a clean checkout, every stage summary equal to release 1.0's,
and signed it off again with the same figures. ``signoff run
signoff/nprach.toml --release`` passed on that build at commit a05ada9
(30 passed), release 1.1.

Release 1.2 added one more named point, in synthesis, which the base does
not use, and its synthesized netlist is the same byte for byte. The second
release 1.2 run (commit 370bcad, ``runs/release_1_2_run.rst``) rebuilt the
base from a clean checkout, every stage summary and the final DEF equal to
release 1.1's, and signed it off again with the same figures.

Release 1.3 and release 1.4 changed only the final revision's own scripts,
the metal-only change's level, the project's checks and the number of cores
of the ``make signoff`` target's sign-off commands. In the release run of
release 1.4 (a clean ``make signoff`` of commit 3e456aa,
``runs/release_1_4_run.rst``, Fourth run) the base's synthesis netlist,
every stage summary and its final DEF equal release 1.3's, and it ended
``SIGNOFF PASS nprach: 29 passed`` (``lock`` included), with every own
check passed.

.. list-table:: Smallest margins
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - hold, fast corner, func and shift
     - 0 ns
     - +0.044 ns (``g_bank[3]`` fold to request group)
   * - setup, func, slow corner
     - 0 ns
     - +0.085 ns (hop bank 0 read into ``est_rd_data[9]``)
   * - SRAM read data load
     - 64 fF
     - 63.6 fF
   * - clock-pin slew, typical corner
     - 150 ps
     - 126 ps
   * - port skew, ``clk``
     - as judged by sign-off
     - 0.254 ns over 76 port registers
   * - static IR drop
     - 2% per rail
     - 0.056% VDD, 0.050% VSS
   * - utilization
     - 51% at RTL freeze
     - 49.96%, one point under

Not run
-------

- The SRAMs are black boxes in LVS and DRC, and the sign-off DRC does not
  check density.
- Power is at the typical corner on the workload run only (78.0 mW).
- IR drop assumes TopMetal2 crossings of the chip's grid as the supply
  points.

Open items
----------

- The seams of stream banks 3 and 6 and of banks 4 and 7 (back to back)
  and of the two hop banks (side by side) break the kit's NW.b, M2.b and
  M1.b rules: 2,276 markers of the kit's main deck on the rebuilt layout
  (``runs/macro_seams.rst``). Sign-off's DRC takes the SRAMs as black
  boxes and does not see them. The layout has taped out with them.
- Utilization is 49.96% against the specification's 51%, because the
  outline was frozen on the trial layout, and the clock tree's smaller
  buffers then took about a point off.
- The design has 82,683 cells as routed (68,134 synthesized) against the
  planned 30,000. Two area recoveries are left: complex multipliers with
  three real products instead of four, and register sharing between the
  estimator's passes (4,000 to 6,000 cells together).
- The timing advance holds for frequency offsets up to about 58 Hz, or
  below 178.6 Hz where a preamble has as many up as down 6-tone hops
  (``doc/plan.rst``, estimator). The final revision removes this limit.
- A stricter copy of the kit's antenna deck, which sign-off does not run,
  finds one net whose six gates reach a cumulative ratio of 201.2 against
  200 (``runs/release_run.rst``). It is left as signed off.
- Three mutants survive the bench (``doc/verification.rst``).
- ``signoff/pending`` holds no row for this revision.
