Closing note, compact derivative
================================

The compact derivative (level nprach_compact) implements metal-only
change 1's design again as a new full-mask design in a smaller outline, so
that the next chip of the family can take the block at about 55%
utilization. Its RTL, model, testbench, cases and matrix are the change's,
applied as the change's patches on a copy of the final revision's sources,
and its synthesized netlist is byte-equal to the change's resynthesized
netlist; the ID reads 0x4E500003. Floorplan, pins, grid, clock tree, spares
and routing are new (``doc/flow.rst``, Compact derivative). The released
levels did not change.

Sign-off
--------

Its layout with the SRAM gaps (row R3 2.1 um above R2, hop bank 1
1.92 um east of hop bank 0) and the timing ECO of its final stage signed
off on the development build, from the flow of commit e3bd789
(``runs/macro_seams.rst``, Compact layout with both gaps)::

   SIGNOFF PASS nprach_compact: 30 passed; not applicable: rebuilt, levels, faults, record

Every project check of the level passed on the same layout: scan shift
through all eight chains, the four-state reset check, the case matrix (72
runs, 609 report words, 24 limit-0 runs equal to the disabled runs in the
same cycles), the model's cases against the locked cases (900 words), the
delay check and band edge cases (15 runs), the floorplan check, the
TopMetal2 check, the macro seam check (no marker of either deck in the
seams) and the derivative comparison against the final revision's final
layout. The layout's first sign-off, before the timing ECO, failed on
setup (-0.199 ns) and on one clock pin's slew (161.17 ps against 150 ps);
the ECO mends both.

Earlier layouts, with the SRAMs abutting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Its fourth development run signed off on the development build (``runs/compact_run.rst``, Fourth run)::

   SIGNOFF PASS nprach_compact: 30 passed; not applicable: rebuilt, levels, faults, record

Every project check of the level passed on the same layout: scan shift
through all eight chains, the four-state reset check with ID 0x4E500003,
the case matrix (72 runs, 609 report words, 24 limit-0 runs equal to the
disabled runs in the same cycles), the floorplan check (utilization, pins,
port registers, macros, keep-out, spares and their reach, the clock rule
over spares), the TopMetal2 check and the derivative comparison against
the final revision's final layout.

The release run, a clean-checkout ``make signoff`` of commit af1d41c with an
empty build folder, rebuilt that layout byte for byte (synthesis netlist,
final DEF and database) and signed off all four levels in one run, every
project check passing on each (``runs/release_1_5_run.rst``, Second run)::

   SIGNOFF PASS nprach_compact: 30 passed; not applicable: rebuilt, levels, faults, record

An earlier clean run of 736fa9b lost the level's sign-off command to the
out-of-memory killer, with three sign-offs side by side; ``make signoff``
now runs at most two. ``signoff run --release`` then passed on the level on
the release run's build (31 passed; not applicable: rebuilt, levels,
faults). The release is not yet declared. That build was lost before
``--release`` passed on the final revision and the metal-only change, and
the locked testbench has changed since af1d41c.

Outline and figures
-------------------

Sign-off's figures of the layout with the SRAM gaps, and of metal-only
change 1's release 1.4 layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative
     - Metal-only change 1 (release 1.4)
   * - die
     - 2598.24 x 1534.68 um, 3,987,467 um2
     - 2636.16 x 1621.62 um, 4,274,850 um2
   * - core, aspect
     - 2582.88 x 1519.56 um, 1.700
     - 2620.80 x 1606.50 um, 1.631
   * - utilization, spares aside and with them (floorplan check)
     - 55.05%, 55.97%
     - 48.93%, 49.83%
   * - cells placed, spare cells among them
     - 78,280, 1,309
     - 75,934 spares aside
   * - worst setup, hold (sign-off)
     - +0.093 ns, +0.030 ns
     - +0.096 ns, +0.033 ns
   * - power, workload energy
     - 64.292 mW, 318,217 nJ
     - 65.163 mW, 322,244 nJ

The full comparison is the README's table (Targets).

Smallest margins
----------------

- Hold: +0.030 ns at the fast corner in shift mode,
  ``u_config_sync.held_config[16]`` into ``cfg_threshold[6]``; in the
  functional mode +0.037 ns at the fast corner, ``acc_q[20]`` into hop
  bank 1's ``request_q[20]``.
- Setup: +0.093 ns at the slow corner, ``g_lane[1].u_lane.sine_high[5]``
  into ``real_high[17]``, which the timing ECO left (0.354 ns of slew at
  its data pin, under the ECO's 0.4 ns).
- Clock-pin slew 109.49 ps against 150 ps (``spare_g041_flop_0``).
- ``clk`` port skew 0.260 ns against 0.5 ns (slow corner).
- Utilization 55.05% in the range 54 to 56%.

Open
----

- The release run of commit 08cfeb3 rebuilt the layout with the SRAM
  gaps byte for byte (GDS apart from header dates) and signed it off:
  ``signoff run --release`` SIGNOFF PASS (31 passed), every project check
  passed (``runs/release_1_6_run.rst``). Release 1.6 waits for the run's
  other levels.
- The timing ECO's clock and setup rules were set on this layout's four
  misses; they mend only clock pins over slew and setup endpoints behind
  one weak driver on a long wire. A setup miss of another shape would
  stay for sign-off to find.
- The die-area goal is still the locked at most 4,000,000 um2; the outline
  is 3,987,467 um2 (README, What is open).
- CI reaches the level's placement, not its clock step's buffer sizing or
  the fix stage's clock reroute, which only ``make signoff`` runs.
- The clock reroute releases the nets that the router names in a
  violation with a rerouted net, for up to three rounds (one tie net in the
  fourth development run), and stops the stage if violations remain or name no other
  net. It has run on the third and fourth development runs' layouts and in
  both clean-checkout runs, which rebuilt the fourth's.
- Make removes a stage's database when a later step of the same recipe
  fails, so a failure in the clock reroute costs the whole fix stage.
