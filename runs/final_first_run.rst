First final-revision run
========================

The first run of the final revision built ``make DESIGN=nprach_final gds
handoff`` from an empty build folder on commit a8beabb, and then ran
``make DESIGN=nprach_final signoff`` after the testbench of commit 9f58aac
had landed (the flow files are the same in both commits). The RTL is the
base RTL with ``final/rtl.patch``, and the block folder was then a link to
the base revision's, so the outline, macro rows, grid and constraints were
the base's, but the pins were placed by the run's own placement.

::

   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS nprach_final: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: floorplan check
   check: FAIL utilization 51.3% above 51.0%
   signoff: some checks failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, fifth run
     - Final revision, first run
   * - cells, synthesized
     - 68,134
     - 70,445 (+3.4%)
   * - cells, routed
     - 82,683
     - 85,323
   * - utilization
     - 49.96%
     - 51.29%
   * - setup, func, slow
     - +0.085 ns
     - +0.127 ns (``g_bank[4]`` read data into its write register)
   * - hold, fast
     - +0.044 ns
     - +0.033 ns in func and shift
   * - clock-pin slew, typical
     - 126 ps
     - 107 ps
   * - IR drop
     - 0.056% VDD, 0.050% VSS
     - 0.073% VDD, 0.062% VSS
   * - power, typical, workload run
     - 78.0 mW
     - 79.3 mW
   * - DRC, LVS, routing, antennas
     - clean
     - clean, 212,735 instances compared
   * - sustained sample rate
     - 10.003 Msps
     - 10.003 Msps

The flow took 1 hour 9 minutes from synthesis to the hand-off views and
sign-off 42 minutes. Scan shift passed through all eight chains, the
four-state check passed 5 of 5, and TopMetal2 passed.

Misses
------

The floorplan check failed because it still held every revision to the
base's 51%. The specification gives the final revision about 55% in the
same outline, and the check now takes that for ``nprach_final``. Run again
on this run's final database, it passes every item.

The comparison of the two revisions (``make compare``) failed on this run:
the die, core, rows, ten macros and all 60,776 supply strap shapes are the
base's, but 98 of the 106 pins sit elsewhere. The base's pin script places
the pins after global placement and slides each to its port register, so
the pins follow the placement. The final revision must keep the base's pins,
so its block folder now links every file to the base's except
``pins.tcl``. That script places the pins from a list written from the
base's placed database by ``scripts/write_base_pins.tcl`` and slides the port
registers to face them instead. On a new placement (commit cb42462) the
comparison passes on every kind, the floorplan check passes (80 port
registers within 40 um of their pins), and setup at placement is -0.003 ns
against -0.951 ns in this run.

Second attempt
--------------

The second attempt took that placement on through the clock tree and
stopped in global routing. Setup before the repair at global route was
-2.149 ns (``u_sample_input.claimed[5]``), against -1.309 ns in the first
run and -0.599 ns in the base, and the repair's incremental router then
stopped:

::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (52, 162) usage=65534 limit=2800

A usage of 65534 is a 16-bit count that went below zero, a fault of the
incremental router. On the clock tree's database with the placement
estimate, the path into ``u_sample_input.claimed[5]`` has +0.301 ns. It
starts at ``u_sample_input.align_tag[4]``, whose output drives 0.136 pF
(0.934 ns) through four placement buffers. The worst path there is the
``rst_n`` input into the first stage of the core reset synchronizer, at
-0.439 ns, because the pin now sits at x = 1386.24 um, away from the
synchronizer, and only a drive-1 input buffer drives its 0.104 pF. Neither
has been repaired, and no way round the router fault has been tried, so the
final revision with the base's pins has no routed layout yet.

A placement trial without the register slide, leaving the port registers
where global placement put them against the fixed pins, gave the same setup
at placement (-0.003 ns) but failed the floorplan check with 38 of 80 port
registers more than 40 um from their pins (``occ_strobe`` first, at
41.4 um). The slide stays, and it is not the cause of the worse setup at
global route.
