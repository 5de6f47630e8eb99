Verification
============

The top-level testbench (``tb/nprach_tb.sv``) drives the block only through
its ports and judges it only by what the interface document
(``doc/interface.rst``) promises there. Each run takes one case from
``tests/cases/``, written by the reference model, configures the block over
the register ring, sends the case's samples on the sample link and compares
every report word with the expected list, exactly and in order. Around that
occasion each run adds the checks of its own subject: strobes, back-pressure,
bursts, resets or the ring. A short four-state simulation under Icarus
(``tests/xcheck/``) checks that no output is unknown after reset.

Running the bench
-----------------

The bench runs under the installed sign-off command, which builds it with
Verilator and runs every plusargs line of ``designs/nprach.json``:

.. code-block:: sh

   signoff run signoff/nprach.toml --only design,bench

A run passes when its last line is ``BENCH PASS``. Every failed check prints
a line starting with ``BENCH FAIL:`` with the time, the expected and the
observed value, and the run continues so that you see all of them. Progress
lines give the share of samples sent, each report as it arrives and each
step of the test. A watchdog ends a run that outlives its case.

The plusargs select the test and its traffic:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Values
     - Effect
   * - ``+test=``
     - ``workload``, ``delay_sweep``, ``burst``, ``resets``,
       ``backpressure``, ``ring``, ``offset_writes``, ``matrix``, or a case
       name
     - the test, or a case that runs alone
   * - ``+case=``
     - a folder of ``tests/cases/``
     - the case, by default the test's name
   * - ``+ready=``
     - ``high``, ``late``, ``random``, ``low``
     - the report receiver. ``late`` raises rpt_ready one cycle after it
       sees rpt_valid and drops it after each transfer.
   * - ``+send=``
     - ``full``, ``gaps``, ``burst``
     - a sample offered every cycle, 70% of cycles, or the first quarter of
       the case resent in bursts of 3 to 8 samples of one stream
   * - ``+seed=``
     - integer
     - seed of ``$urandom`` and of the ring clock's phase
   * - ``+cases=``
     - a folder
     - where the cases are, ``tests/cases`` by default
   * - ``+revision=``
     - ``base``, ``final``
     - the revision that the block is, ``base`` by default (see Final
       revision)
   * - ``+next=``
     - a folder of ``tests/cases/``
     - the case of the second occasion of ``offset_writes``
   * - ``+variant=``
     - ``enabled``, ``disabled``, ``limit0``
     - the setting of ``matrix``: the case's ``config.hex``, or it with
       OFFSET_ENABLE 0 or with OFFSET_LIMIT 0 (see Case matrix at the ports)

Runs
----

Every case is strobed at edge e and sends its first sample at edge e + 1,
at one sample per cycle unless the run says otherwise. Before each strobe
the configuration is written twice in quick succession, a different value
first, and read back.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Run
     - Checks
     - Covers
   * - ``+test=workload``
     - Reports exact with rpt_ready high. Prints ``FIGURE sustained_msps``,
       the occasion's samples per microsecond from the first to the last
       accepted one while a sample is offered every cycle, which must be at
       least 7.68. It is also the power workload (``FIGURE
       workload_start_ns`` and ``workload_end_ns`` bound the window).
     - sustained rate, DR-01, DR-03, DR-07
   * - ``+test=delay_sweep +ready=late``
     - Reports exact with the late receiver. A strobe in the first cycle of
       smp_ready after reset, before the first configuration copy, counts as
       unconfigured. A junk sample of stream 0 at the strobe edge is
       discarded, a second strobe in the next cycle, one during correlation
       and one after the first report count as busy. Configuration writes
       during correlation leave the occasion unchanged. After the occasion
       the link keeps accepting samples. STATUS is read in each state,
       IGNORED_STROBES and OCCASIONS are checked and cleared by a write.
     - DR-02, DR-06, DR-09 (strobe without copy), strobe outcomes, late
       report receiver
   * - ``+test=noise_only +ready=random``
     - No report, OCCASIONS 1, no dropped report.
     - threshold on noise
   * - ``+test=burst +case=full_scale +ready=random``
     - Reports exact after the first quarter of the case is resent in bursts
       of one stream, each stream in its own order.
     - DR-11, DR-05 at R = 1
   * - ``+test=leakage +send=gaps +ready=late``
     - Reports exact with gaps in smp_valid.
     - leakage rule
   * - ``+test=repetitions``
     - Reports exact at R = 2.
     - DR-04, hopping across repetitions
   * - ``+test=ring``
     - Reads all 256 addresses back to back after reset, writes ones to
       all of them and reads the implemented bits, the counters cleared and
       the read-only registers unchanged. Hop counts above zero are
       decremented and not executed, done packets are not executed,
       abandoned packets of 1 to 6 bytes are not executed, gaps in valid and
       bytes after byte 6 are handled, and two quick writes leave the last
       value. A ring reset then hits a write whose first four bytes fall in
       the reset. Its last three bytes and twelve more without a start byte
       arrive after the release and must not leave the node, the write is
       not executed, and a read that follows is executed.
     - register ring, ring reset
   * - ``+test=resets +case=offsets`` from a random start
     - Both resets at their minimum length from random register contents.
       A core reset alone at its minimum length 5 ns after an edge that
       transfers a sample, mid-occasion with the ring busy, then a transfer
       in the first cycle of smp_ready. A ring reset alone in mid-packet,
       after which a packet started in reset is dropped. Both resets
       together, with a read whose start byte arrives exactly 4 ring_clk
       cycles after the ring reset ends. Each kind of reset in each of the
       ring_clk cycles 0 to 11 after a CELL_ID write: the copy is valid
       again, CELL_ID keeps or loses the write, and a strobe in the first
       cycle of smp_ready after a core reset counts as unconfigured. Then
       the case's configuration transfer is cut by a core reset, and the
       occasion runs with a ring reset, configuration writes and a busy
       strobe during correlation. Its reports must be exact. This occasion
       sends the streams skewed against each other by up to 192 samples,
       each in its own order, with one set of offsets up to sample 3400 of
       each stream and the reverse order within each pair of streams after
       it, so that the windows of groups 1 and 2 complete in two orders
       other than the stream order. The testbench holds the RTL's
       concurrent assertions off from the start until both resets have
       been asserted and released once and eight clk edges have passed,
       and on for the rest of the run, every later reset included.
     - DR-04, DR-09, DR-10, reset outcomes and minimum lengths, order of
       the hop passes
   * - ``+test=backpressure +case=delay_sweep``
     - rpt_ready stays low through the estimation while the sample link is
       offered a sample every cycle and must not stall for more than 16
       cycles. Once DROPPED_REPORTS is above zero a random receiver drains
       the reports. The first 16 must be the first 16 expected and the next
       one must follow the dropped ones. A core reset then hits while a
       report waits on rpt_data with the ring busy, and no report may
       follow. DROPPED_REPORTS clears on a write.
     - DR-08, FIFO depth, reset of the report link

Checks in every run
~~~~~~~~~~~~~~~~~~~

These monitors run throughout and report the run, the time and both values:

- The ring monitor compares every byte that leaves the node with the byte
  captured two ring_clk edges before it, with the same valid and start, the
  hop count decremented above zero, done set by the executing node and read
  data replaced. It checks every read reply that a test expects.
- Once rpt_valid is high without a transfer, rpt_valid and rpt_data must
  hold until the transfer. In the base revision the reserved field of
  every report is zero.
- After the third clk edge of a core reset, smp_ready and rpt_valid must be
  low. After the third ring_clk edge of a ring reset, ring_out_valid must be
  low. smp_ready must be high 6 clk cycles after rst_n rises.
- ring_out_valid must stay low after a ring reset until a byte is sent.
  After a ring reset, no byte that arrives before the next start byte may
  leave the node.
- While a case is sent, the sample link must accept a sample at least every
  100 us. A lane takes a stream's samples at 56 cycles each, so a longer
  pause means that the block has stopped, and the run ends at once.

Bench conventions
~~~~~~~~~~~~~~~~~

Verilator runs a nonblocking assignment in initial-block code as a blocking
one. The bench therefore drives DUT inputs from clocked ``always`` blocks,
and its procedures change inputs only between clock edges. Note this before
you add a procedure that drives a port.

The report FIFO holds 16 reports, the one on rpt_data included. The
configuration copy is taken to have settled 16 ring_clk cycles after the
last write. A strobe in the first cycle of smp_ready after a core reset is
taken to arrive before the new copy, because the ring domain needs two
ring_clk edges to see the reset end and the bench releases rst_n just after
one. ``$readmemh`` only warns about a missing file, so the bench opens each
case file first and fails the run if it cannot.

Final revision
--------------

The final revision's RTL and testbench are the base files with the patches
in ``eco/`` applied to a copy in ``build/nprach_final/src``. You build the
copy and run its bench with:

.. code-block:: sh

   make final-rtl
   signoff run signoff/nprach_final.toml --only design,bench

With ``+revision=final`` the testbench expects ID 0x4E500002 and leaves bits
5:0 of each report to the comparison of whole words, because they carry the
offset. A base case, whose ``config.hex`` has four lines, is compared with
its ``expected_final.hex``, the model's words at the reset values of
OFFSET_ENABLE and OFFSET_LIMIT. These equal the words of ``expected.hex`` but
for bits 5:0 and for the echoes across band edges that the final revision's
leakage rule removes (three intermodulation products of full_scale), so
every such run also shows that the timing advance at reset is the base
revision's, bit for bit. A case of the final revision has six
lines. Its offset registers are written and read back with the other four,
and its reports are compared with ``expected.hex``. In the base revision
such a case fails at once.

The nine runs above are repeated with ``+revision=final`` and check the same
things. In addition, ``test=ring`` reads OFFSET_ENABLE and OFFSET_LIMIT at 0
and 0x20 after reset and at 1 and 0x3F after the write of ones. It then
writes 0xFFFFFFEA and 0x55555555 to OFFSET_LIMIT, which must read 0x2A and
0x15, writes 0xFFFFFFFE to OFFSET_ENABLE, which must read 0, and leaves
OFFSET_ENABLE at 1 and OFFSET_LIMIT at 0 for the ring reset, after which
both must read their reset values again. ``test=resets`` reads both reset
values after the power-on reset. Three runs are added to the nine:

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Run
     - Checks
     - Covers
   * - the nine runs above, each with ``+revision=final``
     - As in the base revision, with the words of ``expected_final.hex``.
       The offsets case carries fields of -18 to +18. Its preamble 30, at
       -200 Hz and reported 116 samples late, reads 15, about half a turn
       from -18.
     - F-2, R2-4, the base TA at reset, register map
   * - ``+test=final_offsets_r2 +ready=late``
     - Reports exact at R = 2 with the correction on, eight UEs at -8 dB
       with offsets from -300 to +300 Hz.
     - F-1, F-2, F-3 (equal hop counts above 178.6 Hz), R2-4
   * - ``+test=final_offsets_r4 +send=gaps +ready=random``
     - Reports exact at R = 4, the same UEs, with gaps in smp_valid.
     - F-1, F-2, F-3 (unequal hop counts), R2-4
   * - ``+test=offset_writes +case=final_limit +next=final_offsets_r1
       +ready=random``
     - Two occasions. The writes during the first must leave its reports
       those of final_limit, and the second must give the reports of
       final_offsets_r1 with the values written (see below).
     - F-5, OFFSET_LIMIT below the offset, F-1 and F-2 at R = 1

The run ``offset_writes`` configures final_limit (OFFSET_ENABLE 1,
OFFSET_LIMIT 0x10) and strobes. A third of the way into its samples it
writes CELL_ID, REPETITION, THRESHOLD and LEAKAGE of final_offsets_r1,
OFFSET_ENABLE 0 and OFFSET_LIMIT 0x1F, and STATUS must still show the
correlation. When the first report has arrived it writes OFFSET_LIMIT 0x20
and OFFSET_ENABLE 1, and the copy must settle before the second report
arrives. The three reports must be those of final_limit. The six registers
are then read back, and the next strobe must take them, so that the eight
reports are those of final_offsets_r1.

The model shows that the data can tell the configurations apart.
final_limit gives other words for reports 0 and 1 at every other
OFFSET_LIMIT with the correction on, and for all three reports with it off.
An estimator that read the registers while they change would therefore
send report 0 as with the correction off and report 1 as with the limit
0x20. final_offsets_r1 gives other words with the correction off or with
OFFSET_LIMIT below 0x1B. A copy of OFFSET_LIMIT torn between 0x1F and 0x20
is therefore seen when it reads below 0x1B, and a value from 0x1B to 0x3F is
not told apart from 0x20.

The model's fault injections show which review cases the expected words can
catch. Each row gives the number of words that change when the fault is
applied to the cases of the final revision's runs.

.. list-table::
   :header-rows: 1

   * - Review case
     - Injection
     - Words that change
   * - F-1
     - ``rotation_sense``
     - 8, 7, 8 and 3 of final_offsets_r1, r2, r4 and final_limit
   * - F-1
     - ``rotation_range``
     - 4, 2 and 4 of final_offsets_r1, r2 and r4
   * - F-1
     - ``half_turn``
     - 7, 7, 6 and 1 of final_offsets_r1, r2, r4 and final_limit
   * - F-2
     - ``field_floor``
     - 5 of workload, 7 of delay_sweep, 4 of full_scale, 1 each of leakage
       and repetitions, and 5, 5, 4 and 2 of final_offsets_r1, r2, r4 and
       final_limit
   * - R2-4
     - ``half_sum``
     - 1 of delay_sweep, 6 of full_scale, 2 of offsets, and 3, 1, 2 and 2
       of final_offsets_r1, r2, r4 and final_limit
   * - F-4
     - ``rotated_width``
     - none

The 21 matrix folders, ``final_matrix_r1_0`` to ``final_matrix_r4_6``,
cover offsets of 0 to +-400 Hz at delays of 0 to 196 samples and R = 1, 2
and 4, with the correction enabled and disabled and OFFSET_LIMIT at 0 and
0x3F (Reference model, section Matrix of offsets and delays). The bench
runs them in ``make matrix`` (see Case matrix at the ports), outside the
twelve runs of ``designs/nprach_final.json``, which are unchanged. In their
``expected.hex`` the faults above change 137 of the 162 words
(``rotation_sense``), 123 (``half_turn``), 86 (``field_floor``), 51
(``rotation_range``) and 46 (``half_sum``), and ``rotated_width`` changes
none. The words with the correction disabled and at OFFSET_LIMIT 0 are in
``expected_disabled.hex`` and ``expected_limit0.hex``, which only the runs of
``make matrix`` read.

Four-state reset check
----------------------

``tests/xcheck/run.sh`` simulates the RTL under Icarus with the kit's
behavioural models, read from ``$PDK_ROOT``. It applies and releases both
resets, configures the block, starts an occasion, streams samples with the
ring busy, and applies each reset alone in mid-traffic. From the release of
both resets on, smp_ready, rpt_valid, ring_out_valid and ring_out_start must
never be unknown, and rpt_data and ring_out_data must be known while their
valid is high. The script ends with ``N passed, N failed`` and a non-zero
exit on failure.

Icarus cannot parse property implication, so the script copies the RTL to
``build/tb/xcheck/rtl`` without its concurrent assertions. You can pass
replacement files, which take the place of the RTL files of the same name:

.. code-block:: sh

   tests/xcheck/run.sh my_copy/report_fifo.sv

A copy of ``report_fifo.sv`` whose entry count has no reset gives ``FAIL
control outputs known after both resets``, with rpt_valid unknown from
30 ns after the release, so the check sees a missing reset.

The final revision has its own script in the copy, which you run from the
repository root after ``make final-rtl``. It reads the RTL listed in
``designs/nprach_final.json``, expects ID 0x4E500002 and works in
``build/nprach_final/src/build/tb/xcheck``:

.. code-block:: sh

   build/nprach_final/src/tests/xcheck/run.sh

Case matrix at the ports
------------------------

``make matrix`` runs the final revision's bench on the RTL of
``make final-rtl`` through the 21 matrix folders and final_full_scale, the
F-4 case, each with the correction enabled, disabled and at OFFSET_LIMIT 0.
That is 66 runs and 164 preambles, so 492 report words are compared with the
model's, offset field and timing advance included. The target builds
``final-rtl`` first and then runs ``tests/matrix/run.sh``, which builds the
bench once with Verilator as the sign-off command builds it, with the kit's
SRAM and cell models from ``$PDK_ROOT`` as the unit benches take them, and
runs four simulations at a time. Each run is one call of the bench:

.. code-block:: sh

   build/matrix/obj/bench +test=matrix +case=final_matrix_r2_3 +variant=limit0 +revision=final

The test writes the case's six registers, with OFFSET_ENABLE 0 for
``+variant=disabled`` or OFFSET_LIMIT 0 for ``+variant=limit0``, reads them
back, and sends the samples at one per cycle with rpt_ready high. The
reports must equal ``expected.hex``, ``expected_disabled.hex`` or
``expected_limit0.hex`` exactly and in order, and OCCASIONS must read 1 with
no dropped report or ignored strobe. The checks of every run apply as well.

The script checks that every case file is there before it builds, and
prints a line for each run as it ends. A run passes only when the bench
exits within 600 s without ``BENCH FAIL`` or a Verilator error, ends with
``BENCH PASS`` and reports all the words of its file matched, which the
script counts itself. Its last line is the verdict, and a mismatch, a
missing file, a crash or a time-out gives a non-zero exit. The build and
the logs go to ``build/matrix`` (``MATRIX_DIR``). You can also name cases
and another case folder:

.. code-block:: sh

   tests/matrix/run.sh --cases build/matrix_bad/cases final_matrix_r2_3

``level-signoff`` of the final revision runs the script after the four-state
reset check, so ``make signoff`` runs it and fails on its failure. CI does
not run it.

In 137 of the 164 reports the words with the correction disabled differ
from those with it enabled, so a run that wrote the wrong setting fails.
The words at OFFSET_LIMIT 0 equal those with the correction disabled in
every folder, because the turn by a zero angle moves no timing advance by a
whole unit there, but the two runs take different paths through the
estimator.

final_full_scale reaches F-4 at the ports. Its turned 6-tone sums reach
18.7 M, which needs 26 bits, and its C6 reaches 36.1 M, which needs 27
bits. Its ``case.txt`` shows from the model that turned sums kept in 24 or
25 bits, or C6 in 25 or 26 bits, change both of its words (Reference model,
section Final revision).

.. list-table::
   :header-rows: 1

   * - Cases
     - R
     - Runs
     - Words compared
     - Time per run (s)
     - Result
   * - final_matrix_r1_0 to final_matrix_r1_6
     - 1
     - 21
     - 162
     - 3
     - pass
   * - final_matrix_r2_0 to final_matrix_r2_6
     - 2
     - 21
     - 162
     - 6
     - pass
   * - final_matrix_r4_0 to final_matrix_r4_6
     - 4
     - 21
     - 162
     - 11 to 12
     - pass
   * - final_full_scale
     - 2
     - 3
     - 6
     - 6
     - pass
   * - total
     -
     - 66
     - 492
     -
     - no mismatch

From a clean checkout ``make matrix`` took 2 min 43 s of wall time, of which
50 s build the bench, and 8 min 27 s of CPU time, while other jobs shared
the machine. It ends with:

.. code-block:: text

   matrix: PASS, 66 of 66 runs, 492 report words equal to the model's (163 s)

The target was seen to fail on a copy of final_matrix_r2_3 whose report 4 of
``expected_limit0.hex`` has the lowest TA bit flipped, which
``tests/cases/matrix_bad/alter_word.py`` wrote to ``build/matrix_bad``
before the delay check:

.. code-block:: text

   matrix: [3/3] FAIL final_matrix_r2_3 limit0: 1 failed checks
     [  9251.061 us] BENCH FAIL: final_matrix_r2_3 limit0: report 4 at 9141.610 us is 0x2a0863c9, expected 0x2a0823c9
   matrix: FAIL, 1 of 3 runs failed, logs in build/matrix_bad/run/logs (54 s)

The delay check changes words of final_matrix_r2_3, so the script now
alters final_matrix_r1_1, whose words it leaves as they are. This command
asserts that failure and runs in CI (about 1 minute):

.. code-block:: sh

   bash -c 'set -o pipefail; tests/cases/matrix_bad/alter_word.py &&
     ! MATRIX_DIR=build/matrix_bad/run tests/matrix/run.sh --cases build/matrix_bad/cases final_matrix_r1_1 |
       tee build/matrix_bad/verdict.log &&
     grep -q "^matrix: FAIL, 1 of 3 runs failed" build/matrix_bad/verdict.log'

The same copy without ``expected_disabled.hex`` ends with ``matrix: FAIL,
case files missing: 1`` before the build, and a copy of the script with a
run limit of 3 s ended every run with ``time-out after 3 s``.

Delay check cases and the locked words
--------------------------------------

The final revision's delay check (NPRACH detector specification, Final revision, Delay check)
changes 77 words of the earlier locked cases: 72 in the final matrices,
where the 24 UEs at +-400 Hz are no longer reported 128 samples off, two in
delay_sweep's, two in full_scale's and one in offsets' ``expected_final.hex``.
The locked copies now hold the new words, together with the new
``case.txt`` of the 19 matrix folders and of final_full_scale. Three checks
read them:

- ``make model-cases DESIGN=LEVEL`` has the level's model write every case
  into ``build/model_cases/LEVEL`` and runs
  ``tests/delay_check/compare.py``, which compares every word file with its
  copy in ``tests/cases`` word by word and every other file byte by byte,
  and fails on any difference and on a file or folder that ``tests/cases``
  lacks. With the locked copies of the delay check, the final revision's
  model and the metal-only change's write them exactly (768 words and 105
  other files for the final revision). A copy of the model's folders with
  one report word changed fails with ``1 changed``, which CI repeats.
- The level's matrix runner on the locked cases: the 66 runs of the final
  revision (72 with the metal-only change's limit-0 cases) must match them.
- ``final_window_check_r1`` and ``final_window_check_r2``, generated cases
  committed with their generator (``eco/model.patch``, ``model/cases.py``):
  cell 17, R = 1 and 2, eight UEs at 12 dB and +-330 Hz, most of them 2 to
  4.3 samples past the start of window 1, each run with the correction
  enabled, disabled and at OFFSET_LIMIT 0 by the same runner:

  .. code-block:: sh

     tests/matrix/run.sh final_window_check_r1 final_window_check_r2

  On the RTL before the delay check (commit 77c528c), 6 of 6 runs failed:
  at R = 1 on four words each (the UEs on preambles 0 and 7 and two other
  detections, preambles 37 and 20), at R = 2 on one (preamble 31). On the
  RTL with it, 6 of 6 passed with 63 words (``runs/delay_check.rst``).

Band edge cases
---------------

The final revision's leakage rule across band edges (NPRACH detector
specification, Final revision, Leakage rule) has three generated cases,
``final_band_edge_r1_0`` to ``final_band_edge_r1_2``, committed with their
generator like the delay check's. Each holds one UE per carrier on cell 201
at R = 1, 16 to 20 dB above the noise, on a preamble that visits a tone
next to a band edge while window 2 holds the end of one group and the start
of the next (69.75 to 83.25 samples). Together they cross each of the three
edges in both directions, and each word file holds exactly one word per UE.

.. code-block:: sh

   tests/matrix/run.sh final_band_edge_r1_0 final_band_edge_r1_1 final_band_edge_r1_2

On the RTL before the rule (commit 6be1b8a) all 9 runs failed with 2 or 3
extra words each, and on the RTL with it all 9 pass with 18 words
(``runs/band_edge.rst``).

The rule removes three reports of ``full_scale/expected_final.hex``
(intermodulation products of the clipped input); the locked copy holds the
six words that remain, and sign-off's bench run ``+test=burst
+case=full_scale`` of the three levels compares against them.

``level-signoff`` of the three levels that carry the delay check runs the
case matrix on the locked cases, then the comparison of the model's cases,
the two delay check cases and the three band edge cases. Sign-off's bench,
coverage and mutants read the same locked words.

Results
-------

Results on the RTL, with the bench built as the sign-off command builds it
(one thread, ``-O1``), each run alone. The CPU times vary by about 15%
with the load of the machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - CPU time (s)
   * - ``+test=workload``
     - pass, 10.003 Msps
     - 3.8
   * - ``+test=delay_sweep +ready=late``
     - pass, 22 reports
     - 5.0
   * - ``+test=noise_only +ready=random``
     - pass
     - 3.9
   * - ``+test=burst +case=full_scale``
     - pass, 9 reports
     - 5.4
   * - ``+test=leakage +send=gaps``
     - pass
     - 3.8
   * - ``+test=repetitions``
     - pass
     - 7.2
   * - ``+test=ring``
     - pass, 5785 ring bytes checked
     - 0.2
   * - ``+test=resets +case=offsets``
     - pass, assertions on after the first reset
     - 4.8
   * - ``+test=backpressure +case=delay_sweep``
     - pass, 1 report dropped
     - 5.1
   * - ``tests/xcheck/run.sh``
     - pass, 5 checks
     - 4.4

The resets run starts from random register contents, and the reset
synchronizer asserts the internal core reset only at the third clk edge, so
the RTL's assertions cannot hold before the first reset has acted (the one
of ``stream_bank.sv`` line 702 fails at 4 ns). The testbench therefore
switches them on only after both resets have been released once and eight
clk edges have passed (0.329 us), and the run then checks every concurrent
assertion of the RTL through the core reset in mid-occasion, the ring reset
in mid-packet, both resets at their minimum lengths, the resets in each
ring_clk cycle of a configuration handshake and the occasion that follows:
among them the lane's write-back within 7 cycles, no write to a full stream
buffer, the bound on claimed entries, no read of an address in the cycle
that writes it, the hop queue and hop pass handshakes and no push into a
full report FIFO. It passes on every level (sign-off command 1.6d, bench
group alone, on the sources of this commit).

The nine runs take about 39 s of CPU time together, within the 40 s aimed
at but with little to spare, and the sign-off command, which runs three at
a time, counted 38 to 44 s over four runs. Each R = 1 occasion takes about 530,000 clk
cycles and 4 s. The skewed streams of the resets run add 232 us of
simulated time, about 0.2 s.

Final revision
~~~~~~~~~~~~~~

Every run of the final revision passes on the RTL of ``make final-rtl``.
The CPU times are those of one sign-off run with four jobs. The base
revision's nine runs, run after it with the same testbench, also passed.

.. list-table::
   :header-rows: 1

   * - Run (each with ``+revision=final``)
     - Result
     - CPU time (s)
   * - ``+test=workload``
     - pass, 10.003 Msps
     - 3.1
   * - ``+test=delay_sweep +ready=late``
     - pass, 22 reports
     - 3.1
   * - ``+test=noise_only +ready=random``
     - pass
     - 3.1
   * - ``+test=burst +case=full_scale``
     - pass, 9 reports
     - 4.1
   * - ``+test=leakage +send=gaps``
     - pass
     - 3.1
   * - ``+test=repetitions``
     - pass
     - 5.8
   * - ``+test=ring``
     - pass, 5869 ring bytes checked
     - 0.1
   * - ``+test=resets +case=offsets``
     - pass, assertions on after the first reset
     - 3.6
   * - ``+test=backpressure +case=delay_sweep``
     - pass, 1 report dropped
     - 3.1
   * - ``+test=final_offsets_r2 +ready=late``
     - pass, 8 reports
     - 5.8
   * - ``+test=final_offsets_r4 +send=gaps``
     - pass, 8 reports
     - 11.4
   * - ``+test=offset_writes``
     - pass, 3 and 8 reports
     - 6.2

The twelve runs took 52 s of CPU time together, and 62 s in a second
sign-off run on a busier machine, in which the base revision's nine took
34 s against 29 s. That is more than the 40 s that the sign-off command aims
at for its gate-level and mutant runs, and it notes this. The R = 4
occasion alone takes 11 to 13 s. With four jobs the design and bench checks
took 40 to 45 s, the build included. The sign-off command allows twelve
runs, so ``final_offsets_r1`` and ``final_limit`` have no run of their own
and are checked in ``offset_writes``.

Each new check was seen to fail on a faulty input outside the repository:

- The base RTL with ``+revision=final``. ``test=ring`` gives ``ring read of
  0x00 returned 0x4e500001, expected 0x4e500002`` and reads OFFSET_LIMIT as
  0 instead of 0x20, and ``test=offsets`` gives ``report 0 at 4599.914 us
  is 0x180b5e00, expected 0x180b5e11``.
- A copy of ``ring_regs.sv`` with OFFSET_LIMIT reset to 0x1F and bit 1 of
  OFFSET_ENABLE reading bit 0. ``test=ring`` gives ``ring read of 0x0a
  returned 0x0000001f, expected 0x00000020``, the same after the ring reset,
  and ``OFFSET_ENABLE write: register 0x09 reads 0x00000003, expected
  0x00000001``.
- A copy of ``nprach.sv`` whose estimator takes the enable and limit from
  the configuration copy instead of the occasion's. ``offset_writes`` gives
  ``report 0 at 4611.148 us is 0x281b6297, expected 0x2815e297`` and
  ``report 1 at 4668.469 us is 0x883be2ea, expected 0x8839e2ea``. These are
  the model's words for the correction off and for OFFSET_LIMIT 0x20, and
  the second occasion still matches.
- Copies of case folders. A changed word of workload's
  ``expected_final.hex`` gives ``report 2 at 4655.418 us is 0x74315e85,
  expected 0x74209c4a``, a missing one of noise_only gives ``cannot read
  .../noise_only/expected_final.hex``, and final_limit with OFFSET_LIMIT
  0x20 in ``config.hex`` puts its reports 0 and 1 off.
- A final case in the base revision gives ``case final_limit sets
  OFFSET_ENABLE and OFFSET_LIMIT of the final revision``.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic. It was run with six jobs in about 7 minutes:

.. code-block:: sh

   signoff run signoff/nprach.toml --only design,bench,mutants -j 6

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught before
     - Caught now
     - Bar
   * - all modules
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%)
     - 85%
   * - control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)
     - 70%

Two survivors of the earlier bench are now caught:

- ``hop_correlator.sv`` line 105, the comparison of streams 2 and 3 stuck
  at 1 in the choice of the pair's key. The pair then shows stream 3's
  key for stream 2, or no request at all while only stream 2 has one.
  With the streams in file order their windows complete together, and
  the mutant only delays stream 2. With stream 3 ahead in the resets run,
  stream 2 waits for a hop pass that never comes, its fold stops, and the
  sample link accepts nothing after 23,828 samples, so the run fails
  100 us later.
- ``ring_node.sv`` line 49, ``synced`` stuck at 1, which forwards bytes
  without a start byte after a ring reset. The ring run fails with
  ``ring byte 0x71 without a start byte after the ring reset was
  forwarded``, and the resets run fails the same way.

Three survivors remain. None of them changes a port in a way that the
interface forbids:

- ``sample_input.sv`` line 314, ``product_tag`` without its reset.
  ``product_tag`` is read only in ``product_valid && product_tag == s``,
  and both registers load from the twiddle stage at every clk edge out of
  reset. ``product_valid`` is cleared by the reset, so in every cycle in
  which it is high, ``product_tag`` was loaded at the same edge, and its
  reset value is never used.
- ``config_sync.sv`` line 121, ``capture`` without ``!acknowledge``. The
  core half then copies ``held_config`` in every cycle of the synchronized
  request instead of its first. ``held_config`` changes only when a
  transfer starts, and a transfer can start only at a ring_clk edge after
  the one at which the request fell (after a ring reset, two edges after
  its end), at least 40 ns later. The synchronized request follows the
  request down within two clk periods (16.7 ns), so the extra copies
  rewrite the value that the copy holds already. ``cfg_valid`` is set in
  those cycles as well, because each clearing of it also clears
  ``acknowledge``. A
  differential simulation of the unit against its mutant, with 3,000
  resets of either or both domains at random phases, found no difference
  in the copy, its valid bit or the ring-side outputs.
- ``config_sync.sv`` line 90, ``ring_cfg_written`` inverted in
  ``send_pending``. The handshake then runs continuously, one transfer
  every 6 ring_clk cycles, and a write reaches the core copy with the next
  transfer. In a simulation of the unit alone, with 600 writes 7 to 19
  ring_clk cycles apart, a written value reached the copy 60 to 280 ns
  after the register changed, against 100 to 120 ns without the mutant.
  The copy never holds a value that was not written, and its valid bit is
  unchanged. The interface bounds the copy at 9 ring_clk cycles (360 ns)
  after byte 6 of the write, two cycles before the register changes, so
  the mutant's latest copy, 360 ns after byte 6, is just within the bound
  and no check drawn from the interface can tell the two apart.

Metal-only change 1
-------------------

Metal-only change 1 (level nprach_final_eco1) is checked with a copy of the
final revision's bench and scripts, which ``make eco1-rtl`` patches with
``eco/nprach_final_eco1/tb.patch`` in ``build/nprach_final_eco1/src``. The
twelve runs of ``designs/nprach_final_eco1.json`` and their plusargs are
those of the final revision, because twelve is the most that sign-off takes
and the power measurement selects the workload run by its plusargs. The
copy changes the bench in three places:

- With ``+revision=final`` the ID register must read 0x4E500003.
- Each report is printed with the clk cycle in which it transfers, counted
  from the last strobe.
- ``offset_writes`` runs two more occasions of eco1_limit0 with rpt_ready
  held high, first with OFFSET_ENABLE 0 and then with OFFSET_ENABLE 1 and
  OFFSET_LIMIT 0. Halfway through the samples of the second it writes
  OFFSET_LIMIT 0x3F. The first must give ``expected_disabled.hex`` and the
  second ``expected_limit0.hex``, and each report of the second must leave
  in the same cycle after the strobe as the same report of the first.
  OFFSET_LIMIT must then read 0x3F and OCCASIONS 4.

eco1_limit0 is the search occasion of the model in which the final
revision's TA at OFFSET_LIMIT 0 differs from the base's for two preambles
(Reference model, section Metal-only change 1), so its words alone tell
the two layouts apart. In every other case only the report cycles do,
because the final revision spends two more CORDIC passes, 38 cycles, on
each preamble at OFFSET_LIMIT 0.

The copy also sets the expected ID of the four-state check to 0x4E500003
and reads the RTL list of ``designs/nprach_final_eco1.json``. In the unit
bench ``config_sync_final_tb.sv`` the occasion copy of a written word has
its enable cleared when the limit is 0, and every fourth occasion of the
strobe test is started at OFFSET_ENABLE 1 and OFFSET_LIMIT 0.
``ring_final_tb.sv`` expects the new ID.

Running the checks
~~~~~~~~~~~~~~~~~~

Run every command from the repository root after ``make eco1-rtl``:

.. code-block:: sh

   signoff run signoff/nprach_final_eco1.toml --only lock,design,bench,coverage,mutants -j 4 \
       --out build/signoff/eco1_bench
   build/nprach_final_eco1/src/tests/matrix/run.sh
   build/nprach_final_eco1/src/tests/xcheck/run.sh
   RTL_DIR=rtl build/nprach_final_eco1/src/tests/unit/run.sh config_sync_final ring_final
   cd build/nprach_final_eco1/src && python3 -m model.tests

The matrix script is the final revision's with the case list and the
comparison extended. It runs the 21 matrix folders, final_full_scale,
eco1_limit0 and eco1_limit0_ambiguity, each enabled, disabled and at
OFFSET_LIMIT 0, and every run must give its word file as in ``make
matrix``. It then takes the index, word and cycle of every report from the
logs of the limit-0 run and the disabled run of each case, and the two
lists must be equal. ``MATRIX_JOBS`` sets the number of simulations at a
time (4 by default), and ``--design`` takes the RTL from another design
file with the same bench, which is how the runs on the final revision's RTL
below were made.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - sign-off lock, design, bench, coverage and mutants
       (``build/signoff/eco1_bench``)
     - SIGNOFF PARTIAL with all five passed. Twelve runs pass, 99.8% of
       lines and 99.1% of branches, 28 of 30 mutants and 19 of 20 in
       control logic caught.
     - 10 min 34 s with 4 jobs. Bench 116 s, coverage 118 s, mutants
       633 s
   * - matrix script (``build/matrix_eco1``)
     - pass, 72 of 72 runs, 609 words equal to the model's, 24 runs at
       OFFSET_LIMIT 0 equal to the disabled runs in word and cycle
     - 189 s with 4 jobs, 70 s of it for the build
   * - four-state check
     - pass, 5 checks, ID 0x4E500003
     - 4 s
   * - unit benches config_sync_final and ring_final
     - pass, 40 occasions of the strobe test, 10 of them at OFFSET_LIMIT 0
     - 17 s
   * - model checks
     - pass, 27 checks
     - about 3 min

The runs took 65 s of CPU time together, against 52 s in the final
revision, and ``offset_writes`` takes 18.4 s of it, because its two
occasions of eco1_limit0 are at R = 2. The sign-off command notes that more
than 40 s makes mutants slow. The same three mutants survive as in the
final revision (see Mutants), and the draw placed none on the changed
term.

Runs on the final revision's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same checks were run on the RTL of ``designs/nprach_final.json``, which
is the changed RTL without its two edits, and they fail. The matrix script
with ``--design designs/nprach_final.json`` (``build/eco1_tb/matrix_final_rtl``)
passes the word files of 68 of its 69 runs but fails the comparison in all
23 cases, because every report at OFFSET_LIMIT 0 leaves 38 cycles later per
preamble before it. It ends with:

.. code-block:: text

   FAIL final_matrix_r1_0 limit0: reports differ from the disabled run's
     report 0: 0x00002400 in cycle 549567 after the strobe, disabled 0x00002400 in cycle 549529
     report 1: 0x3800221b in cycle 553635 after the strobe, disabled 0x3800221b in cycle 553559
   matrix: [69/69] FAIL eco1_limit0 limit0: 2 failed checks
     [  9264.254 us] BENCH FAIL: eco1_limit0 limit0: report 9 at 8983.664 us is 0x9049df58, expected 0x90499f58
     [  9264.254 us] BENCH FAIL: eco1_limit0 limit0: report 15 at 9221.942 us is 0x9e135e70, expected 0x9e131e70
   matrix: FAIL, 1 of 69 runs failed, 23 runs at OFFSET_LIMIT 0 not equal to the disabled runs, logs in build/eco1_tb/matrix_final_rtl/logs (540 s)

Reports 9 and 15 of eco1_limit0 are preambles 36 and 39, whose TA reads
295 and 77 instead of the base's 294 and 76. eco1_limit0_ambiguity, run
alone in the same way (``build/eco1_tb/matrix_final_rtl_ambiguity``), gives
TA 202 instead of 117 for preamble 41 of carrier 1:

.. code-block:: text

   matrix: [3/3] FAIL eco1_limit0_ambiguity limit0: 1 failed checks
     [  9264.254 us] BENCH FAIL: eco1_limit0_ambiguity limit0: report 19 at 9231.176 us is 0xa6329ead, expected 0xa61d5ead
   FAIL eco1_limit0_ambiguity limit0: reports differ from the disabled run's
     report 0: 0x3c286269 in cycle 1069879 after the strobe, disabled 0x3c286269 in cycle 1069841

The bench built on the final revision's RTL fails the ID in the ring run
and both checks of the limit-0 occasion in ``offset_writes``, which reports
all 18 reports of its limit-0 occasion late:

.. code-block:: text

   [     1.592 us] BENCH FAIL: ring read of 0x00 returned 0x4e500002, expected 0x4e500003
   [ 28407.060 us] BENCH FAIL: eco1_limit0 at OFFSET_LIMIT 0: report 9 at 28126.471 us is 0x9049df58, expected 0x90499f58
   [ 28407.478 us] BENCH FAIL: report 0 at OFFSET_LIMIT 0 is 0x0c2622f1 in cycle 1066507 after the strobe, at OFFSET_ENABLE 0 0x0c2622f1 in cycle 1066469

The four-state check with the final revision's ``ring_regs.sv`` and
``sample_input.sv`` in place of the changed ones gives
``FAIL ring read of ID: read 4e500002, expected 4e500003`` and ends with
``4 passed, 1 failed``. The two unit benches fail on the final revision's
RTL as well, config_sync_final with ``FAIL next occasion copy 09e40340,
expected 09e40300`` in each occasion at OFFSET_LIMIT 0 and ring_final on the
ID.

The sign-off draw put no mutant on the changed term, so two of its mutants
were made by hand. The final revision's RTL is the term stuck at true, and
fails as above. A copy of ``sample_input.sv`` with the comparison inverted
(``cfg_offset_limit == '0``), run with the matrix script on eco1_limit0,
fails its enabled run (``report 0 at 8895.932 us is 0x0c2622f1, expected
0x0c2722f1``) and its limit-0 run in words and cycles, and passes its
disabled run.

Not covered
-----------

- Full scale at R = 128 is not simulated, because its occasion is 128 times
  longer. The model covers it.
- The 16-bit counters are not driven to saturation.
- The bound of 9 ring_clk cycles from a ring write to the configuration
  copy, and of 7 from the later reset, is derived from the RTL and not
  checked. The bench waits 16 cycles, for OFFSET_ENABLE and OFFSET_LIMIT
  as well, so no strobe is aimed at a copy in transfer.
- The bound on the end of an occasion (82,000 clk cycles after its last
  sample in the base revision, 92,200 in the final revision) is derived
  from the RTL and not checked. Its estimator part matched two runs of the
  final revision before the delay check to the cycle (54,707 and 54,125
  cycles), and the delay check's 69 cycles per detected preamble matched
  the report times of the two delay check cases against the RTL before it,
  in all six runs (``runs/delay_check.rst``). The correlation tail before it is an
  upper bound that takes each hop pass at the 634 cycles measured in
  those runs, and no run detects all 96 preambles or holds back the hop
  passes of a whole group. The base revision's burst run (full_scale)
  ended its occasion 62,030 cycles after the last sample.
- A strobe after the last report of an occasion and before the estimator
  has finished is not aimed at. The bench strobes after the first report.
- A sample taken in the first cycle of smp_ready after a core reset always
  falls outside an occasion, because the configuration copy is not yet
  valid, so the bench sees its transfer but not its use.
- The twelve sign-off runs of the final revision do not reach F-4. The
  turned sums need more than 24 bits only for accumulators above 5.09 M.
  Those of their final cases stay below 49,000, and full_scale, which
  reaches 9.4 M, runs with the correction off. final_full_scale reaches it
  in ``make matrix``, and the estimator's unit test of the final revision
  (``estimator_final_tb.sv`` in ``eco/tb.patch``) and the model check of
  F-4 cover it as well.
- With the correction on, only OFFSET_LIMIT 0x10 and 0x20 are run at the
  ports. The model covers 0x00, 0x08 and 0x3F.
- The matrix cases and final_full_scale run at the ports only in
  ``make matrix``, with rpt_ready high and a sample offered every cycle.
  Sign-off's coverage and mutants do not include them, and CI does not run
  them. At +-400 Hz the model reports 24 of the matrix's 36 UEs with a
  128-sample alias, in either revision, so they miss the TA tolerance, and
  the RTL gives the same words.
- The final revision's coverage and mutants are judged by ``signoff run signoff/nprach_final.toml`` as the base's are: 99.8% of lines, 99.1% of branches, and the same three mutants survive.
- After metal-only change 1 the report cycles at OFFSET_LIMIT 0 are compared
  only with rpt_ready high and a sample offered every cycle, the conditions
  under which the interface states the rule. Its two new cases run at the
  ports only in the matrix script and, for eco1_limit0, in ``offset_writes``.
