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
(`runs/final_revision_6_final.png`, the leakage rule's layout of `runs/band_edge.rst`, Second part) has the same die,
pins, macros and grid, and its rows are filled with decap cells (light
blue) around its spare cells. The layout of its metal-only change
(`runs/final_eco1_6_final.png`, the signed-off layout of
`runs/release_1_6_run.rst`) is laid out from its own RTL in the same
outline.

The block comes in two revisions. The base revision (level `nprach`) tapes
out first. The final revision (level `nprach_final`) adds residual
frequency-offset correction: it reports each preamble's offset in bits 5:0
of the report word and, with OFFSET_ENABLE set, turns the 6-tone sums back
by it, so that the timing advance no longer depends on the offset
(`doc/plan.rst`, final revision). Both are signed off in the same outline,
with the same pins, pin order, macro placement and power grid. Metal-only
change 1 (level `nprach_final_eco1`) is the final revision's first late
change: an OFFSET_LIMIT of 0 turns the correction off, and the ID reads
0x4E500003 (`doc/plan.rst`, Metal-only change 1). Up to release 1.5 it was
made on the final revision's released layout in the metal and via layers
alone. The final revision's delay check (below) changes every layer of the
final revision, so the level is now laid out from its own RTL in the final
revision's outline, with its pins, macros, grid and flow. The metal edit's
scripts stay in `flow/nprach_final_eco1/metal_change`, outside make and CI;
they run as they stand at commit 77c528c. The compact derivative (level
`nprach_compact`) implements the change's design again as a new full-mask
design in a smaller die, 2598.24 x 1534.68 um (3.987 mm2, 6.7% under the
base outline), so that the next chip of the family can take the block at
about 55% utilization; its RTL, testbench and synthesized netlist are the
change's (`doc/flow.rst`, Compact derivative).

## Status

The figures of this section name the build and commit that made them. The
flow of commit 08cfeb3 builds the same layouts as the flows named below:
the two fix-stage ECO steps that it removed found nothing to do on them and
wrote no database (`doc/flow.rst`, Compact derivative). Their scripts,
`flow/nprach_compact/marker_eco` and `flow/nprach_final/open_eco`, stay in
the tree, outside make and CI, and run as they stand at commit 8397c6e.

| Level | Its RTL | Layout | Sign-off of that layout | Macro seams |
|---|---|---|---|---|
| base revision, `nprach` | frozen at RTL freeze; taped out | release 1.5's run (`runs/release_1_5_run.rst`), rebuilt stage for stage by every release since 1.0's, the release run of commit 08cfeb3 among them | SIGNOFF PASS in the release run (`signoff run --release`, 30 passed), every own check passed but the macro seam check | 2,276 markers, a listed miss |
| final revision, `nprach_final` | the base's with `eco/rtl.patch`: the offset correction, the delay check and the leakage rule across band edges | with both mends; development build of this machine, flow of commit 1db5f2f, and the release run of commit 08cfeb3, the same byte for byte (GDS apart from header dates) | SIGNOFF PASS in the release run (`signoff run --release`, 31 passed); every own check passed but the macro seam check | 2,276 markers, a listed miss |
| metal-only change 1, `nprach_final_eco1` | the final revision's with `eco/nprach_final_eco1` (OFFSET_LIMIT 0, ID 0x4E500003) | with both mends; development build of this machine, flow of commit 700efc8, and the release run of commit 08cfeb3, the same byte for byte (GDS apart from header dates) | SIGNOFF PASS on the development build, every own check passed but the macro seam check (`runs/release_1_6_run.rst`, Metal-only change 1 on the development build); `signoff run --release` SIGNOFF PASS in the release run (31 passed); its own checks in that run not all ended | 2,276 markers, a listed miss |
| compact derivative, `nprach_compact` | metal-only change 1's, byte for byte | with both mends, the SRAM gaps and the timing ECO; development build of this machine, flow of commit e3bd789, and the release run of commit 08cfeb3, the same byte for byte (GDS apart from header dates) | SIGNOFF PASS on the development build, every own check passed (`runs/macro_seams.rst`, Compact layout with both gaps); SIGNOFF PASS in the release run (`signoff run --release`, 31 passed), every own check passed, the macro seam check with 0 markers | 0 markers |

### Release 1.6

Release 1.6 carries two changes of the final revision (below) on its three
levels with the final revision's RTL, and the compact derivative's SRAM
gaps. The base revision is unchanged. It is not declared yet: its release
run, a clean-checkout `make signoff SIGNOFF_FLAGS=--release` of commit
08cfeb3 from an empty build folder, started at 07:20 on 2027-01-02 and has
not ended (`runs/release_1_6_run.rst`, Run of commit 08cfeb3). In it:

- all four layouts equal the development build's byte for byte (GDS apart
  from header dates);
- `signoff run --release` passed on all four levels: the base revision
  (30 passed), the final revision, metal-only change 1 and the compact
  derivative (31 passed each), with `record` 18 of 18 on each. Metal-only
  change 1's record check compared its figures with the rows that commit
  08cfeb3 holds, written from an earlier layout of the level (hold
  -0.055 ns against +0.030 ns now, within the check's 0.167 ns); its rows
  from the same layout's development sign-off were committed after
  08cfeb3;
- every own check passed on the base, the final revision and the compact
  derivative, but the macro seam check on the base and the final revision
  (2,276 markers each, the listed misses); on metal-only change 1 scan
  shift, the four-state reset check, the case matrix, the model's cases
  and the delay check and band edge cases passed, and its floorplan,
  TopMetal2 and macro seam checks and the comparisons of the base with
  the final revision and the change, which end the run, were still
  running at 15:03.

Every check must pass on every level, but for the macro seam check on the
base revision, the final revision and metal-only change 1, whose markers
their macro placement keeps (Macro seams, below); `make signoff` ends
"some checks failed" on those three alone. Release 1.6 will be declared,
and this section will name its commit, once the run has ended with
metal-only change 1's own checks and the comparisons of the base with the
final revision and the change.

### The final revision's delay check and leakage rule across band edges

Both are in the final revision's patches (`eco/rtl.patch`,
`eco/model.patch`) and in `doc/plan.rst` (Final revision, Delay check and
Leakage rule), so the final revision, metal-only change 1 and the compact
derivative carry them. The base revision, which has taped out, has
neither (What is open).

- Delay check. The estimator checks the candidate of delay step 2 against
  the 6-tone hop: it turns U6 and D6 of the metric winner's window by the
  winner's unlimited offset and takes the candidate 128 samples away when
  the phase error is 5/16 turn or more. The offset field comes from the
  checked candidate; the timing advance uses it only with OFFSET_ENABLE
  set and OFFSET_LIMIT above 0, so with the correction off it is the base
  revision's bit for bit. It costs 69 clk cycles per detected preamble;
  an occasion ends at most 92,200 clk cycles after its last sample. With
  it, preamble 19 of cell 17 at 68.3 samples and -330 Hz reads timing
  advance 137 and field -30.
- Leakage rule across band edges. A preamble is compared with the
  strongest preamble of its own band and of the bands beside it, so a
  strong preamble on a tone next to a band edge, whose cut tone leaks into
  the next band where a window holds the end of one group and the start
  of the next, gives one report: preamble 28 of cell 201 at 77.95 samples
  is no longer also reported as preambles 42 and 43. It adds 0.21% of
  cell area at synthesis.

The project's cases `final_window_check_r1`, `final_window_check_r2` and
`final_band_edge_r1_0` to `_2` fail at the ports on the RTL without the
changes and pass with them; every level's `make level-signoff` and CI run
them. The locked cases hold the words of both changes, and each level's
model writes them exactly (`make model-cases`). Of the words that the
delay check changed, one is worse: delay_sweep's preamble 13 of carrier 1,
at 0 Hz and -14 dB, has its field moved from +3 to -29. The runs are in
`runs/delay_check.rst` and `runs/band_edge.rst`.

### Macro seams

Sign-off's DRC takes the kit's SRAMs as black boxes and passes layouts
that break the kit's rules between two SRAMs that abut. The project's
macro seam check (`scripts/macro_seams`, `doc/flow.rst`, Sign-off, Macro
seams) cuts every place where two SRAMs meet out of a level's GDS and runs
the kit's main deck (`ihp-sg13g2.drc`) and its extra rules
(`sg13g2_maximal.drc`) there; `make signoff` runs it on every level, and
it stands in for sign-off on this point (`signoff/pending`, a `tool:`
row). On a test layout of the kit's SRAMs with the compact derivative's
gaps both decks find no marker in the seams, and with no gaps the main
deck finds 2,276 (`tests/cases/macro_seams`).

The base outline stands row R3 back to back with R2 and the two hop banks
side by side, and the kit's SRAMs are not drawn to stand so. The main deck
finds 2,276 markers in the seams of the base revision's layout, and the
same 2,276 on the final revision's and metal-only change 1's, whose macro
placement the specification requires to equal the base's: M2.b 2,068 and
NW.b 7 along y = 820.79 um (the top edges of banks 3 and 4), M1.b 201
along x = 792.16 um (between the hop banks); the extra rules find none.
The M2.b markers lie between different bit-line nets 0.06 um apart inside
the SRAMs, so no top-cell shape mends them; only moving the SRAMs would.
They are listed misses in `signoff/pending` (`runs/macro_seams.rst`).

The compact derivative's floorplan stands R3 2.1 um above R2 and hop bank
1 1.92 um east of hop bank 0, and its layout has no marker of either deck
in its seams. Its final stage mends, ahead of the fill, clock pins over
their slew and setup endpoints behind a weak driver on a long wire by a
timing ECO (`doc/flow.rst`, Compact derivative, Timing ECO); on this
layout it gave one clock pin and five write-data registers of bank 1 a
buffer each.

### Figures of the current layouts

Sign-off's figures unless a report is named. The final revision's come
from its `signoff run --release` in the release run of commit 08cfeb3 and
its clock reports on the development build, whose layout is the same
(`runs/release_1_6_run.rst`); metal-only change 1's from
its sign-off in `runs/release_1_6_run.rst`; the compact derivative's from
`runs/macro_seams.rst` and `doc/closing_compact.rst`.

| Figure | Final revision | Metal-only change 1 | Compact derivative |
|---|---|---|---|
| die | 2636.16 x 1621.62 um, 4,274,850 um2 | the same | 2598.24 x 1534.68 um, 3,987,467 um2 (6.7% less) |
| utilization, spares aside (with them), floorplan check | 49.08% (49.98%), on this machine's development build | 48.80% (49.77%) | 55.05% (55.97%), range 54 to 56% |
| cells: synthesized (sign-off's count); placed | 61,397; 78,352 | 61,369; 78,042 | 61,369; 78,280 |
| spare groups, largest distance from a logic cell to a complete group (floorplan check) | 84, 184.8 um | 92, 194.6 um | 77, 184.8 um |
| routed wire length, vias | 4,065,569 um, 538,973 | 4,022,811 um, 535,780 | 3,983,065 um, 545,594 |
| worst setup, func, slow corner | +0.128 ns, `g_bank[2].u_bank.addend_q[0]` into `g_bank[2].u_bank.u_sram.write_data[13]` | +0.229 ns, `rpt_ready` into `rpt_data[28]` | +0.093 ns, `g_lane[1].u_lane.sine_high[5]` into `real_high[17]` |
| worst hold, fast corner | +0.012 ns (func and shift), `g_lane[3].u_lane.work_q[10]` into the scan input of `g_lane[3].u_lane.issue_i[4]` | +0.030 ns (func and shift), `g_bank[1].u_bank.hop_rd_data[23]` into the scan input of `g_bank[1].u_bank.product_i[6]` | +0.030 ns (shift), `u_config_sync.held_config[16]` into `cfg_threshold[6]` |
| scan shift setup, slow corner | +15.7 ns | +15.9 ns | +16.7 ns |
| power, typical corner, workload run; energy | 65.038 mW; 321,911 nJ | 65.060 mW; 322,021 nJ | 64.292 mW; 318,217 nJ |
| `clk` insertion at the registers, slow corner, late mean and spread (level's clock report) | 4.596 ns, 1.465 ns | 4.475 ns, 1.313 ns | 4.852 ns, 1.357 ns |
| `clk` port skew, slow corner (limit 0.5 ns) | 0.308 ns | 0.327 ns | 0.260 ns |
| clock-pin slew, typical corner (limit 150 ps) | 102.3 ps | 104.97 ps | 109.49 ps |
| static IR drop (limit 2%) | 0.115% VDD, 0.069% VSS | 0.123% VDD, 0.071% VSS | 0.069% VDD, 0.087% VSS |
| LVS: instances compared | 208,556 | 208,746 | 184,203 |
| coverage (lines, branches); mutants (all, control) | 99.60%, 98.85%; 93.3%, 95.0% | the same | the same |

### Release 1.5

Release 1.5 added the compact derivative and was not declared. Its release
run of commit af1d41c gave SIGNOFF PASS and every own check on all four
levels, and `signoff run --release` passed on the compact derivative and
the base on that build, but the build was lost with the machine before the
other two levels' release checks, and a third run, of e22c778, did not end
within its session (`runs/release_1_5_run.rst`). Release 1.6 carries the
compact derivative.

Release 1.4 below is the last declared release.

The release run of release 1.4, a clean-checkout `make signoff` of commit
3e456aa (`runs/release_1_4_run.rst`, Fourth run), built and signed off the
three levels in one run in 3 hours 38 minutes:

    SIGNOFF PASS nprach: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS nprach_final: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS nprach_final_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: all three levels passed

Every own check passed in the same run on every level: scan shift through
all eight chains, the four-state reset check, the floorplan check and the
TopMetal2 check, the case matrices at the ports of the final revision and
of the metal-only change, the mask comparison of the metal-only change
against the final revision's GDS, and the comparisons of the base with the
final revision (at placement and on the final layout) and with the
metal-only change (on the final layout), which found the die, core, rows,
macros, all pin shapes and all supply straps the same. `signoff/pending` is
empty. The base and final revisions came out equal to release 1.3 (their
synthesis netlists, stage summaries and final DEFs), the metal-only change
equal to the earlier release 1.4 run of 444ff38 (its final DEF and database
byte for byte, its GDS apart from the header dates), and the sign-off
commands' `--record` rewrote `runs/signoff.csv` unchanged.

The earlier run of 444ff38 built the same layouts, but the out-of-memory
killer stopped the sign-off commands of two levels, which ran on 8 cores
each beside a stricter-deck run and two timing sessions; commit 3e456aa
runs each level's sign-off command on 5 cores (`SIGNOFF_JOBS`), and the
release run kept at least 7.7 GB of memory free throughout.

## Release 1.4

Release 1.4 makes the final revision's first metal-only change, so that its
tapeout takes the masks of the base layers (every layer below Metal1) as
released in 1.3. The final revision as released in 1.3 stays a level of its
own and stays signed off. The change is specified first
(`doc/plan.rst` and `doc/interface.rst`, Metal-only change 1), then in the
model, and its RTL, model and testbench changes are the patches in
`eco/nprach_final_eco1`, applied to a copy of the final revision's sources.

Its layout is a scripted stage on the final revision's routed database of
the same build (`doc/flow.rst`, Metal-only change). Sign-off's `equiv` on
the unchanged database found the two registers whose next state differs,
`occ_offset_enable` and `reg_write_data[8]` (the ring node's copy of read
bit 0). Ten spares of the two complete groups nearest the changed loads
take their logic, by an explicit edit list; the changed nets are routed with
every other net held as a special net, and their wires are spliced into the
edited database. No clock net moved, and two signal neighbours were released
where the held wires left a spare's output no access. The same change
carries an antenna jumper on the net of stream bank 4's `A_ADDR[6]`, which
the kit's stricter antenna deck had flagged inside the SRAM at a cumulative
ratio of 250.8 on the release 1.3 layout (`runs/antenna_bank4.rst`).

Masks of the final revision's tapeout:

- from release 1.3 (the final revision's own GDS): every layer below
  Metal1, among them Activ, GatPoly, Cont, the implants and wells, and
  TopVia1, TopMetal1, TopVia2 and TopMetal2, which the comparison found
  equal;
- from release 1.4 (the metal-only change's GDS): Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5.

The comparison (`scripts/compare_masks.py`, release 1.4 run) lists every
layer that differs with its changed area. Metal1 and Via1 change for the
vias onto the used spares' pins and the moved loads' pins, and for the tie
vias taken off. Metal2, Via2 and Metal3 carry the changed nets' routes.
Via3 and Metal4 carry those routes and the jumper's shortened trunk. Via4
and Metal5 change for the antenna jumper alone, because the changed nets
were routed on Metal1 to Metal4. Without the jumper, seven metal and via
masks would change; the antenna fix costs the other two.

Release 1.4 is commit 316791c. On the release run's build (the clean
checkout of 3e456aa), with the working tree at 316791c (apart from
uncommitted edits to this README and the closing notes),
`signoff run --release` passed on all three levels (5 jobs each, side by
side):

    SIGNOFF PASS nprach: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS nprach_final: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS nprach_final_eco1: 31 passed; not applicable: rebuilt, levels, faults

Commit 316791c adds only the release run's records to 3e456aa, and no
document or run record is an input of the flow. `runs/signoff.csv` is as
the release run's `--record` wrote it on all three levels, unchanged from
the committed file. Release 1.4 was first declared at commit 1c6675c, on
the build of the run of 444ff38 that had lost two sign-off commands; both
runs built the same layouts (final DEFs and databases byte for byte, GDS
apart from their header dates). Release 1.4's metal-only change is the
final revision's tapeout database for the metal and via masks listed
above, with the base layers of release 1.3.

| Figure, final revision | Release 1.3 | Release 1.4 (metal-only change 1) |
|---|---|---|
| spares used | none | 8 of group 76 (2 `sg13g2_nor2_1`, 2 `sg13g2_nand2_1`, `sg13g2_mux2_1`, `sg13g2_a21oi_1`, 2 `sg13g2_inv_1`) and 2 of group 49 (`sg13g2_nor2_1`, `sg13g2_mux2_1`) |
| cells added, removed, resized, moved | | 0, 0, 0, 0 (sign-off's `frozen` figures and goals) |
| nets rerouted | | 30 by sign-off's count: 10 new nets, 19 rerouted (the 15 whose pins changed, the 2 released neighbours `net11331` and `net14509`, the emptied tie net and the jumpered `net18097`) and 1 removed (`_041606_`); 0 of 3,441 clock nets |
| masks changed | | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5; no layer below Metal1 |
| changed paths, slow corner setup | | OFFSET_ENABLE and OFFSET_LIMIT into `occ_offset_enable` +5.985 ns; read bit 0 into `reg_write_data[8]` +35.758 ns (`ring_clk`) |
| changed paths, fast corner hold | | +0.276 ns; +0.429 ns |
| wire from each spare to its loads | | 57.7 um (`occ_offset_enable`), 134.6 um (`_092638_`), 1.9 to 22.7 um between spares, against the plan's 200 um |
| worst setup path, func, slow corner | +0.096 ns, `g_bank[7].u_bank.addend_i[0]` into `g_bank[7].u_bank.u_sram.write_data[17]` | the same |
| worst hold path, fast corner | +0.033 ns (func and shift), `g_bank[6].u_bank.lane_product_q[4]` into `g_bank[7].u_bank.product_q[4]` | the same |
| power, typical corner, workload run | 65.163 mW | 65.163 mW |
| workload energy | 322,241 nJ | 322,244 nJ |
| `clk` insertion at the registers, slow corner, late mean | 4.840 ns | 4.841 ns |
| `clk` spread over the registers, slow corner | 1.362 ns | 1.362 ns |
| `clk` port skew (sign-off, limit 0.5 ns) | 0.416 ns | 0.416 ns (0.41636 against 0.41581) |
| static IR drop | 0.067% VDD, 0.045% VSS | 0.067% VDD, 0.045% VSS |
| remaining complete groups, largest distance from a logic cell | 85, 185.4 um | 83, 261.2 um (`_102811_` at 2039.3, 905.3 um, east of stream bank 5's SRAM; 575 cells beyond 200 um, all in the area that group 49 served) |

## Release 1.3

Release 1.3 adds spare cells to the final revision ahead of its tapeout, so
that a logic change found after its masks are made can be made in Metal1
and above and their vias alone. The final revision carries 85 complete
groups of spares (`doc/flow.rst`, Spare cells): each two `sg13g2_inv_1`,
two `sg13g2_nand2_1`, two `sg13g2_nor2_1`, one `sg13g2_a21oi_1`, one
`sg13g2_o21ai_1`, one `sg13g2_xor2_1`, one `sg13g2_mux2_1`, one
`sg13g2_buf_4` and two spare scan flops `sg13g2_sdfrbpq_1` clocked from
`clk`, with two tie-low and two tie-high cells of its own. Every logic cell
lies within 200 um of a complete group, the distance at which a change of
up to three spare gates adds at most 1.5 ns to a path at the slow corner,
and the groups lie densest in the final drop's change-prone logic. The
spares are created after scan stitching and locked in place; their gates
are dont_touch. How a metal-only change is made on this database and judged
is written in `doc/flow.rst` (Metal-only change); no such change has been
made or run.

It changes only the final revision's own flow scripts and the project's
checks, and adds three hook points to the flow library (one in placement,
two in the ECO procedures), which the base does not use. The RTL, testbench, cases, lock and workload run of both
revisions are unchanged, and the base revision's stage summaries and final
layout equal release 1.2's. Two clean runs were stopped on faults of the
post-route repair that the spares' new placement exposed (RSZ-0074 in the
split of nets over the fanout limit, and an antenna on a net of that
split); the third signed both revisions off (`runs/release_1_3_run.rst`).

Release 1.3 is commit d2a1e6e. On the third run's build, with the working
tree at that commit, `signoff run --release` passed on both levels:

    SIGNOFF PASS nprach: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS nprach_final: 31 passed; not applicable: rebuilt, levels, faults

The commits from 5a80519 to d2a1e6e change only documents, run records and
`runs/signoff.csv`, none of which is an input of the flow. In
`runs/signoff.csv` the final revision's rows come from the third run's
`--record` and the base's rows are left as they were; `record` passed on
both levels. Release 1.3 is the final revision's tapeout database. The
spares are counted apart from the cells and the utilization below; the
clock figures include the spare flops, which are sinks of the tree.

| Figure, final revision | Release 1.2 | Release 1.3 |
|---|---|---|
| spare cells | none | 85 groups, 1,445 cells: 170 each of `sg13g2_inv_1`, `sg13g2_nand2_1`, `sg13g2_nor2_1`, `sg13g2_sdfrbpq_1`, `sg13g2_tielo`, `sg13g2_tiehi`; 85 each of `sg13g2_a21oi_1`, `sg13g2_o21ai_1`, `sg13g2_xor2_1`, `sg13g2_mux2_1`, `sg13g2_buf_4` |
| spare area | none | 22,208 um2, 1.81% of the routed cell area with them (2.10% of the placed cell area at placement) |
| largest distance from a logic cell to a complete group | none | 185.4 um (plan 200 um) |
| cells, fill, decaps and spares aside | 75,748 | 75,934 (77,379 with the spares) |
| utilization, spares aside | 48.81% | 48.94% (49.85% with the spares) |
| power, typical corner, workload run | 63.327 mW | 65.163 mW |
| leakage | 0.089 mW | 0.088 mW (spares 0.3 uW) |
| spare flops' clock pins and the tree | none | 0.873 mW in the 170 spare flops' clock pins; the tree 15.89 mW against 15.07 mW |
| workload energy | 313,162 nJ | 322,241 nJ |
| worst setup path, func, slow corner | +0.136 ns, `g_hop_bank[0].u_hop_bank.request_type[1]` into `g_hop_bank[0].u_hop_bank.sum_field[17]` | +0.096 ns, `g_bank[7].u_bank.addend_i[0]` into `g_bank[7].u_bank.u_sram.write_data[17]` |
| worst hold path, fast corner | +0.031 ns (shift), `g_bank[2].u_bank.hop_rd_data[6]` into `g_bank[2].u_bank.product_q[6]` | +0.033 ns (func and shift), `g_bank[6].u_bank.lane_product_q[4]` into `g_bank[7].u_bank.product_q[4]` |
| `clk` insertion at the registers, slow corner, late mean | 4.849 ns | 4.840 ns |
| `clk` spread over the registers, slow corner | 1.475 ns | 1.362 ns |
| `clk` port skew (sign-off, limit 0.5 ns) | 0.432 ns | 0.416 ns |
| static IR drop | 0.101% VDD, 0.055% VSS | 0.067% VDD, 0.045% VSS |

## Release 1.2

Release 1.2 lowers the final revision's power on the same workload by 20%,
under its limits of 70.9 mW and 350,800 nJ
(`signoff/nprach_final.limits.toml`). It changes only the final revision's
own flow scripts: clock gates from synthesis on every group of four or more
registers that share an enable, a clock tree padded with `sg13g2_buf_4`
with each gate at the centre of its registers, the report FIFO kept on its
enable multiplexers (`runs/power_plan.rst`, `runs/clock_gating.rst`), a
buffer beside each SRAM output whose routed load is over 80% of its limit,
and a port-register slide that takes only a port's data register. The RTL,
testbench and cases of both revisions are unchanged, and every base stage
equals release 1.1's.

The first clean run (314814c) met the power goals but failed the final
revision on one SRAM output's load and one port register's place. The
second (370bcad) signed both revisions off (`runs/release_1_2_run.rst`).
Release 1.2 is commit 995bdab. On the second run's build, with the
working tree at that commit, `signoff run --release` passed on both levels:

    SIGNOFF PASS nprach: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS nprach_final: 31 passed; not applicable: rebuilt, levels, faults

The commits from 370bcad to 995bdab change only documents, run records,
`runs/signoff.csv` and `signoff/pending`, none of which is an input of the
flow. Release 1.2 was the final revision's tapeout database until release
1.3.

| Figure, final revision | Release 1.1 | Release 1.2 |
|---|---|---|
| power, typical corner, workload run | 78.828 mW | 63.327 mW |
| workload energy | 389,820 nJ | 313,162 nJ |
| register clock pins | 27.60 mW | 14.89 mW |
| clock tree buffers | 19.24 mW | 15.07 mW |
| clock gates | 0.07 mW (14) | 0.36 mW (264) |
| register data | 3.01 mW | 4.20 mW |
| logic | 11.38 mW | 11.28 mW |
| SRAMs, stream banks and hop banks | 17.17 and 0.28 mW | 17.17 and 0.28 mW |
| leakage | 0.084 mW | 0.089 mW |
| worst setup path, func, slow corner | +0.032 ns, `g_bank[5].u_bank.part_pending[0]` into `g_lane[0].u_lane.issue_i[1]` | +0.136 ns, `g_hop_bank[0].u_hop_bank.request_type[1]` into `g_hop_bank[0].u_hop_bank.sum_field[17]` |
| worst hold path, fast corner | +0.031 ns, `g_lane[3].u_lane.imag_low[7]` into the scan input of `g_hop_bank[0].u_hop_bank.first_address[6]` | +0.031 ns (shift), `g_bank[2].u_bank.hop_rd_data[6]` into `g_bank[2].u_bank.product_q[6]` |
| cells, fill and decaps aside | 85,554 | 75,748 |
| utilization | 51.63% | 48.81% |
| `clk` insertion at the registers, slow corner, late mean | 3.671 ns | 4.849 ns |
| `clk` spread over the registers, slow corner | 0.944 ns | 1.475 ns |
| static IR drop | 0.079% VDD, 0.053% VSS | 0.101% VDD, 0.055% VSS |

The power groups are sign-off's per-instance figures split by
`scripts/power_breakdown.py`. The base's figures are unchanged (78.0 mW,
82,683 cells, setup +0.085 ns, hold +0.044 ns, 49.96%).

## Release 1.1

Release 1.1 is commit a05ada9. On the release 1.1 run's build, with the
working tree at that commit, `signoff run --release` passed on both levels:

    SIGNOFF PASS nprach: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS nprach_final: 31 passed; not applicable: rebuilt, levels, faults

The commits from ead5f20 to a05ada9 change only documents, run records,
`runs/signoff.csv` and `tests/cases/estimates_bad`, none of which is an
input of the flow. Both revisions are closed, with the open items listed
below. Their hand-off views are those of `make handoff` on that build.

The base revision has taped out as released. The flow library gained
named points at which a block's own steps run (`doc/flow.rst`, Final
revision), and the base has none, so its stages run the commands of release
1.0. In the release 1.1 run every stage summary of the base, from placement
to the final layout, equals release 1.0's, and so do its sign-off figures
(82,683 cells, setup +0.085 ns, hold +0.044 ns, 49.96%).

The final revision is ready for its own tapeout in the base's die, pins,
pin order, macro placement and power grid. Release 1.1 changed it, in its
own scripts and tests only:

| Figure, final revision | Release 1.0 | Release 1.1 |
|---|---|---|
| worst setup path, func, slow corner | +0.009 ns, `rst_n` into the core reset synchronizer, 567 um from its pin | +0.032 ns, `g_bank[5].u_bank.part_pending[0]` into `g_lane[0].u_lane.issue_i[1]` |
| `rst_n` and `ring_rst_n` into their synchronizers | +0.009 ns, +20.860 ns | +3.460 ns, +22.469 ns, first stages 30 um and 11 um from their pins |
| hold, fast corner, func and shift | +0.030 ns | +0.031 ns |
| clock nets under the tree builder's rule | none of 153 | all 147 |
| decap cells | none | 88,911, 1,044,104 um2 |
| utilization, fill and decaps aside | 51.66% | 51.63% |
| static IR drop | 0.067% VDD, 0.051% VSS | 0.079% VDD, 0.053% VSS |
| power, typical corner, workload run | 79.8 mW | 78.8 mW, decap leakage included |
| extracted slew repair | one buffer resized | removed, no pin over its limit |
| case matrix and F-4 at the ports | model only | 66 runs, 492 report words, all equal to the model's |

Closed in release 1.1:

- The clock nets keep the tree builder's rule. The rule is off only while
  the repairs at global route run in the incremental router, which
  otherwise stops with GRT-0229, as it did again on release 1.0's
  placement (`runs/clock_rule.rst`).
- The first two stages of each reset synchronizer sit beside their pins,
  and each reset's budget is split between chip and block at the clock
  pin, with latency left out at both ends (`doc/integration.rst`, Clocks
  and resets). The specification's port budgets are unchanged.
- The rows are filled with `sg13g2_decap_8` and `sg13g2_decap_4` wherever
  the router's check allows them, which was every gap, and plain fill in
  the rest. DRC (862 rules) and LVS (216,362 instances) pass
  (`runs/decap_fill.rst`).
- Every stage estimates wires on the capacitance fitted to extraction, and
  the post-route repair no longer times its nets on wire load models. Its
  estimates against extraction are in the run record, and no pin needs
  the extracted slew repair (`runs/final_second_run.rst`).
- `make matrix` runs the testbench on the RTL through every matrix case and
  a new full-scale F-4 case in all three configurations, `make signoff`
  and CI run it, and it fails on one wrong report word
  (`doc/verification.rst`, `runs/own_checks.rst`).

Release 1.0 was commit 548746b (`runs/release_run.rst`).

## Targets

| Target | Limit | Base revision | Final revision | Metal-only change 1 | Compact derivative | Met |
|---|---|---|---|---|---|---|
| core clock, setup, slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns | WNS +0.085 ns (func) | WNS +0.128 ns (func) | WNS +0.229 ns (func) | WNS +0.093 ns (func) | yes |
| hold, slow, typical and fast corners, 50 ps uncertainty | 0 | +0.044 ns in both modes | +0.012 ns | +0.030 ns in both modes | +0.030 ns in both modes | yes |
| ring clock | 40 ns, asynchronous | all ring_clk paths met | all ring_clk paths met | all ring_clk paths met | all ring_clk paths met | yes |
| scan shift | 40 ns | setup +18.1 ns | setup +15.7 ns | setup +15.9 ns | setup +16.7 ns | yes |
| port budgets (sample link 3.3 ns, strobe 4.6 ns, report link 4.2 ns, ring 18 ns) | as stated | constrained, sdc and port skew pass (clk 0.254 ns) | the same (clk 0.308 ns) | the same (clk 0.327 ns) | the same (clk 0.260 ns) | yes |
| die area | base and final revision: 2636.16 x 1621.62 um, frozen at RTL freeze; compact derivative: at most 4,000,000 um2 | 4,274,850 um2 | 4,274,850 um2, pins, pin order and outline frozen to the base's | the final revision's outline, pins, macros and grid | 2598.24 x 1534.68 um, 3,987,467 um2, the final revision's pins in order, macros and grid | yes |
| utilization | 51% (base), about 55% (final), 54 to 56% (compact derivative's floorplan check) | 49.96% | 49.08%, spare cells aside (49.98% with them) | 48.80% (49.77%) | 55.05% (55.97%) | base one point under, final revision and change about 6 points under; compact yes |
| static IR drop | 2% per rail | 0.056% VDD, 0.050% VSS | 0.115% VDD, 0.069% VSS | 0.123% VDD, 0.071% VSS | 0.069% VDD, 0.087% VSS | yes |
| clock-pin slew, typical corner | 150 ps | 126 ps | 102 ps | 105 ps | 109 ps | yes |
| slew, capacitance and fanout | Liberty limits | met at every corner and mode | met at every corner and mode | met at every corner and mode | met at every corner and mode | yes |
| DRC, LVS, antennas, routing | clean | sign-off: 0 DRC (862 rules), LVS clean, 0 antenna nets, 0 router violations; macro seams: 2,276 markers (M2.b, NW.b, M1.b) | sign-off: the same, 208,556 instances compared, decaps included; macro seams: 2,276 markers, the base's | sign-off: the same, 208,746 instances; macro seams: 2,276 markers, the base's | sign-off: the same, 184,203 instances; macro seams: 0 markers | no: macro seams of the base, final revision and change |
| sustained sample rate | 7.68 Msps | 10.003 Msps | 10.003 Msps | 10.003 Msps | 10.003 Msps | yes |
| coverage | 90% of lines and branches | 99.82%, 99.03% | 99.60%, 98.85% | 99.60%, 98.85% | 99.60%, 98.85% | yes |
| mutants | 85% caught, 70% in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | yes |
| power, typical corner, workload run | final revision and its levels: 70.9 mW and 350,800 nJ | 78.0 mW | 65.038 mW, 321,911 nJ | 65.060 mW, 322,021 nJ | 64.292 mW, 318,217 nJ | yes |
| cells | about 30,000 as placed, corrected at trial synthesis | 68,134 synthesized, 82,683 routed | 61,397 synthesized (sign-off's count), 78,352 placed with 1,428 spare cells | 61,369, 78,042 with 1,564 spares | 61,369 synthesized (sign-off's count), 78,280 placed with 1,309 spares | see below |

The base's figures are those of its release runs, which every later
release rebuilt byte for byte. The other three levels' are those of their
current layouts (Status, Figures of the current layouts), which carry both
changes of the final revision; the macro seam figures are of the layouts
named in `runs/macro_seams.rst`.

The outline was fixed at RTL freeze for 51.0% utilization of the routed
cell area of the trial layout (1,251,998 um2, `doc/flow.rst`). The base
measures 49.96%, one point under the specification's 51%, because the
clock tree's buffers were made smaller after the freeze. The final
revision was planned at about 8% more logic in the same outline, "about
55%". Its RTL synthesizes to 3.4% more cells than the base's, and
measured 51.63% at release 1.1. In release 1.2 the clock gates replace
about 10,000 enable multiplexers, and it measured 48.81%. Spare cells
serve no function until a change uses them, so they are left out: its
current layout measures 49.08% without them and 49.98% with them.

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

- The seams between the SRAMs break the kit's NW.b, M2.b and M1.b rules
  on the base revision (2,276 markers), which has taped out, and on the
  final revision and metal-only change 1 (2,276 each), whose macro
  placement must match the base's (Status, Macro seams). Sign-off's DRC
  does not see them; the project's macro seam check does. The compact
  derivative's layout with its SRAM gaps has none and is signed off.
- Release 1.6 is not declared: its release run (Status, Release 1.6) has
  not ended on every level. Metal-only change 1's clock step balances
  about the port registers' own mean, where sign-off measures about the
  mean arrival at all registers.
- The base revision reports the echo of a strong preamble on a tone next
  to a band edge as preambles of the neighbouring band, where a window
  holds the end of one group and the start of the next (for example
  preamble 28 of cell 201 at 77.95 samples, also reported as preambles 42
  and 43). In the model with the base's rule, one UE on such a tone at
  amplitudes of 300 to 850 without noise gave such a report in 42 of 60
  occasions. The base has taped out, so its
  RTL and layout keep the rule of its own band alone; the final revision
  and its levels carry the fix.
- CI reaches the compact derivative's placement, not its clock step's
  buffer sizing, its global route's repair after the end step, the fix
  stage's clock reroute or the final stage's timing ECO, which only its
  full flow runs.
- The die-area goal of the compact derivative is still the locked "at most
  4,000,000 um2"; the outline that the placed and globally routed runs fixed
  is 2598.24 x 1534.68 um (3,987,467 um2).
- The final revision's clock tree arrives later and spreads more than the
  base's (late mean 4.596 against 3.577 ns, spread 1.465 against 1.098 ns
  at the slow corner), because the tree builder balances 264 gated
  branches by padding the early ones; metal-only change 1's own tree reads
  4.475 and 1.313 ns. Timing closes with it, and the chip balances
  against the insertion delays in `doc/integration.rst`. Sign-off's port
  skew for `clk` is 0.308 ns on the final revision and 0.327 ns on the
  change, against its limit of 0.5 ns.
- The next items on metal-only change 1's spares and map are of its
  metal edit as released in 1.4, which the new layout of the level no
  longer uses. Metal-only change 1 used two groups of spares, so 83
  complete groups remained. The largest distance from a logic cell to a
  remaining complete group is now 261.2 um against the plan's 200 um
  (floorplan check of the release 1.4 run): 575 cells east of stream bank
  5's SRAM, in the box (1975.0, 825.9) to (2163.8, 1022.5) um around the
  ring node's read-data logic, relied on group 49. A later change there has
  no complete group within the plan's reach, and its spares are farther.
- Clock wires of the release cross some spare cells on Metal2 and cover
  their output pins, and a clock net is never released, so those spares
  cannot be used without moving a clock. In the two groups that the change
  used, the OAI21s and group 76's XOR2 are covered (`runs/eco1_run.rst`).
  No map of all 85 groups has been made. A plain geometric test would not
  make one: in the release database, group 76's OAI21 output keeps a
  Metal2 track 0.28 um clear of the clock wire that covers the rest of the
  pin, yet the router could not reach it, and the database stores no pin
  access points to test instead.
- The metal-only change's map was made by hand from sign-off's register
  comparison and proved with sign-off's `equiv` before routing; one wrong
  map was caught that way. No tool computes the patch.
- The spares' reach of 200 um was derived for three spare gates and two
  200 um wires (1.49 ns). Measured once on the change, the ring path's two
  spare gates with 118 and 143 um of wire added 0.59 ns, and the enable
  path's spares, behind 270 to 290 um of input wire from the hold delay
  cells, added 1.03 ns to its slowest input at the slow corner
  (`runs/release_1_4_run.rst`).
- The spares take 2.10% of the placed cell area at placement, a little
  over the plan's "about 1 to 2%", and 1.81% of the routed cell area.
  Their clock pins and the tree's growth cost about 1.7 mW of the
  1.84 mW that the final revision's power rose against release 1.2.
- The final revision's post-route repair times the nets that it changes on
  placement estimates, whose extracted capacitance is 0.56 to 11.68 times
  the estimate (median 1.07, 20 nets, in the release 1.3 run; not measured
  again on the current layouts). It keeps 0.1 ns of setup margin for
  that; the worst path of the current layouts ends at +0.128 ns on the
  final revision and +0.229 ns on metal-only change 1.
  The 11.68 and 9.46 are the nets behind the two new SRAM output buffers,
  estimated at 3.7 fF and extracted at 43.2 and 35.0 fF. The extracted
  slew check found no pin over its limit.
- The base's timing advance holds for frequency offsets up to about 58 Hz,
  or below 178.6 Hz where a preamble has as many up as down 6-tone hops.
  The final revision removes that limit up to 357 Hz. Beyond 357 Hz the
  offset field wraps; the base's window choice there usually takes the
  candidate 128 samples away, which the final revision's delay check
  rejects (`doc/plan.rst`, Offset range).
- The delay check of the final revision (Status above): near threshold, noise can still move e of a right winner
  past the limit or keep a wrong winner's below it; in the model's noisy
  sets the check cut the preambles with the timing advance beyond the
  tolerance or the field half a turn off from 1,375 to 826, and made 38
  worse at R = 1, -14 dB and 357 Hz (`runs/window_choice_study.rst`).
- The model's search found 35 preambles in 34 occasions whose timing
  advance at OFFSET_LIMIT 0 differs between the final revision and the
  base. Two of the occasions, with three of those preambles and the only
  one that differs by a whole 6-tone ambiguity, are cases of the new
  level's matrix; the other 32 run only in the model (`doc/model.rst`).
- The case matrices and the F-4 case run at the ports outside sign-off's
  bench (which has its twelve runs), so sign-off's coverage and mutants do
  not include them. The metal-only change's limit-0 cycle check runs with
  `rpt_ready` high and a sample in every cycle only.
- Three mutants survive the bench in every revision
  (`doc/verification.rst`). Sign-off's draw put no mutant on the
  metal-only change's new term, which is covered by the checks that fail
  on the final revision's RTL.
- A stricter copy of the kit's antenna deck, which sign-off does not run,
  finds one net of the base with six gates at a ratio of 201.2 against 200
  (`runs/release_run.rst`). On the final revision's release 1.3 layout it
  found the two gates of stream bank 4's `A_ADDR[6]` at 250.8; the
  metal-only change fixes that net with a jumper: on the whole GDS of the
  change as released the deck finds no marker (`runs/release_1_4_run.rst`,
  Stricter antenna deck). The final revision's own release 1.3 GDS keeps
  the 250.8.
- The SRAMs are black boxes in sign-off's LVS and DRC, and density is not
  checked. The macro seam check runs the kit's decks only where two SRAMs
  meet, and judges only markers that touch a seam; it does not check the
  SRAMs' own drawing, in which the kit's 512x64 SRAM holds 256 Metal1 pin
  shapes off the 5 nm grid.
- The router's check of the decaps does not see a conflict between the
  shapes of two cells. The kit's deck in sign-off covers that, and found
  none.
- Utilization is under its targets, and the cell count is over the plan's,
  as explained above.

The closing notes are `doc/closing_base.rst`, `doc/closing_final.rst`,
`doc/closing_final_eco1.rst` and, for the compact derivative as it stands,
`doc/closing_compact.rst`. The earlier runs are listed in
`runs/runs.rst`.

## RTL freeze

The RTL is frozen at commit 0540d69 (testbench f6f3f0d). Later RTL changes
need a reason from a report, a review finding or a failing test, recorded
in the commit. The outline is frozen with it: the die is 2636.16 x
1621.62 um (4.2749 mm2, aspect ratio 1.626), derived in `doc/flow.rst`, with
a corridor of 564.33 um. It is set as constants in
`flow/nprach/setup.tcl` and is a goal on die_area_um2 in the locked limits.

## Running

The test command that CI runs is `bash .ci/run`. It runs five lanes side by
side, each step logged under `build/ci`:

- the base revision's `signoff run ... --only lock,design,bench,coverage,mutants`;
- the final revision's case matrix at the ports on the locked cases, its
  model's cases against the locked cases (`make model-cases`, which fails
  on any word or file that differs) and that
  comparison failing on a copy with one word changed, the two delay check
  cases and the three band edge cases, a check that the
  matrix fails on one wrong report word, and its sign-off bench, coverage
  and mutants;
- the metal-only change's sign-off bench, coverage and mutants, its
  synthesis and `signoff run --early` on that netlist (the level is not
  placed in CI), its model cases against the locked ones, its case matrix
  on the locked cases, the two delay check cases and the three band edge
  cases, and a check that the matrix fails on the final revision's RTL;
- the compact derivative's RTL, model and testbench shown byte-equal to
  the metal-only change's (so that the change's bench, coverage and mutants
  stand for it), its sign-off lock and design check, its flow through
  global placement with `signoff run --early` on the placed database, its
  floorplan check, the floorplan check failing on a routed layout below the
  level's utilization range (`tests/cases/utilization_bad/run.sh`) and the
  clock rule over spares failing on a clock wire drawn over a spare OAI21's
  output and a spare flop's `Q` (`tests/cases/clock_spares_bad/run.sh`);
- both revisions' flows through global placement (`make place`) with the
  early sign-off check on each placed database, the floorplan checks
  (`make check`), the floorplan check failing on four broken spare groups
  (`tests/cases/spares_bad/run.sh`), the comparison of the two placed
  databases (`make compare`) and the comparison failing on a moved pin,
  then the compact derivative's synthesized netlist compared with the
  change's (`cmp`), its placed database compared with the final
  revision's (`scripts/compare_derivative/run.sh`: pins of each edge in
  order, macro masters, grid layers, widths and pitches) and that
  comparison failing on two swapped pins
  (`tests/cases/derivative_bad/run.sh`).

CI passed on commit 8397c6e in 1,546 s. It reaches the compact
derivative's placement, so it runs the row trim and the chain-end step,
but not its clock step's buffer sizing, the fix stage's reroute or the
final stage's timing ECO.

`make signoff` builds the four levels from a clean checkout. It places the
base first, because the floorplans of the final revision and the metal-only
change's level read the base's placed database, then builds the four
layouts side by side (8 threads each). At most two sign-offs run side by
side: the base's and the final revision's start once their layouts are
built, the compact derivative's (which also reads the final revision's
routed database) when the base's ends, and the metal-only change's when the
final revision's ends. In the first release 1.5 run three sign-offs side by
side took the machine's 47 GB and the out-of-memory killer stopped one
(`runs/release_1_5_run.rst`). Each level's verdict is kept in
`build/signoff/LEVEL.status` and its output in `build/signoff/LEVEL.log`,
so a failing level holds up no other. Each level goes through
`signoff run` on `SIGNOFF_JOBS` cores (6, so that two side by side leave
three cores to the flows beside them) and the project's own checks (scan
shift through every chain, the four-state reset check, the floorplan check,
the TopMetal2 check and the macro seam check (about 5 minutes); the case matrix for the final revision, the
metal-only change and the compact derivative on the locked cases, the
model's cases against the locked ones, the two delay check cases and the
three band edge cases; the
derivative comparison for the compact derivative), and the target ends
with the comparison of the base with the final revision at placement and
on the final layout, and with the metal-only change on the final layout.
Any failure fails the target. It needs the machine to itself.

`signoff run` is given `SIGNOFF_FLAGS`, by default `--record`, which
writes each level's figures into `runs/signoff.csv`. The release run is
`make signoff SIGNOFF_FLAGS=--release`: each level's sign-off is then
`signoff run --release`, the release bars with the figures compared with
the rows that `runs/signoff.csv` holds. A level whose sign-off passed is
not signed off again by a later `make signoff` with the same commit (and
a working tree without changes to tracked files), the same flags and the
same final layout and hand-off files (`build/signoff/LEVEL.passed` holds
its key); its verdict lines are printed from its log. Since every flow
stage is redone only when its inputs' content changes, a run that stops,
for example at the end of a working session, goes on from where it
stopped when the same command is given again in the same checkout.
Release 1.5's run of the four levels took 3 hours 52 minutes on an earlier
machine. On this one (15 cores, 47 GB) the four layouts reach the end of
detailed routing in about 2 hours 30 minutes side by side, and a level's
sign-off takes about 1.5 hours (`runs/release_1_6_run.rst`), so a release
run can take more than one eight-hour session.
A single level is built with `make DESIGN=nprach_final gds` and checked
with `make DESIGN=nprach_final level-signoff`.

The final revision's RTL, model and testbench changes are the patches in
`eco/`, which `make final-rtl` applies to a copy of `rtl/`, `model/`, `tb/`
and `tests/` in `build/nprach_final/src`, so the base files stay as they
were signed off. Its model checks run with
`cd build/nprach_final/src && python3 -m model.tests`. The metal-only
change's patches are in `eco/nprach_final_eco1`, which `make eco1-rtl`
applies to a copy of the final revision's sources in
`build/nprach_final_eco1/src`. It is laid out with
`make DESIGN=nprach_final_eco1 gds level-handoff` by the final revision's
scripts in the base's outline.

The compact derivative's sources are the metal-only change's patches
applied the same way to a copy of its own in `build/nprach_compact/src`
(`make compact-rtl`), with `eco/compact_tests.patch` pointing its matrix and
four-state scripts at that copy. It is built with
`make DESIGN=nprach_compact gds level-handoff` and checked with
`make DESIGN=nprach_compact level-signoff`, which also compares its final
layout with the final revision's (`scripts/compare_derivative/run.sh`).
Its sign-off configuration is `signoff/nprach_compact.toml`, whose
`[frozen]` table keeps the ports and the pin order of the final revision's
routed database, and its IR feed points are
`signoff/power_sources_compact.toml`.

`make handoff` writes the base and final revisions' views into
`build/nprach/handoff` and `build/nprach_final/handoff`, and
`make DESIGN=nprach_final_eco1 level-handoff` those of the metal-only change
(`doc/integration.rst`). `make cordic DESIGN=nprach_final` reports the
CORDIC angle loop's slack at placement and on the extracted final layout.
The final revision's sign-off configuration is `signoff/nprach_final.toml`,
whose frozen pins, pin order and outline are judged against the base
revision's placed database, and the metal-only change's is
`signoff/nprach_final_eco1.toml`, which keeps them the same way.

## Documents

- `doc/plan.rst`: the specification (processing, scaling, pipeline,
  floorplan, clocking, resets, and the metal-only change).
- `doc/interface.rst`: ports, links, ring packets and registers.
- `doc/units.rst`: signals between the units.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/model.rst`: the reference model and the test cases.
- `doc/verification.rst`: the testbench runs and their results.
- `doc/flow.rst`: the flow, its stages and settings, and the metal-only
  change as run.
- `doc/integration.rst`: outline, pins, power, clocks and hand-off views.
- `doc/closing_base.rst`, `doc/closing_final.rst`,
  `doc/closing_final_eco1.rst`, `doc/closing_compact.rst`: the closing note
  of each level (the compact derivative's as it stands before its release).

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and the
IHP SG13G2 PDK under `$PDK_ROOT`.
