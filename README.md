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

The picture shows the base revision's routed design: four rows of SRAM
macros (grey), the logic channels between them, the corridor that joins the
channels and the north-east keep-out (hatched). The final revision's layout
(`runs/final_revision_6_final.png`) has the same die, pins, macros and grid.

The block comes in two revisions. The base revision (level `nprach`) tapes
out first. The final revision (level `nprach_final`) adds residual
frequency-offset correction: it reports each preamble's offset in bits 5:0
of the report word and, with OFFSET_ENABLE set, turns the 6-tone sums back
by it, so that the timing advance no longer depends on the offset
(`doc/plan.rst`, final revision). Both are signed off in the same outline,
with the same pins, pin order, macro placement and power grid.

## Status

Both revisions are signed off by one clean-checkout `make signoff` of
commit 9be1450, the release run (`runs/release_run.rst`), which ended:

    SIGNOFF PASS nprach: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS nprach_final: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: both revisions passed

The project's own checks passed on both: scan shift through all eight
chains, the four-state reset check, the floorplan check and the TopMetal2
check, and the comparison of the two revisions' databases found the die,
core, rows, macros, all pin shapes and all supply straps the same at
placement and on the final layout. `signoff/pending` is empty. The figures
below come from that run and are recorded in `runs/signoff.csv`.

## Release 1.0

Release 1.0 is commit 548746b. On the release run's build, with the
working tree at that commit, `signoff run --release` passed on both levels:

    SIGNOFF PASS nprach: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS nprach_final: 31 passed; not applicable: rebuilt, levels, faults

The commits from 9be1450 to 548746b change only documents, run records,
`runs/signoff.csv` and `signoff/pending`, none of which is an input of the
flow. Both revisions are closed, with the open items listed below. Their
hand-off views are those of `make handoff` on that build.

## Targets

| Target | Limit | Base revision | Final revision | Met |
|---|---|---|---|---|
| core clock, setup, slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns | WNS +0.085 ns (func) | WNS +0.009 ns (func, `rst_n` input) | yes |
| hold, slow, typical and fast corners, 50 ps uncertainty | 0 | +0.044 ns in both modes | +0.030 ns in both modes | yes |
| ring clock | 40 ns, asynchronous | all ring_clk paths met | all ring_clk paths met | yes |
| scan shift | 40 ns | setup +18.1 ns | setup +18.5 ns | yes |
| port budgets (sample link 3.3 ns, strobe 4.6 ns, report link 4.2 ns, ring 18 ns) | as stated | constrained, sdc and port skew pass (clk 0.254 ns) | constrained, sdc and port skew pass (clk 0.318 ns) | yes |
| die area, the outline frozen at RTL freeze | 2636.16 x 1621.62 um | 4,274,850 um2 | 4,274,850 um2, pins, pin order and outline frozen to the base's | yes |
| utilization | 51% (base), about 55% (final) | 49.96% | 51.66% | one point under, 3.3 points under |
| static IR drop | 2% per rail | 0.056% VDD, 0.050% VSS | 0.067% VDD, 0.051% VSS | yes |
| clock-pin slew, typical corner | 150 ps | 126 ps | 110 ps | yes |
| slew, capacitance and fanout | Liberty limits | met at every corner and mode | met at every corner and mode | yes |
| DRC, LVS, antennas, routing | clean | 0 DRC (862 rules), LVS clean, 0 antenna nets, 0 router violations | the same, 212,299 instances compared | yes |
| sustained sample rate | 7.68 Msps | 10.003 Msps | 10.003 Msps | yes |
| coverage | 90% of lines and branches | 99.82%, 99.03% | 99.83%, 99.07% | yes |
| mutants | 85% caught, 70% in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | yes |
| power, typical corner, workload run | none set | 78.0 mW | 79.8 mW | |
| cells | about 30,000 as placed, corrected at trial synthesis | 68,134 synthesized, 82,683 routed | 70,445 synthesized, 85,729 routed | see below |

The outline was fixed at RTL freeze for 51.0% utilization of the routed
cell area of the trial layout (1,251,998 um2, `doc/flow.rst`). The base
measures 49.96%, one point under the specification's 51%, because the
clock tree's buffers were made smaller after the freeze. The final
revision was planned at about 8% more logic in the same outline, "about
55%". It synthesizes to 3.4% more cells, and measures 51.66%.

The plan's estimate of about 30,000 cells was corrected at trial synthesis
(`runs/trial_synthesis.rst`) with the lane count at its minimum of 4. The
kit has no full-adder cell, so every adder and multiplier is built from
two-input gates, and the five 12 x 12 complex multipliers (four lanes and
the derotator) alone take about 20,000 cells. The planned size is therefore
the synthesized design. Two area recoveries were left as open work: complex
multipliers with three real products instead of four, and register sharing
between the estimator's passes, which the unit syntheses put at 4,000 to
6,000 cells together.

## What is open

- The final revision's setup margin is 9 ps, on the `rst_n` input into the
  core reset synchronizer, whose pin stays where the base put it.
- The base's timing advance holds for frequency offsets up to about 58 Hz,
  or below 178.6 Hz where a preamble has as many up as down 6-tone hops.
  The final revision removes that limit up to 357 Hz. Beyond 357 Hz the
  offset field wraps and the window choice usually takes the candidate
  128 samples away, in both revisions (`doc/plan.rst`, offset range).
- The final revision's case matrix of offsets and delays (`final_matrix_*`,
  162 preambles) and the F-4 case `final_full_scale` (turned 6-tone sums
  above 5.09 M) run at the ports only in `make matrix`, which `make signoff`
  runs, because the testbench already has the twelve runs that sign-off
  takes. Sign-off's coverage and mutants and CI do not include them.
- Three mutants survive the bench in both revisions (`doc/verification.rst`).
- A stricter copy of the kit's antenna deck, which sign-off does not run,
  finds one net of the base with six gates at a ratio of 201.2 against 200,
  and nothing in the final revision (`runs/release_run.rst`).
- The SRAMs are black boxes in LVS and DRC, and density is not checked.
- Since commit 116ea44 the final revision fills its rows with decap cells
  (88,898 cells, 1,043,013 um2) wherever the router's check allows them.
  On the release run's routed database they all went in, and sign-off's
  DRC and LVS passed on the result (`runs/decap_fill.rst`). No full
  `make signoff` has run with them yet.
- Utilization is under its targets, and the cell count is over the plan's,
  as explained above.

The closing notes of the two revisions are `doc/closing_base.rst` and
`doc/closing_final.rst`. The earlier runs are listed in `runs/runs.rst`.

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
fails on a copy with one pin moved. It passed 11 of 11 steps on commits
9be1450 and 548746b in a fresh clone with an empty HOME, in 25 to 30
minutes while full runs shared the machine (about 20 minutes alone).

`make signoff` builds both revisions from a clean checkout. It places the
base first, because the final revision's floorplan reads the base's placed
database, then runs the two levels side by side (8 threads each), each
through routing, the hand-off views, `signoff run` and the project's own
checks (scan shift through every chain, the four-state reset check, the
floorplan check and the TopMetal2 check, and for the final revision the
case matrix at the ports), and ends with the comparison of
the two revisions at placement and on the final layout. Any failure fails
the target. In the release run it took 2 hours 11 minutes. A single level
is built with `make DESIGN=nprach_final gds` and checked with
`make DESIGN=nprach_final level-signoff`.

The final revision's RTL, model and testbench changes are the patches in
`eco/`, which `make final-rtl` applies to a copy of `rtl/`, `model/`, `tb/`
and `tests/` in `build/nprach_final/src`, so the base files stay as they
were signed off. Its model checks run with
`cd build/nprach_final/src && python3 -m model.tests`.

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
- `doc/closing_base.rst`, `doc/closing_final.rst`: the closing note of
  each revision.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and the
IHP SG13G2 PDK under `$PDK_ROOT`.
