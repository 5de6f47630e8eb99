NPRACH detector interface
=========================

This document specifies what you see at the ports and registers of the block.
It covers both revisions: the base revision (level nprach) and the final
revision (level nprach_final), which adds residual frequency-offset
correction, and the final revision after its metal-only change 1 (level
nprach_final_eco1). All have the same ports, pins and outline. They differ
only in bits 5:0 of the report word and in ring registers 0x00, 0x09 and
0x0A, which are marked below. Metal-only change 1 differs from the final
revision only in the ID and in what OFFSET_LIMIT 0 does. Every value and rule needed to verify the block from its
ports is given here. The processing behind the ports is in the
specification (``doc/plan.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - clk
     - in
     - 1
     -
     - south
     - core clock, 120 MHz
   * - rst_n
     - in
     - 1
     - clk
     - south
     - core reset, active low
   * - ring_clk
     - in
     - 1
     -
     - south
     - ring clock, 25 MHz, asynchronous to clk
   * - ring_rst_n
     - in
     - 1
     - ring_clk
     - south
     - ring reset, active low
   * - smp_valid
     - in
     - 1
     - clk
     - west
     - sample link valid
   * - smp_ready
     - out
     - 1
     - clk
     - west
     - sample link ready
   * - smp_tag
     - in
     - 3
     - clk
     - west
     - stream number {carrier, antenna[1:0]}
   * - smp_i, smp_q
     - in
     - 12 each
     - clk
     - west
     - sample, two's complement
   * - occ_strobe
     - in
     - 1
     - clk
     - east
     - occasion start, one-cycle pulse
   * - rpt_valid
     - out
     - 1
     - clk
     - east
     - report link valid
   * - rpt_ready
     - in
     - 1
     - clk
     - east
     - report link ready
   * - rpt_data
     - out
     - 32
     - clk
     - east
     - report word
   * - ring_in_valid, ring_in_start
     - in
     - 1 each
     - ring_clk
     - south
     - ring byte valid, first byte of a packet
   * - ring_in_data
     - in
     - 8
     - ring_clk
     - south
     - ring byte
   * - ring_out_valid, ring_out_start
     - out
     - 1 each
     - ring_clk
     - south
     - forwarded byte valid, first byte
   * - ring_out_data
     - out
     - 8
     - ring_clk
     - south
     - forwarded byte
   * - scan_en, scan_mode
     - in
     - 1 each
     -
     - west
     - scan shift enable, test mode
   * - scan_in
     - in
     - 8
     -
     - west
     - scan chain inputs, chains 0 to 6 on clk and chain 7 on ring_clk
   * - scan_out
     - out
     - 8
     -
     - west
     - scan chain outputs

In functional mode scan_en and scan_mode are 0. Every input and output is
registered at the pin except the clocks, the resets and rpt_ready.

Sample link
-----------

A sample transfers at a rising edge of clk where smp_valid and smp_ready are
both high. smp_ready is a register output, so you may decide smp_valid from
the smp_ready of the same cycle. The streams may arrive in any order and at
any rate up to one sample per cycle. The block sustains 7.68 Msps, eight
streams at 960 ksps.

smp_ready is high after an edge only if every stream buffer has two free
entries, counting the samples that are still on their way into it. It may
therefore fall during a burst of one stream while lanes are busy with other
streams, and no sample that was transferred is ever lost. Each stream's
samples are processed in the order of transfer.

The streams are carrier-centred baseband samples at 960 ksps. Stream number
s = smp_tag carries antenna s mod 4 of carrier s / 4.

Occasion strobe
---------------

occ_strobe is high for one clk cycle to start an occasion. If it is sampled
high at edge e, the first sample of each stream transferred at edge e + 1 or
later is that stream's sample 0 of the occasion. The strobe reaches the
occasion control three cycles after e.

An occasion consumes (84 R + 2) x 64 samples of each stream from sample 0
(plus 38400 more at R = 128, for the 40 ms gap) and then ends its
correlation. The estimator then runs, and the reports follow. The occasion
is over when the estimator has finished, at most 82,000 clk cycles (683 us)
in the base revision and 92,200 (768 us) in the final revision after the
last sample of the occasion has been transferred. The last report can come
earlier. Samples that arrive outside an occasion are accepted and
discarded.

.. list-table:: Strobe outcomes
   :header-rows: 1

   * - Strobe arrives
     - Outcome
   * - while no occasion runs, with a valid configuration copy
     - an occasion starts with that configuration
   * - while no occasion runs, before a configuration copy is valid
     - ignored, IGNORED_STROBES.unconfigured counts
   * - during the correlation or the estimation of an occasion
     - ignored, IGNORED_STROBES.busy counts
   * - after the last report, before the estimator has finished
     - ignored as busy

A configuration copy becomes valid at most 9 ring_clk cycles after byte 6
of the last ring write, and at most 7 ring_clk cycles after the later of the
two resets ends. It stays valid until a reset.

Report link
-----------

A report transfers at a rising edge of clk where rpt_valid and rpt_ready are
both high. rpt_valid and rpt_data are register outputs. rpt_ready enables
them directly, so a new report can follow in the next cycle and a receiver
may raise rpt_ready at any time, before or after rpt_valid. Once high,
rpt_valid stays high with rpt_data unchanged until the transfer.

.. list-table:: Report word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:26
     - preamble, the n_init of the detected preamble (0 to 47)
   * - 25
     - carrier (0 or 1)
   * - 24:14
     - timing advance in units of 16 Ts (0.52 us), 0 to 2047
   * - 13:6
     - metric code {exponent[4:0], mantissa[2:0]}
   * - 5:0
     - base revision: reserved, 0. Final revision: offset, signed, in
       units of 1/64 turn per group (11.16 Hz)

In the final revision bits 5:0 carry the preamble's frequency offset,
rounded to the nearest unit, from reset on and whether or not the
correction is enabled. The field is unambiguous from -357 to +357 Hz and
repeats every 714.3 Hz. For example 0 Hz reads 0, +100 Hz reads 9, -100 Hz
reads -9 (0x37) and +400 Hz reads -28 (0x24). With OFFSET_ENABLE set, the
timing advance is measured after the 6-tone sums are turned back by the
offset, limited to OFFSET_LIMIT, so it no longer depends on the offset.

Reports of one occasion come in order of carrier and then preamble. Up to 16
reports wait in the FIFO, the one on rpt_data included. A report that finds the FIFO full is dropped and
counted in DROPPED_REPORTS, so a stalled receiver never stops the sample link.

Register ring
-------------

The ring is byte-wide and runs on ring_clk. A byte is transferred at every
edge where the valid signal is high. A packet is seven bytes, the first with
start high.

.. list-table:: Packet
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - hop count
   * - 1
     - command: bit 0 write (1) or read (0), bit 7 done, others 0
   * - 2
     - register address
   * - 3 to 6
     - data, most significant byte first

Each node registers every byte at its input pins and drives it on its
outputs after the next edge, with the same valid and start, so a byte
sampled at edge k leaves after edge k + 1. A node forwards a packet whose
hop count is not zero with the hop count decremented, because it must send
byte 0 before it has seen the done bit. The node that receives a packet with
hop count 0 and done clear executes it and sets done. For a read it replaces the data bytes with the register value,
and for a write it forwards them unchanged and writes the register after
byte 6. A packet with hop count 0 and done set passes unchanged. The three detectors of the
chip therefore need no address strap, and a packet that returns to the
controller with done clear found no node.

A start byte always begins a new packet and abandons one in progress, which
is then not executed. Its bytes that have already left carry the done bit
and read data as in an executed packet, and an abandoned write writes
nothing. Bytes after byte 6 are forwarded unchanged. Gaps in valid inside a
packet are allowed.

Registers
~~~~~~~~~

All registers are 32 bits, and bits not listed read 0 and ignore writes.
The map below holds for both revisions. Where a row differs, the revision is
named.

.. list-table:: Ring register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - read
     - base 0x4E500001, final 0x4E500002, metal-only change 1 0x4E500003
     - block identity and revision
   * - 0x01
     - CELL_ID
     - read, write
     - 0
     - [8:0] physical cell identity N_ID, the hopping seed
   * - 0x02
     - REPETITION
     - read, write
     - 0
     - [2:0] r, with R = 2^r repetitions per occasion
   * - 0x03
     - THRESHOLD
     - read, write
     - 0x40
     - [7:0] T, detection threshold over the noise floor in units of 1/16
   * - 0x04
     - LEAKAGE
     - read, write
     - 5
     - [2:0] L, leakage rule 2^-L of the band's strongest metric (final
       revision: also of the strongest metric of each band beside it)
   * - 0x05
     - STATUS
     - read
     - 0
     - [0] correlating, [1] estimating, [2] configuration copy valid
   * - 0x06
     - DROPPED_REPORTS
     - read, write clears
     - 0
     - [15:0] reports dropped at a full FIFO, saturating
   * - 0x07
     - IGNORED_STROBES
     - read, write clears
     - 0
     - [15:0] busy, [31:16] unconfigured, each saturating
   * - 0x08
     - OCCASIONS
     - read, write clears
     - 0
     - [15:0] occasions completed, saturating
   * - 0x09
     - base: reserved. Final: OFFSET_ENABLE
     - base: read. Final: read, write
     - 0
     - final: [0] residual offset correction enabled
   * - 0x0A
     - base: reserved. Final: OFFSET_LIMIT
     - base: read. Final: read, write
     - base 0, final 0x20
     - final: [5:0] L, largest applied offset in units of 11.16 Hz, 32 and
       above do not limit. Metal-only change 1: 0 turns the correction off
   * - others
     - none
     - read
     - 0
     -

In the final revision OFFSET_ENABLE and OFFSET_LIMIT are configuration
registers like CELL_ID to LEAKAGE. A write to either starts the
configuration handshake, and an occasion uses the values copied at its
strobe. The applied offset saturates at plus or minus L units, while the
reported one does not. OFFSET_LIMIT 0 still runs the rotation, by a zero
angle, and gives nearly but not exactly the base revision's timing advance,
so use OFFSET_ENABLE to turn the correction off. With OFFSET_ENABLE clear
(the reset value) the timing advance equals the base revision's, bit for
bit.

After metal-only change 1, an occasion whose copy of OFFSET_LIMIT is 0 runs
exactly as with OFFSET_ENABLE clear. Given the same samples at the same
times and rpt_ready held high, it gives the same report words in the same
clk cycles after the strobe, and its timing advance equals the base
revision's, bit for bit. Bits 5:0 still carry the offset, and both
registers read back what was written. You can therefore set OFFSET_ENABLE
with OFFSET_LIMIT at 0 and raise the limit step by step.

STATUS and the counters are copies in the ring domain. STATUS lags the core
by up to 10 ring_clk cycles. A counter counts an event up to 10 ring_clk
cycles after it, plus 8 clk cycles for each earlier event of the same kind
that is still waiting to cross (up to 6 in a burst of 7). At a change of
state a read can show both state bits or neither for one cycle. A read
returns the register as it stands at the ring_clk edge after its byte 3 is
transferred, all four bytes from that edge. A write to a counter clears it.
A count that arrives in the same cycle as the clearing write is lost. Events
are counted exactly while each kind arrives no faster than one per 16 clk
cycles on average, with bursts of up to 7. The estimator emits reports far
slower than that.

Resets
------

The clocks must run during reset. rst_n must stay low for at least 32 clk
cycles and ring_rst_n for at least 4 ring_clk cycles. The two resets may be
asserted and released in any order and at any time.

.. list-table:: Reset outcomes
   :header-rows: 1

   * - Reset
     - Outcome
   * - rst_n alone
     - smp_ready and rpt_valid fall after the second or third clk edge
       after rst_n falls. The occasion, the buffers, the FIFO and the
       configuration copy are cleared. The ring registers keep their values
       and send a new copy once the reset has ended. An event that has not
       reached its counter when rst_n falls may be lost, and none is added.
   * - ring_rst_n alone
     - ring_out_valid falls after the second or third ring_clk edge after
       ring_rst_n falls. The ring registers and counters return to their
       reset values and the configuration copy becomes invalid. An occasion
       that runs continues with its configuration.
   * - both
     - both of the above

After rst_n rises, smp_ready rises within 6 clk cycles, and a sample
transferred in the first cycle in which smp_ready is high is accepted.
After ring_rst_n rises, the node executes a packet whose start byte is
transferred at the fourth rising ring_clk edge after ring_rst_n rises, or
later. Bytes transferred at the first three edges are dropped, and so are
the bytes that follow them until the next start byte.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a ring write to a configuration register during an occasion
     - the running occasion keeps the configuration copied at its strobe,
       and the next strobe takes the new one
   * - final revision: a ring write to OFFSET_ENABLE or OFFSET_LIMIT during
       an occasion
     - the running occasion keeps the enable and limit copied at its strobe
       for every preamble, and the next strobe takes the new values, never a
       mix of old and new bits
   * - metal-only change 1: a ring write of OFFSET_LIMIT during an occasion
       that copied a limit of 0, or a write of 0 during one that copied
       another limit
     - the running occasion keeps the correction off, or on, as its copy
       says, and the next strobe decides with the new limit
   * - two ring writes in quick succession
     - the configuration copy holds the last value written once the
       handshake settles, and is never a mix of two writes
   * - a ring read of a counter in the cycle it counts
     - the read returns the value before or after the count
   * - a ring write to a counter in the cycle it counts
     - the counter is cleared and that count is lost
   * - a report when the FIFO is full
     - dropped and counted, the estimator continues
   * - hop passes of a carrier's streams on one accumulator
     - taken in the order their windows complete, so that where an
       accumulator saturates with products of both signs the report words
       depend on the arrival order
   * - a lane update, a fold access and a hop read on one bank port
     - internal, invisible at the ports: the lane takes the port and the
       others wait
