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

The figures come from the fourth full run, `make signoff` on the flow of
commit 9c7c819. Its stages through detailed routing were built by make
from the same inputs as commit c66da3e, with the placed database of the
third run (whose inputs are unchanged since the clean checkout of the
second run). The run record is `runs/fourth_run.rst` and the figures are
in `runs/signoff.csv`.

| Target | Limit | Measured | Met |
|---|---|---|---|
| core clock, setup, slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns | WNS +0.085 ns (func) | yes |
| hold, slow and fast corners, 50 ps uncertainty | 0 | +0.044 ns in both modes (fast corner) | yes |
| ring clock | 40 ns, asynchronous | all ring_clk paths met | yes |
| scan shift | 40 ns | setup +16.7 ns, hold as above | yes |
| port budgets (sample link 3.3 ns, strobe 4.6 ns, report link 4.2 ns, ring 18 ns) | as stated | constrained, sdc and port skew items pass | yes |
| utilization | 51% at RTL freeze | 49.96% routed | yes |
| static IR drop | 2% per rail | 0.056% VDD, 0.050% VSS, fed at the assumed TopMetal2 crossings | yes |
| clock-pin slew, typical corner | 150 ps | 126 ps | yes |
| slew, capacitance and fanout | Liberty limits | met at every corner and mode | yes |
| DRC, LVS, antennas, routing | clean | 0 DRC (862 rules), LVS clean, 0 antenna nets, 0 router violations | yes |
| sustained sample rate | 7.68 Msps | 10.003 Msps, run `test=workload` | yes |
| coverage | 90% of lines and branches | 99.82% of lines, 99.03% of branches | yes |
| power, typical corner, workload run | none set | 78.0 mW | |
| cells | about 30,000 as placed | 82,683 routed (68,134 after synthesis) | over |

## Status

The base revision is signed off: the fourth run ended `SIGNOFF PASS
nprach: 29 passed`, and the project's own checks (scan shift through all
eight chains, the four-state reset check, the floorplan check and the
TopMetal2 check) passed. `signoff/pending` is empty.

The cell count stays well over the plan's estimate of about 30,000
(`runs/trial_synthesis.rst`), which the die outline already absorbs. The
smallest margins are hold at the fast corner (44 ps, in both modes) and
setup on the hop bank 0 read (85 ps). Three mutants survive the bench, as argued in
`doc/verification.rst`. The final revision (residual frequency-offset
correction) is not built yet.

The earlier full runs are recorded in `runs/full_pass.rst`: the second
(clean checkout of f51ca5e, setup -0.690 ns) and the third (4cfe52f,
setup met, utilization 52.7%, one shift hold miss, 19 slew misses and one
short).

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
sign-off and the project's own checks and records the figures; from an
empty build folder it takes about two and a half hours, of which sign-off
and the project's own checks take about 45 minutes. `make handoff` writes the hand-off views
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
