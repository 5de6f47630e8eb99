Full pass and RTL freeze
========================

The first full sign-off run (``routing.rst``, layout of commit 4189694)
failed setup, hold, electrical limits, clock-pin slew, antennas, routing,
LVS and the RTL comparison, and ended before its DRC reported. This record
gives the cause and fix of each miss, the trials on the trial layout that
decided the fixes, and the second full run, made with ``make signoff`` from
a clean checkout at the frozen RTL and outline.

Misses of the first run
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
     - Fix
   * - setup, func, slow
     - -2.18 ns, 359 endpoints
     - one-times gates on nets detoured around the macro rows
     - electrical repair at global routing, post-route repair stage
   * - electrical
     - 462 slew and 108 capacitance misses
     - same
     - same
   * - hold, fast
     - -0.048 ns, 41 endpoints in each mode
     - repaired on the global-route estimate only
     - post-route repair stage on extracted wires, 0.1 ns margin before it
   * - clocks
     - 203 ps at 19 clock pins (typical, limit 150)
     - bank engine tree nets of about 800 um on one buffer
     - ``repair_clock_nets`` above 400 um after the tree
   * - antenna
     - 13 nets
     - no repair after detailed routing
     - antenna repair and a second detailed route in the route stage
   * - routing
     - 19,429 minimum-area markers, 8 Metal2 spacing, 1 supply short
     - database saved after extraction, which drops the router's patches;
       supply short from the power grid
     - final stage saves before extraction; power grid redrawn
   * - lvs
     - VDD shorted to VSS
     - power grid
     - power grid redrawn
   * - rtl
     - 7 outputs, 1,098 next states differ
     - synthesis moved flops into ROM and FIFO read ports and merged flops
       without reset
     - memories mapped to flops first, ``opt -keepdc``
   * - drc
     - not reported
     - run ended
     - judged in a DRC-only run, below

The flow's own final report had read 0.000 ns of setup slack on this
layout, because ``extract_parasitics`` was run without reading its result
into the timer, which stayed on no wire parasitics at all. The final stage
now writes the SPEF and reads it into both corners.

Setup and electrical limits
---------------------------

The worst path crosses channel A::

   _074010_/Y (sg13g2_inv_1)      265.5 fF  1.382 ns
   _086336_/Y (sg13g2_a221oi_1)   276.1 fF  3.418 ns
   g_bank[5].u_bank.read_address[4]/D      12.577   slack -2.18

``_086336_`` sits at (2265.6, 854.3) um and its load ``_086337_`` at
(2230.1, 567.0) um, on either side of bank 5. The macros block Metal1 to
Metal4 and Metal5 runs horizontally, so the net must go round the macro
row, and the placer, which sees only the straight distance, does not know
it. The global-route estimate sees the detour (an ``sg13g2_inv_2`` with
520 fF in the trial's global-route report), but the stage repaired only
setup and hold there. Run again on the trial clock-tree database with the
electrical repair first (92 nets buffered), the global-route estimate went
from -0.209 to -0.013 ns.

Extraction with the kit's capacitance spread (1.12 at the slow corner)
reproduces sign-off's figure in the flow: on the routed trial layout the
new post-route stage read -2.181 ns, the same as sign-off. Its repair took
that to -0.825 ns by resizing alone, because the resizer cannot rebuffer a
net whose parasitics come from a SPEF (``RSZ-0075 makeBufferedNet
failed``), and hold from -0.048 to +0.030 ns with 98 buffers. The setup
repair therefore belongs at global routing, and the post-route stage is
for what is left.

Detailed routing of that repair did not converge: 7 to 9 markers (Metal1
spacing and shorts at new cells) stayed for 28 iterations, because a new
cell can land under the wires of a net that the repair did not touch, and
the router does not rip such a net up. The stage now limits that route to
20 iterations, then destroys the wires of every net named in the remaining
markers and routes them again, twice at most.

Power grid and DRC
------------------

The trial grid had a second core grid of Metal5 straps (25.2 um pitch)
over the rows, and a macro grid that reached past the macro edges. The
rails' via stacks to TopMetal1 crossed those straps, and where a strap of
the other supply lay on a rail the stack shorted them. A probe of the trial
floorplan database found 3,135 overlapping VDD and VSS shapes, which
sign-off reported as one supply short in the routing and LVS checks.

A DRC-only run of the trial GDS (``--only drc``, 48 minutes on 4 cores)
then gave:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Cause
   * - M2.d, M3.d, M4.d (minimum area)
     - 67,633, 10,132, 3,760
     - database saved after extraction
   * - M2.b (Metal2 space)
     - 3
     - router markers also seen by the routing check
   * - TV1.a, TV1.b (TopVia1 width and space)
     - 1,242, 18
     - a core Metal5 strap centred on a rail of its own net, so the strap's
       TopVia1 array and the rail stack's array overlapped
   * - NW.b1, NBL.c, NBL.d (well spacing)
     - 175, 26, 174
     - cells 1 um from an SRAM side edge, where the SRAM's wells reach the
       edge

The core Metal5 straps joined nothing below them, because Metal1 and Metal5
run in the same direction. They are dropped, and the macro grid stays
inside the macros, so no row has Metal5 over it. Rows now stop 4.32 um
(9 sites) from the SRAM side edges. The redrawn floorplan database has no
overlapping VDD and VSS shape. An intermediate grid with the straps aligned
to rails of their own net (22.68 um pitch) removed the overlaps but would
have put two TopVia1 arrays on every crossing, and its detailed route kept
19 to 38 Metal5 short markers, so it was not used.

RTL comparison
--------------

Synthesis inside ``synth`` turned the twiddle and arctangent tables into
ROMs and moved the ``phase`` and ``step_angle`` flops into their read ports,
merged the report FIFO's read register into its memory and renumbered the
FIFO's remaining bits after dropping the constant ones, merged equal flops
without reset (``phase_step`` into ``input_n``) and removed flops without
reset that load a constant. The comparison cannot follow any of these, and
every register behind them read as different. ``flow/lib/synth.tcl`` now
maps memories to flops ahead of ``synth`` and runs the later passes with
``-keepdc``, then removes only constant flops that have a reset. On a
floorplan database of the new netlist the rtl check proved 44 of 44
outputs and 8,145 of 8,174 next states, the other 29 (multiplier bits of
``u_sample_input``) resting on 64 random runs with no difference, and the
equiv check passed. The netlist has 68,144 cells against 68,423.

RTL freeze
----------

The RTL is frozen at commit 0540d69, the last change to ``rtl/``, with the
testbench at f6f3f0d. No RTL change was needed by these runs. The die is
fixed at 2636.16 x 1621.62 um (4.2749 mm2, aspect ratio 1.626), derived in
``doc/flow.rst`` from the routed trial cell area at 51%.

Second full run
---------------

``make signoff`` was run in a clean checkout of commit f51ca5e, with
``build/`` empty. It rebuilt every stage from synthesis to the hand-off
views, ran the sign-off command on 8 cores and then the project's own
checks. The flow took 65 minutes and sign-off 40 minutes, most of it DRC
(39 minutes) and LVS.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (4189694)
     - Second run (f51ca5e)
   * - setup, func, slow
     - -2.18 ns, 359 endpoints
     - -0.690 ns, 24 endpoints, 10.33 ns in all
   * - hold, fast
     - -0.048 ns, 41 endpoints in each mode
     - func +0.037 ns; shift -0.00008 ns at one endpoint
   * - slew and capacitance, slow
     - 462 and 108 pins
     - 197 and 28 pins
   * - clock-pin slew, typical
     - 203 ps at 19 pins
     - 108 ps
   * - antenna
     - 13 nets
     - 0
   * - routing
     - 19,437 markers and a supply short
     - 0 markers, no short or open
   * - DRC
     - not reported
     - 0 violations
   * - LVS
     - VDD shorted to VSS
     - clean
   * - rtl
     - 7 outputs, 1,098 next states differ
     - pass (29 points on random runs)
   * - IR drop, fed at the assumed TopMetal2 crossings
     - 0.09% (fed over the whole TopMetal1 straps)
     - 0.083% VDD, 0.086% VSS
   * - utilization
     - 52.4%
     - 51.1%
   * - cells (synthesis, routed)
     - 68,423, 81,724
     - 68,134, 81,743

The routing, antenna, clocks, LVS and DRC checks reported nothing under
their rows of ``signoff/pending`` and failed only because those rows were
still listed, so the verdict was SIGNOFF FAIL. The rows have been removed.
Bench (10.003 Msps), coverage (99.82% of lines, 99.03% of branches),
mutants (the same three survivors), gatesim, equiv, rtl, crossings, power
(94.4 mW) and IR passed. The project's own checks passed scan shift (8
chains, 214 to 1,259 flops), the four-state reset check and TopMetal2, and
the floorplan check failed on utilization (51.1%).

The remaining setup miss is on nets that the flow still timed too light
before extraction: the route stage's extraction read -2.2 ns, and the
post-route stage, which can only resize, took it to -0.69 ns. The
electrical misses are the SRAM BIST inputs on shared tie cells and a few
flops driving nets round the macro rows. The single hold miss is the reset
port into the first synchronizer stage in shift mode, which the post-route
stage does not time.

Third full run
--------------

The second run's setup miss came from the global-route estimate, and the
third run changed only the stages from global routing on: calibrated wire
capacitance (``doc/flow.rst``, Parasitic estimates), repair inside the
incremental global route, buffering of nets over 600 um, a second setup
repair after the diodes, and one tie cell for each tied SRAM input after
routing. It was run with ``make signoff`` in a clean checkout of commit
889bea3, updated to 4cfe52f before the post-route stage. The databases
through the clock tree were copied from the second run, whose inputs
(RTL, synthesis, floorplan, placement and clock scripts, settings and
constraints) are unchanged, so make redid only global routing and what
follows. A first attempt at 889bea3's predecessor c2f8c9b stopped at the
route stage's floor, at -0.456 ns after the diodes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (f51ca5e)
     - Third run (4cfe52f)
   * - setup, func, slow
     - -0.690 ns, 24 endpoints
     - +0.111 ns
   * - hold, fast
     - func +0.037 ns; shift -0.00008 ns, one endpoint
     - func +0.034 ns; shift -0.0185 ns, one endpoint
   * - slew and capacitance, slow
     - 197 and 28 pins
     - 19 and 0 pins
   * - clock-pin slew, typical
     - 108 ps
     - 84 ps
   * - routing and LVS
     - clean
     - one Metal2 short, VSS to a tie net at hop bank 0
   * - DRC, antennas
     - 0, 0
     - 0, 0
   * - IR drop
     - 0.086%
     - 0.088%
   * - utilization
     - 51.1%
     - 52.7%
   * - cells routed
     - 81,743
     - 84,826

The calibrated global route met setup at the route stage's extraction
(0.000 ns reported, no endpoint below zero) and sign-off found +0.111 ns.
The price is area: 1,047 buffers on nets over 600 um and 2,051 tie cells
took utilization to 52.7%. The remaining misses:

- The 19 slew misses are SRAM inputs whose tie cell, after the tie split
  before global routing, sat at the centre of its group up to 480 um away;
  the post-route stage skipped them because they already had one load.
- The short is a new tie net at the pin edge of hop bank 0
  (``A_BIST_ADDR[2]``) that the last detailed route of the stage, which had
  no rip-up round, left on a VSS shape.
- The hold miss is the same shift-mode reset path as before.

The flow has been changed for the first two since (commits fba759e,
b1be274 and e444d09): every tied SRAM input whose tie cell is over 20 um
away is re-tied, the tie cells left without a load are removed, and the
last route of the post-route stage gets the same rip-up rounds as the
first. The first attempt of these changes stopped in detailed routing
(DRT-0222 on the 283 unloaded tie cells), which e444d09 fixes. A run of
e444d09 from the third run's routed database had not finished when this
record was written: it re-tied 2,334 SRAM inputs and removed 283 unloaded
tie cells, its first detailed route ended with 3 markers after both rip-up
rounds, and antenna repair found nothing. The rip-up rounds therefore do
not clear every marker, and the short may stay open. Sign-off again failed the checks whose rows were
still listed in ``signoff/pending``; the file now lists this run's misses.
