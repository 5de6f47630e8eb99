# NPRACH preamble detector

This block detects NB-IoT random-access preambles (NPRACH format 0) for one
sector of a base-station uplink ASIC and reports each one with its timing
advance and metric. It takes eight sample streams (four antennas on two
carriers) at 960 ksps, correlates them against the 48 NPRACH subcarriers in
four correlator lanes, combines symbol groups across the preamble's hops,
and estimates the delay of every detected preamble up to 200 us. It is
implemented in IHP SG13G2 at 120 MHz with ten of the kit's SRAM macros, full
scan and two clocks.

![Routed layout](runs/6_final.png)

The picture shows the fifth run's routed design: four rows of SRAM macros (grey), the
logic channels between them, the corridor that joins the channels and the
north-east keep-out (hatched).

## Targets

The figures come from the fifth full run, a `make signoff` of commit
188b3e7 from a clean checkout with an empty build folder. The run record is
`runs/fifth_run.rst` and the figures are in `runs/signoff.csv`.

| Target | Limit | Measured | Met |
|---|---|---|---|
| core clock, setup, slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns | WNS +0.085 ns (func) | yes |
| hold, slow and fast corners, 50 ps uncertainty | 0 | +0.044 ns in both modes (fast corner) | yes |
| ring clock | 40 ns, asynchronous | all ring_clk paths met | yes |
| scan shift | 40 ns | setup +18.1 ns, hold as above | yes |
| port budgets (sample link 3.3 ns, strobe 4.6 ns, report link 4.2 ns, ring 18 ns) | as stated | constrained, sdc and port skew items pass | yes |
| die area, the outline frozen at RTL freeze | 2636.16 x 1621.62 um | 4,274,850 um2 | yes |
| utilization | 51% at RTL freeze | outline set at 51.0% of the trial cell area, 49.96% routed | one point under |
| static IR drop | 2% per rail | 0.056% VDD, 0.050% VSS, fed at the assumed TopMetal2 crossings | yes |
| clock-pin slew, typical corner | 150 ps | 126 ps | yes |
| slew, capacitance and fanout | Liberty limits | met at every corner and mode | yes |
| DRC, LVS, antennas, routing | clean | 0 DRC (862 rules), LVS clean, 0 antenna nets, 0 router violations | yes |
| sustained sample rate | 7.68 Msps | 10.003 Msps, run `test=workload` | yes |
| coverage | 90% of lines and branches | 99.82% of lines, 99.03% of branches | yes |
| power, typical corner, workload run | none set | 78.0 mW | |
| cells | about 30,000 as placed, corrected at trial synthesis | 68,134 after synthesis, 82,683 routed | see below |

The outline was fixed at RTL freeze for 51.0% utilization of the routed
cell area of the trial layout (1,251,998 um2, `doc/flow.rst`). The third
run measured 52.7%, before the clock tree's buffers were made smaller, and
the fourth 49.96%. The signed-off figure, 49.96%, is one point under the
specification's 51%. The outline stays as frozen, because it is now a
locked goal. The final revision was planned at about 8% more logic in the
same outline, which gives about 54% against the specification's "about
55%". Its RTL synthesizes to 2.9% more cell area than the base (70,445
cells against 68,134), which would put it near 51.4% once routed, an
estimate until its layout is built.

The plan's estimate of about 30,000 cells was corrected at trial synthesis
(`runs/trial_synthesis.rst`) with the lane count at its minimum of 4. The
kit has no full-adder cell, so every adder and multiplier is built from
two-input gates, and the five 12 x 12 complex multipliers (four lanes and
the derotator) alone take about 20,000 cells. The planned size is therefore
the synthesized design, 68,134 logic cells, and 82,683 once routed
with the clock tree, repair buffers, tie cells and antenna diodes. Two area
recoveries were left as open work: complex multipliers with three real
products instead of four, and register sharing between the estimator's
passes, which the unit syntheses put at 4,000 to 6,000 cells together.

## Status

The base revision is signed off: the fifth run, from a clean checkout,
ended `SIGNOFF PASS nprach: 29 passed`, and the project's own checks (scan shift through all
eight chains, the four-state reset check, the floorplan check and the
TopMetal2 check) passed. `signoff/pending` holds no row for the base.

The smallest margins are hold at the fast corner (44 ps, in both modes)
and setup on the hop bank 0 read (85 ps). Three mutants survive the bench, as argued in
`doc/verification.rst`. The base revision's timing advance holds for
frequency offsets up to about 58 Hz, or below 178.6 Hz where a preamble has
as many up as down 6-tone hops (`doc/plan.rst`, estimator). These limits are
kept as model checks. The final revision removes them.

The earlier full runs are recorded in `runs/full_pass.rst` (the second,
a clean checkout of f51ca5e with setup at -0.690 ns, and the third) and in
`runs/fourth_run.rst` (the fourth, whose stages through detailed routing
were reused from earlier runs).

## Final revision

The final revision adds residual frequency-offset correction
(`doc/plan.rst`, final revision). Its RTL, model and testbench changes are
the patches in `eco/`, which `make final-rtl` applies to a copy of `rtl/`,
`model/`, `tb/` and `tests/` in `build/nprach_final/src`, so the base files
stay as they were signed off. It is tested by its own unit benches
(`doc/units.rst`), by 23 model checks and by the top-level testbench with
`+revision=final` (`doc/verification.rst`), whose 12 runs pass with 99.8%
line and 99.1% branch coverage. The same three mutants survive as in the
base.

It is not closed. Its first run (commit a8beabb, `runs/final_first_run.rst`)
ended `SIGNOFF PASS nprach_final: 29 passed`, but it placed its own pins: 98
of its 106 pins differ from the base's. The flow now takes the die, core,
macros and pins from the base revision's placed database, and the placement
matches the base in die, rows, macros, pins and grid. A second attempt then
stopped in global routing (GRT-0229, a usage count of the incremental router
that went below zero). The cause was the tree builder's non-default rule on
the clock nets, which the final revision's clock script now clears
(`doc/flow.rst`). `signoff/pending` lists the open comparison until a routed
layout of the final revision passes it.

## RTL freeze

The RTL is frozen at commit 0540d69 (testbench f6f3f0d). Later RTL changes
need a reason from a report, a review finding or a failing test, recorded
in the commit. The outline is frozen with it: the die is 2636.16 x
1621.62 um (4.2749 mm2, aspect ratio 1.626), derived in `doc/flow.rst`, with
a corridor of 564.33 um. It is set as constants in
`flow/nprach/setup.tcl` and is a goal on die_area_um2 in the locked limits.

## Running

The test command that CI runs is `bash .ci/run`. For each revision it runs
`signoff run ... --only lock,design,bench,coverage,mutants`, the flow through
global placement (`make place`), the early sign-off check on the placed
database and the floorplan check (`make check`). It then compares the two
revisions' placed databases (`make compare`) and checks that the comparison
fails on a copy with one pin moved. It takes about 20 minutes.

`make signoff` builds both revisions from a clean checkout. It places the
base first, because the final revision's floorplan reads the base's placed
database, then runs the two levels side by side (8 threads each), each
through routing, the hand-off views, `signoff run` and the project's own
checks (scan shift through every chain, the four-state reset check, the
floorplan check and the TopMetal2 check), and ends with the comparison of
the two revisions at placement and on the final layout. Any failure fails
the target. A single level is built with `make DESIGN=nprach_final gds`
and checked with `make DESIGN=nprach_final level-signoff`.

`make handoff` writes both revisions' views into `build/nprach/handoff` and
`build/nprach_final/handoff` (`doc/integration.rst`). `make cordic
DESIGN=nprach_final` reports the CORDIC angle loop's slack at placement and
on the extracted final layout. The final revision's sign-off configuration
is `signoff/nprach_final.toml`, whose frozen pins, pin order and outline are
judged against the base revision's placed database.

## Documents

- `doc/plan.rst`: the specification (processing, scaling, pipeline,
  floorplan, clocking, resets).
- `doc/interface.rst`: ports, links, ring packets and registers.
- `doc/units.rst`: signals between the units.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/model.rst`: the reference model and the test cases.
- `doc/verification.rst`: the testbench runs and their results.
- `doc/flow.rst`: the flow, its stages and settings.
- `doc/integration.rst`: outline, pins, power, clocks and hand-off views.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and the
IHP SG13G2 PDK under `$PDK_ROOT`.
