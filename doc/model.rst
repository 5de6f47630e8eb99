Reference model
===============

The package ``model/`` is a bit-exact model of the detector as the
specification (``doc/plan.rst``) describes it. It reads the samples of each
stream from n = 0 and the configuration registers, four in the base revision
and six in the final revision, and it returns the
report words in the order in which the report link carries them. It holds no
timing. Lane scheduling, buffer levels, bank port conflicts and report
back-pressure never change a value, so the model ignores them. The RTL gives
these words for any arrival order unless a hop accumulator saturates while
the products that it takes for one hop type differ in sign. It then takes
each carrier's passes in the order their windows complete. Reports that a
full FIFO drops are still listed by the model. All arithmetic is in integers.
The model needs Python 3.11 and numpy, and it runs an occasion at R = 1 in
about 0.2 s and one at R = 128 in about 10 s.

Running the model
-----------------

Run every command from the repository root.

.. list-table::
   :header-rows: 1

   * - Command
     - Purpose
   * - ``python3 -m model tests/cases/NAME ...``
     - runs the model on case folders, prints the decoded reports and
       compares them with ``expected.hex``
   * - ``python3 -m model.show tests/cases/NAME ...``
     - prints the decoded words of ``expected.hex`` (preamble, carrier, TA,
       metric code) beside the true delay, offset, SNR and TA of each UE in
       ``case.txt``, and lists the UEs without a report
   * - ``python3 -m model.cases [NAME ...]``
     - regenerates the case folders in ``tests/cases/``, all of them if no
       name is given
   * - ``python3 -m model.tests [WORD ...] [--inject NAME]``
     - runs the model-level checks, or those whose name contains a word,
       optionally with a fault injected (see Fault injection)
   * - ``python3 -m model.dump tests/cases/NAME [--out DIR]``
     - writes every intermediate stage of a case to
       ``build/model/dump/NAME/``

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``tables.py``
     - twiddle and CORDIC tables, frame arithmetic, Gold sequence, hopping
       pattern and hop types
   * - ``detector.py``
     - derotator, lanes, partial sums, fold, hop correlator, estimator and
       report words
   * - ``signal.py``
     - NPRACH format 0 signal generator
   * - ``casefile.py``
     - reading and writing the case files
   * - ``cases.py``
     - the case definitions and their generator
   * - ``dump.py``
     - the stage dump
   * - ``show.py``
     - expected reports against the true UEs
   * - ``tests/``
     - the model-level checks

Order of the saturating sums
----------------------------

Saturation makes a sum depend on the order of its terms, so the model fixes
the order wherever the specification saturates. A partial sum adds the
products of its quarter in sample order. A window sum adds its 20 quarters in
quarter order. A hop accumulator takes its products with the groups in time
order, and within one group and window it takes the four antennas of the
carrier in stream order, stream 4c first. The RTL keeps the order of the
partial and window sums. Its hop correlator takes each stream's groups in
time order but a carrier's passes in the order their windows complete, so a
stream that runs ahead also puts its later groups before another stream's
earlier ones (specification, Accumulators). The two orders give the same
hop accumulators unless one saturates while its products differ in sign
and the saturated sum later moves back. In the committed cases the order
makes no difference, because an accumulator that saturates stays at its
rail.

The estimator feeds the 24-bit accumulators, sign-extended, to the 28-bit
CORDIC. C6 = U6 + conj(D6) is formed in 25 bits without saturation, which
fits the CORDIC input exactly.

Signal generator
----------------

``signal.generate`` writes the eight streams of one occasion. Each UE sends
NPRACH format 0 (3GPP TS 36.211, sections 10.1.6.1 and 10.1.6.2): in group i
a tone at (n_sc(i) - 24 + 1/2) x 3.75 kHz whose phase restarts at the end of
the group's cyclic prefix, 1344 samples a group, with the hopping pattern of
the preamble n_init and the cell identity. A UE is given by its preamble,
carrier, delay in samples (fractional delays are allowed), frequency offset
in Hz and SNR. The frequency offset turns the phase continuously over the
whole preamble. Each antenna gets its own uniform random phase, and the
channel is static. At R = 128 the groups from 256 on start 38400 samples
later, and the UE is silent in the 40 ms gap.

The noise is complex Gaussian with 128 LSB rms per component. SNR is the tone
power over the noise power in the 180 kHz carrier, which is 6144 LSB squared,
so a UE at 0 dB has a tone amplitude of 78 LSB. The sum is rounded and
saturated to 12 bits. The random numbers come from numpy's legacy
``RandomState``, whose streams do not change between numpy versions, so a
seed always gives the same samples.

Case folders
------------

Every folder in ``tests/cases/`` is generated by ``python3 -m model.cases``
and must not be edited. Every case runs at the THRESHOLD reset value 0x40 and
at LEAKAGE 5. The .hex files carry no comment line, because
``$readmemh`` reads them, and ``case.txt`` names the command on its first
line.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``samples.hex``
     - one sample link transfer a line, 7 hex digits {1'b0, tag[2:0],
       i[11:0], q[11:0]}, in the order sample n of streams 0 to 7, then
       sample n + 1, from sample 0 of the occasion. Each stream carries
       exactly (84 R + 2) x 64 samples (plus 38400 at R = 128). The line
       ``FFFFFFF`` ends the file.
   * - ``config.hex``
     - four lines of 8 hex digits: CELL_ID, REPETITION, THRESHOLD and
       LEAKAGE as written to the registers. Six lines, with OFFSET_ENABLE
       and OFFSET_LIMIT after them, make a case of the final revision.
   * - ``expected.hex``
     - the report words, 8 hex digits each, in order. The line ``FFFFFFFF``
       ends the file, and no report can take that value because the
       preamble field never exceeds 47.
   * - ``expected_final.hex``
     - in a case of the base revision only, the words of the final revision
       with OFFSET_ENABLE and OFFSET_LIMIT at their reset values 0 and 0x20,
       in the format of ``expected.hex``. They differ from ``expected.hex``
       only in bits 5:0, which carry the offset estimate.
   * - ``expected_disabled.hex``, ``expected_limit0.hex``
     - in a matrix case of the final revision and in final_full_scale only,
       the words of the same samples with OFFSET_ENABLE 0, and with
       OFFSET_LIMIT 0, the other registers as in ``config.hex``
   * - ``case.txt``
     - the UEs with preamble, carrier, delay, offset and SNR, their true
       timing advance, and which of them the model reports with what TA
       error

.. list-table::
   :header-rows: 1

   * - Case
     - R
     - Contents
     - Reports
   * - workload
     - 1
     - eight UEs, four per carrier in different bands, delays 0 to 190
       samples, offsets up to 150 Hz, -10 to -8 dB
     - 8
   * - noise_only
     - 1
     - noise only
     - 0
   * - delay_sweep
     - 1
     - 24 UEs at -14 dB, delays 0 to 191 samples including 63, 64, 65, 127,
       128 and 129
     - 22
   * - full_scale
     - 1
     - four UEs from -2.7 to 0 dBFS, clipping the input on both carriers
     - 9 (4 UEs, 5 clipping products)
   * - leakage
     - 1
     - one UE at 10 dB on preamble 0 (tones 0, 1, 7, 6) at delay 0, carrier 1
       silent
     - 1
   * - offsets
     - 1
     - four UEs at 200 Hz of either sign, delays 10 and 60 samples
     - 4
   * - repetitions
     - 2
     - four UEs at -12 dB, so that hopping crosses the repetition boundary,
       offsets up to 100 Hz, every preamble with one up and one down 6-tone
       hop
     - 4

The delay_sweep case gives 22 reports, so you can use it to overflow the
16-entry report FIFO. Its UEs at 128 and 129 samples are missed, and the one
at 140 samples is reported 128 samples early. ``python3 -m model.show``
prints each report beside its UE.

Stage dump
----------

``python3 -m model.dump`` runs a case folder and writes each stage as a text
table with a header line. Complex values are given as I and Q columns and
addresses as the SRAM addresses of the specification, so that you can
compare a bank or hop bank dump from the RTL line by line.

.. list-table::
   :header-rows: 1

   * - File
     - Columns
   * - ``derotated.txt``
     - stream, n, y_i, y_q
   * - ``partial.txt``
     - stream, quarter, slot, tone, address, p_i, p_q for every quarter that
       a window uses
   * - ``windows.txt``
     - stream, group, window, tone, address, first quarter, w_i, w_q
   * - ``hop_products.txt``
     - carrier, group, stream, window, preamble, record, hop type, the two
       tones, h_i, h_q, in accumulation order
   * - ``accumulators.txt``
     - carrier, record, window, preamble and the final U1, D1, U6 and D6
   * - ``hop_bank.txt``
     - carrier, word address and the 64-bit word of the hop bank
   * - ``estimator.txt``
     - per carrier the sum of all 144 metrics and the noise sum, per band
       Mb with its preamble pb and window wb and the sum Sb of the three
       metrics of pb, per preamble and window
       the metric, the four magnitudes and the angles of U1, D1, U6, D6 and
       C6, and per preamble the decision with d, the coarse delay, the
       candidate, its window v, a6, the phase error, the fine delay, TA and
       the report word
   * - ``reports.hex``
     - the report words in the format of ``expected.hex``

Model-level results
-------------------

``python3 -m model.tests`` runs the checks below in about two minutes and
ends with a count of passed and failed checks. A TA is counted as correct
within 7 units (3.646 us, the tolerance of 3GPP TS 36.141, section 8.5.3).
Every check runs at THRESHOLD 0x40 and LEAKAGE 5 unless the table says
otherwise. At the repository root these are the base model's checks, with
the seven case folders of the base revision. The two F-3 checks and the
final revision's words in the case folders check come with
``eco/model.patch``, so you run them in the copy that ``make final-rtl``
writes:

.. code-block:: sh

   cd build/nprach_final/src && python3 -m model.tests

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - tables, CORDIC, metric code
     - pass
     - CORDIC angle within 3.5 units, magnitude within 1.3e-5
   * - delay candidates
     - pass
     - 10 cases at the edges -8 and 200 samples and on metric ties
   * - window phase against the signal model
     - pass
     - within 0.34 degrees and 0.39 % of A 1280 / 128 with the group phase
       of the specification
   * - case folders
     - pass
     - all eleven rebuild exactly and match ``expected.hex``, and the seven
       of the base revision match ``expected_final.hex``; in the final
       revision's source copy all 14 rebuild and match, since the locked
       copies hold the words of its delay check
   * - leakage case
     - pass
     - one report at LEAKAGE 5, two (with the echo) at LEAKAGE 7, the echo
       7.2 times above the threshold
   * - group phase
     - pass
     - hop angles at delay 0 within 28 units, TA at 30.5 samples within
       1 unit, R = 1 and 2
   * - DR-06 sweep at 10 dB, delays 0 to 191 and 24 UEs each at 0 and 191.9
     - pass
     - 240 of 240 detected, no alias, no other TA error, rms error
       0.08 units
   * - DR-06 sweep at -14 dB, delays 0 to 191.5
     - pass
     - 371 of 384 detected, 1.3 % TA errors (3 aliases, none within
       8 samples of 0 or 192, and 2 other errors), rms error of the rest
       2.33 units
   * - noise-only false alarms, 300 occasions at R = 1
     - pass
     - none at 0x40 (limit 0.1 % per carrier and occasion), 0.33 % at 0x38
   * - weak UE beside a strong one, 20 occasions
     - pass
     - a UE at -14 dB, 14 dB below another in a different band of the same
       carrier, detected in 20 of 20 occasions (20 of 20 alone), TA errors
       within 6 units, no other report
   * - DR-05 full scale at R = 128
     - pass
     - input clipped, window peak 20234, all 24 accumulators of the strong
       preamble at the rail of their own sign, TA errors 5 units (strong)
       and 1 unit (weak), two clipping products 14.4 dB below the strong
       preamble reported in its band
   * - 40 ms gap at R = 128
     - pass
     - TA error 1 unit at -24 dB, metric 1.99 times that of the same UE
       silent after the gap
   * - F-3 offset, equal hop counts at R = 2 (base limit)
     - pass
     - one up and one down 6-tone hop, TA errors 0 up to +-150 Hz and 43
       units at +-200 Hz, a limit of the base revision
   * - F-3 offset, unequal hop counts at R = 4 and 1 (base limit)
     - pass
     - three up and one down 6-tone hop at R = 4, TA errors 0 at 0 Hz and 7
       units at +-100 Hz, at R = 1 7 units at +-56 Hz and 8 units at +-70 Hz,
       a limit of the base revision

With ``--inject rotation`` the hop products are formed without the (-1 - j)
rotation. Nine checks of the base revision then fail: the case folders,
group phase (hop angles of 24576, that is 135 degrees, and TA errors of 32
to 43 units), both delay sweeps (220 of 240 and 361 of 384 TA errors), the
weak UE check (TA error 54 units), full scale (TA errors 48 and 42 units),
the 40 ms gap (TA error 45 units) and both F-3 checks (TA errors of 43 and
36 units at 0 Hz). Six checks of the final revision fail as well (see
Fault injection).

Delays near 0 and 192 samples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1-tone delay d is taken modulo 128 samples. For a UE at delay 0 the
slightest noise puts d just below 128 samples, and for a UE near 192 samples
the candidate c + 65536 lies just above 192 samples. The candidate range of
-8 to 200 samples keeps the true candidate in both cases, and the window
metric then picks it. A winning candidate below 0 gives a negative fine
delay, which the limit reports as TA 0. With candidates from 0 to 192
samples the 10 dB sweep had 18 aliases at delays 0 and 191.9, and it has
none now. The aliases left at -14 dB lie away from the edges. There the
three window metrics of a UE differ by a few percent, and noise decides
between candidates 128 samples apart.

Frequency offset
~~~~~~~~~~~~~~~~

At R = 1 every preamble has exactly one 6-tone hop, so either U6 or D6 is
zero and C6 keeps the offset. A frequency offset f then moves the TA by about
f / 8.4 units (25 units at 200 Hz in the offsets case), and the TA stays
within the 7-unit tolerance up to about 58 Hz. The base revision does not
correct this. In the offsets case, preamble 30 (60 samples, -200 Hz) has
window metrics within 3.5 % of each other, takes its window 2 candidate and
is reported 116 samples late.

At R of 2 or more the error depends on how many up and down 6-tone hops the
preamble makes in the occasion, which its hopping pattern sets. Equal numbers
cancel the offset below 178.6 Hz. Above it C6 changes sign and the TA is off
by about 43 units. Below 178.6 Hz, unequal numbers leave an error between
none and that of R = 1. The two F-3 checks show these limits of the base
revision on preamble 10 of cell 0, without noise and at a delay of 40
samples. It has one down 6-tone hop at R = 1, one up and one down at R = 2
and three up and one down at R = 4.

.. list-table::
   :header-rows: 1

   * - R
     - 6-tone hops (up, down)
     - Offset
     - TA error (before rounding)
   * - 2
     - 1, 1
     - 0, +-100 and +-150 Hz
     - 0 (within 0.02)
   * - 2
     - 1, 1
     - +-200 Hz
     - +43 (+42.7)
   * - 4
     - 3, 1
     - 0 Hz
     - 0
   * - 4
     - 3, 1
     - +100 and -100 Hz
     - -7 and +7 (-7.38 and +7.38)
   * - 1
     - 0, 1
     - +56 and -56 Hz
     - +7 and -7 (+6.69 and -6.69)
   * - 1
     - 0, 1
     - +70 and -70 Hz
     - +8 and -8 (+8.37 and -8.36)

At cell 150 and R = 2 every preamble has one up and one down 6-tone hop, so
the UEs of the repetitions case, at offsets of up to 100 Hz, are reported
within 2 units. The final revision's offset correction removes all of these
errors (see Final revision).

Full scale
~~~~~~~~~~

A saturated accumulator holds both components at their rails, so its angle
is a multiple of 45 degrees. The 6-tone estimate then has steps of about 5
samples, and the three window metrics of the preamble become nearly equal,
so the window choice no longer separates candidates 128 samples apart. The
full_scale case shows one such alias on its UE at delay 0.

A clipped input also puts intermodulation products on the tones of other
preambles. The noise sum leaves out each band's strongest preamble, so it
does not rise with the strong UEs, and these products pass the threshold.
The full_scale case reports five of them, 22 to 24 dB below the UEs, and the
full-scale check at R = 128 reports two in the strong preamble's own band,
14.4 dB below it, which the leakage rule at LEAKAGE 5 (15 dB) lets through.
With the UE amplitudes of the full_scale case halved, the input clips in
110 components and no product is reported.

Threshold and noise floor
~~~~~~~~~~~~~~~~~~~~~~~~~

Noise-only occasions at R = 1 give the false-alarm rates below, counted as
reports per carrier and occasion over 2500 occasions (5000
carrier-occasions, noise seeds 50000 to 52499). 3GPP TS 36.141, section
8.5.3, asks for at most 0.1 %. R = 1 is the worst case, because the metric's
spread narrows as more products are summed. At R = 4, 300 occasions gave
5 reports at 0x28 and none at 0x2C or above.

.. list-table::
   :header-rows: 1

   * - THRESHOLD
     - 0x30
     - 0x34
     - 0x38
     - 0x3C
     - 0x40
   * - false alarms, R = 1
     - 2.5 %
     - 0.54 %
     - 0.26 %
     - 0.06 %
     - none in 5000

Note that the margin at 0x40 is small. The largest value of
2112 M(p, w*) / N in these noise-only occasions was 63.6 sixteenths, against
a threshold of 64.

Because the noise sum leaves out each band's strongest preamble, a UE raises
the noise floor only through its echoes, in the other preambles of its band
and, from a tone next to a band edge, in those of the band beside it. A UE
14 dB below another in a different band is detected as often as it is
alone. In the same band the leakage rule still removes a preamble more
than 2^L below the band's strongest unless its best window is wb. The base
revision reports an echo across a band edge that passes the threshold,
and the final revision's rule removes it (NPRACH detector specification,
Final revision, Leakage rule).

Final revision
--------------

The final revision's model is the base model with ``eco/model.patch``
applied, in ``build/nprach_final/src/model`` after ``make final-rtl``. You
run it from ``build/nprach_final/src``. The final revision runs when
``Config.final`` is set. ``offset_enable`` and ``offset_limit`` hold
OFFSET_ENABLE and OFFSET_LIMIT, with the reset values 0 and 0x20.
``Config.registers()`` returns the four base registers for the base revision
and adds the two new ones for the final revision, and a ``config.hex`` of
six lines reads back as a final configuration. Every check
of the base revision runs with ``final`` clear, and the base revision's
words are unchanged. The case folders check is the exception, because it
also rebuilds the final revision's words of every case folder.

For each detected preamble the estimator forms phi, the report field and
the applied offset as the specification's final revision states them, and
with OFFSET_ENABLE set it turns U6 and D6 with ``cordic_rotate``, which
shares the angle table with ``cordic`` and works in the same integers. The
turned sums and C6 are checked against 26 and 27 bits, and the model raises
``OverflowError`` if one does not fit, as it does for the 28-bit CORDIC.
With OFFSET_ENABLE clear the estimator takes the base revision's C6, so the
report words equal the base revision's but for the offset field.
``Options.rotated_bits`` and ``Options.sum_bits`` wrap the turned sums and C6
to fewer bits, which only the F-4 case and its check use.
``estimate`` keeps phi, the field, the applied offset and the turned sums
in each decision of the stage record.

The copy's ``model/cases.py`` also defines ``FINAL_CASES`` and
``MATRIX_CASES``, whose folders in ``tests/cases/`` have a ``config.hex`` of
six lines and are written together with the base cases. The copy's generator
writes to its own ``tests/cases/`` unless you name the repository's folder:

.. code-block:: sh

   cd build/nprach_final/src && python3 -m model.cases --root "$OLDPWD/tests/cases"

To rewrite only the matrix folders, name them:

.. code-block:: sh

   cd build/nprach_final/src && python3 -m model.cases --root "$OLDPWD/tests/cases" \
       $(for r in 1 2 4; do for k in 0 1 2 3 4 5 6; do echo final_matrix_r${r}_$k; done; done)

.. list-table::
   :header-rows: 1

   * - Case
     - R
     - Contents
     - Reports
   * - final_offsets_r1, final_offsets_r2, final_offsets_r4
     - 1, 2, 4
     - eight UEs at -8 dB, one per band, delays 12 to 185 samples, offsets
       from -300 to +300 Hz, correction enabled, OFFSET_LIMIT 0x20
     - 8, every TA within 3 units
   * - final_limit
     - 1
     - OFFSET_LIMIT 0x10 (178.6 Hz) with UEs at +250 and -250 Hz, whose
       offset is only partly removed, and one at 120 Hz, all at 0 dB
     - 3, TA errors +7, -9 and 0
   * - final_matrix_r1_0 to final_matrix_r1_6, final_matrix_r2_0 to
       final_matrix_r2_6, final_matrix_r4_0 to final_matrix_r4_6
     - 1, 2, 4
     - the matrix of offsets and delays (see below), 7 or 8 UEs at 0 dB per
       occasion, one per band, correction enabled, OFFSET_LIMIT 0x3F
     - 7 or 8, see below
   * - final_full_scale
     - 2
     - F-4 at the ports: preambles 33 and 8 of cell 360, one per carrier,
       amplitude 2000 at -60 and +60 Hz, whose 6-tone sums reach the rails
       of the accumulators, correction enabled, OFFSET_LIMIT 0x3F
     - 2, TA errors 0 and -1
   * - final_band_edge_r1_0 to final_band_edge_r1_2
     - 1
     - cell 201, THRESHOLD 0x48, one UE per carrier 16 to 20 dB above the
       noise on preambles 10 and 12, 34 and 42, 16 and 25, which visit the
       tones beside the three band edges, 69.75 to 83.25 samples late,
       correction enabled at OFFSET_LIMIT 0x20
     - 2 each, one per UE

For every case of the base revision the generator also writes
``expected_final.hex``, the words of the final revision at the reset values
of OFFSET_ENABLE and OFFSET_LIMIT.

The ``case.txt`` of final_full_scale lists, from the model, the turned sums of
both reports and the words that narrower sums would give. The largest turned
components are 18,221,947 and 18,732,654, above the 16,777,215 of 25 bits,
and the largest C6 components are 36,093,810 and 35,229,680, above the
33,554,431 of 26 bits. With the turned sums in 24 bits the TAs read 345 and
229 instead of 342 and 215, and in 25 bits 384 and 229, so both words change
with either width, as they do with C6 in 25 or 26 bits.

Checks
~~~~~~

In ``build/nprach_final/src``, ``python3 -m model.tests final`` runs the
checks below in about 60 s, of which ``final_matrix`` takes about 25 s. Each
runs the final revision at OFFSET_LIMIT 0x20 and with the correction enabled
unless the table says otherwise.
Preamble 10 of cell 0 is the preamble of the base revision's F-3 checks,
with one down 6-tone hop at R = 1, one of each at R = 2 and three up and one
down at R = 4.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``final: F-1 rotation sense and range``
     - pass
     - preamble 10, R = 1, delay 60 samples, no noise: TA error 0 at +-100
       and +-300 Hz (uncorrected +-12 and +-36), offset field +-9 and +-27
   * - ``final: F-2 offset field``
     - pass
     - field 9 at +100 Hz, -9 at -100 Hz, 0 at 0 Hz and -28 at +400 Hz, and
       0 for all 24 UEs at 0 Hz and 10 dB
   * - ``final: F-3 base limits corrected``
     - pass
     - preamble 10, delay 40 samples, TA error 0 at R = 2 and +-200 Hz, at
       R = 4 and +-100 Hz and at R = 1 and +-200 Hz. With the correction off
       the reports equal the base revision's but for the offset field, with
       TA errors of +43, -7 and +7, and +24 and -24 units.
   * - ``final: F-4 rotated sum width``
     - pass
     - U6 = (6,000,000, 0) turns into 9,880,561 with TA error 0, 21 cases
       with U6 and D6 of magnitude 8,388,000 from -300 to +300 Hz have TA
       error 0, and accumulators at (-2^23, -2^23) turn into 19,535,986
       (26 bits) with C6 at 39,071,972 (27 bits) and TA error 0
   * - ``final: offset_resolution (R2-4)``
     - pass
     - 144 of 144 UEs detected at 10 dB, one per band, delays 0.1 to 191.9
       samples including both sides of 64 and 128, offsets of +-150, +-250,
       +-300 and +-330 Hz. Winning candidates 96 below and 47 above 128
       samples, and for 58 UEs the half-sum of the 1-tone angles was half a
       turn off. No TA error beyond 7 units, no field more than 1 off and no
       128-sample alias (before the delay check one UE at +-330 Hz was
       aliased, with its field off by 32).
   * - ``final: delay check at large offsets``
     - pass
     - preamble 19 of cell 17 at 68.3 samples and -330 Hz, R = 1, no noise:
       TA 137 and field -30 with the correction on, and the base's TA with
       it off (and at OFFSET_LIMIT 0); 384 UEs of all 48 preambles at 66 and
       126 samples and +-345 and +-357 Hz without noise: 67 metric winners
       rejected, none outside the TA bound or with the field more than
       1 off, and every field equal with the correction off. It fails with
       the check taken out (``--inject delay_check``)
   * - ``final: echoes across band edges``
     - pass
     - preamble 28 of cell 201 at 77.95 samples, amplitude 481, no noise,
       THRESHOLD 0x48: the one word 0x70272E40. Single UEs on preambles
       that visit a tone next to a band edge, random cells, delays 0 to
       191 samples: no report of another band in 60 occasions without
       noise (amplitude 300 to 850, THRESHOLD 0x40) or in 40 with noise
       (350 to 500, 0x48), and no UE missed. A UE at -14 dB beside a UE at
       0 dB in the band below, at 120 and 50 samples: found in 20 of 20
       occasions, as alone. It fails with the rule of the own band alone
       (``--inject neighbour_leakage``)
   * - ``final: OFFSET_LIMIT register``
     - pass
     - preamble 10, R = 1, +-250 Hz (field +-22 at every limit): TA error 0
       at 0x20 and 0x3F (equal words), 8.5 units at 0x10, 19.2 at 0x08 and
       29.9 at 0x00, each within 0.01 units of the residual beyond the limit
       at 0.12 units per hertz
   * - ``final: offset sweep with noise``
     - pass
     - 96 UEs at -8 dB with offsets from -300 to +300 Hz and random delays.
       R = 1: 93 detected, no 128-sample alias and no other TA error
       beyond 7 units, rms 1.90 units (correction off: 2 aliases, 73 other
       errors, rms 4.05). R = 2: 94 detected, no TA error beyond 7 units, rms 1.32
       (correction off: 56 errors, rms 3.18).
   * - ``final: F-4 at full scale, case final_full_scale``
     - pass
     - the folder matches the generator and its three word files the model.
       Both preambles have turned components above 25 bits and C6 above
       26 bits, TA errors 0 and -1 and fields within 1 unit, and the words
       change with turned sums in 24 or 25 bits and with C6 in 25 or 26 bits.
   * - ``final: final_matrix of offsets and delays at R = 1, 2 and 4``
     - pass
     - the 21 matrix folders at OFFSET_LIMIT 0x3F, 162 of 162 UEs
       detected, every TA within 7 units (worst 4), below 357 Hz every field within 1 of the true offset's,
       at +-400 Hz all 36 with the field wrapped and no 128-sample alias.
       The check's count of fields more than 1 off (1 at R = 1, 0 at R = 2
       and 4) takes in the UEs at +-400 Hz, where the field wraps; a field
       more than 1 off below 357 Hz would be counted outside the tolerance,
       and none is.
       Correction off equal to the base revision but for bits 5:0,
       OFFSET_LIMIT 0 with the base's TA, 0x20 equal to 0x3F.

The misses of the sweep are UEs at +-300 Hz, where the phase that the
offset turns within a window costs about 4.8 dB of metric. Its aliases are
of the kind that the DR-06 sweep near threshold shows, because the window
metrics that choose the candidate differ less at large offsets.

Matrix of offsets and delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The matrix cases hold every combination of the offsets 0, +-100, +-200, +-300
and +-400 Hz with the delays 0, 10, 60, 127, 128 and 196 samples, at R = 1,
2 and 4, which makes 162 UEs. Each R takes seven occasions of eight
UEs, seven in the last two, one UE per band and all at 0 dB. The cells are
330 to 336 at R = 1, 337 to 343 at R = 2 and 350 to 356 at R = 4. Every
preamble is chosen with unequal numbers of up and down 6-tone hops, two of
one kind at R = 2 and three to one or four to none at R = 4, and at R = 1
each has a single 6-tone hop. ``config.hex`` enables the correction at
OFFSET_LIMIT 0x3F, and ``expected_disabled.hex`` and ``expected_limit0.hex``
give the words of the same samples at the other two settings. Each
``case.txt`` lists the UEs with their hop counts, fields and TA errors at
all three settings.

``final_matrix`` first requires that each folder's samples and
``config.hex`` match the generator and that its three word files match the
model. A missing folder fails the check. It then runs every occasion at the
settings below and judges each UE.

.. list-table::
   :header-rows: 1

   * - Setting
     - Required
   * - OFFSET_ENABLE 1, OFFSET_LIMIT 0x3F
     - the UE detected, below 357 Hz its TA within 7 units of the truth and
       its field within 1 unit of the true offset's, and every field equal
       to phi of the winning candidate, rounded
   * - OFFSET_LIMIT 0x20
     - the words of 0x3F, because limits of 32 and above do not limit
   * - OFFSET_ENABLE 0
     - the base revision's words but for bits 5:0, which equal those with
       the correction on
   * - OFFSET_LIMIT 0
     - the base revision's detections and metric codes, the fields of 0x3F
       and every TA within 1 unit of the base's

The bound of 7 units is the tolerance of 3GPP TS 36.141, section 8.5.3,
3.646 us, divided by the TA unit of 16 Ts (0.521 us). The specification
claims it for every hop mix once the correction is enabled, and it bounds
the remaining risk, the window choice, only up to 357 Hz. The field is held
to 1 unit because the UEs carry noise. The base revision's words come from
the copy's model with ``final`` clear, which the case folders check ties to
the committed ``expected.hex`` of every base case, so the comparison is
with the base revision that the specification's "bit for bit" names.

.. list-table::
   :header-rows: 1

   * - R
     - Detected
     - TA within 7 units
     - Worst TA error of these (rms)
     - 128-sample aliases at +-400 Hz
     - Worst TA error below 357 Hz, correction off
     - Fine delays at OFFSET_LIMIT 0 other than the base's
   * - 1
     - 54 of 54
     - 54
     - 4 (1.08)
     - 0
     - 37
     - 9
   * - 2
     - 54 of 54
     - 54
     - 2 (0.76)
     - 0
     - 37
     - 7
   * - 4
     - 54 of 54
     - 54
     - 1 (0.36)
     - 0
     - 40
     - 8

The figures are those of the model with the delay check; the locked folders
hold its words, and the check passes on them in the final revision's source
copy.

At +-400 Hz the field wraps, so +400 Hz reads -28 and -400 Hz reads +28,
and the check requires this of every UE whose TA meets the bound. With the
delay check all 36 meet it; before it 24 missed the tolerance, at every
delay of the matrix, in the way that follows. Beyond 357 Hz
the window of the alias candidate can hold the larger metric without any
noise, because a window that misses part of the group loses less to the
offset's turn within it. For preamble 10 of cell 0 at 128 samples without
noise, window 0, which misses 64 samples of the group, has 85.5 % of the
best window's metric at 0 Hz, 93.1 % at 300 Hz and 97.3 % at 357 Hz, and at
400 Hz it is the largest by 1.4 %. The UE is then reported 128 samples off,
and its offset, resolved with that candidate, is half a turn off as the
specification states (field errors of 30 to 32 units). The applied offset
turns C6 by half a turn as well, which adds half the 6-tone ambiguity of
either sign, so the TA errors lie near 213 or 299 units, or at 254 to 256
where TA 0 cuts a candidate below 0. The check lists such UEs and does not
fail on them, which relaxes the bound at +-400 Hz only. The base revision
takes the same candidates. The final revision's delay check now rejects
them on their 6-tone phase error, so none is listed.

At 128 samples the coarse delay of delay step 2, which is taken modulo 128
samples, lies at its wrap, and noise puts it on either side. The true
candidate then falls in window 1 or in window 2, both of which hold the
preamble whole, and its window metric must beat that of window 0 in either
case. All 27 UEs at 128 samples meet the bound; the true candidate was in
window 1 for 15 of them and in window 2 for 12. The delay of
196 samples lies beyond the 192 samples that the windows hold whole but
within the candidate range of 200 samples, and every UE there below 357 Hz
meets the bound.

OFFSET_LIMIT 0 gives the base revision's TA for all 162 UEs, and the fine
delay before rounding differs for 24 of them, which is the "nearly but not
exactly" of the specification.

Fault injection
~~~~~~~~~~~~~~~

``--inject`` breaks one rule of the model on purpose, so that you can see
which checks depend on it. The base model knows only ``rotation``, and the
others come with ``eco/model.patch`` and run in ``build/nprach_final/src``.
The checks of the base revision pass under every injection below but
``rotation``, because they do not run the final revision. The case folders
check rebuilds the final revision's words as well, so it fails under every
injection. Under ``rotated_width`` only final_full_scale changes, the one
folder with turned sums above 5.09 M.

.. list-table::
   :header-rows: 1

   * - Injection
     - Fault
     - Checks that fail
   * - ``rotation``
     - hop products without the (-1 - j) rotation
     - the nine base checks listed above, and F-1, F-2, F-3,
       offset_resolution, OFFSET_LIMIT and final_matrix of the final
       revision. The correction takes the missing 135 degrees per group for
       an offset, so the TA stays right with the correction on and the
       offset field is wrong (24 at 0 Hz).
   * - ``rotation_sense``
     - z loaded with +phi_a, so the sums turn the wrong way
     - F-1 (TA errors +-24 at +-100 Hz, twice the uncorrected 12), F-3,
       F-4, offset_resolution, OFFSET_LIMIT, the sweep and final_matrix
       (104 UEs outside the bound)
   * - ``rotation_range``
     - no fold of the left half-plane
     - F-1 (TA errors +-12 at +-300 Hz), offset_resolution, OFFSET_LIMIT,
       the sweep and final_matrix (38 UEs outside the bound)
   * - ``half_turn``
     - the vectoring's x < 0 half-turn in place of the fold
     - F-1 (TA errors +-43 at +-100 Hz), F-3, F-4, offset_resolution,
       OFFSET_LIMIT, the sweep and final_matrix (94 UEs outside the bound,
       and OFFSET_LIMIT 0 off the base's TA)
   * - ``half_sum``
     - phi from half the sum of the signed 1-tone angles, without the
       candidate
     - F-1 (TA errors +-43 at +-300 Hz), F-2 (+400 Hz reads 4), F-4,
       offset_resolution (TA and field wrong for the 58 UEs above),
       OFFSET_LIMIT, the sweep and final_matrix (45 UEs outside the bound)
   * - ``delay_check``
     - the metric winner of delay step 2 kept, as before the delay check
     - the delay check at large offsets (preamble 19 at -330 Hz reads TA
       435 and field +2, and 138 of the 384 UEs lie outside the TA bound
       or the field tolerance); only this check was run under it
   * - ``neighbour_leakage``
     - the leakage rule against the preamble's own band alone, as in the
       base revision
     - echoes across band edges (the occasion above gives 0x70272E40,
       0xA853D867 and 0xAC54D868, and 42 of 60 occasions without noise and
       12 of 40 with noise report another band); only this check was run
       under it
   * - ``field_floor``
     - phi[15:10] without rounding
     - F-1 and F-2 (+100 Hz reads 8, and 8 of 24 UEs at 0 Hz read -1),
       OFFSET_LIMIT (-250 Hz reads -23) and final_matrix (86 fields
       truncated)
   * - ``rotated_width``
     - turned sums wrapped to 24 bits
     - F-4 (U6 = (6,000,000, 0) wraps to -6,896,655, TA error 43), the case
       folders and F-4 at full scale (TA errors +3 and +13 on
       final_full_scale)

``final_matrix`` was run with two of these faults:

.. code-block:: sh

   cd build/nprach_final/src
   python3 -m model.tests final_matrix --inject rotation_sense
   python3 -m model.tests final_matrix --inject field_floor

Both runs end with ``0 passed, 1 failed``. With ``rotation_sense``, 37, 35
and 32 UEs at R = 1, 2 and 4 lie outside the bound, with TA errors up to 40
units, and ``expected.hex`` differs in every folder (137 of its 162 words).
With ``field_floor``, 32, 27 and 27 fields are phi truncated instead of
rounded, one of them 2 units from the true offset's field, and all three
word files differ in every folder (86 words each). The TA errors are those
of the fault-free model. Under ``rotated_width`` the check passes, because
no matrix case has turned sums above 5.09 M.

Metal-only change 1
-------------------

The model of metal-only change 1 (level nprach_final_eco1) is the final
revision's model with ``eco/nprach_final_eco1/model.patch`` applied, in
``build/nprach_final_eco1/src/model`` after ``make eco1-rtl``. You run it from
``build/nprach_final_eco1/src``:

.. code-block:: sh

   cd build/nprach_final_eco1/src && python3 -m model.tests

``Config.limit_zero_off`` is set by default, and ``Config.corrected`` is then
true only with OFFSET_ENABLE set and OFFSET_LIMIT above 0. At OFFSET_LIMIT 0
the estimator takes the base revision's C6, as it does with OFFSET_ENABLE
clear. Clear ``limit_zero_off`` to run the final revision, which turns the
6-tone sums by a zero angle at OFFSET_LIMIT 0. The checks of the final
revision run unchanged in this copy and pass, because no check or case
folder of the final revision holds words at OFFSET_LIMIT 0 other than those
with the correction off. In final_matrix, the fine delays at OFFSET_LIMIT 0
other than the base's fall from 24 to 0, and the OFFSET_LIMIT register
check reads 29.9 units at 0x00, as before.

Search at OFFSET_LIMIT 0
~~~~~~~~~~~~~~~~~~~~~~~~

``python3 -m model.search`` looks for preambles whose timing advance at
OFFSET_LIMIT 0 differs between the final revision and the base revision. It
correlates each occasion once and runs the estimator on its accumulators in
the base revision, in the final revision at OFFSET_LIMIT 0 and in this level
at OFFSET_LIMIT 0 and with OFFSET_ENABLE 0. Each occasion carries 24 UEs,
three per band and carrier, at random delays from 0 to 191.9 samples,
offsets from -300 to +300 Hz and SNRs from -10 to 0 dB, in a random cell.
The search took 455 s on one thread.

.. list-table::
   :header-rows: 1

   * - Search
     - Result
   * - occasions
     - 1,000, R = 1 and R = 2 alternately, noise seeds 12000 to 12999
   * - UEs, detected preambles
     - 24,000, 17,515
   * - final revision at OFFSET_LIMIT 0
     - 4,924 fine delays and 35 TAs other than the base's (13 at R = 1,
       22 at R = 2). 34 TAs differ by 1 unit and one by 85 units.
   * - this level at OFFSET_LIMIT 0
     - every word equal to the word with OFFSET_ENABLE 0, and equal to the
       base's but for bits 5:0

The difference of 85 units is a whole 6-tone ambiguity. It is preamble 41
on carrier 1 of occasion 163, a UE at -216 Hz and -6.6 dB at R = 2 with one
up and one down 6-tone hop. Beyond 178.6 Hz its C6 changes sign, so the
phase error e of delay step 3 lies near half a turn, and the base reports TA
117 for a true 161 (e = 32758). The two zero-angle rotations move a6 from
8362 to 8372, e wraps to -32768, and the final revision reports 202.

Two case folders hold these occasions. eco1_limit0 is occasion 889, the only
one with two preambles whose TA differs (preamble 36 of carrier 0, 295
against 294, and preamble 39 of carrier 1, 77 against 76), and
eco1_limit0_ambiguity is occasion 163. Both are at R = 2 and enable the
correction at OFFSET_LIMIT 0x3F, with ``expected_disabled.hex`` and
``expected_limit0.hex`` as the matrix folders have them, and after this
change the two files are equal. Each ``case.txt`` lists the TAs of the final
revision at OFFSET_LIMIT 0 that differ from the base's. The other 32
occasions with such a preamble were not made into cases, to keep the
matrix within its time: they run only in the model's search, not on the RTL.
The generator in the copy writes the two folders:

.. code-block:: sh

   cd build/nprach_final_eco1/src && \
       python3 -m model.cases --root "$OLDPWD/tests/cases" eco1_limit0 eco1_limit0_ambiguity

Note that ``make eco1-rtl`` copies the case folders from the final
revision's copy, which ``make final-rtl`` takes from ``tests/cases``, so the
copy holds the two folders only once ``make final-rtl`` has run after they
were written.

Checks
~~~~~~

The copy adds two checks to those of the final revision, and the case
folders check rebuilds the two folders above as well (14 folders). All 27
checks pass in 2 min 42 s, 27 s of it for the two new ones.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``eco1: OFFSET_LIMIT 0 as OFFSET_ENABLE 0 in the case folders``
     - pass
     - the 21 matrix folders, final_full_scale and the two folders above:
       203 words at OFFSET_LIMIT 0 equal to those with OFFSET_ENABLE 0, to
       ``expected_limit0.hex`` and to the base's but for bits 5:0, no fine
       delay other than the base's. The final revision at OFFSET_LIMIT 0
       gives the three TAs above.
   * - ``eco1: OFFSET_LIMIT 0 search``
     - pass
     - the first 50 occasions of the search, 873 detected preambles, 3 TAs
       of the final revision other than the base's, none of this level

With ``--inject limit_zero`` the level runs as the final revision, and both
checks fail. The two folders give words at OFFSET_LIMIT 0 other than their
``expected_limit0.hex`` and the words with OFFSET_ENABLE 0, 44 fine delays
of the 24 folders differ from the base's, and 3 of the 50 search occasions
give words other than those with OFFSET_ENABLE 0.
