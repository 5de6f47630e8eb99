NPRACH detector specification
=============================

The block detects NB-IoT random-access preambles (NPRACH format 0) for one
sector of the uplink and reports each one with its timing advance and metric.
It takes eight sample streams, four receive antennas on two carriers, at
960 ksps each, correlates every sample against the 48 NPRACH subcarriers,
combines the symbol groups across the preamble's frequency hops, and estimates
the delay of each detected preamble. It is built in IHP SG13G2 at 120 MHz with
ten of the kit's SRAM macros. The ports, link protocols and registers are
specified in the interface document (``doc/interface.rst``). The executable
form of this specification is the reference model in ``model/``.

Frame arithmetic
----------------

At 960 ksps a symbol is 256 samples and a quarter symbol (Q) is 64 samples.
A format 0 symbol group is a 64-sample cyclic prefix and five symbols, 1344
samples or 21 Q. A repetition is four groups, and an occasion carries R
repetitions, R = 2^r with r from 0 to 7.

Every stream counts its samples n from the occasion start, and its quarters
m = floor(n / 64). Group g starts at quarter

   M(g) = 21 g + (600 if g >= 256 else 0)

The 600 quarters (40 ms) after group 255 are the gap that 3GPP TS 36.211,
section 10.1.6.1, inserts after 64 repetitions. They only occur at R = 128.

Window w (0, 1, 2) of group g covers quarters M(g) + 1 + w to M(g) + 20 + w,
1280 samples. A preamble delayed by tau samples, 64 w <= tau < 64 (w + 1),
lies whole in window w of each of its groups, so the three windows together
cover delays of 0 to 192 samples (0 to 200 us, a 30 km cell). Windows 1 and 2
end one and two quarters into the next group. The occasion therefore ends
with quarter M(4R - 1) + 22, and samples after it are discarded. At R = 128
the two quarters after group 255 are processed, and the rest of the gap is
discarded.

The streams are carrier-centred baseband. 3GPP TS 36.211, section 10.1.6.2,
puts NPRACH tone n_sc at (n_sc - 24 + 1/2) x 3.75 kHz, midway between two
bins of a 256-point transform. The sample input therefore derotates every
sample by exp(-j pi n / 256), which moves tone t (0 to 47) onto bin
k(t) = (t - 24) mod 256. The correlator lanes then use integer bins.

Signal model
~~~~~~~~~~~~

TS 36.211 restarts the tone phase at the end of each group's cyclic prefix.
For a preamble on tone t in group g with delay tau, the window sum of the
derotated samples is

   W(g, w) = A 1280 exp(j 2 pi k (64 w - tau) / 256)
             x exp(-j pi (tau + 64) / 256) x exp(-j pi 1344 g / 256)

The last factor turns by -945 degrees, that is +135 degrees, from one group
to the next. The hop correlator removes it by multiplying every hop product
by (-1 - j), a rotation of -135 degrees with a gain of sqrt(2). The window
start enters as 64 w, so the estimator measures the delay relative to the
start of the window it reads and adds 64 w back. Across the 40 ms gap the
free-running n moves by 38400 samples, a multiple of 512, so the derotator,
the twiddles and the fold rotation stay in phase.

Data flow
---------

Samples enter on the west edge and flow east. The sample input derotates each
sample and buffers it per stream. Two lane schedulers hand buffered samples
to the correlator lanes of their pool. A lane multiplies one sample by the
twiddle of each of the 48 tones, one tone a cycle, and sends the product to
the stream bank of that stream. The bank adds it to the tone's quarter
partial sum in its SRAM. At every quarter boundary the bank folds the
quarter's partials into the window sums. When a window is complete, the hop
correlator reads it and the window of the previous group, forms conjugate
products for all 48 preambles and accumulates them over repetitions and
antennas in the hop bank of the carrier. After the occasion the estimator
reads the hop banks, decides which preambles are present, estimates their
delays and queues reports for the report link.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Count
     - Function
   * - sample_input
     - 1
     - link receiver, derotator (one complex multiplier for all streams), a
       four-entry buffer per stream, sample and quarter counters, occasion
       control
   * - lane_scheduler
     - 2
     - issues a waiting sample to a free lane of its pool
   * - corr_lane
     - LANES (4)
     - tone sequencer, twiddle ROM, 12 x 12 complex multiplier
   * - stream_bank
     - 8
     - one 2P SRAM, partial-sum update, quarter fold, reads for the hop
       correlator
   * - hop_correlator
     - 1
     - hopping pattern, conjugate products, accumulation requests
   * - hop_bank
     - 2
     - one 1P SRAM per carrier, saturating accumulation
   * - estimator
     - 1
     - CORDIC, noise floor, threshold, leakage rule, delay estimate
   * - report_fifo
     - 1
     - 16 reports and the report link
   * - ring_node, ring_regs
     - 1
     - ring station and register file, ring clock domain
   * - config_sync
     - 1
     - configuration into the core domain, status and events out

Pool A has LANES - 1 lanes and serves streams 0 to 5. Pool B has one lane and
serves streams 6 and 7. At 960 ksps each pool is busy 76.8% of the time.
LANES may be set from 4 to 6. Extra lanes join pool A.

Number formats
--------------

All values are two's complement. "Round" means adding half of the last
discarded bit and shifting right arithmetically, and "saturate to N bits"
means clamping to -2^(N-1) and 2^(N-1) - 1. Saturating negation of the most
negative value gives the most positive one.

.. list-table:: Scaling
   :header-rows: 1

   * - Stage
     - Operation
     - Result
   * - Link sample
     - smp_i, smp_q
     - 12 bits
   * - Twiddle table
     - C(m) = round(2047 cos(2 pi m / 512)), S(m) = round(2047 sin(2 pi m / 512)), m = 0 to 511
     - 12 bits
   * - Derotator
     - y = saturate12(round((x (C(n mod 512) - j S(n mod 512))) / 2^11))
     - 12 bits
   * - Lane product
     - p = round(y (C(2q) - j S(2q)) / 2^14), q = (k(t) n) mod 256
     - 10 bits
   * - Partial sum
     - P = saturate16(P + p), the quarter's first sample writes p
     - 16 bits
   * - Fold
     - W = saturate16(W + round(j^e P / 2^4)), e = (t M0) mod 4, the window's first quarter writes round(j^e P / 2^4)
     - 16 bits
   * - Hop product
     - h = round(((conj(A) B) (-1 - j)) / 2^s), s = 6 + ceil(r / 2)
     - 28 bits
   * - Hop accumulator
     - H = saturate24(H + h)
     - 24 bits
   * - CORDIC
     - 28-bit x and y, 16-bit angle in units of 2^-16 turn
     - see the estimator

Here M0 is the first quarter of the window, so j^e turns the lane's sums,
which use the phase of the free-running n, to the window start. j^e is exact:
multiplication by j maps (a, b) to (-b, a) with a saturating negation.

The widths follow from full scale. A full-scale tone gives lane products up
to 362, a partial sum up to 23170 and a window sum up to 28960, so neither
bank wraps, and saturation only matters as a guard. The hop product of two
full-scale windows is about 2^32.5, and the accumulator saturates. Its
shift is chosen for precision, not for full scale. At the nominal input
noise of 128 (per component) a window sum has a standard deviation of about
36 and a hop product of about 2600. A shift of log2(4R), as first planned,
rounds away 2^15 / sqrt(12) = 9459 per product at R = 128, eleven decibels
above the noise that the product carries, and a preamble at the sensitivity
of 128 repetitions is lost. The shift s = 6 + ceil(r / 2) grows with the
square root of the number of products, as the accumulated noise does. The
rounding noise then stays at least 18 dB below the product noise, and the
noise in an accumulator stays between 57 and 81 at every R. An accumulator
saturates only for a preamble whose tone is above -9.4 dBFS at R = 1 or
above -18.6 dBFS at R = 128, far above the level at which that many
repetitions are configured.

Correlation
-----------

Sample input
~~~~~~~~~~~~

Every transfer on the sample link passes the pin register and the derotator
and is then written to its stream's buffer, unless the occasion control
discards it. A sample is discarded while no occasion runs, after its
stream's last quarter, and in the quarters of the gap that are not
processed. Its stream's n counts every sample from the occasion start,
discarded or not. Each buffer entry holds y, the sample index n (20 bits)
and the flags first (n mod 64 = 0) and last (n mod 64 = 63).

The link's ready output is registered. After every edge it is high only if
every stream has at least two free entries, where a sample in the pin
register or the derotator counts as occupying an entry of its stream. This
covers the worst case, in which one transfer is in the pipeline and two more
arrive before ready falls.

Lanes
~~~~~

A lane serves one sample for 48 consecutive cycles, tone t = 0 to 47 in
order. Its phase index starts at q = (-24 n) mod 256 and advances by n mod
256 each cycle. The scheduler of a pool issues the oldest buffered sample
among the streams that are eligible, by a round-robin over streams. A stream
is eligible when its previous sample started at least 56 cycles earlier,
which leaves every bank eight free read cycles per sample for the fold and
the hop correlator, at least 512 per quarter. A stream is also held while its
sample's partial slot still holds a quarter that has not been folded. Only one
sample of a stream is in flight at a time.

Update pipeline
~~~~~~~~~~~~~~~

The tone's address goes to the bank ahead of the product, so that the SRAM
read overlaps the multiplication. Edges count from the issue of tone t at
edge 0.

.. list-table:: Update pipeline
   :header-rows: 1

   * - Edge
     - Lane
     - Bank
   * - 0
     - tone t and phase index issued
     -
   * - 1
     - twiddle registered
     -
   * - 2
     - address leaves the lane, first product stage
     -
   * - 3
     - product leaves the lane
     - address in the bank row
   * - 4
     -
     - read latched by port A, product in the bank row
   * - 5
     -
     - read data captured
   * - 6
     -
     - sum registered
   * - 7
     -
     - write latched by port B

A tone update therefore reaches its partial sum 7 cycles after issue. The
port has no handling of a read and a write of one address on one edge, so
nothing reads a partial before edge 8 after its update was issued. Within a
stream this holds because the next sample starts 56 cycles later, and the
fold waits for the last write of the quarter.

Stream bank
~~~~~~~~~~~

Each bank holds one 512 x 32 two-port SRAM. A word is {I[15:0], Q[15:0]} and
an address is {slot, select[1:0], tone[5:0]}.

.. list-table:: Stream bank map
   :header-rows: 1

   * - select
     - slot
     - Contents
   * - 0, 1, 2
     - group parity, g mod 2
     - window sums of window 0, 1, 2
   * - 3
     - quarter parity, m mod 2
     - partial sums of the quarter

Port A reads and port B writes. Lane updates take priority on both ports. The
fold and the hop reads use the remaining cycles, in the fold's favour, and
use the same read-to-write timing as the update pipeline.

The fold of quarter m starts when the last update of the quarter's last
sample has been written. For each tone in order it reads the partial, then
each window that contains quarter m, and writes the window back. A quarter
belongs to one, two or three windows. The first quarter of a window writes
the window instead of adding to it, so nothing is cleared at the occasion
start.

Window (g, w) is complete when its last quarter has been folded. For g mod 4
of 1, 2 or 3 the bank then requests a hop pass for (g, w) and sets the hop
interlock of window w. The fold of the first quarter of window (g + 1, w),
which overwrites the slot of window (g - 1, w), waits until the hop pass has
cleared the interlock. The hop pass has two quarters to do so.

Hop correlation
---------------

Hopping
~~~~~~~

Preamble p (0 to 47) is the preamble with n_init = p. Its tone in group i
follows 3GPP TS 36.211, section 10.1.6.1, with N_sc^RA = 12, the cell
identity N_ID from the CELL_ID register as c_init of the Gold sequence c(n),
and n_start = 12 floor(p / 12). The pseudo-random offset is

   f(t) = (f(t - 1) + (sum_{n = 10t+1}^{10t+9} c(n) 2^(n - 10t - 1)) mod 11 + 1) mod 12,  f(-1) = 0

and the tone offsets within the band are u(0) = p mod 12 and

- u(4t) = (u(0) + f(t)) mod 12 for t > 0,
- u(i) = u(i - 1) + 1 if u(i - 1) is even, else u(i - 1) - 1, for i mod 4 of 1 or 3,
- u(i) = u(i - 1) + 6 if u(i - 1) < 6, else u(i - 1) - 6, for i mod 4 = 2.

Within a repetition the first and third hops are one tone apart and opposite
in direction, and the second hop is six tones. The hop from the last group of
a repetition to the first group of the next is pseudo-random and is not
used.

Accumulators
~~~~~~~~~~~~

For each carrier, preamble and window the hop bank keeps four complex
accumulators: up 1-tone (U1), down 1-tone (D1), up 6-tone (U6) and down
6-tone (D6). An up and a down hop carry the frequency offset with opposite
signs relative to the delay, so they cannot share an accumulator.

For window w of group g (g mod 4 of 1, 2 or 3) and each preamble p of the
stream's carrier, the hop correlator reads A = W(g - 1, w) at the tone of p
in group g - 1 and B = W(g, w) at its tone in group g, and adds

   h = round(((conj(A) B) (-1 - j)) / 2^s)

to the accumulator of that hop's type. All four antennas of a carrier add to
the same accumulators. The hop correlator takes each stream's groups in
time order, and a carrier's passes in the order their windows complete, the
oldest group and window first and then the lowest stream among those pending
together. A stream that runs ahead therefore puts its later groups before
another stream's earlier ones. The model takes the groups in time order and
each group's antennas in stream order. Waiting for a fixed order would hold
the fold interlock of a stream that runs ahead and could stop the sample
link. The two orders give different accumulators only when one saturates
while the products that it takes for one hop type differ in sign.

The four accumulators of a preamble and window form a 192-bit record
{D6.Q, D6.I, U6.Q, U6.I, D1.Q, D1.I, U1.Q, U1.I} with U1.I in bits 23:0. Record
number rec = 48 w + p is stored in the words 3 rec to 3 rec + 2 of the hop
bank, word 3 rec + j holding bits 64 j + 63 to 64 j. Words 432 to 511 are
unused. The hop bank writes zeros to words 0 to 431 at the occasion start.

Estimator
---------

The estimator starts when every bank has folded its last quarter and the hop
correlator is idle. It handles carrier 0 and then carrier 1, each in two
passes over the hop bank.

CORDIC
~~~~~~

One iterative CORDIC computes magnitude and angle of a complex value (x, y)
with 28-bit signed x and y. If x < 0, it first negates both and loads the
angle z with 32768 (half a turn), else it loads z with 0. Then for i = 0 to
15, one micro-rotation per cycle: if y >= 0, x += y >>> i, y -= x >>> i and
z += a(i), otherwise x -= y >>> i, y += x >>> i and z -= a(i), where both
updates use the values from before the step and >>> is an arithmetic shift.
The angle table a(i) = round(65536 atan(2^-i) / (2 pi)) is 8192, 4836, 2555,
1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0. The result is the
magnitude \|v\| = x (the CORDIC gain 1.6468 is left in) and the angle z,
modulo 65536. The angle register has a load multiplexer and a direction
multiplexer, and the loop keeps at least 1.0 ns of placed slack at the slow
corner.

Metric and noise floor
~~~~~~~~~~~~~~~~~~~~~~

The metric of preamble p in window w is the sum of the four magnitudes,

   M(p, w) = \|U1\| + \|D1\| + \|U6\| + \|D6\|

Pass 1 visits the preambles in ascending order and, for each, its three
windows. It computes M for all 144 preamble-window pairs and sums them. For
each band of 12 preambles it keeps the largest metric Mb, its preamble pb
and window wb (the first in that order on a tie), and the sum Sb of the
three metrics of pb. The noise sum N is the sum of the 132 metrics that do
not belong to a band's strongest preamble, that is the sum of all 144 less
the four Sb. Leaving the strongest preambles out keeps a strong preamble
from raising the noise floor above a weaker one of the same carrier. N needs
35 bits and T N 43 bits.

Pass 2 takes each preamble p in ascending order, computes its three metrics
again and picks the best window w* (the lowest w on a tie). The preamble is
detected if both of the following hold:

- threshold: 2112 M(p, w*) > T N, where T is the THRESHOLD register in units
  of 1/16 (2112 = 132 x 16),
- leakage: w* = wb of its band, or 2^L M(p, w*) >= Mb, with L from the
  LEAKAGE register.

The leakage rule suppresses the echo of a strong preamble in a window that a
weaker preamble of the same band shares with it. A preamble on delay 0 and
tones 0, 1, 7, 6 puts 128 samples of tone 1 into window 2 of the preamble on
tones 1, 0, 6, 7, which then shows about 1% of the true hop product's power.

Delay
~~~~~

Angles are in units of 2^-16 turn and delays in units of 1/512 sample.

1. The 1-tone angles a_u = angle(U1) and a_d = angle(D1) of window w* give
   d = (a_d - a_u) mod 65536, the delay relative to the window start modulo
   128 samples.
2. The coarse delay is c = (32768 w* + d) mod 65536. The candidates are
   c - 65536, c and c + 65536, each only if it lies from -4096 to 102399
   (-8 to 200 samples). A candidate x belongs to window v(x) = floor(x /
   32768) limited to 0 to 2. Of the two candidates that can exist, the one
   whose window has the larger metric M(p, v) wins, the lower one on a tie.
   The margin of 8 samples on either side keeps a preamble at delay 0 or
   near 192 samples from losing its true candidate to noise on d. The
   final revision checks this choice against the 6-tone hop (see Final
   revision, Delay check).
3. The 6-tone value C6 = U6 + conj(D6) (25 bits, exact) of the winner's
   window v gives the angle a6. The phase error is e = (a6 + 3 (c_v - 32768 v)) mod 65536, taken
   as signed, where c_v is the winning candidate.
4. The fine delay is f = c_v - ((e x 21846) >>> 16).
5. The timing advance is TA = (f + 128) >>> 8 in units of 16 Ts (half a
   sample), limited below at 0. The largest candidate is 102399 and the
   6-tone correction moves it by at most 10923, so TA never exceeds 443 and
   bits 10 and 9 of its field are always zero.

A frequency offset turns every hop product by an angle phi of 0.504
degrees per Hz, because consecutive groups start 1344 samples apart, and phi
reaches a quarter turn at 178.6 Hz. The turn has opposite signs in U6 and
conj(D6), so with a up and b down 6-tone hops in the occasion C6 is
proportional to a e^(j phi) + b e^(-j phi) and a6 is off by
atan((a - b) tan(phi) / (a + b)). Each degree of that error moves the timing
advance by 0.237 units. Which mix a preamble has depends on the cell
identity, the preamble and R. The base revision's timing advance therefore
holds only within these offsets:

- Equal numbers of up and down 6-tone hops (R of 2 or more) cancel the
  offset exactly below 178.6 Hz. The magnitude of C6 falls as cos(phi), so
  the 6-tone estimate loses SNR towards that limit. Above it C6 changes
  sign, and the timing advance is off by about 43 units, half the 6-tone
  ambiguity.
- Any other mix, including R = 1 with its single 6-tone hop, leaves an
  angle error of at most phi below 178.6 Hz, one unit per 8.4 Hz. The
  timing advance stays within 7 units (3.646 us) up to about 58 Hz. At
  R = 4 with three up hops and one down hop, 100 Hz moves it by 7.4 units.

The metric does not use C6, so the offset does not change detection beyond
the small loss within each group. The final revision removes these limits
when its correction is enabled (see Final revision).

A preamble strong enough to saturate its accumulators (above -9.4 dBFS at
R = 1) keeps its detection, but its angles fall on multiples of 45 degrees
and its timing advance can be off by about 5 units.

Report
~~~~~~

A detected preamble is reported as {p[5:0], carrier, TA[10:0], metric code[7:0],
reserved[5:0]}. The metric code is a short floating-point form of M(p, w*):
zero for M = 0, else {e[4:0], m[2:0]} with e = floor(log2 M) and m the three
bits below the leading one (zero-filled below bit 0). M stays below 2^27,
so the code never overflows. The base revision drives the reserved field to zero, and the
final revision puts the frequency offset there (see Final revision). A report that
finds the report FIFO full is dropped and counted. The estimator never waits
for the link.

Occasion control
----------------

The occasion controller in the sample input has three states.

.. list-table:: Occasion states
   :header-rows: 1

   * - State
     - Meaning
     - Leaves on
   * - IDLE
     - samples are accepted and discarded
     - a strobe with a valid configuration copy
   * - RUN
     - samples are correlated
     - the last quarter of every stream folded and the hop correlator idle
   * - ESTIMATE
     - samples are accepted and discarded
     - the estimator done

A strobe in RUN or ESTIMATE is ignored and counted as busy. A strobe in IDLE
without a valid configuration copy is ignored and counted as unconfigured.
An accepted strobe copies the configuration that the occasion uses, clears
the hop banks and the hop interlocks and restarts the counters.

With nothing detected the estimator takes 53,875 clk cycles: 280 for each
preamble of pass 1 and 281 of pass 2, each of its three records taking three
hop bank reads of 5 cycles and four CORDIC runs of 19, plus 9 cycles per
carrier to start and scale and one to finish. A detected preamble adds 86 + n cycles, where n
is at most 27 normalisation steps. In the final revision the delay check
adds 69 more, and the rotation of delay step 3 38 more when the correction
is applied. With all 96 preambles detected, the estimator and the occasion
control take at most 64,730 cycles in the base revision and 75,002 in the
final revision. Between the last sample and the
estimator's start lie the lane backlog (at most about 1,655 cycles), the
last fold (about 160) and at most the 24 hop passes of the last group (635
cycles each), about 17,100 cycles in all. An occasion therefore ends at
most 82,000 clk cycles after its last sample in the base revision and
92,200 in the final revision.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The ring registers CELL_ID, REPETITION, THRESHOLD and LEAKAGE (23 bits) live
in the ring clock domain. Whenever one is written, and whenever both resets
have ended, the ring half of config_sync starts a four-phase handshake with a
held copy of all four. The core half captures the copy into a shadow register
when its synchronized request rises and then acknowledges. The shadow is
valid from that capture until either reset. Each reset is synchronized into
the other domain and clears both halves, so a transfer cut by a reset never
leaves a torn copy. Events that the ring registers count cross as toggles
through two-stage synchronizers, and the occasion state crosses as two
synchronized bits that change at most once per occasion.

A ring write reaches the copy at most 9 ring_clk cycles after byte 6. The
register is written two edges after byte 6, the handshake starts two edges
later and the core captures within 4 clk cycles. A handshake that started
with the old value just before holds the channel for 6 ring_clk cycles
first. After the later reset ends, the ring half starts the handshake at its
sixth edge, so the copy is valid within 7 ring_clk cycles.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - clk
     - 8.333 ns
     - every unit but the ring
   * - ring_clk
     - 40 ns, asynchronous to clk
     - ring_node, ring_regs, the ring half of config_sync

Each domain has an active-low reset, rst_n and ring_rst_n. A reset_sync per
domain synchronizes both assertion and release in two stages and gives two
outputs. The early one clears the handshake outputs of the domain's ports
(smp_ready, rpt_valid, ring_out_valid), and the late one, a cycle later,
clears the rest. A port therefore stops offering transfers at the first edge
after the reset is sampled, and the logic behind it takes the transfer of that
edge before it resets. On release the logic leaves reset first.

A core reset alone clears the datapath, the FIFO, the shadow configuration
and the core half of config_sync, and the ring registers keep their values.
A ring reset alone returns the ring registers to their reset values, clears
the ring node, and clears the shadow configuration. The clocks must run
during reset. The minimum lengths are 32 clk cycles for rst_n and 4 ring_clk
cycles for ring_rst_n, which cover the synchronizers of both domains, the
late stage and the longest handshake phase.

Modes are func and shift. In shift both clock ports run at 40 ns, scan_en and
scan_mode are 1, the clock gates pass through their test enable, and each
reset_sync passes its reset port straight to both outputs. Scan is full and
each chain stays in one clock domain: chains 0 to 6 hold clk registers and
chain 7 the ring_clk registers, so no lock-up latches are needed. The scan
ports are in the RTL, with scan_out driven low, and the flow stitches the
chains.

Clock gates are instantiated in the RTL through the clock_gate wrapper: one
per lane, one per bank for the fold and hop-read engine, one for the hop
correlator and one for the estimator.

Memories
--------

.. list-table:: Memories
   :header-rows: 1

   * - Wrapper
     - Macro
     - Count
     - Size (um)
   * - sram_2p_512x32
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 8
     - 685.49 x 219.77
   * - sram_1p_512x64
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2
     - 784.48 x 191.34

The BIST inputs are tied inactive and A_DLY and B_DLY are tied to 1. Read
data leaves the macro 6.62 ns after the clock at the slow corner (0.1 ns
clock slew, 10 fF), 6.95 ns with the 5% derate. With 0.25 ns of uncertainty
and the 0.33 ns setup of a scan flop, 0.80 ns remains for wire, skew and tree
variation, so every read-data register sits next to the macro's pins.

Floorplan
---------

The macros cover 8 x 685.49 x 219.77 + 2 x 784.48 x 191.34 = 1.5054 mm2. At
RTL freeze the outline is set from the measured standard-cell area for 51%
utilization, counted over the core less macros and keep-out. The first
estimate of 0.55 mm2 of cells gave a core of about 2097 x 1311 um. The
complete RTL synthesizes to 0.93 mm2 and reached 1.252 mm2 routed with
scan, tree and repair. The outline was fixed at RTL freeze from that routed
area: the die is 2636.16 x 1621.62 um and the core 2620.80 x 1606.50 um
(derived in the flow guide). The three macros of R1 and R2 still fit, and
the width left over goes to the corridor and the R1 gap, which are
564.33 um wide instead of 41 um.

.. list-table:: Macro rows, south to north
   :header-rows: 1

   * - Row
     - Macros
     - Orientation
     - Faces
   * - R1
     - banks 0, 1, 2
     - MX, pins up, on the south edge
     - channel A
   * - R2
     - banks 3, 4, 5
     - R0, pins down
     - channel A
   * - R3
     - banks 6, 7, west-aligned
     - MX, pins up, back to back with R2
     - channel B
   * - R4
     - hop banks 0, 1, west-aligned
     - R0, pins down, on the north edge
     - channel B

In the base revision's outline R3 abuts R2 and the hop banks abut each
other, and the final revision and metal-only change 1 keep that macro
placement. The kit's SRAMs are not drawn to stand that way. The 512x32
SRAM's n-well reaches its top edge and its Metal2 bit lines end 0.03 um
inside it, so the seams of banks 3 and 6 and of banks 4 and 7 break the
kit's n-well space (NW.b) and Metal2 space (M2.b); the 512x64 SRAM draws
Metal1 0.06 um inside its side edges, so the seam of the hop banks breaks
the Metal1 space (M1.b). The compact derivative stands R3 2.1 um above R2
and hop bank 1 1.92 um east of hop bank 0 (flow guide, Compact
derivative).

Channel A (about 220 um) holds pool A, the sample input at its west end and
the bank logic of banks 0 to 5. Channel B holds pool B, banks 6 and 7, the
hop correlator and the hop bank logic. The east bay, east of R3 and below the
keep-out, holds the estimator and the report FIFO. A vertical corridor of at
least 40 um between the second and third macros of R2 joins channel A to
channel B and the east bay, and R1 leaves a gap under it for the south pins.
It carries about 100 signals on about 169 vertical tracks of Metal2 and
Metal4. The north-east keep-out, 20% of the width by 30% of the height, holds
no cells and no Metal1 to Metal4.

Each SRAM's port registers are placed in a region along its pin edge, within
30 um of the pins. Each port register of the block lies within 40 um of its
pin, and the ring's south port registers sit in the lowest rows of the gap,
which the wider gap now makes easy.

The grid has Metal1 follow-pin rails, horizontal Metal5 straps inside each
SRAM that cross its supply pins, and vertical TopMetal1 straps that are the
block's supply pins. Metal5 stays off the rows, because the rails' via
stacks to TopMetal1 would meet it there. TopMetal2 is the chip's and stays empty. The IR
analysis feeds the grid where the chip's TopMetal2 straps, assumed every
100 um, cross the TopMetal1 straps.

Timing
------

The SRAM read sets the clock. Each SRAM clock pin shares a tree branch with
its read-data registers as far down as the fanout limit allows, and may be
given up to 0.4 ns of early arrival after the tree is built. The occasion
strobe is registered at its east pin and reaches the occasion control three
cycles later. The report link's ready input is the one port that is not
registered, because it must enable the output registers in the cycle of the
transfer. It has 8.333 - 4.2 - 0.25 = 3.88 ns for that path.

Final revision
--------------

The final revision adds residual frequency-offset correction. It is built
from the base RTL by a patch, in the base outline with the base pins and
macro placement, and adds about 8% of logic. Everything that this section does not change works as in the base
revision.

For every detected preamble the estimator measures the offset from the two
1-tone angles and reports it in bits 5:0 of the report word. It first checks
the delay candidate against the 6-tone hop, because a candidate 128 samples
off puts the offset half a turn off. When
OFFSET_ENABLE is set, it also turns the 6-tone sums of the winning window
back by that offset before the 6-tone refinement, so that the timing advance
no longer depends on the offset or on the preamble's mix of up and down
6-tone hops. At reset the correction is off, and every preamble that both
revisions report has the base revision's timing advance, bit for bit. The
leakage rule also holds against the bands beside a preamble's own, so an
echo across a band edge, which the base revision reports, is not reported
(Leakage rule).

Registers
~~~~~~~~~

The two addresses that the base revision reserves become the registers
below. These rows replace the reserved row of the register table in the
NPRACH detector interface (section Registers). The ID register reads 0x4E500002 in the final revision,
so that software can tell which revision it talks to and whether bits 5:0 of
a report carry the offset.

.. list-table:: Registers of the final revision
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x09
     - OFFSET_ENABLE
     - read, write
     - 0
     - [0] residual offset correction enabled
   * - 0x0A
     - OFFSET_LIMIT
     - read, write
     - 0x20
     - [5:0] L, largest offset that the correction applies, in units of
       1/64 turn per group (11.16 Hz). 32 and above do not limit.

The offset is reported whether or not the correction is enabled. You can
therefore watch the offsets of a cell before you enable the correction and
choose OFFSET_LIMIT from them. Note that a receiver which expects the
reserved field of the base revision to be zero must be changed, because the
field carries the estimate from reset on.

OFFSET_LIMIT keeps a noisy estimate from turning the 6-tone sums further
than the offsets that the deployment can produce. The applied offset
saturates at plus or minus L units, and the reported one does not. An offset
beyond the limit is removed only up to the limit, and the rest moves the
timing advance as in the base revision, by 0.12 units per hertz at R = 1.
OFFSET_LIMIT 0 still runs the rotation, by a zero angle, and gives nearly
but not exactly the base's timing advance. Use OFFSET_ENABLE to turn the
correction off.

Both registers join the held configuration word of config_sync, which grows
from 23 to 30 bits, and a write to either starts the handshake as a write to
CELL_ID does. An occasion uses the enable and the limit copied at its
strobe for all its preambles, and a limit that changes from 0x1F to 0x20 is
taken whole. The table of the NPRACH detector interface in its section
Requests that meet gains this row:

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a ring write to OFFSET_ENABLE or OFFSET_LIMIT during an occasion
     - the running occasion keeps the enable and limit copied at its strobe
       for every preamble, and the next strobe takes the new values, never a
       mix of old and new bits

Report word
~~~~~~~~~~~

Bits 5:0 of the report word carry the offset o as a signed 6-bit value in
units of 1/64 turn per group, that is 960000 / (1344 x 64) = 11.16 Hz. In
the report word table of the NPRACH detector interface (section Report
link) the row for bits 5:0 reads "offset, signed, in units of 11.16 Hz (0
in the base revision)".

   o = ((phi + 512) mod 65536)[15:10]

The addition rounds phi to the nearest unit, so 0 Hz reads 0, +100 Hz reads
9 and -100 Hz reads -9. The field is unambiguous from -357 to +357 Hz and
repeats every 714.3 Hz, so +400 Hz reads -28.

Offset estimate
~~~~~~~~~~~~~~~

An offset turns every hop product by phi per group, 0.504 degrees or 91.75
units of 2^-16 turn per hertz. The 1-tone angles of window w* are
a_u = -theta + phi and a_d = theta + phi, where theta is half of the delay
angle d of step 2. Half the sum of the two angles is therefore ambiguous by
half a turn, and the delay candidate resolves that ambiguity. For a
candidate c_v the estimator forms

   phi = (a_u + ((c_v - 32768 w*) >>> 1)) mod 65536

and it reports phi of the candidate that the delay check keeps.
c_v - 32768 w* lies from -69632 to 102399 and needs 18 bits, and >>> 1 is
an arithmetic shift. A candidate 128
samples further moves phi by half a turn, as it must. A 128-sample alias of
the delay therefore also puts the reported offset half a turn off. For a
delay of 60 samples and an offset of 200 Hz (100.8 degrees per group) the
angles are 16.4 and -174.8 degrees, half their sum is -79.2 degrees, and the
rule gives 100.8 degrees.

The applied offset phi_a is phi taken as signed and limited,

   phi_a = min(max(s, -1024 L), 1024 L),  s = phi - 65536 if phi >= 32768, else phi

Delay check
~~~~~~~~~~~

At large offsets the window metrics of delay step 2 no longer separate the
two candidates. The offset turns the phase within each window, by 0.44 turn
at 330 Hz, and a window that holds only part of the group loses less of its
sum to that turn than a window that holds all of it. The shorter window also
holds part of the neighbouring group on another tone, and the offset turns
that tone into or against the group's own sum. Near a window start the
window of the wrong candidate can then hold the larger metric without any
noise, from about 300 Hz at R = 1. For preamble 19 of cell 17
at 68.3 samples and -330 Hz it wins by 0.15 %.

The 6-tone hop separates them. The two candidates are the two solutions of
the 1-tone hops, one with phi and the other 128 samples later with phi
plus half a turn. 128 samples of delay turn a 6-tone hop by three whole
turns, but the extra half turn of phi does not cancel, so the 6-tone sums
turned by the wrong candidate's phi point half a turn away from those
turned by the right one's. For every detected preamble the estimator
therefore checks the winner of delay step 2 as follows:

1. It forms phi of the winner c_v, turns U6 and D6 of window v by -phi
   taken as signed and not limited by OFFSET_LIMIT, and forms C6 and the
   phase error e of delay step 3 from them.
2. If \|e\| is 20480 (112.5 degrees) or more and the other candidate
   exists, the other candidate wins instead, with its own window, and phi
   moves by half a turn. Otherwise the winner stays.

Without noise the right candidate's \|e\| stays below 13 degrees and the
wrong one's above 164 degrees from -357 to +357 Hz, and below 30 and above
140 degrees up to 500 Hz. The limit lies above a quarter turn because
the winner of the metrics is right in most cases and a noisy 1-tone delay
moves e by three times its error. A quarter turn would reject a right
winner whose coarse delay is 10.7 samples off, which delay step 4 still
corrects.

The offset field always comes from the checked candidate, so it is the same
with the correction on and off. With OFFSET_ENABLE set and OFFSET_LIMIT
above 0, delay steps 3 to 5 use the checked candidate and its window. With
OFFSET_ENABLE clear or OFFSET_LIMIT 0 they use the winner of the metrics,
so that the timing advance stays the base revision's. The offset field and
the timing advance can then lie 128 samples apart.

Rotation
~~~~~~~~

With OFFSET_ENABLE set, delay step 3 uses the 6-tone sums U6 and D6 of the
checked candidate's window v turned by -phi_a. The delay check uses the
same rotation with phi in place of phi_a. The CORDIC turns U6 and then D6
in rotation mode, which differs from the vectoring of the base in the pre-rotation, the
loaded angle and the direction of each step:

1. x and y take the sum, sign-extended from 24 to 28 bits, and
   q = (-phi_a) mod 65536 in 16 bits.
2. If q[15] differs from q[14], the angle -phi_a lies in the left half-plane.
   The CORDIC then loads -x, -y and z = q xor 32768, and otherwise x, y and
   z = q. Taken as signed, z then lies from -16384 to 16383, inside the
   18182 units (99.87 degrees) that the 16 table angles can turn. The base's
   x < 0 pre-rotation is not used in this mode.
3. For i = 0 to 15, one micro-rotation per cycle: if z[15] is 1, x += y >>> i,
   y -= x >>> i and z += a(i), otherwise x -= y >>> i, y += x >>> i and
   z -= a(i). Both updates use the values from before the step, and z is
   kept modulo 65536.
4. x and y are then the sum turned by -phi_a, with the CORDIC gain of 1.6468.

The turned sums U6' and D6' are kept in 26 bits. The estimator forms
C6 = U6' + conj(D6') in 27 bits and vectors it as in the base to give a6.
Delay steps 4 and 5 are unchanged. None of these values can overflow, so
nothing saturates: a 24-bit sum has a magnitude of at most 2^23 sqrt(2), and
its turned components stay within 1.6468 x 2^23 sqrt(2) = 19,535,986, which
needs 26 bits. C6 stays within 39,071,972 (27 bits), and its vectored
magnitude within 64.4 M of the 28-bit x. Both bounds are reached when the
accumulators sit at their rails. In 24 bits a turned U6 would wrap for any
magnitude above 5.09 M.

With OFFSET_ENABLE clear, step 3 skips the rotations and uses the base's
25-bit C6 and the winner of the metrics, so the timing advance equals the
base revision's. The rotations of the delay check still run.

Datapath
~~~~~~~~

phi, o, phi_a, q and the choice of pre-rotation are formed from a_u, c_v and w*
in one register stage of their own, ahead of the CORDIC. The angle register's
load multiplexer gains the prepared angle and its direction multiplexer gains
z[15]. In rotation the direction of each step follows z[15], so the angle
loop runs from z through the direction multiplexer and the adder back to z,
where the base takes the direction from y. At the slow corner the angle
loop has 1.27 ns of slack at placement and 1.31 ns on the extracted final
layout, against 3.65 ns and 3.47 ns in the base (``make cordic``, figures in
``runs/release_run.rst``). The negated sums for the x and y load multiplexers are formed before
the load, outside the loop. A 26-bit I/Q register holds U6' while D6 turns.
Every detected preamble costs two more CORDIC passes of 16 micro-rotations,
under 40 cycles with their loads, so the 96 preambles that an occasion can
detect at most add under 4000 cycles (33 us) to the estimation.

The delay check is a pass of its own between delay steps 2 and 3, whether
or not the correction is enabled: two hop bank reads of 5 cycles for U6 and
D6 of the winner's window, two CORDIC rotations and a vectoring of 19 cycles
each, and one cycle to compare e and, where the checked candidate is used,
to take it and its window. Delay step 3 then reads the sums of its window
again, so the check adds 69 cycles to every detected preamble, and 6,624 to
an occasion with all 96 preambles detected. A flag of the pass lifts the
limit from phi_a and turns the sums even with the correction off. Where the
winner of the metrics is kept for the delay and the check has switched, the
report's offset field is inverted in its top bit, which is the half turn of
phi.

Offset range
~~~~~~~~~~~~

With the correction enabled and OFFSET_LIMIT at its reset value, the limits
of the base revision listed under Delay are removed. Equal hop counts above
178.6 Hz, unequal counts and R = 1 all give the timing advance within the
tolerance. Without noise the delay check keeps the true candidate at every
offset from -357 to +357 Hz, and the offset field then reads the offset
within one unit whether or not the correction is enabled. The model
checks cover every preamble at offsets up to 357 Hz of either sign near the
window starts, and the case matrix of the check ``final_matrix`` covers every pair of the offsets 0, +-100, +-200,
+-300 and +-400 Hz with the delays 0, 10, 60, 127, 128 and 196 samples at
R = 1, 2 and 4.

The offset field is phi modulo a turn, so it is unambiguous only from -357
to +357 Hz and wraps beyond (+400 Hz reads -28). The delay check does not
depend on that range. Without noise it keeps the true candidate up to at
least 500 Hz, and every preamble at +-400 Hz in the matrix is within the
tolerance. The detection limit moves instead, because the offset turns the
phase within each window, by 0.4 turn at 300 Hz, and lowers the metric by
about 4.8 dB there.

What remains is noise. Near threshold, noise on the 1-tone angles can move
e of a right winner past the limit of the delay check, or keep e of a wrong
winner below it. Either puts the delay 128 samples and the field half a
turn off. In the model, with half of the delays near a window start, the
check removes nearly all the wrong candidates of the metrics at -10 dB and
R = 1 and about half of them at -14 dB. It rejects a right winner for about
1 % of the preambles at -14 dB.

Leakage rule
~~~~~~~~~~~~

Where a window holds only part of a group, the group's tone is cut short in
that window and leaks into the tones beside it. For a UE 64 to 128 samples
late this is window 2, which holds the end of each group and the start of
the next. A tone next to a band edge (11 or 12, 23 or 24, 35 or 36) then
leaks into preambles of the neighbouring band, whose metrics in that window
come out about 33 dB below the UE's. The noise sum leaves out each band's
strongest preamble, so it does not rise with the UE, and such an echo can
pass the threshold. The base revision compares a preamble only with the
strongest preamble of its own band and reports it.

In the final revision, pass 2 applies the leakage rule to preamble p of
band b against band b and against each of the bands b - 1 and b + 1 that
exists (bands 0 to 3). The preamble is detected only if, for every one of
these bands b', w* = wb' or 2^L M(p, w*) >= Mb'. The threshold, the noise
sum and the band maxima of pass 1 are unchanged.

A preamble in a neighbouring band whose best window is that band's wb', or
whose metric lies within 2^L of Mb' (15 dB at LEAKAGE 5), is still
reported, as in its own band. A UE 14 dB below a UE of the band beside it,
at another delay, is therefore detected as often as when it is alone. With
OFFSET_ENABLE clear the reports of the final revision are those of the base
revision less the echoes that this rule removes, and each of them has the
base revision's timing advance.

Metal-only change 1
-------------------

Metal-only change 1 (level nprach_final_eco1) changes the meaning of
OFFSET_LIMIT 0 and the ID. Everything else works as in the final revision,
the delay check included. It was first made on the final revision's
released layout, in the metal and via layers and on its spare cells; since
the delay check it is laid out with the final revision from its own RTL.

With OFFSET_LIMIT 0 the correction is off. When the limit that an occasion
copies at its strobe is 0, the occasion runs exactly as with OFFSET_ENABLE
clear: delay steps 3 to 5 use the winner of the metrics and the base's
25-bit C6, the rotations of step 3 do not run, and the timing advance equals
the base revision's, bit for bit. The delay check still runs for the offset
field. Each report therefore leaves in the same cycle as with OFFSET_ENABLE clear, 38 cycles
per detected preamble earlier than in the final revision at OFFSET_LIMIT 0.
The offset in bits 5:0 of the report word is still reported, and both
registers read back what was written. As in the final revision, the copy
taken at the strobe decides, so a ring write to either register during an
occasion changes nothing in it.

The reason is the way the correction is brought into a deployment.
OFFSET_ENABLE is set with OFFSET_LIMIT at 0, and the limit is then raised
step by step. At 0 a cell must keep the base revision's timing advance exactly. In the
final revision the two rotations by a zero angle still run, and their
rounding moves C6 slightly, so the timing advance is nearly but not
exactly the base's (see Final revision, Registers). In a search of the
reference model 35 of 17,515 detected preambles had another timing advance
at OFFSET_LIMIT 0, 34 of them by one unit and one by a whole 6-tone
ambiguity of 85 units.

The occasion control copies the enable as OFFSET_ENABLE and a nonzero
OFFSET_LIMIT, and the estimator is unchanged. The ID register reads
0x4E500003, so that software can tell the changed layout from the final
revision.

.. list-table:: Registers changed by metal-only change 1
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - read
     - 0x4E500003
     - block identity and revision
   * - 0x0A
     - OFFSET_LIMIT
     - read, write
     - 0x20
     - [5:0] L, largest offset that the correction applies, in units of
       1/64 turn per group (11.16 Hz). 0 turns the correction off, and 32
       and above do not limit.
