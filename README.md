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

The picture shows the routed design: four rows of SRAM macros (grey), the
logic channels between them, the corridor that joins the channels and the
north-east keep-out (hatched).

## Targets

The figures come from the third full run, `make signoff` at commit 4cfe52f,
which rebuilt the stages from global routing on over the clock-tree
database of the second run (a clean checkout of f51ca5e, with the same
inputs up to that stage). The run record is `runs/full_pass.rst`, the
figures are in `runs/signoff.csv` and the misses in `signoff/pending`.

| Target | Limit | Measured | Met |
|---|---|---|---|
| core clock, setup, slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns | WNS +0.111 ns (func) | yes |
| hold, slow and fast corners, 50 ps uncertainty | 0 | func +0.034 ns; shift -0.0185 ns at one endpoint | no |
| ring clock | 40 ns, asynchronous | all ring_clk paths met | yes |
| scan shift | 40 ns | setup +16.6 ns; hold as above | no |
| port budgets (sample link 3.3 ns, strobe 4.6 ns, report link 4.2 ns, ring 18 ns) | as stated | constrained, sdc and port skew items pass | yes |
| utilization | 51% at RTL freeze | 52.7% routed | no |
| static IR drop | 2% per rail | 0.080% VDD, 0.088% VSS, fed at the assumed TopMetal2 crossings | yes |
| clock-pin slew, typical corner | 150 ps | 84 ps | yes |
| slew and capacitance | Liberty limits | 19 SRAM inputs over the slew limit, capacitance met | no |
| DRC, LVS, antennas, routing | clean | 0 DRC, 0 antenna nets; one Metal2 short (routing and LVS) | no |
| sustained sample rate | 7.68 Msps | 10.003 Msps, run `test=workload` | yes |
| coverage | 90% of lines and branches | 99.82% of lines, 99.03% of branches | yes |
| cells | about 30,000 as placed | 84,826 routed (68,134 after synthesis) | over |

## Status

Nothing is signed off. The third run ended SIGNOFF FAIL. Setup, DRC,
antennas and clock slew are met. The open items, each in `signoff/pending`
with its cause, are one shift-mode hold endpoint (-0.0185 ns, the reset
port into its first synchronizer stage), 19 SRAM inputs over the slew limit
(tie cells placed far from their pins), one Metal2 short between VSS and a
tie net at hop bank 0, seen by routing and LVS, and utilization 52.7%
against 51%. The run also failed the checks that still had rows in
`signoff/pending` with nothing under them; the file now lists this run's
misses. The flow has been changed since for the tie cells and the short
(commits fba759e to e444d09); those changes are not yet in a complete run.

The second run, a complete `make signoff` from a clean checkout of
f51ca5e, is recorded beside it: setup -0.690 ns, 197 slew and 28
capacitance misses, but clean routing, LVS and DRC and 51.1% utilization.

What passes in the third run: lock, design, size, structure, bench (9
runs), coverage, mutants (three survivors, argued in
`doc/verification.rst`), gatesim, equiv, rtl, crossings, placement, macros,
grid, power (94.7 mW), ir, parasitics, corners, constrained, exceptions,
sdc, clocks, antenna and DRC. Of the project's own checks, scan shift
through all eight chains, the four-state reset check and the TopMetal2
check pass, and the floorplan check fails on utilization.

## RTL freeze

The RTL is frozen at commit 0540d69 (testbench f6f3f0d). Later RTL changes
need a reason from a report, a review finding or a failing test, recorded
in the commit. The outline is frozen with it: the die is 2636.16 x
1621.62 um (4.2749 mm2, aspect ratio 1.626), derived in `doc/flow.rst` from
the routed trial cell area at 51% utilization, with a corridor of
564.33 um. It is set as constants in `flow/nprach/setup.tcl` and is ready
to join the locked limits as a goal on die_area_um2.

The cells take 0.93 mm2 after synthesis, not the planned 0.55 mm2
(`runs/trial_synthesis.rst`), so the die is larger than the planned core of
2097 x 1311 um.

## Running

The test command that CI runs is `bash .ci/run`. It runs
`signoff run signoff/nprach.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement (`make place`), the early sign-off check
on the placed database and the floorplan check (`make check`).
`make signoff` rebuilds everything from a clean checkout, runs the full
sign-off and the project's own checks and records the figures; it takes
about two hours. `make handoff` writes the hand-off views
(`doc/integration.rst`).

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
