Closing note, metal-only change 1
=================================

Metal-only change 1 (level nprach_final_eco1) is the final revision's first
late change: an OFFSET_LIMIT of 0 copied at an occasion's strobe turns the
correction off, so that the occasion runs exactly as with OFFSET_ENABLE
clear and keeps the base revision's timing advance, and the ID register
reads 0x4E500003 (``doc/plan.rst``, Metal-only change 1). Its RTL, model
and testbench are the final revision's with the patches in
``eco/nprach_final_eco1``, so it carries the final revision's delay check
and leakage rule across band edges. It is laid out from its own RTL in
the final revision's outline, with the base's die, pins, pin order, macro
placement and power grid, by the final revision's flow and its own clock
step (``doc/flow.rst``, Metal-only change). The metal edit on the final
revision's released database by which it was first made (release 1.4) is
kept in ``flow/nprach_final_eco1/metal_change``, outside make and CI; those
scripts run as they stand at commit 77c528c.

Sign-off
--------

Its layout with both changes of the final revision, on this machine's
development build from the flow of commit 700efc8, signed off
(``runs/release_1_6_run.rst``, Metal-only change 1 on the development
build)::

   SIGNOFF PASS nprach_final_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The project's checks on the same layout: scan shift through all eight
chains (34 passed), the four-state reset check with its spare-cell account
(5 passed), the case matrix on the locked cases (72 of 72 runs, 609 report
words, 24 limit-0 runs equal to the disabled runs in the same cycles), the
model's cases against the locked ones (900 words, 0 changed), the delay
check and band edge cases (15 of 15 runs), the floorplan check and the
TopMetal2 check passed. The macro seam check failed: 2,276 markers of the
kit's main deck in the seams (M2.b 2,068, NW.b 7, M1.b 201), the base
revision's, rule for rule, since the level keeps the base's macro
placement (``signoff/pending``, ``runs/macro_seams.rst``).

No clean-checkout release run with this layout has ended yet (README,
Status, Release 1.6).

Smallest margins
----------------

- Hold: +0.030 ns at the fast corner in both modes,
  ``g_bank[1].u_bank.hop_rd_data[23]`` into the scan input of
  ``g_bank[1].u_bank.product_i[6]``.
- Setup: +0.229 ns at the slow corner, ``rpt_ready`` into
  ``rpt_data[28]``.
- ``clk`` port skew 0.327 ns against 0.5 ns (slow corner,
  ``u_sample_input.g_buffer[7].entry_i[46]`` at 4.589 ns, mean 4.262 ns).
- Clock-pin slew 104.97 ps against 150 ps at the typical corner.
- Power 65.060 mW and 322,021 nJ on the workload run, against 70.9 mW and
  350,800 nJ.
- Utilization 48.80% (49.77% with the 1,564 spare cells), under the final
  revision's "about 55%" (README, Targets).

Open
----

- The SRAM seams above, which only moving the SRAMs would mend.
- The level's clock step balances the ``clk`` port registers about their
  own mean, where sign-off measures about the mean arrival at all
  registers.
- Its spares (92 complete groups, every logic cell within 194.6 um of
  one) are unused. Whether clock wires cover spare pins on this layout,
  as they did on the release 1.4 layout (README, What is open), was not
  checked: the floorplan check's rule on clock wires over spare pins runs
  on the compact derivative only.
