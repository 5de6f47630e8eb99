Design review
=============

The architecture plan was reviewed against the requirements before any RTL
was written. The review worked concrete cases through the plan and
recomputed its budgets. A second review, again from the plan and the
requirements alone, added the cases R2-1 to R2-6. The final revision's section of the
specification was later read against the requirements in the same way, which
gave the cases F-1 to F-5. F-3 concerns the offset range of the base
revision, and the other four are fixed in the final revision's
specification. The final revision's model checks run with
``python3 -m model.tests final`` in ``build/nprach_final/src``, the copy
that ``make final-rtl`` writes. Each finding below gives
the failing case, its severity, the fix now in the specification, and the test
or run that covers it. Bench runs are named by their plusargs
(``doc/verification.rst``), model checks by their name in ``model/tests``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A group is 21 quarters, so quarter 20 of one group and quarter 0 of
       the next share a partial slot, and the next group's first samples
       overwrite partials that the fold has not read.
     - major
     - The partial slot is the parity of a quarter count that runs free
       from the occasion start, and a sample whose slot is still unfolded
       is held.
     - every report run; bank unit test (slot hold)
   * - DR-02
     - With n restarted at every group, quarters taken from the next group
       into windows 1 and 2 are out of phase by a quarter turn per bin.
     - major
     - n runs free from the occasion start, and each window is turned by
       j^(k M0) at the fold, exactly.
     - ``test=delay_sweep`` (delays in windows 1 and 2); model checks
       ``window_phase`` and ``sweep_high_snr``
   * - DR-03
     - NPRACH tones lie half a bin off the 256-point grid, a loss of 17.9 dB.
     - blocker
     - The sample input derotates by exp(-j pi n / 256).
     - every report run
   * - DR-04
     - One 6-tone accumulator mixes up and down hops, whose offset terms
       cancel at about 179 Hz.
     - major
     - Four accumulators per preamble and window, packed in three words.
     - ``test=resets`` (offsets case, R = 1, one 6-tone hop per
       preamble); ``test=repetitions`` (R = 2, one up and one down 6-tone
       hop per preamble, offsets up to 100 Hz); the F-3 model checks for
       the offset range
   * - DR-05
     - Partials wrap above -24 dBFS, windows above -50 dBFS, and 512 hop
       products need 42 bits.
     - major
     - The scaling table: rounded products, a shift at the fold, saturating
       adds and negations in both banks, and a hop shift of 6 + ceil(r / 2).
       The shift log2(4R) of the plan was replaced because it rounds away
       more than the noise at R = 128.
     - ``test=burst`` (full_scale case, R = 1); model check ``full_scale_r128``
   * - DR-06
     - The 1-tone estimate repeats every 128 samples, and a wrong window
       can win near threshold.
     - major
     - Candidates at d and d + 128 samples, decided by each candidate's own
       window metric.
     - ``test=delay_sweep``; model checks ``candidates``,
       ``sweep_threshold`` (error rate) and ``sweep_high_snr``
   * - DR-07
     - The update took 8 cycles, and the fold's first read could meet the
       last write on one edge.
     - major
     - The address goes ahead of the product. The write is latched 7 cycles
       after issue, and the fold reads from issue + 8.
     - assertions in stream_bank; bank unit test
   * - DR-08
     - A stalled report link filled the FIFO, stopped the estimator and, through
       the fold interlock, the sample link.
     - major
     - The estimator never waits. A report that finds the FIFO full is
       dropped and counted.
     - ``test=backpressure``
   * - DR-09
     - A one-domain reset could leave the core with a torn or empty
       configuration.
     - major
     - A shadow copy becomes valid only after a completed handshake, each
       reset clears both halves, and a strobe without a copy is ignored and
       counted.
     - ``test=resets``; config_sync unit test
   * - DR-10
     - An asynchronous reset let a registered port accept a transfer that
       the logic behind it then dropped.
     - major
     - Both edges of each reset are synchronized, and the handshake output
       falls a cycle before the logic behind it resets.
     - ``test=resets``; four-state reset simulation
   * - DR-11
     - Two buffer entries could not absorb a burst of one stream, and a
       backlog issued back to back starved the fold.
     - major
     - Four entries per stream, a ready that counts samples in flight, and
       56 cycles between two samples of one stream.
     - ``test=burst``; scheduler assertion
   * - DR-12
     - The planned outline gave 47.9% utilization, not 51%.
     - major
     - The outline is set from the measured cell area at RTL freeze, with
       the aspect ratio between 1.6 and 1.7 and a corridor of at least 40 um.
       The complete RTL needs 0.93 mm2 of cells. The outline frozen with
       the RTL is 2636.16 x 1621.62 um, aspect ratio 1.626, with a corridor
       of 564.33 um.
     - floorplan check script; placement runs in ``runs/``
   * - DR-13
     - A 1.2 ns reserve on the CORDIC angle loop cannot hold the final
       revision's additions.
     - major
     - The offset is formed in its own stage, the angle register already
       has its load and direction multiplexers, and the loop keeps 1.0 ns of
       placed slack.
     - placement timing report of the angle loop in ``runs/``
   * - DR-14
     - The SRAM read margin is 0.80 ns, not 0.99 ns.
     - minor
     - Read-data registers next to the pins, SRAM clock pins on the
       branches of their registers.
     - SRAM read paths in the timing reports in ``runs/``
   * - DR-15
     - The first row of the south gap holds only two flops, so the ring
       port registers need the gap's lowest ten rows.
     - minor
     - Port registers within 40 um of their pins, in the lowest rows of the
       gap.
     - floorplan check script
   * - DR-16
     - The SRAMs' fast view is at -55 C, not -40 C.
     - minor
     - The flow pairs fast_1p32V_m55C with the cells' fast_1p32V_m40C.
     - flow settings; fast-corner timing runs
   * - R2-1
     - The derotator runs on across groups while TS 36.211 restarts the tone
       phase in each group, so every hop product carries +135 degrees and
       the 6-tone delay is off by 16 to 21 samples.
     - major
     - Every hop product is multiplied by (-1 - j), whose gain of sqrt(2)
       is in the scaling table.
     - ``test=workload`` and ``test=delay_sweep`` (signals with restarted
       group phases); model check ``group_phase``
   * - R2-2
     - A strong preamble leaks 128 samples of its next tone into window 2 of
       another preamble of its band, which then passes the threshold.
     - major
     - A preamble whose best window differs from its band's strongest is
       reported only if its metric is within 2^L of the strongest. The
       echo also crosses a band edge from a tone next to it, so the final
       revision applies the rule against the bands beside the preamble's
       own as well. The base revision reports such echoes.
     - ``test=leakage``; model checks ``leakage`` and ``final: echoes
       across band edges``; cases ``final_band_edge_r1_0`` to ``_2``
   * - R2-3
     - With rpt_ready registered at the pin, a word is sent twice or a
       receiver that waits for valid hangs the link.
     - major
     - rpt_ready enables the output registers directly and has 3.88 ns for
       it.
     - ``test=backpressure``, ``test=delay_sweep`` (late ready) and
       ``test=noise_only`` (random ready); report_fifo unit test
   * - R2-4
     - Half the sum of the 1-tone phases is ambiguous by 180 degrees, so the
       final revision can correct the wrong way at large delays and offsets.
     - major
     - The offset is resolved together with the delay candidate, as the
       final revision's section of the specification states. Built in the
       final revision only.
     - model checks ``offset_resolution`` and ``final_matrix`` of the final
       revision, which fail with ``--inject half_sum``
   * - R2-5
     - The registered ready fell one cycle late, so the fifth sample of a
       burst of one stream was lost.
     - major
     - A sample in the pin register or the derotator counts as occupying an
       entry of its stream.
     - ``test=burst``; sample_input assertion
   * - R2-6
     - The 40 ms gap after 64 repetitions was missing, so half of a
       128-repetition preamble was lost.
     - major
     - Group 256 and later start 600 quarters later, and the gap's samples
       are discarded.
     - model check ``gap_r128``; bank unit test at R = 128
   * - F-1
     - The CORDIC only vectors. Loading z with the offset and turning while
       z < 0 turns by +phi instead of -phi, which doubles the error (R = 1,
       +100 Hz, delay 60 samples: TA 23.9 units off instead of 12). The 16
       table angles reach only 99.87 degrees, so offsets above 198 Hz are
       only partly removed (+300 Hz leaves 12.2 units), and the vectoring's
       x < 0 half-turn adds half a turn to about half the sums (43 units).
     - major
     - Rotation mode in full. z is loaded with the negated offset. An angle
       in the left half-plane negates x and y and loads the angle plus half a
       turn, so that z stays within a quarter turn, and the x < 0 half-turn
       is not used. The loaded angle is formed in the offset's own register
       stage.
     - model checks ``final_rotation``, ``offset_limit``, ``offset_sweep``
       and ``final_matrix``, which fail with each of
       ``--inject rotation_sense``, ``rotation_range`` and ``half_turn``
   * - F-2
     - The offset field phi[15:10] truncates. +100 Hz reads 8, -100 Hz reads
       -9, 0 Hz toggles between 0 and -1, and +400 Hz reads -29.
     - minor
     - The field is ((phi + 512) mod 65536)[15:10], signed, in units of
       11.16 Hz and unambiguous within +-357 Hz (modulo 714.3 Hz).
     - model checks ``final_field`` and ``final_matrix`` (every field of the
       matrix of offsets up to +-400 Hz), which fail with
       ``--inject field_floor``
   * - F-3
     - The specification let U6 + conj(D6) cancel the offset whenever both
       hop directions occur. That holds only for equal numbers of up and
       down 6-tone hops and below 178.6 Hz. At R = 2 with one of each,
       200 Hz reverses the sign of C6 and puts the TA 43 units off. At R = 4
       with three up and one down, 100 Hz moves it by 7.4 units.
     - major
     - The specification states the base revision's offset range. Equal
       hop counts are exact below 178.6 Hz, and any other mix, R = 1
       included, stays within 7 units up to about 58 Hz. The model checks
       keep both cases as limits of the base revision, which the final
       revision's offset correction removes.
     - model checks ``offset_equal_hops`` and ``offset_unequal_hops``, and
       ``final_base_limits`` of the final revision with the correction
       enabled and disabled (``python3 -m model.tests F-3`` in
       ``build/nprach_final/src``). ``final_matrix`` covers unequal hop
       counts at R = 1, 2 and 4 from 0 to +-400 Hz, with the correction
       enabled, disabled and at OFFSET_LIMIT 0.
   * - F-4
     - The rotation carries the CORDIC gain of 1.6468. U6 = (6,000,000, 0)
       turns into 9,880,561, which wraps in 24 bits and puts the TA 43 units
       off, as does any U6 of magnitude above 5.09 M.
     - minor
     - The turned U6 and D6 take 26 bits and C6 27 bits, which the 28-bit
       x of the CORDIC holds. None of them can overflow.
     - model check ``final_width``, which fails with
       ``--inject rotated_width``; case final_full_scale at the ports in
       ``make matrix``, whose words change with 24- or 25-bit turned sums
   * - F-5
     - The held configuration word carries the four base registers only. A
       write clearing the enable during the estimation corrects preambles 0
       to 19 and not the rest, and a limit changing from 0x1F to 0x20
       sampled across the crossing can read 0x3F or 0x00.
     - minor
     - OFFSET_ENABLE and OFFSET_LIMIT join the held configuration word and
       start the handshake when written, and an occasion uses the copy taken
       at its strobe. The table of requests that meet in the NPRACH
       detector interface gains the case.
     - ``test=offset_writes`` of the final revision, which fails on a copy
       of the RTL whose estimator takes the enable and limit from the
       configuration copy instead of the occasion's

Spare cells
-----------

The job of adding spare cells to the final revision (release 1.3) was read
for failure cases before it was built, against the flow library, the final
revision's scripts and checks and the sign-off command's notes on ECOs and
``[frozen]``; that gave the cases S-1 to S-5. The plan and the metal-only
change are described in ``doc/flow.rst`` (Spare cells, Metal-only change).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - A spare flop with its clock pin on a tie cell is an unclocked
       register: ``check_setup`` warns, which stops placement (FLW 2), and
       sign-off's ``constrained`` item fails on the same warning.
     - major
     - The spare flops are clocked from ``clk`` as free sinks of the tree,
       not ``dont_touch``, so the tree builder takes them into the ungated
       branch of their place. Their cost is stated in the record.
     - placement's ``check_setup`` (``reports/3_place_check_setup.txt``)
       and an early sign-off run on the placed database (``constrained``
       19 of 19 items) before the choice; sign-off's ``constrained`` item
       in the release 1.3 run; the floorplan check's item that every spare
       flop is clocked from ``clk``
   * - S-2
     - ``scan_flops`` takes every instance of a scan master, and
       ``clock_source`` returns nothing at a tie, so a spare scan flop created
       before stitching stops ``scan_stitch`` with FLW 21.
     - major
     - The spares are created after stitching (``run_hook spares`` follows
       ``scan_stitch``). The spare flops sit on no chain, with their scan
       enable on a tie-low cell; a change that uses one joins it to the
       nearest chain in metal.
     - the placement stage of the release 1.3 run; the scan check, which
       traces all 8 chains, leaves the 170 spare flops out by name and
       fails if one has its scan enable anywhere but on a tie-low cell; the
       floorplan check's chain items
   * - S-3
     - The global-route tie split moves every load past 8 of a tie net onto
       new tie cells, which fails on a ``dont_touch`` spare's input
       (ODB-0370), and ``global_connect`` skips a ``dont_touch`` cell
       (ODB-0383), leaving it without supply, so ``check_supplies`` stops.
     - major
     - Each group has its own tie cells with at most 8 loads, never joined
       to a synthesis tie net, so the split leaves them alone. ``dont_touch``
       is set only after ``global_connect``, and the step stops (FLW 91) on
       any supply pin left unconnected.
     - the global route stage and ``check_supplies`` in every later stage
       of the release 1.3 run; the floorplan check's items on tied inputs
       (at most 8 loads a tie cell, each of its own group) and on
       ``dont_touch``; ``tests/cases/spares_bad/run.sh``
   * - S-4
     - ``base_layers`` holds every cell in its place, fill too, while the
       final revision's ECO round removes and refills the fill, replaces
       decaps where a marker appears and repairs antennas with diodes, so a
       metal-only change made with it fails ``frozen``.
     - minor
     - The written procedure keeps fill and decaps as they are, repairs
       antennas with jumpers only, clears ``dont_touch`` only on the spares
       that it uses and leaves an emptied tie cell in place; it does not use
       the ECO round.
     - ``doc/flow.rst``, Metal-only change; sign-off's ``frozen`` item
       (``base_layers``, 0 changes) and the goals on ``cells_added``,
       ``cells_removed``, ``cells_resized`` and ``cells_moved`` of the
       metal-only change in the release 1.4 run, and the mask comparison
       against the final revision's GDS
   * - S-5
     - ``--release`` judges ``record``, which holds the run's figures
       within 2% of ``runs/signoff.csv``; spares of about 2% of the cell
       area move ``cell_area_um2`` by about that much.
     - minor
     - The final revision's rows of ``runs/signoff.csv`` are renewed with
       ``--record`` from the release 1.3 run, the base's rows are left as
       they are, and the record says so.
     - the ``record`` item of ``signoff run --release`` on both levels at
       the release commit

Metal-only change 1
-------------------

The job of making the final revision's first functional change in the
metal and via layers alone, on its spare cells and released routed
database (release 1.4, level ``nprach_final_eco1``), was read against the
requirements, the specification, the testbench, the case matrix, the
sign-off configuration and the flow notes, and the sign-off command's notes
on ECOs, ``[frozen]``, the bench and the lock. No flow was run for the
review. That gave the cases E-1 to E-5. The change is specified in
``doc/plan.rst`` (Metal-only change 1) and made as written in
``doc/flow.rst`` (Metal-only change).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - An ID value written beside "a value of its own" reads as the final
       revision's 0x4E500002, so the ID would not change, the bench would
       have no ID to test, and equivalence would pass with nothing edited.
     - minor
     - The new level reads 0x4E500003 and the final revision 0x4E500002.
     - the new level's bench (the ID read of the ring run expects
       0x4E500003) and its four-state check; ``equiv`` finds
       ``reg_write_data[8]`` different on the unchanged database (map step
       in ``runs/eco1_run.rst``) and proves it on the changed layout
   * - E-2
     - In all 22 final-revision cases the words at OFFSET_LIMIT 0 equal
       those with the correction disabled, so a words-only test passes on
       the final revision's RTL, and a mutant that drops the new term
       survives.
     - major
     - Every limit-0 run must give the disabled run's words and report
       cycles. The model searches for preambles whose timing advance at
       limit 0 differs between the final revision and the base, and a found
       one becomes a case. The checks are shown failing on the final
       revision's RTL.
     - the new level's case matrix
       (``build/nprach_final_eco1/src/tests/matrix/run.sh``, in
       ``make signoff`` and CI), the limit-0 occasions of its
       ``offset_writes`` run, and their failing runs on the final revision's
       RTL in ``doc/verification.rst``; the model search in
       ``doc/model.rst``; sign-off's ``mutants`` on the new level
   * - E-3
     - The final revision's bench has twelve runs, the most that sign-off
       takes, and the locked ``[power]`` table selects
       ``test=workload,revision=final``, so a new run fails ``design`` and
       a new plusarg for the new ID leaves power without a run.
     - major
     - The new level's bench keeps the twelve runs and their plusargs, its
       patch changes the expected ID of revision final in the new level's
       copy, and the limit-0 occasions go into existing runs and the matrix.
     - sign-off's ``design``, ``bench`` and ``power`` items on the new
       level in the release 1.4 run
   * - E-4
     - Incremental global route, ``dbWire_destroy`` and detailed route also
       move neighbouring wires and the clock trunks, whatever their wire
       type or ``dont_touch``. Moved trunks shift the clock arrivals against
       a hold margin of +0.033 ns and a ``clk`` port skew of 0.416 of
       0.5 ns, and every metal mask changes.
     - major
     - Every other net is held as a special net in a router session of its
       own, the changed nets are routed there and spliced into the edited
       database, and the stage fails if any other net, clock nets included,
       differs from the start. The released neighbours are listed.
     - ``flow/nprach_final_eco1/compare_nets.py`` in the change's stage
       (``reports/6_3_nets.txt``: 0 of 3,441 clock nets differ), sign-off's
       ``frozen`` and the mask comparison in the release 1.4 run
   * - E-5
     - CI runs ``signoff run --early`` on every level, on its placed
       database or else its synthesized netlist, and the new level is not
       placed in CI; the mask comparison's bad-input case needs two GDS
       files that CI does not build. CI already takes about 20 minutes.
     - minor
     - CI runs the new level's early check on its synthesized netlist, the
       bad-input case writes its own small GDS, and the levels' steps run
       side by side.
     - ``.ci/run`` and its stated duration in the README

Compact derivative
------------------

The job of implementing the change's design again in a smaller die (release
1.5, level ``nprach_compact``) was read against the requirements, the
release 1.3 layout of the final revision, the floorplan, pin, spare and
power-source scripts and the floorplan check. That gave the cases C-1 to
C-5. The level is described in ``doc/flow.rst`` (Compact derivative).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - At a fixed area the aspect ratio sets the corridor and the height
       the two channels share. At 1.6 the channels share about 714 um, so
       the shared ``channel_a_height`` of 370 um leaves channel B at about
       341 um and the floorplan script stops. A channel's height is lost
       along the whole core width, its dense east end included.
     - major
     - The aspect (1.700) and the split (channel A 332.11 um, channel B
       336.80 um) are chosen from the release 1.3 density and wire-use
       figures by region and set in the level's own setup. The channel
       check compares the channels as the rows give them, which leaves the
       base's floorplan as it was.
     - ``doc/flow.rst`` (Compact derivative, Outline) with
       ``scripts/region_density.py``; the level's floorplan log; the base
       revision's floorplan rebuilt in ``make signoff``
   * - C-2
     - The final revision's setup, floorplan and pin scripts read die,
       core, macros and pins from the base's placed database, so another
       die stops the floorplan and the east pins land outside it. The
       base's pin script orders each edge by register position, so buses
       would follow the new placement.
     - major
     - The level runs the base's floorplan script with its own outline,
       and its pin script places the final revision's pins in their order
       (``pin_order.tcl``, written by ``scripts/write_pin_order.tcl``) on
       the new edge segments, then slides the port registers to them.
     - ``scripts/compare_derivative/run.sh`` in ``make signoff`` and CI,
       with its bad case ``tests/cases/derivative_bad/run.sh``; sign-off's
       ``frozen`` check (ports and pin order)
   * - C-3
     - The floorplan check held every level but the final revision to 51%
       and had no lower bound, so the level at 55% would fail on its final
       layout and 53% would pass.
     - major
     - Each level's range is in its own setup. The check holds the upper
       bound at every stage and the lower bound on the routed layout.
     - the floorplan check on every level in ``make signoff``
   * - C-4
     - The IR feed points are generated from the base outline, and 81 of
       the 1,104 fall on no strap of the new die.
     - major
     - ``scripts/power_sources.py`` takes the setup and the output file.
       The level has its own ``signoff/power_sources_compact.toml``
       (1,020 points), and the released file is unchanged.
     - sign-off's ``ir`` on the level; the released file rewritten
       byte-equal by the script without arguments
   * - C-5
     - The rule against clock wires over spare pins fails on the spare
       flops' own clock pins, and with one spare flop above and one below
       the gates, the net that clocks both crosses them on Metal2.
     - major
     - The rule leaves out a spare flop's ``CLK``. Both flops go in the
       lowest row of a group, the level's last global route puts the
       clock nets on Metal3 to Metal5, and the fix stage reroutes the clock
       nets that still run over a spare pin with Metal2 blocked there.
     - ``scripts/clock_spares.py`` in the fix stage and in the floorplan
       check on the level's routed DEF, and its bad case
       ``tests/cases/clock_spares_bad/run.sh`` in CI
