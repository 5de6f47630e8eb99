Runs
====

Each row is one run of the flow on the full design, in the order it was
made. Timing is at the slow corner for setup and at the fast corner for
hold, on the parasitics of the stage (placement estimate, global-route
estimate or extraction). Utilization is standard-cell area without fill
over the core less the macros and the keep-out. Records of the runs that
decided something are listed below the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - placement
     - ``3_place``
     - -0.092
     - -0.342
     - not timed
     - not routed
     - not routed
     - 75,420
     - 46.6%
   * - single H-tree
     - ``4_cts``
     - -0.015
     - -0.015
     - 0.050 after 7,018 + 491 buffers
     - not routed
     - not routed
     - 85,074
     - 53.0%
   * - branch per channel
     - ``4_cts``
     - 0.000
     - 0.000
     - 0.050 after 4,915 + 686 buffers
     - not routed
     - not routed
     - 82,864
     - 52.3%
   * - early SRAM clock
     - ``4_cts``
     - 0.000
     - 0.000
     - 0.050 after 3,916 + 684 buffers
     - not routed
     - not routed
     - 81,865
     - 52.0%
   * - delay cells for hold
     - ``4_cts``
     - 0.000
     - 0.000
     - 0.050 after 997 + 124 cells
     - not routed
     - not routed
     - 78,946
     - 51.5%
   * - global route, one tie cell
     - stopped in antenna repair
     - 0.052 before antennas
     - 0.000
     - 258 hold cells
     - 0
     - not routed
     - not read
     - not read
   * - global route, tie nets split
     - ``5_1_grt``
     - -0.209
     - -0.819
     - 314 hold cells
     - 0
     - not routed
     - 81,724
     - 52.4%
   * - detailed route and final
     - ``6_final.gds``
     - 0.000 (flow), -2.182 (sign-off)
     - -238 (sign-off)
     - -0.048 (sign-off), 41 endpoints
     - 0
     - 0 (router), 13 antenna nets
     - 81,724
     - 52.4%

   * - global route with electrical repair, on the trial clock tree
     - ``5_1_grt``
     - -0.013
     - -0.013
     - 0.040
     - 0
     - not routed
     - 81,819
     - 52.5%
   * - post-route repair on the trial routed layout
     - stopped in detailed route
     - -2.181 before, -0.825 after (extracted)
     - -238 before, -4.8 after
     - -0.048 before, 0.030 after, 98 buffers
     - 0
     - 7 to 9 markers for 28 iterations
     - 81,915 (93 electrical and 98 hold buffers added)
     - not measured
   * - frozen outline, Metal5 straps on rails of their own net (trial netlist)
     - stopped in post-route repair
     - 0.000 (global route), -1.754 (extracted)
     - 0.000, -117.1
     - 0.010 (extracted)
     - 0
     - 19 to 38 Metal5 shorts
     - 82,162
     - 51.3%
   * - second full run, clean checkout of f51ca5e
     - sign-off complete
     - -0.690 (sign-off)
     - -10.33
     - -0.00008 (shift), +0.037 (func)
     - 0
     - 0 (DRC), 0 (router)
     - 81,743
     - 51.1%
   * - capacitance times 1.55 on every stage and layer (987b16b)
     - stopped at global route, GRT-0232
     - -2.678 (global route)
     - -602
     - not reached
     - overflow
     - not routed
     - 81,887 at the tree
     - 51.8% at the tree
   * - calibrated global route, first attempt (c2f8c9b)
     - stopped at the route floor
     - -0.456 (global route, after diodes)
     - -3.21
     - 0.100 target met at global route
     - 0
     - not routed
     - 81,680
     - 51.1%
   * - third full run, 4cfe52f (tree from the second run)
     - sign-off complete
     - +0.111 (sign-off)
     - 0
     - -0.0185 (shift), +0.034 (func)
     - 0
     - 0 (DRC), 1 short (routing, LVS)
     - 84,826
     - 52.7%
   * - re-tie of distant SRAM tie cells (b1be274)
     - stopped in post-route detailed route, DRT-0222
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not read
     - not read
   * - re-tie with unloaded tie cells removed (e444d09, from the third run's route)
     - in post-route repair at the end of the session
     - not reached
     - not reached
     - not reached
     - 0
     - 3 markers after the first route and two rip-up rounds
     - not read
     - not read
   * - fourth run, first attempt: buf_4 and buf_8 clock tree, SRAM tie groups, shift hold after routing
     - sign-off complete
     - +0.085 (sign-off)
     - 0
     - +0.044 (func), +0.018 (shift)
     - 0
     - 0 (DRC, router, LVS); one net over capacitance and slew
     - 82,672
     - 49.96%
   * - fourth run, second attempt: larger scan flops and diode fanout split after routing (72d9005)
     - sign-off complete, SIGNOFF PASS
     - +0.085 (sign-off)
     - 0
     - +0.044 (func), +0.018 (shift)
     - 0
     - 0 (DRC, router, LVS, antennas)
     - 82,682
     - 49.96%
   * - fourth run, third attempt: constraints read again on the extracted parasitics (9c7c819)
     - sign-off complete, SIGNOFF PASS
     - +0.085 (sign-off)
     - 0
     - +0.044 (func and shift)
     - 0
     - 0 (DRC, router, LVS, antennas)
     - 82,683
     - 49.96%
   * - fifth run: clean checkout of 188b3e7, die-area goal in the limits
     - sign-off complete, SIGNOFF PASS
     - +0.085 (sign-off)
     - 0
     - +0.044 (func and shift)
     - 0
     - 0 (DRC, router, LVS, antennas)
     - 82,683
     - 49.96%
   * - final revision, first run (a8beabb): own pins
     - sign-off complete, SIGNOFF PASS; pins differ from the base's
     - +0.127 (sign-off)
     - 0
     - +0.033 (func and shift)
     - 0
     - 0 (DRC, router, LVS, antennas)
     - 85,323
     - 51.29%
   * - final revision, second attempt (cb42462): the base's pins
     - ``5_1_grt``, stopped by GRT-0229 in the repair
     - -2.149 before the repair at global route
     - -25.3
     - not reached
     - not reached
     - not routed
     - not reached
     - 49.70% after the tree
   * - final revision, trial: clock nets under the default rule
     - sign-off complete, SIGNOFF FAIL (slew at a hop bank address pin,
       rtl matching, record)
     - +0.009 (sign-off)
     - 0
     - +0.030 (func and shift)
     - 0
     - 0 (DRC, router, LVS, antennas)
     - 85,729
     - 51.66%
   * - release run: clean checkout of 9be1450, base
     - sign-off complete, SIGNOFF PASS, the same as the fifth run
     - +0.085 (sign-off)
     - 0
     - +0.044 (func and shift)
     - 0
     - 0 (DRC, router, LVS, antennas)
     - 82,683
     - 49.96%
   * - release run: clean checkout of 9be1450, final revision
     - sign-off complete, SIGNOFF PASS, database the same as the base's in
       die, pins and macros
     - +0.009 (sign-off)
     - 0
     - +0.030 (func and shift)
     - 0
     - 0 (DRC, router, LVS, antennas)
     - 85,729
     - 51.66%
   * - final revision, decap fill (116ea44) on the release run's routed
       database
     - ``6_final``, then sign-off drc and lvs only, both PASS
     - not timed again, the wires are the release's
     - 0 (final report)
     - not timed again
     - 0
     - 0 (DRC, router, LVS)
     - 85,729 and 88,898 decaps
     - 51.66%
   * - final revision, clock rule E0: release 1.0's placement and flow
       with the rule kept
     - ``5_1_grt``, stopped by GRT-0229 in the first setup repair
     - -2.149 before the repair at global route
     - -25.3
     - not reached
     - not reached
     - not routed
     - not reached
     - not reached
   * - final revision, clock rule E3: as E0, rule off during the
       incremental repairs, then a full route under it
     - ``5_1_grt``, 153 clock nets under the rule
     - 0.000
     - 0.000
     - not timed
     - 0
     - not routed
     - 85,675
     - 51.63%
   * - final revision, second run, first placement: reset synchronizers in
       the south port region
     - ``3_place``, floorplan check failed (9 of 80 port registers beyond
       40 um); global route with the new clock rule sequence (E2)
     - -0.207 (placement estimate)
     - -0.485
     - not timed
     - 0 at global route
     - not routed
     - 77,641
     - 46.53%
   * - final revision, second run: reset stages not slid, fitted estimates
     - ``6_final``, setup -0.203 after a post-route repair with gate input
       swaps
     - -0.203 (flow extraction)
     - -0.203
     - +0.018
     - 0
     - 0 (router)
     - 85,552
     - 51.62%
   * - final revision, second run, post-route repair without swaps,
       0.02 ns margin
     - ``5_3_fix``
     - -0.018 (flow extraction)
     - -0.018
     - +0.031
     - 0
     - 0 (router)
     - 
     - 
   * - final revision, second run, post-route repair without swaps,
       0.1 ns margin
     - ``6_final`` with decaps, sign-off of this build in
       ``release_1_1_run.rst``
     - +0.032 (flow extraction)
     - 0
     - +0.031
     - 0
     - 0 (router)
     - 85,554 and 88,911 decaps
     - 51.63%

   * - release 1.1 run: clean checkout of ead5f20, base
     - sign-off complete, SIGNOFF PASS, every stage summary equal to
       release 1.0's
     - +0.085 (sign-off)
     - 0
     - +0.044 (func and shift)
     - 0
     - 0 (DRC, router, LVS, antennas)
     - 82,683
     - 49.96%
   * - release 1.1 run: clean checkout of ead5f20, final revision
     - sign-off complete, SIGNOFF PASS, case matrix at the ports passed,
       database the same as the base's in die, pins and macros
     - +0.032 (sign-off)
     - 0
     - +0.031 (func and shift)
     - 0
     - 0 (DRC, router, LVS, antennas)
     - 85,554 and 88,911 decaps
     - 51.63%
   * - final revision, gates from synthesis (g1)
     - ``5_1_grt``, report FIFO failed, estimate after the tree 68.2 mW
     - -3.853 (global route estimate)
     - -5.099
     - -1.718
     - 0
     - not routed
     - 75,875
     - 52.01%
   * - final revision, buf_4 padding and gates at their registers (cC)
     - ``5_1_grt``, report FIFO failed, estimate after the tree 59.0 mW
     - -2.035 (global route estimate)
     - -11.025
     - -1.795
     - 0
     - not routed
     - 75,914
     - 49.55%
   * - final revision, default rule below the inserted gates (cD)
     - ``5_1_grt``, read gate of the report FIFO failed
     - -0.679 (global route estimate)
     - -4.148
     - -1.795
     - 0
     - not routed
     - 75,914
     - 49.55%
   * - final revision, report FIFO without gates (cE)
     - ``5_1_grt``, estimate after the tree 62.1 mW
     - +0.047 (global route estimate)
     - 0
     - met (0.100 margin)
     - 0
     - not routed
     - 75,646
     - 48.78%
   * - release 1.2, first run: clean checkout of 314814c, base
     - sign-off complete, SIGNOFF PASS, every stage summary equal to
       release 1.1's
     - +0.085 (sign-off)
     - 0
     - +0.044 (func and shift)
     - 0
     - 0 (DRC, router, LVS, antennas)
     - 82,683
     - 49.96%
   * - release 1.2, first run: clean checkout of 314814c, final revision
     - sign-off complete, SIGNOFF FAIL on one SRAM output's load
       (65.85 fF), floorplan check failed (``rpt_data[8]`` 224.1 um),
       63.254 mW
     - +0.137 (sign-off)
     - 0
     - +0.033 (func and shift)
     - 0
     - 0 (DRC, router, LVS, antennas)
     - 75,728 and 94,749 decaps
     - 48.80%
   * - release 1.2, second run: clean checkout of 370bcad, base
     - sign-off complete, SIGNOFF PASS, every stage summary equal to
       release 1.1's
     - +0.085 (sign-off)
     - 0
     - +0.044 (func and shift)
     - 0
     - 0 (DRC, router, LVS, antennas)
     - 82,683
     - 49.96%
   * - release 1.2, second run: clean checkout of 370bcad, final revision
     - sign-off complete, SIGNOFF PASS, 63.327 mW, 313,162 nJ, every own
       check passed
     - +0.136 (sign-off)
     - 0
     - +0.031 (func and shift)
     - 0
     - 0 (DRC, router, LVS, antennas)
     - 75,748 and 94,726 decaps
     - 48.81%
   * - release 1.3, first run: clean checkout of e3ad499, base
     - final layout, every stage report and the final DEF equal to
       release 1.2's; stopped with the run in its sign-off
     - as release 1.2 (equal reports)
     - 0
     - not read
     - 0
     - 0 (router)
     - 82,683
     - 49.96%
   * - release 1.3, first run: clean checkout of e3ad499, final revision
     - 85 spare groups placed; stopped in the post-route shift hold repair
       with RSZ-0074 in the split of a net over the fanout limit
     - -0.046 (after routing, before the repair)
     - not read
     - not read
     - 0
     - 0 (router)
     - 77,297 at global route, spares included
     - 49.83% at global route, spares included
   * - release 1.3, copy of the first run's build with a261788's repair
     - final layout and sign-off without record: every item read passed but
       antennas (``net18921``, 319.10 on Metal3); DRC, IR, gate-level
       simulation, RTL and mutants stopped
     - +0.096 (flow)
     - 0
     - not read
     - 0
     - 1 antenna net
     - 77,378, spares included
     - 49.85%, spares included
   * - release 1.3, second run: clean checkout of a261788
     - stopped in detailed routing, for the antenna fix
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - not read
   * - release 1.3, third run: clean checkout of 5a80519, base
     - sign-off complete, SIGNOFF PASS, every stage report and the final
       DEF equal to release 1.2's
     - +0.085 (sign-off)
     - 0
     - +0.044 (func and shift)
     - 0
     - 0 (DRC, router, LVS, antennas)
     - 82,683
     - 49.96%
   * - release 1.3, third run: clean checkout of 5a80519, final revision
     - sign-off complete, SIGNOFF PASS, 65.163 mW, 322,241 nJ, 85 spare
       groups, every own check passed
     - +0.096 (sign-off)
     - 0
     - +0.033 (func and shift)
     - 0
     - 0 (DRC, router, LVS, antennas)
     - 75,934, 1,445 spare cells and decaps aside
     - 48.94%, spares aside
   * - metal-only change 1, attempts 1 to 3 on release 1.3's build: spare
       maps routed with every other net held
     - stopped at detailed route: 9, 9 and 3 router violations, shorts at
       spare outputs under held wires (``runs/eco1_run.rst``)
     - not timed
     - not timed
     - not timed
     - 0 (global route of the changed nets)
     - 9, 9, 3
     - the final revision's
     - the final revision's
   * - metal-only change 1, attempts 5 and 6 on release 1.3's build
     - stage complete: equiv passed on the edited database, 0 router
       violations, 0 antennas, every other net as released
     - +0.096 (extracted)
     - 0
     - +0.033 (sign-off)
     - 0
     - 0
     - the final revision's, 10 spares used
     - 49.85%, spares included
   * - metal-only change 1, sign-off of attempt 6
     - SIGNOFF FAIL on one Metal4 minimum area at the jumper (``routing``,
       ``drc``) and ``cells_removed`` 1 (an emptied tie cell off its net);
       every other item passed
     - +0.096 (sign-off)
     - 0
     - +0.033 (func and shift)
     - 0
     - 1 (M4.d, Min_Area)
     - the final revision's, 10 spares used
     - 49.85%, spares included
   * - release 1.4, first and second runs: clean checkouts of 56e3672 and
       0595a59
     - stopped at global route and at placement, on the misses of the
       development sign-off above
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - release 1.4, third run: clean checkout of 444ff38, base
     - sign-off complete, SIGNOFF PASS, synthesis netlist, every stage
       summary and the final DEF equal to release 1.3's
     - +0.085 (sign-off)
     - 0
     - +0.044 (func and shift)
     - 0
     - 0 (DRC, router, LVS, antennas)
     - 82,683
     - 49.96%
   * - release 1.4, third run: clean checkout of 444ff38, final revision
     - layout equal to release 1.3's; own checks passed; sign-off command
       killed for lack of memory, then run again on the build: SIGNOFF PASS, 29 passed
     - +0.096 (sign-off)
     - 0
     - +0.033 (func and shift)
     - 0
     - 0 (DRC, router, LVS, antennas)
     - 75,934, 1,445 spare cells and decaps aside
     - 48.94%, spares aside
   * - release 1.4, third run: clean checkout of 444ff38, metal-only
       change 1
     - stage complete, 10 spares, 28 nets routed, 0 of 3,441 clock nets
       changed, 9 metal masks, none below Metal1; own checks passed;
       sign-off command killed for lack of memory, then run again on the
       build: SIGNOFF PASS, 29 passed, 65.163 mW, 322,244 nJ
     - +0.096 (sign-off)
     - 0
     - +0.033 (func and shift)
     - 0
     - 0 (DRC, router, LVS, antennas)
     - the final revision's, 10 spares used
     - the final revision's
   * - release 1.4, fourth run: clean checkout of 3e456aa, base
     - sign-off complete, SIGNOFF PASS, 29 passed (``lock`` included);
       layout equal to release 1.3's
     - +0.085 (sign-off)
     - 0
     - +0.044 (func and shift)
     - 0
     - 0 (DRC, router, LVS, antennas)
     - 82,683
     - 49.96%
   * - release 1.4, fourth run: clean checkout of 3e456aa, final revision
     - sign-off complete, SIGNOFF PASS, 30 passed; layout equal to release
       1.3's; own checks passed
     - +0.096 (sign-off)
     - 0
     - +0.033 (func and shift)
     - 0
     - 0 (DRC, router, LVS, antennas)
     - 75,934, 1,445 spare cells and decaps aside
     - 48.94%, spares aside
   * - release 1.4, fourth run: clean checkout of 3e456aa, metal-only
       change 1
     - stage and sign-off complete, SIGNOFF PASS, 30 passed; layout equal
       to the third run's; own checks passed; 65.163 mW, 322,244 nJ
     - +0.096 (sign-off)
     - 0
     - +0.033 (func and shift)
     - 0
     - 0 (DRC, router, LVS, antennas)
     - the final revision's, 10 spares used
     - the final revision's
   * - compact derivative, first run on release 1.4's build, placement
       density 0.60
     - global route stopped in its last setup repair (GRT-0228, then
       GRT-0232): sample_count registers spread into channel B
     - -1.064 (repair, global route)
     - not reported
     - not reached
     - 0 after the first route, 43 at one place in the repair
     - not routed
     - not reached
     - 48.28% at placement, spares aside
   * - compact derivative, second run, density 0.66
     - routed and signed off on the development build, SIGNOFF FAIL:
       drc (NW.b1, 1), clocks (``clk`` port skew 0.684 ns); 52 clock wires
       over spare pins
     - +0.087 (sign-off)
     - 0
     - +0.034
     - 0
     - 1 (DRC deck), 0 (router, LVS, antennas)
     - 75,604, 1,309 spare cells and decaps aside
     - 54.74%, spares aside
   * - compact derivative, third run: rows trimmed, chain ends on the free
       tree, clock reroute in the fix stage
     - routed and signed off on the development build, SIGNOFF FAIL:
       parasitics (one tie net), clocks (clock-pin slew 154.14 ps); own
       checks passed; 64.061 mW
     - +0.153 (sign-off)
     - 0
     - +0.029
     - 0
     - 0 (DRC, router, LVS, antennas)
     - 75,704, 1,326 spare cells and decaps aside
     - 54.78%, spares aside
   * - compact derivative, fourth run: clock drivers upsized for slew,
       split-net reroute in the fix stage
     - routed and signed off on the development build, SIGNOFF PASS
       (30 passed); own checks passed; 64.032 mW
     - +0.179 (sign-off)
     - 0
     - +0.029
     - 0
     - 0 (DRC, router, LVS, antennas)
     - 75,668, 1,326 spare cells and decaps aside
     - 54.76%, spares aside
   * - release 1.5, first run: clean checkout of 736fa9b, four levels
     - all four layouts built (the released levels equal to release 1.4's,
       the compact derivative equal to its fourth run); base SIGNOFF PASS,
       29 passed; the compact derivative's sign-off command stopped by the
       out-of-memory killer with three sign-offs side by side; run stopped
     - compact: +0.179 (the fourth run's sign-off; same layout)
     - 0
     - +0.029
     - 0
     - not reached on this build (compact)
     - 75,668, 1,326 spare cells and decaps aside
     - 54.76%, spares aside
   * - release 1.5, second run: clean checkout of af1d41c, four levels
     - all four layouts equal to the first run's; SIGNOFF PASS on all four
       (base 29 passed, the others 30); own checks passed; compact
       derivative 64.032 mW, 316,648 nJ
     - compact: +0.179 (sign-off)
     - 0
     - +0.029
     - 0
     - 0 (DRC, router, LVS, antennas)
     - 75,668, 1,326 spare cells and decaps aside
     - 54.76%, spares aside

   * - release 1.5, third run: clean checkout of e22c778, four levels
     - base, final revision and compact derivative layouts complete; base
       sign-off 28 checks passed and none failed, DRC unfinished; final
       revision's sign-off started; ended by the session
     - not read
     - not read
     - not read
     - not read
     - not reached
     - not read
     - not read

   * - delay check, first attempt (earlier machine): final revision,
       metal-only change 1 (laid out anew) and compact derivative from
       synthesis, side by side
     - final revision and change in detailed routing when the machine was
       replaced; compact derivative stopped at the route gate (FLW-0040)
     - 0.0, 0.0 and -0.807 (global route)
     - 0.0, 0.0 and -0.929
     - not read
     - 0
     - not reached
     - 77,057 and 77,317 at global route
     - 49.60%, 49.70% at global route

   * - delay check, second attempt: the same three levels, with the
       compact derivative's repair after its end step
     - final revision and change: ``6_final.gds`` and hand-off views;
       compact derivative: stopped in the final stage on one Metal2 marker
       after fill (FLW-0080); no sign-off run (``delay_check.rst``)
     - +0.105, +0.025 (flow, extracted); compact 0.0 after the fix stage
     - 0.0, 0.0; compact 0.0
     - not read
     - 0
     - 0, 0 (router); compact 1 after fill
     - 77,157, 77,413; compact 77,612 after the fix stage
     - 49.63%, 49.73%; compact 55.93% after the fix stage (spares counted)
   * - delay check, third part: the second attempt's layouts, the compact
       derivative's marker step on its fix-stage database, full
       ``level-signoff`` of the three levels
     - SIGNOFF PASS on all three (30 passed each); own checks passed but
       the four-state check of the final revision and the change, which
       failed to build under Icarus and passed 5 of 5 after commit 366ea03
       (``delay_check.rst``, Third part)
     - +0.105, +0.025, +0.136 (sign-off)
     - 0, 0, 0
     - +0.032, +0.024, +0.034 (sign-off)
     - 0
     - 0 (DRC, router, LVS, antennas)
     - 77,157, 77,413, 77,626
     - 49.63%, 49.73%, 55.94% (spares counted)
   * - release 1.6 run, first sitting: clean checkout of c642c92,
       ``make signoff SIGNOFF_FLAGS=--release``, four levels
     - at 13:13: base hand-off views and its sign-off running, final
       revision and change in ``6_final``, compact derivative in its fix
       stage; every compared stage output equal to the development build's
       (``release_1_6_run.rst``)
     - not yet timed at sign-off
     - not yet
     - not yet
     - 0 (global route)
     - not yet
     - not yet
     - not yet

   * - leakage rule across band edges: final revision, metal-only
       change 1 and compact derivative from synthesis, base beside them
     - final revision SIGNOFF OPEN (pending rows only), own checks passed;
       change SIGNOFF FAIL (open net ``rpt_word[11]``, ``clk`` port skew
       0.570 ns); change and compact derivative in their fix stages again
       (``band_edge.rst``)
     - +0.128 (final, sign-off)
     - 0
     - +0.012 (final, sign-off)
     - 0
     - 0 (final)
     - 78,352 (final)
     - not read
   * - leakage rule, second part: new machine, the three levels from
       synthesis with the locked words, the change's clock step balancing
       its ``clk`` port registers and its fix stage sizing up drivers over
       their slew limit
     - final revision and compact derivative SIGNOFF PASS (30 passed
       each), own checks passed; change SIGNOFF FAIL on one clock pin's
       slew (159.57 ps, typical), ``clk`` port skew 0.241 ns, own checks
       passed (``band_edge.rst``, Second part)
     - +0.128, +0.131 (sign-off); change not recorded
     - 0
     - +0.012, +0.032 (sign-off); change not recorded
     - 0
     - 0 (final revision, compact derivative)
     - 78,352, 77,973; change not recorded
     - not read
   * - leakage rule, third part: clock steps that check slew, the three
       levels to their clock stage
     - ``4_cts``; no SRAM moved on any level; the change's 83 ``clk``
       port registers within 0.111 ns of their mean (placement estimate),
       its chain head at 0.053 ns of slew (``band_edge.rst``, Third part)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - not read
   * - release 1.6 run of 766f3b5: clean checkout, ``make signoff
       SIGNOFF_FLAGS=--release``; stopped unfinished at the session's end
     - four layouts past detailed routing; the change's complete and its
       sign-off groups timing, logic and layout passed alone (``--only``,
       SIGNOFF PARTIAL); no level fully signed off
       (``release_1_6_run.rst``)
     - +0.229 (change, sign-off)
     - 0
     - +0.030 (change, sign-off)
     - 0
     - 0 (change, router)
     - 78,042 (change)
     - 48.80% (change; 49.77% with spares)
   * - macro seams: the base and final revisions rebuilt from commit
       1db5f2f's flow, the kit's decks on their SRAM seams
     - ``6_final``; the macro seam check FAIL on both, 2,276 markers of
       the main deck in the seams of each (M2.b 2,068, M1.b 201, NW.b 7),
       none of the extra rules (``macro_seams.rst``)
     - not read
     - not read
     - not read
     - 0
     - 2,276 each (macro seams)
     - not read
     - not read
   * - macro seams: metal-only change 1 and the compact derivative with
       both SRAM gaps, from commit 700efc8's flow; the compact
       derivative's timing ECO (commit e3bd789)
     - ``6_final``; the change's macro seam check FAIL, 2,276 markers
       (the base's); the compact derivative's PASS (0), its first sign-off
       FAIL on setup (-0.199 ns) and one clock pin's slew (161.17 ps),
       then after the ECO SIGNOFF PASS (30 passed) with every own check
       passed (``macro_seams.rst``)
     - +0.093 (compact, sign-off)
     - 0
     - +0.030 (compact, sign-off)
     - 0
     - 0 (compact, sign-off); macro seams 2,276 (change), 0 (compact)
     - 78,280 (compact)
     - 55.05% (compact; 55.97% with spares)
   * - metal-only change 1 signed off on the development build (layout of
       commit 700efc8's flow)
     - ``6_final``; SIGNOFF PASS (30 passed), every own check passed but
       the macro seam check (2,276 markers, listed); ``--record``
       (``release_1_6_run.rst``, Run of commit 08cfeb3)
     - +0.229 (sign-off)
     - 0
     - +0.030 (sign-off)
     - 0
     - 0 (sign-off); macro seams 2,276
     - 78,042
     - 48.80% (49.77% with spares)
   * - release 1.6 run of 08cfeb3: clean checkout, ``make signoff
       SIGNOFF_FLAGS=--release``
     - four layouts byte-equal to the development build's (GDS apart from dates); ``signoff run --release`` SIGNOFF PASS on all four levels (30, 31, 31, 31 passed); own checks passed on base, final revision and compact derivative but the listed macro seams; the change's own checks and the revision comparisons not ended at 14:50 (``release_1_6_run.rst``)
     - +0.085 (base, sign-off)
     - 0
     - +0.044 (base, sign-off)
     - 0
     - 0 (sign-off, all four); macro seams 2,276 (base, final, change), 0 (compact)
     - 78,352 (final), 78,042 (change), 78,280 (compact)
     - 49.08%, 48.80%, 55.05% (final, change, compact)

Records
-------

- ``macro_seams.rst``: the kit's decks on the seams between the SRAMs,
  the check that runs them, its test layouts and its runs on the levels.
- ``band_edge.rst``: the final revision's leakage rule across band
  edges, its cases, the locked words it removes, and its layouts.
- ``release_1_6_run.rst``: the clean-checkout release run of release 1.6,
  its release flag and resume in ``make signoff``, and its sittings.

- ``delay_check.rst``: the final revision's delay check of the window
  choice, its RTL, the cases that fail before it and pass after it, the
  locked words that it changes, and the new layouts of the three levels
  that carry it.

- ``compact_run.rst``: the compact derivative's development runs, the
  placement density, the clock reroute over spares, the chain ends, the
  row trim, what the third run's sign-off left open and the fourth run
  that passed it.

- ``release_1_5_run.rst``: the clean-checkout runs of release 1.5, the
  first (the compact derivative's sign-off command killed for lack of
  memory), the second, of af1d41c, which signed off all four levels, and
  the third, of e22c778, which the session ended.

- ``release_1_4_run.rst``: the clean-checkout runs of release 1.4, the third
  (two sign-off commands killed for lack of memory) and the fourth, which
  signed off all three levels in one run, the base and final revisions
  unchanged from release 1.3.
- ``eco1_run.rst``: metal-only change 1 on release 1.3's build, the map,
  the routing attempts with every other net held, the masks and the
  development sign-off's misses.
- ``antenna_bank4.rst``: the stricter antenna deck's markers at stream
  bank 4's ``A_ADDR[6]``, their net, cause and jumper.

- ``release_1_3_run.rst``: the spare cells of release 1.3, the trials of
  their sites, the three clean-checkout runs, the faults of the first two
  and their fixes, the items that the spares reach, and the stricter
  antenna deck on the final layout.
- ``release_1_2_run.rst``: the clean-checkout runs of release 1.2, their
  misses and fixes.
- ``clock_gating.rst``: clock gates from synthesis in the final revision,
  the padding of its tree, its gates' places and the report FIFO.
- ``power_plan.rst``: the final revision's power plan for release 1.2, each
  change with its cause, saving and setup cost.
- ``final_eco.rst``: the final revision's own ECO round, which refills with
  decaps, run with no edits on release 1.1's final layout.
- ``power_breakdown_1_1.rst``: release 1.1's sign-off power by group, unit
  and SRAM port, and the power estimate's error at each stage.
- ``release_1_1_run.rst``: the clean-checkout run that signed off both
  revisions for release 1.1, the base unchanged from release 1.0.
- ``clock_rule.rst``: the final revision's clock nets under the tree
  builder's rule, the sequences tried and GRT-0229.
- ``final_second_run.rst``: the final revision's reset synchronizers and
  reset budgets, the estimates against extraction, and the post-route
  setup repair without gate input swaps.
- ``decap_fill.rst``: decap cells in the final revision's rows after
  routing, how they were checked, and the sign-off drc and lvs on them.
- ``full_pass.rst``: the misses of the first full run, their fixes, the
  frozen outline, and the second and third full runs.
- ``final_first_run.rst``: the final revision's first run, its pins and
  the second attempt that stopped in global routing.
- ``release_run.rst``: the clean-checkout run that signed off both
  revisions, the final revision's trial and its fixes, and the CORDIC angle
  loop.
- ``fifth_run.rst``: the clean-checkout run that signed off the base
  revision, with the outline as a goal in the limits.
- ``fourth_run.rst``: the clock tree buffers and SRAM tie groups that
  brought utilization under 51%, and the post-route repairs of shift hold,
  capacitance and diode fanout.
- ``own_checks.rst``: the project's own checks on bad inputs.
- ``clock_tree.rst``: one clock branch per channel, the early SRAM clock
  and delay cells for hold repair.
- ``routing.rst``: the tie nets, global and detailed routing, and the
  final layout.
- ``place_trial.rst``: the trial placement at the real clock.
- ``trial_synthesis.rst``: the first synthesis and the number of lanes.
