Implementation flow
===================

The detector is implemented by a small Tcl flow that calls Yosys and
OpenROAD directly and is driven by make. Every stage reads the database of
the stage before it, runs a plain sequence of tool commands and writes its
own database under ``build/nprach/``. The generic stage scripts are in
``flow/lib/``, and everything that belongs to this block (settings,
floorplan, power grid, placement regions, clock tree, ECO and constraints)
is in ``flow/nprach/``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Database
     - Work
   * - ``make synth``
     - ``synth.tcl``
     - ``1_synth.v``
     - read the RTL with ``read_slang``, flatten, name each flop after its
       register, map at the slow corner
   * - ``make floorplan``
     - ``floorplan.tcl``
     - ``2_floorplan.odb``
     - outline, rows and tracks, scan flops, macro rows, keep-out, pins,
       power grid (``flow/nprach/floorplan.tcl``, ``pins.tcl``, ``pdn.tcl``)
   * - ``make place``
     - ``place.tcl``
     - ``3_place.odb``
     - timing-driven global placement, placement regions
       (``flow/nprach/regions.tcl``), pins, scan stitching, port buffers,
       electrical repair, legalization, reports and picture
   * - ``make cts``
     - ``cts.tcl``, ``hold_shift.tcl``
     - ``4_1_cts.odb``, ``4_cts.odb``
     - clock tree with one branch per channel, SRAM clock pins,
       constraints read again, repair at both corners, then hold repair in
       shift mode
   * - ``make grt``
     - ``global_route.tcl``
     - ``5_1_grt.odb``
     - diodes at the SRAM pins, global route with layer adjustments,
       repair at both corners, antenna repair
   * - ``make route``
     - ``route.tcl``
     - ``5_route.odb``
     - detailed route on Metal1 to Metal5, antenna repair, second detailed
       route, antenna check
   * - ``make fix``
     - ``route_fix.tcl``, ``route_hold_shift.tcl``, ``eco.tcl``,
       ``extract.tcl``
     - ``5_3_fix.odb``
     - extraction, repair of slew, capacitance, setup and hold on the
       extracted wires, reroute of the changed nets, antenna repair, then
       the same for hold in shift mode
   * - ``make final``
     - ``final.tcl``, ``extract.tcl``
     - ``6_final.odb``
     - fill cells, database saved, then extraction, final reports and
       picture
   * - ``make gds``
     - ``gds.tcl``, ``gds.py``
     - ``6_final.gds``
     - stream the DEF and the kit's cell and SRAM layouts with KLayout

   * - ``make handoff``
     - ``handoff.tcl``
     - ``handoff/``
     - abstract, timing views per corner, netlists, parasitics, resolved
       constraints and GDS (``doc/integration.rst``)

``make`` alone builds everything up to the GDS and the hand-off views from
the committed files.
Logs are written to ``build/nprach/logs/`` and reports to
``build/nprach/reports/``. The placed design is drawn in
``build/nprach/3_place.png``.

Each stage runs on 8 threads, a number fixed in ``flow/nprach/setup.tcl`` so
that two runs of the same inputs give the same database.

Rerunning a stage
-----------------

A stage is redone when the content of its inputs changes, not their dates.
Before each stage make hashes its input files (the previous database, the
scripts it sources, the settings and the constraints) into
``build/nprach/stamps/STAGE.sha`` and rewrites the stamp only when the hash
differs. A fresh checkout, a ``touch`` or a rebuilt database with unchanged
content therefore starts nothing. To redo a stage with unchanged inputs,
delete its stamp::

   rm build/nprach/stamps/place.sha
   make place

The later stages follow, since the database they read has changed. You can
point the flow at another build folder or RTL list for an experiment, for
example ``make place BUILD_DIR=build/flow-dev/run RTL_FILES="..."``. The
RTL list is otherwise read from ``designs/nprach.json``.

Checks that stop the flow
-------------------------

The stages through placement stop with an error, and make with them, when:

- an SDC command names a port, pin, cell or clock that does not exist (any
  STA warning while the constraints are read),
- ``check_setup`` reports an unconstrained endpoint, an unclocked register,
  a missing port delay, a loop or a clock problem (report in
  ``reports/STAGE_check_setup.txt``),
- a macro is unplaced, outside the core, off the manufacturing grid or
  overlaps another one,
- a cell or macro supply pin is not on a supply net, or a supply net fails
  ``check_power_grid``,
- ``check_placement`` finds an illegal cell position.

``make check`` runs ``scripts/check_floorplan.tcl`` on the placed database.
It holds the layout and the flow settings to the floorplan and scan targets
and ends with ``FLOORPLAN CHECK PASS`` or ``FLOORPLAN CHECK FAIL``. Set
``CHECK_DB`` to check another database. ``make early`` runs the sign-off
command's early checks on the placed database.

Sign-off
--------

``make signoff`` builds every stage that is missing or out of date up to
the GDS, so on a clean checkout it runs the whole flow, and then runs these
checks on the final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Passes when
   * - sign-off command, both modes, every corner
     - ``signoff run signoff/nprach.toml -j 5 --out build/signoff/nprach``
     - the last line is ``SIGNOFF PASS``, or ``SIGNOFF OPEN`` with every
       miss listed in ``signoff/pending``
   * - scan shift through every chain
     - ``scripts/scan_shift/run.sh build/nprach/6_final.odb``
     - no ``FAIL`` line
   * - four-state reset check
     - ``tests/xcheck/run.sh``; for the final revision
       ``scripts/xcheck_spares/run.sh`` with the copy's check and the
       hand-off netlist, which also counts the spare cells that it leaves out
     - no control output is unknown after reset
   * - floorplan and scan targets
     - ``scripts/check_floorplan.tcl`` with ``CHECK_DB`` set to
       ``6_final.odb``
     - ``FLOORPLAN CHECK PASS``
   * - TopMetal2
     - ``scripts/check_topmetal2.py build/nprach/6_final.gds``
     - no shape on GDS layer 134, any datatype
   * - macro seams
     - ``scripts/macro_seams/run.sh build/nprach/6_final.gds
       build/macro_seams/nprach``
     - no marker of the kit's two decks in a seam between two SRAMs

Every check runs even when an earlier one fails, and the target fails if
any of them did. The full run takes hours, so it is not part of CI.

Macro seams
~~~~~~~~~~~

Sign-off's DRC takes the kit's SRAMs as black boxes: it checks the block's
shapes against their metal, but not the drawn shapes of one SRAM against
those of its neighbour. The macro seam check does that. ``clip.py`` finds
every pair of SRAM instances in the GDS's top cell whose outlines come
within 3 um of each other. Their seam is the box between the two outlines
(the line where they abut, or the gap between them, along the length over
which they face each other), widened by 0.1 um into both: the judged box.
The layout 5 um around each judged box is cut out of the GDS, keeping its
hierarchy, into one top cell ``MACRO_SEAMS``. The kit's main deck
(``ihp-sg13g2.drc``) and its deck of the extra rules
(``sg13g2_maximal.drc``) run on that clip in flat mode on 4 threads, and
``count.py`` counts their markers rule by rule. A marker that touches a
judged box fails the check. The others lie on the clip's cut edges, where
shapes end that continue in the layout, or wholly inside one SRAM's own
drawing (the kit's 512x64 SRAM has Metal1 pin shapes off the 5 nm grid
1.47 um inside its side edges); they are counted apart and not judged. The
check also fails when a deck does not finish or writes no marker database,
or when a marker holds a shape that it does not read.

The base revision's floorplan puts the mirrored row R3 back to back with
R2 and hop bank 1 against hop bank 0 (``doc/plan.rst``, Floorplan), and
the final revision and metal-only change 1 keep its macro placement. The
kit's SRAMs are not drawn to stand that way: the 512x32 SRAM draws its
n-well up to its top edge and ends its Metal2 bit lines 0.03 um inside it,
and the 512x64 SRAM draws Metal1 0.06 um inside its side edges. On those
three levels the seams of stream banks 3 and 6 and of banks 4 and 7 break
the n-well space (NW.b, 0.62 um) and the Metal2 space (M2.b, 0.21 um), the
seam of the hop banks breaks the Metal1 space (M1.b, 0.18 um), and the
check fails (``signoff/pending``, ``runs/macro_seams.rst``). The compact
derivative stands R3 2.1 um above R2 and hop bank 1 1.92 um east of hop
bank 0 (Compact derivative, Outline). ``tests/cases/macro_seams/write.py
ROW_GAP HOP_GAP FILE.gds`` writes a test layout of banks 3, 4, 6 and 7 and
the hop banks from the kit's GDS with those gaps: at 0 and 0 the check
fails, at 2.1 and 1.92 it passes. It also passes on the compact
derivative's signed-off layout (``runs/macro_seams.rst``).

TopMetal2 belongs to the chip, and the block draws nothing on it. With no
shape on that layer, the kit's spacing rule for wide TopMetal2 lines
(TM2.bR) holds trivially, and the TopMetal2 check is what shows it. Run it
on any GDS as ``$PYTHON_EXE scripts/check_topmetal2.py FILE.gds``, where
``PYTHON_EXE`` is a Python with the ``klayout`` module.

Final revision
--------------

The final revision is built with ``make DESIGN=nprach_final`` into
``build/nprach_final/``. Its RTL, model and testbench are a copy of
``rtl/``, ``model/``, ``tb/`` and ``tests/`` in ``build/nprach_final/src``
with the patches in ``eco/`` applied (``make final-rtl``), and
``designs/nprach_final.json`` lists the copy's RTL. Its four-state reset
check is the copy's ``build/nprach_final/src/tests/xcheck/run.sh``, run
from the repository root. The links in ``flow/nprach_final`` (shift
constraints and grid) point at the files of ``flow/nprach``. Its own
``setup.tcl``, ``floorplan.tcl`` and ``pins.tcl`` each source the base's
script and change only what is listed below, and its ``regions.tcl``,
``nprach_func.sdc``, ``clock.tcl`` and ``eco.tcl`` are copies of the base's
with the changes below. A change to a linked base file therefore changes both
revisions. The top module keeps its name and ports.

The flow library runs a block's own step at a named point of a stage where
the block has a file ``flow/DESIGN/hooks/NAME.tcl`` (``run_hook`` in
``flow/lib/common.tcl``, and in ``flow/lib/synth.tcl`` for the Yosys step
``synth_flops``). The base revision has none, so its stages run
exactly the commands that they ran at release 1.0. The final revision has
these:

.. list-table::
   :header-rows: 1

   * - Step
     - Runs
     - Does
   * - ``synth_flops``
     - in synthesis, after the flops are named and before they are mapped
     - adds the clock gates, as described below
   * - ``wire_rc``
     - after the platform's wire parasitics, in every stage
     - sets the layer capacitances fitted to extraction, and their mean
       over the routed length of each layer for placement estimates
   * - ``extracted``
     - after extracted parasitics are read, and again before the split of
       nets that antenna diodes took over the fanout limit
     - estimates the nets that a repair changes from their placement,
       where the resizer would otherwise time them on wire load models
       (EST-0027) or, in the split, on global routes that no longer reach
       their pins (RSZ-0074)
   * - ``grt_start``, ``grt_end``
     - before the first global route, after the last repair at global route
     - take the tree builder's rule off the clock nets while the repairs
       run in the incremental router, then restore it and route every net
       again
   * - ``route_setup``
     - in place of the post-route setup repair
     - repairs setup without swapping gate inputs
   * - ``repaired``
     - after the post-route repair
     - records the estimated capacitance of every net that the repair
       changed
   * - ``split_routed``
     - after the split of nets that antenna diodes took over the fanout
       limit has rerouted them, in the post-route repairs
     - repairs the antennas of the rerouted nets and routes them again
   * - ``spares``
     - in placement, after scan stitching and before the port buffers and
       repairs
     - places the spare cell groups, as described under Spare cells
   * - ``fill``
     - in place of the plain fill
     - fills with decaps, as described below

The final revision takes its die, core, macros and pins from the base
revision's placed database, ``build/nprach/3_place.odb``, so the base must be
placed first (``make signoff`` does so). ``scripts/write_base_layout.tcl``
writes them into ``build/nprach_final/base_layout.tcl``. The final
revision's ``setup.tcl`` reads the die and core from that list, its
``floorplan.tcl`` places each macro at the base's corner and orientation and
stops on any other die or core, and its ``pins.tcl`` places every pin at the
base's shape. The base's pin script slides each pin to its port register
after global placement, whereas the final revision's keeps the pins fixed and
slides each port register to face its pin.

The final revision gates the clock of every group of at least four flops
that share an enable (``hooks/synth_flops.tcl``). Yosys's ``clockgate``
replaces each group's hold multiplexers by one ``sg13g2_slgcp_1``, and the
hook ties the gate's test enable to ``scan_en``, as in the RTL's own gates,
so that every register shifts. The report FIFO (``u_report_fifo``,
``rpt_data``, ``rpt_valid``) keeps its multiplexers. Its read side is
enabled from ``rpt_ready``, whose budget leaves 3.88 ns, and a gate times
its enable to its own clock pin, which the tree reaches about 0.7 ns before
the registers. In the release 1.2 synthesis 250 gates join the RTL's 14,
and 6,065 of the 8,298 registers are behind a gate
(``runs/clock_gating.rst``).

The final revision's ``clock.tcl`` differs from the base's in four steps.
It moves each clock gate to the centre of its registers before the tree is
built, since the placer leaves a gate beside its enable logic, up to
1.25 mm away. It gives the tree builder ``sg13g2_buf_4`` as its root
buffer, which is also the cell that pads the early branches when the tree
is balanced. With ``sg13g2_buf_16`` the balancing placed 719 of them on the
ungated tree. After the tree is built, it takes the tree builder's rule off
the branches below the synthesized gates (520 nets in the release 1.2
run). Once ``repair_clock_nets`` has buffered the long clock nets, it reads
the slew at the clock pins of each SRAM and at the other sinks of their
nets, on the placement estimate at the slow corner, and moves an SRAM that
reaches ``clock_slew_max`` (0.17 ns) one net down the path that it climbed
(below), until none does or it is back where it started. Routed leaves come
out about a quarter slower than this estimate, and sign-off's 150 ps at the
typical corner is about 0.248 ns at the slow corner. The SRAMs are hung
before that repair, where leaves that it later buffers read 0.17 to 0.22 ns,
so a check there would have taken SRAMs down that the repair leaves within
the limit. An SRAM that still reaches the limit where it started stays
there, and the step prints its slew. On the development placements of the
leakage rule across band edges no SRAM moved: on the final revision's,
``g_hop_bank[0]`` read 0.224 ns on the leaf where it started, and every
other SRAM 0.058 to 0.144 ns (``runs/band_edge.rst``, Third part). The
clock stage's repair that follows sizes the tree again, and sign-off reads
clock-pin slew on the routed layout.

The final revision keeps the tree builder's rule on its ungated tree and on
the branches of the RTL's gates, as the base does. On the first gated
design the rule covered 578 more nets below the synthesized gates, and
taking it off them raised setup after global routing from -2.035 to
-0.679 ns (``runs/clock_gating.rst``).

With the rule kept through the repairs at global route, the
incremental router stopped with GRT-0229 (a vertical edge usage of 65534)
on release 1.0's placement, because it takes a non-default net's usage off
at another cost than it added it. The rule is therefore off only while
those repairs run, and a full global route under the rule follows them
(``runs/clock_rule.rst``).

The first two stages of each reset synchronizer join the south port region
beside their pins. They are not slid along the edge like the other port
registers, because the reset pins lie west of the region, and a register
slid out of it made the legalizer pack the whole region from its ends.

Every stage of the final revision times wires with the capacitances fitted
to extraction (``hooks/wire_rc.tcl``), which global routing alone used at
release 1.0, and the post-route repair estimates the nets that it changes
from their placement. The repair swaps no gate inputs
(``hooks/route_setup.tcl``): a swap reroutes a net that already has a
route, and its placement estimate can be far below its extracted figure
(0.068 against 0.114 pF on a net that runs round a macro row). After the
repair, ``flow/nprach_final/route_estimates.tcl`` extracts the repaired
database, sets each repaired net's estimate against its extracted
capacitance in ``reports/5_5_estimates.txt``, and stops on any pin over its
slew limit. At release 1.0 this step gave such pins a stronger buffer. With
the fitted estimates no pin is over its limit, so that repair is gone
(``runs/final_second_run.rst``).

The final revision's final stage fills the rows with decap cells
(``flow/nprach_final/hooks/fill.tcl``). It fills every gap with
``sg13g2_decap_8`` and ``sg13g2_decap_4`` and the last one to three sites
of each gap with ``sg13g2_fill_2`` and ``sg13g2_fill_1``. It then checks
the whole die with the router's rules (``drt::check_drc``, report in
``reports/6_final_decap_drc.rpt``), replaces every decap that a marker
touches with plain fill of the same width, checks again and stops if any
marker is left. The decaps go in after detailed routing, so their Metal1
can come closer than 0.18 um (M1.b) to a via or pin-access shape that the
router put beside an empty site. The router's check finds such a conflict,
but it ignores one between the shapes of two cells, which the kit's deck
in sign-off covers. ``filler_placement`` sorts its masters by width, which
is why ``sg13g2_fill_8`` (8 sites) is left out of the list. It would take
every gap ahead of ``sg13g2_decap_8`` (7 sites).

On release 1.0's routed database and again in the release 1.1 run the
check found no marker, so every gap took decaps. In the release 1.1 run
these are 73,270 ``sg13g2_decap_8`` and 15,641 ``sg13g2_decap_4``
(1,044,104 um2), with 41,887 plain fill cells (``runs/decap_fill.rst``,
``runs/release_1_1_run.rst``). Decaps are left out of the utilization like
fill, and the hand-off netlists list them like fill, as instances
without signal pins. An ECO round removes the fill and decaps before it
places its cells. The base's round (``flow/nprach/eco.tcl``) refills with
plain fill, and the final revision's own round
(``flow/nprach_final/eco.tcl``) refills with the decap step above and names
its reports after the ``6_eco`` stage.

``make compare`` dumps the die, core, rows, macros (name, origin, corner and
orientation), pin shapes and supply straps of both revisions' databases
(``COMPARE_STAGE``, by default ``3_place``) and fails on any difference.
``make signoff`` runs it on the placed and on the final databases, and CI on
the placed ones. ``tests/cases/compare_bad/move_pin.tcl`` writes a copy of
the final revision's placed database with ``rst_n`` moved by one track, on
which the comparison must fail (``FINAL_DB=build/compare_bad/3_place.odb``),
and CI runs that case too.

Spare cells (final revision)
----------------------------

The final revision carries spare cells, so that a logic change found after
its masks are made can be made in Metal1 and above and their vias alone.
The plan below was written before the first run with spares; the figures
that follow it come from the release 1.3 run (``runs/release_1_3_run.rst``).
The plan's settings are in ``flow/nprach_final/spares.tcl``, which the
placement step and the floorplan check both read.

Types
~~~~~

Each group is one complete set of these cells, named
``spare_gNNN_KIND_K``:

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 58

   * - Kind
     - Cell
     - In a group
     - Why
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - inverting a condition or a bit; two, since a change often needs a
       true and a complemented form
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - any small gating or qualifying term, and any function at all in two
       levels; the NOR2 is also the group's weakest output, on which the
       distance below is budgeted
   * - ``aoi21``, ``oai21``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - an added term in an enable or a next-state equation in one cell
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - a compare bit or a flipped sign (the offset field and the rotation
       sense are where the final drop compares and negates)
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - a register select or a hold path (the ring registers' read and write
       selects)
   * - ``buf``
     - ``sg13g2_buf_4``
     - 1
     - drive for a long new net or a larger fanout
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 2
     - a new state bit or a pipeline stage, with the reset and scan pins of
       every register in the design
   * - ``tielo``, ``tiehi``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 2 each
     - the group's own constants

A group holds 17 cells and 261.3 um2 (15 logic cells and their four tie
cells; the two flops are 127.0 um2 of it).

Connection
~~~~~~~~~~

Every spare input is tied, at most 8 loads to a tie cell of its own group
(``spare_ties`` in the plan lists each pin), so the global-route tie split,
which splits only nets of more than 8 loads, leaves them alone, and no spare
joins a synthesis tie net. Every output is open: the pin has no net. The
gates' inputs are held low, except that the NAND2s, the OAI21 and the MUX2
take the tie-high cells so that each tie cell has at most 8 loads.

The spare flops are scan flops, the design's own ``sg13g2_sdfrbpq_1``: D
and the scan enable SCE on tie-low, the scan input SCD and RESET_B on
tie-high, and CLK on ``clk``. A flop whose clock pin ends at a tie is an
unclocked register to ``check_setup``, which stops placement and fails
sign-off's ``constrained`` item, so the spare flops are free sinks of the
clock tree: the tree builder takes them into the ungated branch of their
place. Their cost in the release 1.3 run is in the record (clock pins and
the buffers of their branches). They sit on no scan chain, since the
stitcher takes every instance of a scan master and stops (FLW 21) on a flop
whose clock it cannot trace; they are created after stitching. A change
that uses a spare flop joins it to the nearest chain in metal as well: the
chain's net from one flop's Q to the next flop's SCD is cut, and the spare's
SCD and Q take its two ends, with SCE moved from its tie to the
``scan_en`` net of a neighbouring flop. The scan check then traces that
chain one flop longer, and the shift simulation covers the new flop like
every other.

Count and places
~~~~~~~~~~~~~~~~

A change that uses spares runs from a logic cell to the nearest group,
through up to three spare gates there, and back: two wires of the distance
D and three short hops. ``scripts/spare_reach.py`` takes the slow Liberty
and the flow's fitted Metal3 capacitance at the slow corner (0.170 fF/um)
and drives each long wire with a spare NOR2_1 rising (the slowest arc of
the group) into two gate inputs:

.. list-table::
   :header-rows: 1

   * - D (um)
     - Wire and pins (fF)
     - NOR2_1 delay (ns)
     - Slew (ns)
     - Added to the path (ns)
   * - 100
     - 22.7
     - 0.327
     - 0.316
     - 1.183
   * - 150
     - 31.2
     - 0.405
     - 0.420
     - 1.339
   * - 200
     - 39.7
     - 0.482
     - 0.525
     - 1.493
   * - 250
     - 48.2
     - 0.559
     - 0.631
     - 1.648

At 120 MHz the period is 8.333 ns. The plan gives a change 1.5 ns, 18% of
it, for the detour and its gates: the largest distance that fits is 200 um,
with the slew a fifth of the kit's 2.5 ns limit. A changed path with less
slack than that uses the spare buffer for its long wire, or a nearer group.
The plan therefore keeps every placed logic cell within 200 um (Manhattan,
from the cell's centre to the mean of its group's cell centres) of a
complete group, and places the groups within 185 um to leave room for the
legalizer.

The groups go in two steps (``flow/nprach_final/spare_sites.py``, from the
placed logic cells):

- Coverage: group sites on the lattice of Manhattan balls of 185 um, which
  tiles the plane, wherever a ball holds logic, each moved to the nearest
  free site; a cell still beyond 185 um gets a group near the middle of the
  uncovered cells around it, and groups that others make redundant are
  taken off. Of sixteen lattice offsets, the one that needs the fewest
  groups is kept.
- Density: no group may be the nearest group of more than 2,000 weighted
  logic cells. Cells of the final drop's change-prone logic weigh 4: the
  estimator's registers (offset estimate, rotation and the CORDIC angle
  path), the ring registers OFFSET_ENABLE and OFFSET_LIMIT in their three
  copies, the report FIFO's offset-field bits and ``rpt_data[5:0]``, with
  their fan-in cones six levels of logic deep (734 registers and 5,830
  cells in all). The lanes, stream banks and hop banks weigh 1, so they get
  groups by their logic. While a group serves more, a new group goes to the
  centre of its farther cells.

A site is one where the group's three rows of cells lie in the core's rows,
clear of the keep-out, of every SRAM grown by 10 um (its halo), and of the
port and capture register regions. No two footprints overlap, and all
choices are deterministic.

On the release 1.3 run this gives 85 groups (76 for coverage, 9 for
density), 1,445 cells and 22,208 um2: 2.10% of the placed cell area at
placement (1,055,776 um2 without the spares) and 1.81% of the routed cell
area with them (1,223,983 um2 in sign-off). Every logic cell lies within
184.6 um of a complete group at placement, and within 185.4 um on the
final layout. At the typical corner on the
workload run the spares take 0.873 mW, all of it in the spare flops' clock
pins; their leakage is 0.3 uW of the 87.6 uW in all. The tree buffers that
their branches gained are not counted apart; the tree as a whole rose from
15.07 to 15.89 mW, and the register clock pins from 14.89 to 15.76 mW
(``runs/release_1_3_run.rst``).

Placement
~~~~~~~~~

``flow/nprach_final/hooks/spares.tcl`` runs in placement (``run_hook
spares`` in ``flow/lib/place.tcl``), after global placement, port pins and
scan stitching and before the port buffers, the repairs and the clock
tree. It writes the plan's input (``reports/3_place_spare_plan.json``), runs
the site script, creates the groups on the rows' site grid, locks them
(``LOCKED``) and runs the legalizer, which moves the logic cells that they
cover. It stops (FLW 90) if a spare lies in a barred box. Locked cells stay
where they are through every later legalization: the flow library's ECO
legalization locks and frees only cells that were ``PLACED``. Then
``global_connect`` joins the supplies, and only after it the gates and tie
cells are set ``dont_touch`` (``global_connect`` skips a dont_touch cell,
ODB-0383, and would leave it without supply); the step stops (FLW 91) if
any supply pin is left unconnected. The flops stay free of ``dont_touch``,
since a dont_touch flop stops the tree builder (ODB-0370). The report is
``reports/3_place_spares.txt``. The decaps of the final stage fill the gaps
that are left, after the spares.

Checks
~~~~~~

Spares serve no function until a change uses them, so the project's checks
count them apart, by their names, and say what they leave out:

- the floorplan check leaves them out of the utilization and prints their
  cells and area, and checks them: every group complete, every input on a
  tie cell of its own group with at most 8 loads, every output open, every
  flop clocked from ``clk``, every gate and tie cell ``dont_touch`` and
  every spare locked, none in a barred box, and every logic cell within
  200 um of a complete group. ``tests/cases/spares_bad/run.sh`` breaks four
  groups of the placed database (one moved into the keep-out, one missing
  its XOR2, one with an untied input, one with its buffer driving a net)
  and the check fails on each;
- the scan check leaves the spare flops off the chains, says how many, and
  checks that each holds its scan enable on a tie-low cell;
- the four-state reset check runs on the RTL, which holds no spare cells;
  ``scripts/xcheck_spares/run.sh`` runs it and then counts the layout
  netlist's spare cells and flops and says that all are left out, and why.

Metal-only change (final revision)
----------------------------------

A logic change found after the final revision's masks are made is made on
the released routed database with the spares, in Metal1 and above and their
vias. The first such change (level ``nprach_final_eco1``, release 1.4) was
made as written below, and its run is recorded in ``runs/eco1_run.rst``.

The final revision's delay check (specification, Final revision, Delay
check) changes the final revision's logic on every layer, so the final
revision is laid out again, and level ``nprach_final_eco1`` with it. The
level is now laid out from its own RTL (the final revision's sources with
the patches in ``eco/nprach_final_eco1``) by the final revision's flow, in
the base revision's outline with its pins, macros and grid: each script of
``flow/nprach_final_eco1`` sources the final revision's of the same name,
its setup sets ``own_layout`` so that the floorplan check holds it as a
revision and not as a metal-only change, and its sign-off configuration
keeps the final revision's pins, pin order and outline against the base's
placed database.

The level's clock step (``flow/nprach_final_eco1/clock.tcl``) runs the final
revision's and then balances the ``clk`` port registers, the registers that
a timed path of the functional mode joins to a port other than a clock (83
of them, the first and last flop of each scan chain among them). Sign-off
holds each within 0.5 ns of their mean arrival at every corner. The step
times the tree on placement estimates at the slow corner, midway between
early and late, and while a register lies more than 0.15 ns from the mean,
takes the one farthest from it: a late one moves up its branch one buffer
at a time, to the next net above it with room under the fanout limit of 8,
and once at the top of its gated branch (on its clock gate's own net, or
behind a buffer of its own there) it moves the gate up the free tree
instead, with all the gate's registers; an early one gets a
``sg13g2_buf_4`` of its own in front of its clock pin. After each move the
step reads the slew at every sink of each net that the move loads, on the
same estimate. Where a late register alone would take the net it moves to
to the final revision's ``clock_slew_max`` (0.17 ns, Final revision) or
over it, as on a clock gate's own net, it is driven instead by an
``sg13g2_buf_8`` of its own on that net, placed beside the net's driver. A
move that leaves the register no nearer the mean, or a sink of a loaded net
at the limit or over it, is undone, and the step stops after 50 moves. It
runs before the clock stage's repair, and ends by printing the worst sink
slew of all clock nets on the estimate, before that repair. The first
layout of the level with the leakage rule across band edges had put a
chain head behind stream 7's buffer gate 0.357 ns after the mean at this
point and 0.570 ns after it at sign-off; the step as it then stood moved
that register onto its gate's own net, driven by the ``sg13g2_slgcp_1``
itself, where sign-off read 159.57 ps of clock-pin slew at the typical
corner against 150 ps (``runs/band_edge.rst``, Second part).

The metal edit's scripts below (``edit.tcl``,
``route_changed.tcl``, ``splice.tcl``, ``antenna_jumper.tcl``,
``compare_nets.py``, ``report.tcl``) moved to
``flow/nprach_final_eco1/metal_change``; they name cells and nets of the
final revision's release 1.4 layout and run as they stand at commit
77c528c, where ``make DESIGN=nprach_final_eco1 gds`` ran them. make and CI
no longer run them, nor the mask comparison against the final revision's
GDS. The rest of this section describes the change as it was made.
The change keeps the RTL and scripts of the final revision as they are. Its
RTL, model and testbench changes are the patches in ``eco/nprach_final_eco1``,
which ``make eco1-rtl`` applies to a copy of the final revision's sources in
``build/nprach_final_eco1/src``, and its stage is
``make DESIGN=nprach_final_eco1 final``, which starts from the final
revision's ``6_final.odb`` and ``6_final.def`` of the same build.

1. Map the change. ``make DESIGN=nprach_final_eco1 synth`` synthesizes the
   changed RTL with the release's ``flow/lib/synth.tcl``; this netlist is
   ``files.synth`` of the level and is never placed. No tool computes a
   functional patch, so the registers whose logic changed are found with
   sign-off's ``equiv`` on the unchanged released database, which compares
   it with the new netlist register by register:

   ::

      signoff run signoff/nprach_final_eco1.toml --only equiv \
        -D stage=../nprach_final/6_final --out build/eco1_map

   Each changed register's fan-in is then mapped by hand onto spares of the
   complete group nearest to the changed load
   (``reports/3_place_spares.txt`` of the final revision lists the
   planned centres). A spare output whose pin a held wire covers on Metal2
   cannot be reached (step 3), so the map leaves out the spares whose output
   pins lie under a clock wire.
2. Edit the connections (``flow/nprach_final_eco1/edit.tcl``). The edits are
   an explicit list in the script: for each spare pin, the net that it joins,
   named or given as the net on another cell's pin. The script clears
   ``dont_touch`` on each spare used, moves its pins from their tie nets,
   moves the changed loads, and leaves open the output of the gate whose
   place the spares took, which keeps its inputs. A tie cell whose loads all
   moved stays in place on its net without loads, because a cell with no
   connection drops out of the netlist that sign-off's ``frozen`` check
   reads and counts as removed. No cell is added, removed, moved or resized,
   fill and decaps included. It writes ``reports/6_1_edits.txt`` with every pin, the
   net that it joins and the net that it leaves, and the list of nets to
   route: those whose pins changed and the neighbours released in step 3.
   Before routing, prove the edited database against the new netlist with
   the same ``equiv`` command (``-D stage=6_1_edit``). In the run this
   caught one wrong map, whose limit term had lost an inversion.
3. Route the changed nets alone. ``flow/nprach_final_eco1/hold_nets.py``
   writes a DEF in which every other net is a special net, its wires,
   patches and vias written as special shapes, so that the router cannot
   move it. ``flow/nprach_final_eco1/route_changed.tcl`` reads that DEF in a
   session of its own and runs the flow's global route and detailed route
   on Metal1 to Metal4, with Metal1 open for short jogs out of a pin, then
   ``repair_antennas -jumper_only`` and the antenna check, up to three rounds.
   It stops on any router violation. Where the held wires leave a spare pin
   no access, a neighbour is released: it is routed again with the changed
   nets. A clock net is never released.
4. Splice and check (``flow/nprach_final_eco1/splice.tcl``). The routed
   wires of the changed nets are encoded into the edited database, after a
   check that the router saw the same pins. The antenna jumper on the net of
   stream bank 4's ``A_ADDR[6]`` (``flow/nprach_final_eco1/antenna_jumper.tcl``)
   is added there (see ``runs/antenna_bank4.rst``). ``compare_nets.py`` then
   compares every net of the result with the released DEF and fails if any
   net other than the changed, released and jumpered ones differs, or if any
   clock net differs at all. ``report.tcl`` extracts the layout, writes the
   final reports like the final stage and reports every path through a used
   spare at the slow and fast corners (``reports/6_final_spare_paths.txt``).
5. Build the GDS and the hand-off views with the flow's own steps, and judge
   the level with ``signoff/nprach_final_eco1.toml``: the same limits, the
   changed RTL, ``files.synth`` the resynthesized netlist, and a ``[frozen]``
   table whose start is the final revision's ``6_final.odb`` and which keeps
   ``base_layers``, ``pins``, ``pin_order`` and ``outline``. Its own goals
   hold ``cells_added``, ``cells_removed``, ``cells_resized`` and
   ``cells_moved`` at 0. ``make signoff`` then runs the project's checks on
   the level and the mask comparison against the final revision's GDS.

The plan written with the spares differed from the run in these points:

- The plan routed the changed nets with ``global_route -start_incremental``
  and ``-end_incremental`` on the released database. That also moves
  neighbouring wires and clock trunks, so the run held every other net as a
  special net in a separate session and spliced the new wires in.
- With every other net held, the clock wires that cross a group cover some
  spare outputs on Metal2. The first map used the OAI21s of both groups, and
  the router left shorts at both outputs against clock nets, so the map was
  redone with other cells of the same groups. Metal1 was opened for jogs,
  and two signal neighbours were released.
- The antenna repair needed no jumper round on the changed nets. The jumper
  on the bank 4 address net was written by hand, because the flow's antenna
  check does not see that net's ratio (it leaves out the SRAM pin's own
  Metal2). Its first form left only via pads on Metal4 under the pin, below
  the minimum area, and now keeps 0.84 um of Metal4 there.
- The changed nets route on Metal1 to Metal4, so that Metal5 and Via4
  change only for the jumper.
- The ``[frozen]`` start is the final revision's ``6_final.odb`` of the same
  build, not a copy.

Checks of a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change is a level of its own, named after the revision that it
changes with ``_eco`` and a number (``nprach_final_eco1``). Its database is
``build/nprach_final_eco1/6_final.odb``, and the project's checks run on it
with ``DESIGN`` set to the level. A spare counts as used when a pin other
than its clock is on a net that no tie cell of its own group drives, or when
its output has a load. For a tie cell, only a load outside its own group
counts. The checks find the used spares from the connections, so they need
no list of names.

The floorplan check reads the spare plan of the released revision and
counts the used spares apart from the remaining ones, both outside the
utilization. A group with a used cell is no longer complete and is listed
with its centre and its used cells. Every other group must still pass
every spare check of the released revision, and so must every unused cell
of a used group. A used spare must have ``dont_touch`` cleared, every input
on a driven net, its clock on ``clk`` or ``ring_clk``, and every output
loaded. The distance from a logic cell to the nearest remaining complete
group is reported against the plan's 200 um but not held to it, because a
change may use up the groups of an area. The check then names the farthest
cell with its position and nearest macro, counts the cells beyond 200 um
with the box that holds them, and names the used groups that were their
nearest before the change. The check also reads the spare instances named
at the start of a line of the change's edit report,
``build/nprach_final_eco1/reports/6_1_edits.txt`` (or of the file that
``USED_SPARES`` names), and fails on any difference from the spares that it
found. On the released revision itself no spare may
be used, and the check behaves as before.

::

   DESIGN=nprach_final_eco1 CHECK_DB=build/nprach_final_eco1/6_final.odb \
     openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

On the first build of ``nprach_final_eco1``, which uses eight cells of group
76 and two of group 49, the check passed and reported:

::

   check: ok   used spares match the 10 in build/nprach_final_eco1/reports/6_1_edits.txt
   check: spares: 10 cells used in 2 groups, which are no longer complete; 83 complete groups remain
   check: spares: largest distance from a logic cell to a remaining complete group 261.2 um against the plan's 200.0 um, not held on a metal-only change: farthest _102811_ at (2039.3, 905.3) um, 84.5 um from g_bank\[5\].u_bank.u_sram.u_macro
   check: spares: 575 of 74743 logic cells lie beyond 200.0 um, within (1975.0, 825.9) to (2163.8, 1022.5) um; their nearest group before the change: spare_g049 (575)

A later change in that area therefore has no complete group within 200 um.
On a scratch copy of the released database in which a NAND2 of group 50 was
used but kept its ``dont_touch``, had one input open and drove no load, the
check failed with ``FAIL 3 faults on used spares``. With an edit report that
named one spare too many and missed another, it failed with ``used spares
differ``.

The scan check (``scripts/scan_shift/run.sh``) leaves out the unused spare
flops by name, as on the released revision, and traces a used spare flop
like any other register. Such a flop must therefore sit on a chain of its own
clock, and the shift simulation covers it. A used flop that was not stitched
into a chain fails with ``flops are on no chain``.

The four-state reset check runs on the changed RTL with the level's own
copy of the script, which reads ``designs/nprach_final_eco1.json`` and
expects ID 0x4E500003. ``scripts/xcheck_spares/run.sh`` fails if the copy
reads another level's RTL list. It counts the used spares of the hand-off
netlist as logic, which the simulated RTL describes, and only the unused
ones as left out:

::

   DESIGN=nprach_final_eco1 scripts/scan_shift/run.sh build/nprach_final_eco1/6_final.odb
   DESIGN=nprach_final_eco1 scripts/xcheck_spares/run.sh \
     build/nprach_final_eco1/src/tests/xcheck/run.sh build/nprach_final_eco1/handoff/nprach.v

``scripts/compare_masks.py`` compares two GDS files layer by layer. It
flattens the top cell of each and takes the XOR of every layer and datatype
in tiles of 400 um on 4 threads (``--tile``, ``--threads``), so a moved or resized cell shows in its
base layers (Activ, GatPoly, Cont and the implants). It names each layer
that differs, with the kit's name from the layer properties under
``$PDK_ROOT/ihp-sg13g2/libs.tech/klayout``, the changed area and the box
around it. Metal1 to Metal5, Via1 to Via4, TopVia1, TopMetal1, TopVia2 and
TopMetal2 are metal layers, each with all of its datatypes (drawing, pin,
text and fill). Every other layer is a base layer, Cont and the cell
boundary included. The script ends with ``masks: PASS`` when no base layer
differs, and with ``masks: FAIL`` and a non-zero exit otherwise. Text
labels are not compared, because they are not part of a mask.

::

   $PYTHON_EXE scripts/compare_masks.py build/nprach_final/6_final.gds \
     build/nprach_final_eco1/6_final.gds --report build/masks/nprach_final_eco1.txt

On the released GDS against itself it takes 157 s and 1.4 GB, and each of
the two changed copies below took 150 s, since the work is the XOR of every
tile whatever the change.

.. list-table::
   :header-rows: 1

   * - Second GDS, against the released one
     - Layers that differ
     - Result
   * - the released GDS itself
     - none
     - PASS
   * - one Metal2 wire and one Via1 cut added
     - Metal2.drawing, Via1.drawing
     - PASS
   * - one ``sg13g2_nand2_1`` moved by 0.48 um
     - Activ, GatPoly, Cont, pSD, Metal1 (drawing and pin)
     - FAIL

``tests/cases/masks_bad/run.sh`` instances four of the kit's cells from its
standard cell GDS and checks that the comparison passes an identical pair
and a pair that differs in one Metal2 wire, and fails a pair in which one
cell is moved. It runs in about a second.

``make compare`` compares the base with the final revision. Set ``LEVEL`` to
compare the base with another level. The dumps then go to
``build/compare/LEVEL``:

::

   make compare LEVEL=nprach_final_eco1 COMPARE_STAGE=6_final

The TopMetal2 check needs nothing new, since a metal-only change routes on
Metal1 to Metal5 only. Run it on ``build/nprach_final_eco1/6_final.gds``.

Compact derivative
------------------

The compact derivative (level ``nprach_compact``) is the final revision's
design after metal-only change 1, implemented again as a full-mask design
in a smaller die, so that the next chip of the family can place it at about
55% utilization. Build it with ``make DESIGN=nprach_compact`` into
``build/nprach_compact/``. Nothing of the released levels changes.

Its RTL, model, testbench and cases are those of the change:
``make compact-rtl`` copies the final revision's patched copy into
``build/nprach_compact/src`` and applies the change's three patches to it,
then ``eco/compact_tests.patch``, which points the copy's case matrix and
four-state scripts at ``designs/nprach_compact.json`` and at the copy.
The RTL and testbench are therefore byte-equal to the change's, and so is
the synthesized netlist (``cmp build/nprach_compact/1_synth.v
build/nprach_final_eco1/1_synth.v`` in the first run of the level). The ID
reads 0x4E500003.

The flow is the final revision's as released in 1.3. The files in
``flow/nprach_compact`` source the final revision's scripts and hooks, and
only these are the level's own:

.. list-table::
   :header-rows: 1

   * - File
     - Sets
   * - ``setup.tcl``
     - the outline, ``channel_a_height``, the utilization range, the
       placement density, the clock routing layers and the clock rule
       over spares
   * - ``floorplan.tcl``
     - the base's floorplan script in this outline, then the rows whose
       n-well faces an SRAM edge trimmed
   * - ``pins.tcl`` and ``pin_order.tcl``
     - the pins in the final revision's order on this die's edge segments
   * - ``spares.tcl``
     - the final revision's plan with the rows of a group rearranged

Outline
~~~~~~~

The outline is derived as the base's was at RTL freeze (Outline, above).
The final revision's routed cells as released in 1.3, spares and decaps
aside, take 1,201,775 um2 (48.9% of the base outline's free area in the
floorplan check). At 55% they need a free area of 2,185,045 um2. The core
holds that, the macros (1,505,406 um2) and the keep-out, whose core part is
about 20% of the die width by 30% of its height. The die is on the
0.48 um site grid, the core height is a whole number of 3.78 um rows, and
the margins are the base's (7.68 um left and right, 7.56 um top and
bottom). At a fixed free area the aspect ratio decides how the width goes
to the corridor and the height to the two channels:

.. list-table::
   :header-rows: 1

   * - Core aspect
     - Die (um)
     - Die area (mm2)
     - Corridor (um)
     - Channels A and B together (um)
   * - 1.600
     - 2519.04 x 1580.04
     - 3.980
     - 447.21
     - 714.27
   * - 1.650
     - 2559.84 x 1557.36
     - 3.987
     - 488.01
     - 691.59
   * - 1.700
     - 2598.24 x 1534.68
     - 3.987
     - 526.41
     - 668.91
   * - base, 1.631
     - 2636.16 x 1621.62
     - 4.275
     - 564.33
     - 755.85

The release 1.3 layout of the final revision shows where the free area can
come from. ``scripts/region_density.py`` measures each region of its routed
DEF (cells without spares, decaps and fill, and routed length times track
pitch over the region's area):

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um2)
     - Cells
     - Decaps
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - R1 pin gap
     - 124,023
     - 40.3%
     - 53.8%
     - 16.1%
     - 26.8%
     - 7.9%
     - 4.6%
   * - channel A west
     - 512,322
     - 54.1%
     - 39.6%
     - 19.7%
     - 30.8%
     - 9.9%
     - 23.6%
   * - channel A east
     - 467,045
     - 46.7%
     - 46.4%
     - 17.7%
     - 29.2%
     - 12.3%
     - 20.5%
   * - corridor
     - 124,023
     - 57.0%
     - 37.3%
     - 21.6%
     - 27.5%
     - 28.1%
     - 5.4%
   * - east bay
     - 274,673
     - 52.4%
     - 42.3%
     - 20.2%
     - 26.3%
     - 10.6%
     - 4.0%
   * - channel B west
     - 523,934
     - 51.4%
     - 42.9%
     - 19.0%
     - 29.9%
     - 6.2%
     - 21.4%
   * - channel B east
     - 327,543
     - 45.3%
     - 46.9%
     - 19.9%
     - 27.7%
     - 8.3%
     - 6.8%
   * - east of the hop banks
     - 101,793
     - 23.7%
     - 71.3%
     - 11.8%
     - 13.7%
     - 3.4%
     - 1.3%

No region is congested: the most used layer anywhere is Metal3 at 31%
of its tracks. The decaps fill what the cells leave, so the picture's
decap-filled west halves of the channels hold as many cells per area as
the rest of the channel. The corridor has the densest cells (57.0%) and
carries the vertical traffic between the channels on Metal4 (28.1%, no
other region above 12.3%), so it should lose the least. The two channels
hold cells at about the same density (A 50.6%, B 49.1% over their whole
areas), so they shrink evenly.

The chosen core aspect is therefore 1.700, the most that the floorplan
check allows. The die is 2598.24 x 1534.68 um (3.987 mm2, 6.7% under the
base's 4.275 mm2), the core 2582.88 x 1519.56 um (402 rows). The corridor
and the R1 pin gap are 526.41 um wide (6.7% under the base), and the
channels share 668.91 um of height (11.5% under the base). With
``channel_a_height`` at 331.0 um the rows give channel A 332.11 um and
channel B 336.80 um, the most even split in which B is not narrower than A.
The level's floorplan script then moves stream banks 6 and 7 (R3) up by
2.1 um, away from banks 3 and 4 (R2), which leaves channel B 334.70 um,
and hop bank 1 east by 1.92 um, away from hop bank 0. Back to back, the
two rows' SRAMs break the kit's n-well and Metal2 spacing rules across the
seam, and side by side the hop banks its Metal1 spacing rule (Sign-off,
Macro seams). The gaps are five horizontal track pitches and four sites
(four vertical track pitches), so the SRAMs' pins keep their offset from
the tracks, and both are wider than the n-well space between different
nets (NW.b1, 1.8 um), since both SRAMs draw n-well up to those edges.
The strip east of the hop banks is 501.76 um wide (532.00 um in the base),
and at 23.7% it has room to spare. The free area is 2,187,119 um2 (the
floorplan check's figure is 2,187,594 um2, because it rounds the keep-out
to the database unit and not to whole sites and rows), so the final
revision's cells would be at 54.9%.

The core has 402 rows, where the base has 425, so the rows alternate the
other way up under the hop banks: the top row of channel B is an R0 row,
whose n-well lies 1.44 um under the SRAMs' bottom edge (the base's is an MX
row, with its p-well up). Sign-off's DRC found one NW.b1 marker there, at
the lower left corner of hop bank 1. The level's floorplan script therefore
trims every row whose n-well faces an SRAM's top or bottom edge closer
than 1.8 um, over the SRAM's width and the side halo. That takes the top
row of channel B under the hop banks, 1573.44 um of one row.

The keep-out is recomputed for this die. It starts at x = 2078.40 um and
y = 1073.52 um (80% of the die width and 70% of its height, rounded down to
whole sites and rows), so it is 519.84 x 461.16 um of the die and
512.16 x 453.60 um of the core. The row below it is trimmed as in the base.

The floorplan script's channel check compares the two channels as the rows
give them (332.11 and 334.70 um here, 373.69 and 382.16 um in the base),
where it used to compare channel B with the ``channel_a_height`` setting.

The global placement's target density is 0.66, the final revision's 0.60
scaled by the utilization (55 / 49.85), because the die has 10% more cells
per free area. At 0.60 the placer spread 112 of the sample input's 160
``sample_count`` registers from channel A into channel B, and their paths
round the macro rows failed setup by up to 3.2 ns at global route
(``runs/compact_run.rst``).

Pins
~~~~

Each interface keeps the edge and the order along it that the final
revision has. ``flow/nprach_compact/pin_order.tcl`` lists the final
revision's pins edge by edge in order, with the edge segment that the pin
script gives each edge. It is written by ``scripts/write_pin_order.tcl``
from the final revision's routed database:

::

   PIN_ORDER_DB=build/nprach_final/6_final.odb PIN_ORDER_OUT=flow/nprach_compact/pin_order.tcl \
     openroad -no_init -no_splash -exit scripts/write_pin_order.tcl

The level's pin script maps each pin's place from the final revision's
segment onto this die's (west 232.33 to 554.44 um, east 784.21 to
1068.52 um, south 1379.66 to 1904.07 um), keeps the pins at least four
tracks apart and on the track grid, and hands the list to the final
revision's pin script, which places the pins and slides each port register
to face its pin. The floorplan check holds the pins to their edges and the
port registers to 40 um, and the derivative comparison holds the order.

Power grid
~~~~~~~~~~

The grid is the final revision's (``pdn.tcl`` of the base): Metal1 rails,
Metal5 straps inside the SRAMs and TopMetal1 straps at the same widths and
pitches, and nothing on TopMetal2. The IR feed points are this die's own:

::

   python3 scripts/power_sources.py flow/nprach_compact/setup.tcl signoff/power_sources_compact.toml

which gives 34 straps and 510 feed points on each supply. The released
levels keep ``signoff/power_sources.toml``, which the same script writes
with no arguments.

Spare cells
~~~~~~~~~~~

The plan is the final revision's (Spare cells, above): the same group
contents, every logic cell within 200 um of a complete group, and denser
groups in the change-prone logic. The sites are found again on this
level's placement. Only the rows of a group change. Both flops go in the
lowest row, the gates in the middle row and the four tie cells in the top
row, so a group is 17.0 um either side of its centre (the two flops are
33.6 um wide):

.. list-table::
   :header-rows: 1

   * - Row
     - Final revision
     - Compact derivative
   * - top
     - ``flop_1``, ``tielo_1``, ``tiehi_1``
     - ``tielo_0``, ``tiehi_0``, ``tielo_1``, ``tiehi_1``
   * - middle
     - the eleven gates
     - the eleven gates
   * - bottom
     - ``flop_0``, ``tielo_0``, ``tiehi_0``
     - ``flop_0``, ``flop_1``

No clock wire may lie on Metal1 or Metal2 over a spare pin other than a
spare flop's ``CLK``, which is on ``clk`` by design. In the final
revision's release 1.3 layout 81 clock wires do, all on Metal2, in 56 of
the 85 groups (41 of them over an OAI21 output), which
``scripts/clock_spares.py`` finds on its routed DEF. With one flop above
and one below the gates, the net that clocks both crosses the gates.
Besides the new rows, the level's last global route, which the detailed
router follows, puts the clock nets on Metal3 to Metal5
(``clock_route_layers``). The repairs of the global-route stage still route
them on Metal2 to Metal5, because with the clock nets on their own layers
the incremental router's usage of an edge wrapped below zero after the
antenna repair (GRT-0228). A signal net can take a longer way round once
the clock nets move to their own layers, so the level's ``grt_end`` repairs
slew, capacitance and setup once more on those routes, out of the
incremental router, and then routes every net again from scratch (one such
net, on a 0.281 pF route, had cost 0.8 ns of setup;
``runs/delay_check.rst``). Neither layer step is enough alone: in the first
routed run the detailed router still left 32.8 mm of clock wire on Metal2,
mostly where a net drops to a sink, and 52 clock wires over spare pins in
39 of the 77 groups, 16 of them on the net that clocks the group's own
flops (``runs/compact_run.rst``).

The fix stage therefore ends with a scripted reroute,
``flow/nprach_compact/clock_eco/run.sh``. It writes the routed database as
DEF, lists with ``scripts/clock_spares.py`` the clock nets that run over a
spare pin, holds every other net as a special net (the metal-only change's
``hold_nets.py``), blocks Metal2 over every spare pin that the rule covers,
and routes the listed nets again in a router session of their own. A
signal net that the router finds in a violation with a rerouted net is
released and routed with them, for up to three rounds. The new wires are
spliced into ``5_3_fix.odb``, and the stage fails unless the rule then
holds, the router reports no violation, ``check_antennas`` finds none, and
every other net is as it was routed. The same reroute takes every net
whose extracted network leaves a pin apart from the rest
(``flow/nprach_compact/clock_eco/split_nets.py`` on the stage's SPEF),
because the router's own check takes such a net as closed and sign-off's
``parasitics`` fails it, and the stage extracts the result again and fails
if any net is still split. The final stage then places the
decaps and extracts the layout as usual. The floorplan check runs ``scripts/clock_spares.py``
on the level's routed DEF, and ``tests/cases/clock_spares_bad/run.sh``
shows it failing on a clock wire drawn over an OAI21's output and a spare
flop's ``Q``, and passing the same layout without it.

Two further steps, ``flow/nprach_compact/marker_eco/run.sh`` (the router's
check of the whole database in a process of its own, and for any marker
a second routing of the nets that the markers name with each marker's area
blocked) and ``flow/nprach_final/open_eco/route.tcl`` (a route for any
signal net that the fix stage leaves without a wire, on the final
revision's three levels), are not in the flow: on the layouts that the
flow builds they found nothing to do. They stay in the tree, outside make
and CI, and run as they stand at commit 8397c6e.

Clock-pin slew
~~~~~~~~~~~~~~

After the final revision's tree steps, the level's ``clock.tcl`` replaces
the ``sg13g2_buf_4`` driving a clock net by an ``sg13g2_buf_8`` wherever
the net's sinks reach the final revision's ``clock_slew_max`` (0.17 ns on
the placement estimate at the slow corner, Final revision). In the third development run one gated leaf of lane 1 (six
sinks on 620 um of wire) read 0.205 ns on the estimate and 154.14 ps at
sign-off. On that run's placement the step replaces five drivers, that
leaf's among them, and leaves no register's clock pin above 0.166 ns on the
estimate. Through routing (the fourth development run and the release
run, which rebuilt it) the clock-pin slew at sign-off is 102.13 ps
(``runs/compact_run.rst``, Fourth run).

Scan chain ends
~~~~~~~~~~~~~~~

Sign-off counts the first and last flop of each scan chain among the
registers on port paths, whose clock arrivals must lie within 0.5 ns of
their mean in the functional mode. The stitching by location can end a
chain on a gated branch, which the tree builder pads or leaves early, and
in the first routed run a chain head behind lane 3's clock gate arrived
0.684 ns before the mean. The level's spares step therefore first moves,
in each chain of ``clk``, the nearest flop clocked from the free tree (and,
for the tail, not a synchronizer's first stage) to the chain's head and
tail, and connects the chain again.

Timing ECO
~~~~~~~~~~

The level's final stage runs a timing ECO on the fix stage's routed
database before its fill (``flow/nprach_compact/timing_eco.tcl``, sourced
by the level's fill step). It reads the database's extracted parasitics
and mends two kinds of miss that the fix stage's repair leaves:

- a register's clock pin whose slew at the slow corner is over 0.209 ns:
  an ``sg13g2_buf_8`` halfway between the net's driver and the pins over
  that slew takes them. 0.209 ns is sign-off's 150 ps at the typical
  corner times 1.405, the ratio of the slow to the typical slew of the
  one pin that sign-off found over its limit (226.39 and 161.17 ps), less
  1%. Clock gates, clock buffers and SRAMs are left alone;
- a setup endpoint within 0.1 ns of a miss at the slow corner whose data
  pin's slew is over 0.4 ns and whose net has no other load: an
  ``sg13g2_buf_4`` beside the net's driver takes the pin.

Only the new cells move at legalization. The changed nets are routed
again and their antennas repaired as in the fix stage
(``flow/lib/eco.tcl``), a router or antenna violation left stops the
stage, and the result is saved as ``5_9_eco.odb``. The final stage's
extraction and reports then time it, and sign-off judges it. The ECO was
written for the layout with both SRAM gaps, on which the fix stage left
three setup misses of up to -0.199 ns, each behind an ``sg13g2_a22oi_1``
driving about 380 um of wire to a write-data register of stream bank 1,
and one clock pin 380 um from its buffer at 161.17 ps (``runs/macro_seams.rst``).

Checks of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level's utilization range is in its own setup (``utilization_range``).
The floorplan check holds the upper bound at every stage and the lower
bound on the routed layout, since the tree, the repairs and the hold
buffers come after placement:

.. list-table::
   :header-rows: 1

   * - Level
     - Range
   * - ``nprach``
     - 49.0% to 51.0%
   * - ``nprach_final`` and ``nprach_final_eco1``
     - 48.0% to 55.0%
   * - ``nprach_compact``
     - 54.0% to 56.0%

``scripts/compare_derivative/run.sh`` compares the level's final layout
with the final revision's: the signal pins of each edge in order, the macro
masters and their count, and for each grid layer the direction, strap
widths and pitch, and the grid's via layers:

::

   scripts/compare_derivative/run.sh build/nprach_final/6_final.odb build/nprach_compact/6_final.odb

``tests/cases/derivative_bad/run.sh`` swaps two neighbouring ``rpt_data``
pins on the east edge of a copy and expects the comparison to fail there.
Sign-off's ``frozen`` check also holds the ports and the pin order against
the final revision's routed database.

Power estimate
--------------

Sign-off measures the final revision's power on the testbench's workload
run (``+test=workload +revision=final``) at the typical corner in the
functional mode. ``scripts/power_estimate/run.sh`` makes the same estimate
on any stage database, or on the synthesized netlist, so that you can see
the effect of a change before sign-off:

::

   scripts/power_estimate/run.sh build/nprach_final/6_final.odb build/nprach_final/6_final.spef
   scripts/power_estimate/run.sh build/nprach_final/4_cts.odb
   scripts/power_estimate/run.sh --netlist build/nprach_final/1_synth.v

It writes the netlist without fill, decap and antenna cells and builds a
Verilator simulation of the testbench with that netlist as the device
under test, on 4 threads. The cell models come from the typical Liberty
(``read_liberty`` in Yosys), the clock gate from
``scripts/scan_shift/sg13g2_slgcp_1.v`` and the SRAMs from the kit's
functional models. A probe added to the netlist counts each net's toggles
and time high over the whole run, once per time step, so that the steps of
one time step make no toggle. OpenROAD then reads the typical Liberty, the
functional constraints and the parasitics: the SPEF if you give one, else
the flow's placement estimate (``set_parasitics_estimate``) for a placed
database, else none. The clocks are propagated when buffers drive most
register clock pins and ideal before that. Every connected pin takes the
activity of its net.

Results go to ``build/power/NAME/``, where ``NAME`` is the database's folder
and stage unless ``--name`` gives one:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``instances.tsv``
     - internal, switching, leakage and total power of every instance in W
   * - ``breakdown.txt``
     - totals and the groups of ``scripts/power_breakdown.py``
   * - ``power.rpt``
     - the timer's ``report_power``
   * - ``activity.tsv``
     - toggles per second and duty of every net
   * - ``classes.tsv``, ``classes_pins.tsv``
     - class, clock and upstream gate of every instance, and its pins' nets
   * - ``unannotated.txt``, ``dropped.txt``
     - pins without activity, and pins whose activity the timer did not
       take up

The script prints ``FAIL`` and exits non-zero when a tool is missing or
stops, the netlist is cut off, the workload does not pass, the activity has
no toggling net, more than 2% of the pins have no activity (in the table or
in the timer), a clock toggles at another rate than its constraint gives, or
a section of the breakdown is missing. ``--activity FILE`` takes a SAIF file
or an earlier ``activity.tsv`` instead of the simulation, for the same
netlist. ``tests/cases/power_estimate_bad/run.sh`` shows the failures on a
netlist cut off halfway, an empty activity file and activity for the clock
alone.

On release 1.1 (``runs/power_breakdown_1_1.rst``) the estimate was 0.4%
under sign-off on the final layout with the typical SPEF and 1.9% under on
the clock tree database, and it takes about 7 minutes (build 220 s, run
110 s, timer 80 s). Before the clock tree it misses the tree's 19 mW, so it
reads 25% low at placement and 15% low after synthesis, whose registers have
no scan and are charged a third more per clock edge.

``scripts/power_breakdown.py`` also reads sign-off's own table and activity.
Classify the final layout first:

::

   FLOW_DIR=flow DESIGN=nprach_final BUILD_DIR=build/power/signoff \
     CLASSIFY_DATABASE=build/signoff/nprach_final/layout/final.odb \
     CLASSIFY_SPEF=build/signoff/nprach_final/parasitics/typ_1p20V_25C.spef \
     CLASSIFY_OUTPUT=build/power/signoff/classes.tsv \
     openroad -no_init -no_splash -exit scripts/power_estimate/classify.tcl
   python3 scripts/power_breakdown.py --power build/signoff/nprach_final/power/instances.tsv \
     --activity build/signoff/nprach_final/activity/activity.tcl --classes build/power/signoff/classes.tsv

Outline
-------

The die is set by ``die_width`` and ``die_height`` in
``flow/nprach/setup.tcl``. Utilization is counted as in the specification,
standard-cell area with buffers, clock tree and scan flops, without fill,
over the core less the macros and the keep-out.

The outline was fixed at RTL freeze from the routed trial layout, whose
cells took 1,251,998 um2 (the run ``detailed route and final`` in
``runs/runs.rst``). At 51% they need a free area of 2,454,898 um2. The
macros take 1,505,406 um2, and the keep-out is 20% of the die width by 30%
of its height, rounded down to whole sites and rows at its lower left
corner. Keeping the trial height of 1621.62 um (425 rows, so the rows,
channels and macro rows stay as they were), the smallest width on the
0.48 um site grid that gives that free area is 2636.16 um. The die is
therefore 2636.16 x 1621.62 um (4.2749 mm2, aspect ratio 1.626), the core
2620.80 x 1606.50 um, the keep-out 527.52 x 487.62 um of the die from (2108.64, 1134.00) um
(519.84 x 480.06 um of the core) and the free area
2,455,355 um2 (51.0% for the trial cell area). The widening goes to the
corridor, which grows from 519.69 to 564.33 um. The die adds 7.68 um left
and right and 7.56 um top and bottom to the core, which keeps the core
origin on the Metal1 to Metal5 track grid (0.48 um by 0.42 um).

The routed cells of the fifth full run take 1,226,736 um2, 49.96% of the
free area, one point under the 51% of the specification, after the third
run had reached 52.7% (``runs/fourth_run.rst``, ``runs/fifth_run.rst``). The
clock tree's smaller buffers made the difference. The final revision adds
logic in the same outline, and at the planned 8% it would reach about 54%.

Floorplan
---------

``flow/nprach/floorplan.tcl`` finds the ten macros by the names of the bank
instances (``g_bank[N]`` and ``g_hop_bank[N]``) and places them in the four
rows of the specification. Each row's macros abut, the last stream bank
strip of R1 and R2 sits flush with the east edge, and whatever width is left
becomes the corridor through R2 and the pin gap in R1. Channel A is
``channel_a_height`` high and channel B takes the rest. The script stops if
the corridor is narrower than 40 um, if channel B comes out narrower than
channel A or if a hop bank reaches the keep-out.

The keep-out is a hard placement blockage and a routing obstruction on
Metal1 to Metal4. The rows under it are trimmed, and so is the row just
below it, whose upper rail would otherwise reach into the keep-out, be cut
there and leave the cells east of the cut without ground.

``flow/nprach/pins.tcl`` keeps each interface on its edge segment: the
sample and test ports on the west edge of channel A, the report link and
the occasion strobe on the east edge of the east bay, and the ring, clocks
and resets on the south edge inside the R1 gap. The floorplan spreads them
with ``place_pins``. The placement stage places them again once the
registers are legalized, and after the last legalization it slides every
registered pin along its edge to face its register, four tracks apart, and
moves the port buffer next to the register. This last step is needed
because ``place_pins`` follows the net's bounding box, which the port
buffer pulls away from the register.

After global placement the placer's buffers are taken off the port nets
and ``flow/nprach/regions.tcl`` adds inclusive placement regions. Every
register whose D pin is driven by an SRAM output, or whose Q pin drives an
SRAM input (through buffers), is held to a 25 um deep strip along that
SRAM's pin edge. Port registers are held to a 25 um strip along the west
and east edges and to the lowest eight rows of the south pin gap, so that
each lies within 40 um of its pin. The reset synchronizers are left out,
since the resets are not registered at the pin. The regions are added
after global placement because the global placer mishandles regions next
to macros (it counts every non-row area against each region and diverges),
and the legalizer then moves each register into its region.

Power grid
----------

``flow/nprach/pdn.tcl`` builds two grids. The core grid has Metal1
follow-pin rails and vertical TopMetal1 straps (3.6 um every 75.6 um per
net), which are the block's supply pins, joined by via stacks where they
cross. The macro grid draws horizontal Metal5 straps (2.2 um every 25.2 um
per net) inside each SRAM, where they cross the upright Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``), and joins them to TopMetal1. Nothing is
drawn on TopMetal2.

Metal5 is kept off the rows. In the trial grid a second core grid carried
Metal5 straps over the whole core and the macro grid reached past the
macro edges. Straps there lay across rails, so the rails' via stacks to
TopMetal1 either met a strap of the other supply (3,135 VDD and VSS shape
overlaps in that floorplan database, which sign-off reported as a supply
short in the routing and LVS checks) or put a second TopVia1 array over the
stack's own (1,242 TopVia1 width and 18 spacing markers in its DRC). The
core straps carried no current to the cells anyway, since Metal1 and Metal5
run in the same direction and are not joined.

The rows stop 4.32 um (9 sites) short of the SRAMs' side edges and 1 um
short of their top and bottom edges. The SRAMs' wells and buried n-layer
reach their side edges, and with the trial's 1 um the cells beside them
broke the well spacing rules (NW.b1, NBL.c, NBL.d, 375 markers), which ask
for 1.8 to 3.2 um of p-well.

Scan
----

Every flop is swapped for its scan twin under the same name in the
floorplan stage, before the power grid, and its scan enable is joined to
``scan_en``. After global placement ``flow/lib/scan.tcl`` finds each flop's
clock port by tracing its clock pin back through buffers and clock gates
and orders the flops of each domain in a serpentine over 40 um bands, the
last band running west. The order is cut into chains 0 to 6 on ``clk``
and chain 7 on ``ring_clk``. Each cut is made within a tenth of the equal
length, where a westward band ends furthest west, so that the chains end
close to their ``scan_out`` pins, whose functional-mode budget is 40% of
the period. A register whose output drives only the D pin of one other
register stays directly ahead of it in the chain, so every synchronizer's
stages are consecutive and no chain ends on a first stage. The last flop of
each chain takes over ``scan_out``, whose tie-off is removed.

Constraints
-----------

``flow/nprach/nprach_func.sdc`` and ``flow/nprach/nprach_shift.sdc`` hold
the two modes. The flow reads the functional mode in every stage, repairs
hold in shift mode in a session of its own after the clock tree, and reads
the constraints again once the tree is built, so that the port budgets
count from the mean clock arrival. Because the resizer leaves nets under
case analysis alone, the flow lifts the case analysis on ``scan_en`` and
``scan_mode`` while it repairs slew, capacitance and fanout, and sets it
again afterwards.

Settings by stage
-----------------

All settings are in ``flow/nprach/setup.tcl``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Value
   * - all
     - ``threads``
     - 8
   * - all
     - ``corners``
     - slow (cells slow_1p08V_125C, SRAMs slow_1p08V_125C) and fast (cells
       fast_1p32V_m40C, SRAMs fast_1p32V_m55C)
   * - synthesis
     - ``abc_script``, ``synth_clock_ps``
     - area-oriented mapping with sizing, 8333 ps
   * - synthesis
     - ``synth_dont_use``
     - clock gates, scan flops, delay, antenna, fill and decap cells
   * - floorplan
     - ``die_width``, ``die_height``
     - 2636.16 x 1621.62 um, fixed at RTL freeze
   * - floorplan
     - ``channel_a_height``, ``corridor_min``
     - 370 um, 40 um
   * - floorplan
     - ``keepout_width_fraction``, ``keepout_height_fraction``
     - 0.20, 0.30 of the die
   * - floorplan
     - ``pin_layer_horizontal``, ``pin_layer_vertical``
     - Metal3, Metal2
   * - power grid
     - ``metal5_width``, ``metal5_pitch``, ``topmetal1_width``,
       ``topmetal1_pitch``
     - 2.2 um, 25.2 um (inside the SRAMs only), 3.6 um, 75.6 um
   * - floorplan
     - ``macro_halo``, ``macro_side_halo``
     - 1 um above and below the SRAMs, 4.32 um beside them
   * - placement
     - ``place_density``, ``place_pad``
     - 0.60, 1 site
   * - placement
     - ``capture_depth``, ``port_register_depth``, ``south_port_rows``
     - 25 um, 25 um, 8 rows
   * - placement
     - ``scan_band``
     - 40 um
   * - clock tree
     - ``cts_cluster_size``, ``cts_cluster_diameter``, ``cts_buffer_distance``
     - 8 sinks, 60 um, 100 um
   * - repair
     - ``setup_margin``, ``hold_margin``, ``slew_margin``, ``cap_margin``
     - 0.05 ns, 0.1 ns, 20%, 20%
   * - post-route repair
     - ``route_setup_margin``, ``route_hold_margin``
     - 0.02 ns, 0.03 ns
   * - extraction
     - ``rcx_rules``, ``corner_capacitance``
     - the kit's OpenRCX rules, capacitance times 1.12 at slow and 0.88 at
       fast
   * - clock tree
     - ``sram_early_max``, ``clock_wire_max``
     - 0.4 ns, 400 um
   * - routing
     - ``route_layers``, ``signal_layers``
     - Metal2 to Metal5 for global and detailed routing, Metal1 to Metal5
       for signals, Metal1 carrying only pin access
   * - routing
     - ``layer_adjustment``
     - Metal2 0.65, Metal3 0.5, Metal4 0.15, Metal5 0.15
   * - fill
     - ``fill_cells``
     - ``sg13g2_fill_8`` to ``sg13g2_fill_1`` (the final revision places
       decap cells first)

Clock tree
----------

``flow/nprach/clock.tcl`` shapes the tree around the macro rows before the
tree builder runs. The ungated registers on ``clk`` are split into three
branches by the channel they sit in, each driven by a ``sg13g2_buf_16``
placed at the centre of its registers:

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Area
   * - ``clk_south``
     - 1,840
     - channel A and the R1 gap, below R2
   * - ``clk_east``
     - 1,050
     - the corridor and the east bay, east of R2 and R3
   * - ``clk_north``
     - 1,626
     - channel B and the rows above R3

The clock gates go to the branch of the area they are placed in. The tree
builder then treats each branch buffer like a clock gate. It builds an H-tree
below it over its own channel and balances the branches against each other
with delay buffers at the root. Without the split, a single H-tree over the
whole core assigned clusters in channel B to branch points in channel A and
drove them across the macro rows, with up to 1.2 mm of leaf wire and 0.5 ns
of extra latency.

The tree builder clusters the registers under ``sg13g2_buf_4`` leaf
buffers and builds the levels above them with ``sg13g2_buf_8``. Left to
choose, it drove every cluster and trunk segment with a ``sg13g2_buf_16``:
1,938 of them took 87,900 um2, 7% of the cell area, in the third full run.
With the smaller buffers the cell area after the tree fell by 51,500 um2 at
the same insertion delay (3.73 ns at the slow corner against 3.64 ns) and
with setup and hold met after the tree's repair.

The SRAM clock pins are taken off the clock net before the tree is built,
so that the tree builder gives them no macro tree of their own. Each SRAM is
then hung on the ungated net that feeds most of its capture registers, or on
a net further up that branch where the leaf has no spare fanout. From there
it moves up its branch as long as the driver's arrival stays no more than
``sram_early_max`` (0.4 ns at the slow corner) ahead of the mean arrival at
its registers. The early clock gives the SRAM read more time and reduces
the hold repair on the SRAM inputs, whose hold time is 0.36 to 0.58 ns at
the fast corner. The flow prints the branch and the lead of each SRAM in
``logs/4_1_cts.log``.

Hold is repaired with the delay cells (``sg13g2_dlygate4sd*``), which are
barred from synthesis but freed in the clock tree and global routing
stages.

After the SRAMs are hung, ``repair_clock_nets`` buffers every clock net
longer than ``clock_wire_max`` (400 um). The bank engine trees join
clusters along 685 um macro edges, and in the trial layout a
``sg13g2_buf_16`` driving about 800 um of such a net gave 0.26 ns of slew
at the slow corner and 203 ps at 19 clock pins at the typical corner,
against the 150 ps that sign-off allows.

The SDC files set no transition limit on clock paths, so the flow has no
clock-slew script of its own. Clock edges are judged by the sign-off
command's ``clocks`` check and the Liberty limits.

Parasitic estimates
-------------------

Up to the clock tree the flow times wires with the platform's per-layer
resistance and capacitance. The global-route stage replaces the
capacitance of Metal2 to Metal5 with figures fitted to extraction: on
71,792 routed nets of a trial layout, the extracted capacitance against the
routed length on each layer gave 0.112, 0.152, 0.178 and 0.181 fF/um
(nominal), where the platform has 0.169, 0.183, 0.166 and 0.086 fF/um. The
stage uses these times 1.12 at the slow corner and 0.88 at the fast one,
the spread that sign-off extracts with. With the platform's Metal5 figure,
the long nets that run on Metal5 across the macro rows read 1.4 times too
light, and a trial that met setup at global routing read -1.754 ns once
extracted. A uniform scale of 1.55 on every layer and stage was tried
first and abandoned, because it made the short Metal2 and Metal3 nets three
times too heavy (-2.68 ns on 1,358 endpoints at global routing, which then
overflowed).

Routing and final stages
------------------------

Synthesis maps every constant to one tie cell, so a single
``sg13g2_tiehi`` drives the 6,433 unused reset pins of the core and a single
``sg13g2_tielo`` drives 1,813 pins. Before global routing,
``flow/lib/global_route.tcl`` splits each tie net into groups of at most 8
loads, the kit's fanout limit, and gives each group a tie cell. Register
pins are grouped in bands 50 um high and get a tie cell at the group's
centre. SRAM inputs are grouped by macro, in runs of at most 8 neighbouring
pins within 40 um along the pin edge, with the tie cell one row outside
that edge (342 of the 1,077 tie cells). A group placed by the macro's
origin put one tie cell 480 um from its pins, which gave them 1.9 ns of
slew at the slow corner. The output ports tied low stay on the original
cell. ``repair_tie_fanout`` is not used because it ignores ``-max_fanout``
and gives every load its own cell.

The same stage then puts an
``sg13g2_antennanp`` diode beside every SRAM input and beside every gate
that an SRAM output drives. The SRAM abstracts carry no antenna areas, so
``check_antennas`` would not see those nets. Global routing uses Metal2 to
Metal5 with the layer adjustments of the settings table, which leave
Metal2 for pin access. Slew and capacitance, then setup and hold, are
repaired on the global-route estimate at both corners, because the nets
routed across channel A carry loads that the placement estimate does not
show. The repair runs between ``global_route -start_incremental`` and
``-end_incremental``, so the nets it changes are routed again. ``repair_antennas`` then adds its own diodes.

``flow/lib/route.tcl`` reads the setup WNS of the global route from
``reports/5_1_grt_summary.txt`` and stops when it is below -0.3 ns, because
the global-route estimate reads about 0.6 ns worse than extraction and a
larger miss costs a detailed route for nothing. Detailed routing uses the
layers of the global route (Metal2 to Metal5), with Metal1 for pin access
only, and runs on 8 threads. ``repair_antennas`` then runs once more on the
routed wires, and a second detailed route connects its diodes.

``flow/lib/route_fix.tcl`` repairs what the global-route estimate missed.
It extracts the routed wires in a session of its own
(``flow/lib/extract.tcl``), because extraction drops the router's
minimum-area patches from the database it runs in, and reads the result
into both corners with the kit's capacitance spread (times 1.12 at the slow
corner and 0.88 at the fast one), the same figures that sign-off times
with. The constraints are then read again, because the port budgets count
from the mean clock arrival at the registers, which the SDC takes when it
is read. Read on the placement estimate, that arrival put the shift-mode
hold of ``rst_n`` at 0.072 ns where sign-off found 0.018 ns. The final
reports and the hand-off constraints are read the same way. A tied SRAM input whose slew exceeds 0.3 ns, half of the SRAM's
limit, gets a tie cell of its own beside the pin, because the legalizer can
push a tie cell away from the crowded macro edge and the resizer does not
buffer tie nets. It then repairs slew,
capacitance, setup and hold, locks every cell
that the repair left alone while the new and resized cells are legalized,
destroys the wires of every net on a new, resized or moved cell and routes
those nets again. The route runs for 20 iterations, and the nets of any
remaining violation are then destroyed and routed again, twice at most,
because a new cell can land under the wires of a net that the repair left
alone. Antennas are repaired once more on the result, and the route and
the rip-up rounds are repeated. The
resizer cannot rebuffer a net whose parasitics come from a SPEF, so this
stage mainly resizes gates and adds hold buffers, and the setup repair
must be done at global routing. The stage frees the scan flops of drive 2
(``sg13g2_sdfrbpq_2``, ``sg13g2_sdfrbp_2``) for this resizing, because a
register whose loads lie on both sides of a macro row drives a route
through the corridor. One such net reached 0.41 pF against the 0.3 pF of
``sg13g2_sdfrbpq_1``. Besides the nets of new, resized and moved cells,
the stage reroutes every net whose pins changed, so that a buffer removed
by the setup repair leaves no old wires on the nets it joined. Sign-off
counts a diode as a load, so a net that the antenna repair takes over the
fanout limit of 8 is split by ``repair_design`` and its parts are routed
again. In the fourth run the antenna repair put a diode beside each of
seven gates of a net with eight loads, and the split left every net within
the limit.

The functional mode takes the reset ports off hold and blocks the scan
paths by case analysis, so ``flow/lib/route_hold_shift.tcl`` then loads the
repaired database with the shift constraints, extracts it again and
repairs hold in shift mode alone. Its changes are placed, routed and
checked for antennas in the same way (``flow/lib/eco.tcl``). In the third
full run the only hold miss at sign-off was in shift mode, on ``rst_n`` to
the first stage of the core reset synchronizer (-0.0185 ns).

``flow/lib/final.tcl`` fills the rows with the plain fill cells of
``fill_cells``, unless the block has its own fill step (``hooks/fill.tcl``
in its folder). The base revision has none, and the final revision fills
with decap cells (section Final revision). The stage then saves the
database and the picture, extracts the parasitics in the same way as the
repair stage and writes the final reports and ``6_final_slow.spef`` and
``6_final_fast.spef``.

``flow/nprach/eco.tcl`` is one ECO round on ``6_final.odb``. It locks every
placed cell, sources the edits named by ``ECO_EDITS`` (which lists the
changed nets in ``eco_changed_nets``), legalizes only the new cells,
reroutes the changed nets and refills the rows. The sign-off parasitics are
read from ``ECO_SPEF_DIR``.

The GDS is streamed by ``flow/lib/gds.py``, which reads the DEF with the
LEF views as placeholders and replaces each by its drawn cell from the
kit's standard-cell and SRAM layouts.
