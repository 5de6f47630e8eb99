Release 1.1 run
===============

The release 1.1 run is one ``make signoff`` of commit ead5f20 from a fresh
clone, with its build folder pointed at an empty directory. It placed the
base revision first, then built both revisions side by side on 8 threads
each, ran ``signoff run`` and the project's own checks on each, the final
revision's case matrix at the ports among them, and compared the two
revisions' databases at placement and on the final layout.

::

   SIGNOFF PASS nprach: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: nprach: all checks passed
   SIGNOFF PASS nprach_final: 30 passed; not applicable: rebuilt, levels, faults, record
   matrix: PASS, 66 of 66 runs, 492 report words equal to the model's (169 s)
   signoff: nprach_final: all checks passed
   signoff: comparison of the two revisions at 3_place
   compare: PASS pin (175 lines) the same in both revisions
   signoff: comparison of the two revisions at 6_final
   compare: PASS strap (60776 lines) the same in both revisions
   signoff: both revisions passed

On the same build, with the working tree moved on to commit a05ada9
(which adds this record, the closing notes and the figures of
``--record``), ``signoff run --release`` passed on both levels, its
``record`` check finding every main figure within 2% of
``runs/signoff.csv``:

::

   SIGNOFF PASS nprach: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nprach_final: 31 passed; not applicable: rebuilt, levels, faults

The run started at 07:16 and ended at 09:42, after 2 hours 26 minutes. A
CI run of the project and a sign-off of the second run's build shared the
machine with it.

Base revision
-------------

The base revision has taped out, and release 1.1 changed none of its RTL,
constraints or flow files. The flow library gained named points at which a
block's own steps run, and the base has none. Every stage summary of the
base in this run equals release 1.0's line for line (``3_place``,
``4_1_cts``, ``5_1_grt``, ``5_2_route``, ``6_final``: 82,683 cells,
1,226,735.8 um2, 49.96%), and so do the hold and timing reports and the
final DEF. The GDS differs only in the time stamp of its header. Its
sign-off figures are release 1.0's: setup +0.085 ns, hold +0.044 ns in
both modes, IR drop 0.056% VDD and 0.050% VSS, 78.0 mW.

Final revision
--------------

The final revision passed every check, its frozen pins, pin order and
outline against the base's placed database among them. Every stage summary
equals that of the second run's last attempt (``final_second_run.rst``),
which was built from the same scripts in a build of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup, func, slow corner
     - +0.009 ns (``rst_n`` into the core reset synchronizer)
     - +0.032 ns (``g_bank[5].u_bank.part_pending[0]`` into
       ``g_lane[0].u_lane.issue_i[1]``)
   * - ``rst_n``, ``ring_rst_n`` into their synchronizers, slow corner
     - +0.009 ns, +20.860 ns
     - +3.460 ns, +22.469 ns
   * - hold, fast corner, func and shift
     - +0.030 ns
     - +0.031 ns
   * - scan shift setup, slow corner
     - +17.5 ns
     - +16.6 ns
   * - clock nets under the tree builder's rule
     - 0 of 153
     - 147 of 147
   * - clock-pin slew, typical corner
     - 110 ps
     - 110 ps
   * - port skew, ``clk``, slow corner
     - 0.318 ns
     - 0.300 ns
   * - clock spread over the ``clk`` registers, slow corner, late
     - 1.325 ns
     - 0.944 ns
   * - decaps
     - none
     - 73,270 ``sg13g2_decap_8``, 15,641 ``sg13g2_decap_4``,
       1,044,104 um2
   * - plain fill
     - 126,560 cells
     - 41,887 cells
   * - cells, fill and decaps aside
     - 85,729
     - 85,554
   * - utilization
     - 51.66%
     - 51.63%
   * - static IR drop
     - 0.067% VDD, 0.051% VSS
     - 0.079% VDD, 0.053% VSS
   * - power, typical corner, workload run
     - 79.8 mW, 0.020 mW of it leakage
     - 78.8 mW, 0.084 mW of it leakage
   * - LVS
     - 212,299 instances compared
     - 216,362 instances compared
   * - DRC, antennas, router violations
     - 0, 0, 0
     - 0, 0, 0
   * - pins over their slew limit before the extracted slew repair
     - 1 (``A_ADDR[6]`` of hop bank 1, 0.833 ns)
     - 0, and the repair is removed
   * - CORDIC angle loop, slow corner
     - +1.271 ns placed, +1.306 ns final
     - +1.260 ns placed, +1.119 ns final

The post-route repair's 23 changed nets extracted at 0.67 to 1.72 times
their estimate (median 1.11), and no pin was over its slew limit
(``reports/5_5_estimates.txt``). The case matrix at the ports passed 66
of 66 runs with 492 report words equal to the model's.

Not run
-------

- The stricter copy of the kit's antenna deck was not run on either
  layout of this run.
- The CORDIC angle loop figures come from ``make cordic`` on the second
  run's build, whose stage summaries equal this run's.
