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

The figures come from `make signoff` run in a clean checkout of commit
f51ca5e (run record `runs/full_pass.rst`, figures in `runs/signoff.csv`,
misses in `signoff/pending`).

| Target | Limit | Measured | Met |
|---|---|---|---|
| core clock, setup, slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns | WNS -0.690 ns, 24 endpoints (func) | no |
| hold, slow and fast corners, 50 ps uncertainty | 0 | func +0.037 ns; shift -0.00008 ns at one endpoint | no |
| ring clock | 40 ns, asynchronous | all ring_clk paths met | yes |
| scan shift | 40 ns | setup +15.9 ns; hold as above | no |
| port budgets (sample link 3.3 ns, strobe 4.6 ns, report link 4.2 ns, ring 18 ns) | as stated | constrained, sdc and port skew items pass | yes |
| utilization | 51% at RTL freeze | 51.1% routed | no |
| static IR drop | 2% per rail | 0.083% VDD, 0.086% VSS, fed at the assumed TopMetal2 crossings | yes |
| clock-pin slew, typical corner | 150 ps | 108 ps | yes |
| DRC, LVS, antennas, routing | clean | 0 DRC, LVS clean, 0 antenna nets, 0 router markers | yes |
| sustained sample rate | 7.68 Msps | 10.003 Msps, run `test=workload` | yes |
| coverage | 90% of lines and branches | 99.82% of lines, 99.03% of branches | yes |
| cells | about 30,000 as placed | 81,743 routed (68,134 after synthesis) | over |

## Status

Nothing is signed off. The last full run ended SIGNOFF FAIL: the routing,
antenna, clocks, LVS and DRC checks found nothing, but still had rows in
`signoff/pending`, which have since been removed. The open items are setup
(-0.690 ns), one shift-mode hold endpoint (-0.08 ps), 197 slew and 28
capacitance misses, and utilization 51.1% against 51%. Each stands in
`signoff/pending` with its cause. The flow has since been changed at the
global-route and post-route stages (calibrated wire capacitance, buffering
of nets over 600 um, one tie cell per tied SRAM input); those changes are
described in `doc/flow.rst` but are not yet in a complete sign-off run.

What passes: lock, design, size, structure, bench (9 runs), coverage,
mutants (three survivors, argued in `doc/verification.rst`), gatesim,
equiv, rtl, crossings, placement, macros, grid, power (94.4 mW), ir,
parasitics, corners, constrained, exceptions, sdc, clocks, antenna, routing,
DRC and LVS. Of the project's own checks, scan shift through all eight
chains, the four-state reset check and the TopMetal2 check pass, and the
floorplan check fails on utilization.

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
