Fifth full run
==============

The fifth run is a `make signoff` of commit 188b3e7 from a fresh clone,
with its build folder pointed at an empty directory. The commit adds the
frozen outline to the locked limits as a goal on die_area_um2 (4,274,800 to
4,274,900 um2). Its flow files are those of the fourth run's third attempt
(9c7c819), which had reused the placed database of earlier runs. This run
built every stage from the RTL.

It ended as follows:

::

   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS nprach: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: all checks passed

The project's own checks passed. Scan shift ran through all eight chains
(1,026 to 1,259 flops on the ``clk`` chains, 214 on ``ring_clk``), the
four-state reset check passed 5 of 5, and the floorplan and TopMetal2
checks passed. ``signoff/pending`` is empty, and ``--record`` wrote the same
16 figures to ``runs/signoff.csv`` as the fourth run.

Every stage came out the same as in the fourth run. The global-route,
detailed-route and final summaries are identical line for line (82,683
cells, 1,226,735.8 um2), and so is every sign-off figure below. The flow is
deterministic at the pinned thread count of 8, so the fourth run's reuse of
earlier stages hid nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth run (188b3e7, clean checkout)
   * - die area
     - 4,274,850 um2 (goal 4,274,800 to 4,274,900)
   * - setup, func, slow
     - +0.085 ns (hop bank 0 read into ``est_rd_data[9]``)
   * - hold, fast
     - +0.044 ns in func and shift (``g_bank[3]`` fold to request group)
   * - setup, shift, slow
     - +18.1 ns
   * - port skew, slow
     - ``clk`` 0.254 ns (76 port registers), ``ring_clk`` 0.201 ns
   * - clock-pin slew, typical
     - 125.7 ps (limit 150 ps)
   * - slew, capacitance, fanout
     - met, closest the SRAM read data at 63.6 fF against 64 fF
   * - routing, LVS
     - clean, 211,906 instances compared
   * - DRC, antennas
     - 0 of 862 rules, 0 nets
   * - IR drop
     - 0.056% VDD, 0.050% VSS
   * - power, typical, workload run
     - 78.0 mW
   * - utilization
     - 49.96% (floorplan check 49.9%)
   * - cells
     - 68,134 synthesized, 82,683 routed

The run took 2 hours 9 minutes on 8 threads: 1 hour 26 minutes from
synthesis to the hand-off views (11 minutes of global routing, 27 of
detailed routing and 36 of post-route repair), 40 minutes of sign-off, bound
by its DRC check, and 2 minutes of the project's own checks.

Via stacks at the hop bank pin edges
------------------------------------

The third run's Metal2 short lay under the address pins of hop bank 0.
There, each TopMetal1 strap drops a via stack to the Metal1 rail of the
topmost row, and the stack's Metal2 and Metal3 pads (3.57 um wide) lie
below the SRAM's pin edge. A probe of the fifth run's final database found
20 such stacks under each hop bank. The VSS stacks sit 1.22 um below the
pin edge, one of them under ``A_ADDR[2]`` of hop bank 0 at x = 401.9 um,
and the VDD stacks 5.0 um below it. Routing met them without a violation,
as it had in the fourth run, so the grid was left as it is. A grid that
keeps these stacks off the SRAM pin edges would need a new floorplan and a
full run.

Not checked
-----------

The sign-off command checks the SRAMs as black boxes in LVS and DRC, and
its DRC does not check density. The clock insertion delays in the
integration notes were measured on this run's final database by the
functional hand-off sessions of a later commit, since the hand-off script
of 188b3e7 did not yet report them.
