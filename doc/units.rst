Unit boundaries
===============

This document gives the signals between the units of the detector, with
their timing, so that each unit can be built and tested on its own. The
behaviour behind them is in the specification (``doc/plan.rst``) and the
ports of the block in the interface document (``doc/interface.rst``).

Every unit of the core domain has the ports clk, rst_n (the late reset from
reset_sync, active low, asynchronous clear) and scan_en (the test enable of
its clock gates). Pulses are one clk cycle wide. Widths are given as [N].
Parameters come from the package nprach_pkg (STREAMS = 8, TONES = 48,
LANES = 4, POOL_A_LANES = LANES - 1).

Top level and wrappers
----------------------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
   * - nprach
     - the block's ports
   * - reset_sync
     - clk, rst_in_n, scan_mode, rst_early_n, rst_late_n
   * - config_sync
     - both clocks and late resets, the ring side's
       configuration, events and status, the core side's copy, events and
       state (port names as in rtl/nprach.sv)
   * - sync_2ff
     - clk, rst_n, d, q (parameter WIDTH)
   * - clock_gate
     - clk, enable, test_enable, gated_clk (sg13g2_slgcp_1)
   * - sram_2p_512x32
     - clk, read_enable, read_address[9], read_data[32], write_enable,
       write_address[9], write_data[32] (port A reads, port B writes)
   * - sram_1p_512x64
     - clk, enable, write_enable, address[9], write_data[64], write_mask[64],
       read_data[64]

A macro's read data is valid after the edge that follows the edge at which
the address was latched, and is registered there by the unit.

Occasion and configuration
--------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - cfg_valid, cfg_cell_id[9], cfg_log2_rep[3], cfg_threshold[8], cfg_leak_shift[3]
     - config_sync to sample_input
     - shadow configuration copy
   * - occ_start
     - sample_input to banks, hop_correlator, hop_banks
     - pulse, an occasion starts
   * - occ_cell_id[9], occ_log2_rep[3], occ_threshold[8], occ_leak_shift[3]
     - sample_input to all
     - the occasion's configuration, held from occ_start
   * - occ_correlating, occ_estimating
     - sample_input to config_sync
     - occasion state
   * - bank_done[8]
     - stream_bank to sample_input
     - level, the bank has folded the occasion's last quarter, cleared by
       occ_start
   * - hop_idle
     - hop_correlator to sample_input
     - level, no pass pending or in flight and no accumulation outstanding.
       A bank raises win_valid for its last window before bank_done, and
       hop_idle falls within two cycles of any win_valid, so the occasion
       control waits for both to hold for four cycles.
   * - est_start, est_done
     - sample_input to estimator, estimator to sample_input
     - pulses
   * - ev_strobe_busy, ev_strobe_unconfigured, ev_report_dropped, ev_occasion_done
     - sample_input, estimator to config_sync
     - event pulses for the ring counters

The occasion's last quarter is m_last = 84 R + 1 quarters after its start,
plus 600 at R = 128.

Sample buffers
--------------

For each stream s, sample_input offers the oldest buffered sample:
buf_valid[s], buf_i[s][12], buf_q[s][12] (derotated) and buf_n[s][20].
The scheduler of the stream's pool takes it with the pulse buf_pop[s], and
buf_valid may be high again in the next cycle.

Each bank tells the scheduler part_pending[s][2]: bit b is high while the
partial slot b holds a completed quarter whose fold has not read all its
partials. The scheduler does not issue a sample with n mod 64 = 0 whose slot
(n / 64) mod 2 is pending.

Lanes
-----

A scheduler issues a sample to a lane with the pulse issue, issue_stream[3],
issue_i[12], issue_q[12] and issue_n[20]. The lane raises busy from the next
cycle and drops it two cycles before its last tone, so that a registered
issue can follow back to back. The issue of tone t is edge t after the
issue pulse's edge.

Each lane drives two registered channels to every bank of its pool.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals
     - Registered at
   * - address
     - upd_valid, upd_stream[3], upd_tone[6], upd_n[20]
     - edge 2 after the tone's issue
   * - product
     - upd_prod_i[10], upd_prod_q[10]
     - edge 3, one cycle after the tone's address

A bank takes the channels of the lane whose upd_stream equals its own
number, registers the address at edge 3 and the product at edge 4, and
writes the sum at edge 7. The quarter's partial slot is (upd_n / 64) mod 2,
and n mod 64 = 0 writes the product without the old value. After tone 47 of
a sample with n mod 64 = 63 has been written, the quarter upd_n / 64 is
complete.

Hop correlator and banks
------------------------

Each bank offers its oldest pending hop pass: win_valid (level), win_group[10]
and win_window[2]. The hop correlator takes it with the pulse win_take and
ends it with the pulse win_done and win_done_window[2], which clears that
window's interlock.

The hop correlator reads a bank with the pulse hop_rd and hop_rd_address[9].
It keeps at most four reads outstanding at each bank. The bank answers each
read, in order, with the pulse hop_rd_data_valid and hop_rd_data[32]. A
bank accepts a read in any cycle, queues up to four and serves them in
the cycles that lane updates and the fold leave free.

The hop correlator sends accumulations to the hop bank of the carrier with
acc_valid, acc_record[8], acc_type[2] (0 U1, 1 D1, 2 U6, 3 D6), acc_i[28] and
acc_q[28], where acc_i and acc_q are h after its shift. The hop bank takes
one with acc_ready high and holds acc_busy high from then until it has
written the result, so hop_idle counts it as outstanding until then.

Hop banks and estimator
-----------------------

A hop bank clears words 0 to 431 after occ_start and holds acc_ready low
while it does. The estimator reads a word with the pulse est_rd and
est_rd_address[9], one read at a time, and gets est_rd_data_valid and
est_rd_data[64] two to four cycles later. It only reads between est_start
and est_done, when no accumulation is pending.

The estimator queues a report with the pulse rpt_push and rpt_word[32] when
rpt_full is low. With rpt_full high it raises ev_report_dropped instead.

Ring domain
-----------

The ring node has the ring's early reset for ring_out_valid and the late
reset for the rest. It executes packets on ring_regs through reg_write (pulse),
reg_address[8], reg_write_data[32] and reg_read_data[32], which is
combinational from reg_address. ring_regs gives config_sync the four
configuration registers and the pulse cfg_written, and takes the event
pulses ev_*_ring and the status bits from config_sync.

Final revision
--------------

The final revision's RTL is the base RTL in ``rtl/`` with the patch
``eco/rtl.patch`` applied. It changes cordic, estimator, config_sync,
ring_regs, sample_input and the wiring in nprach. New ports are added only
between units, and the block's ports stay as they are. ``make final-rtl``
copies ``rtl/``, ``model/``, ``tb/`` and ``tests/`` to
``build/nprach_final/src`` and applies the patches in ``eco/`` there, so the
final RTL is in ``build/nprach_final/src/rtl``:

.. code-block:: sh

   make final-rtl

The behaviour is specified in the NPRACH detector specification, section
Final revision. The sections below give what changes at the unit
boundaries.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - offset_enable, offset_limit[6]
     - ring_regs to config_sync (ring_offset_enable, ring_offset_limit)
     - OFFSET_ENABLE and OFFSET_LIMIT
   * - cfg_offset_enable, cfg_offset_limit[6]
     - config_sync to sample_input
     - shadow copy
   * - occ_offset_enable, occ_offset_limit[6]
     - sample_input to estimator
     - the occasion's copy, held from occ_start

ring_regs decodes OFFSET_ENABLE (0x09) and OFFSET_LIMIT (0x0A), returns them
on reg_read_data and reads 0x4E500002 at ID. A write to either register
pulses cfg_written as a write to CELL_ID does. The held word of config_sync
is 30 bits, {cell_id, log2_rep, threshold, leak_shift, offset_enable,
offset_limit}, and the enable and the limit cross in the same handshake as
the four base registers. sample_input copies all six at the edge that
accepts the strobe, which keeps an occasion from mixing two copies.

CORDIC
~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - rotate
     - in
     - sampled with start, 1 selects rotation mode for the pass
   * - angle_in[16]
     - in
     - sampled with start, loaded into z
   * - y_out[28]
     - out
     - y, the turned Q component after a rotation

A pass takes 18 cycles from start to done in both modes. In rotation mode
the caller applies the half-plane fold to x_in, y_in and angle_in, the cycle
after the load does nothing, and each micro-rotation takes its direction
from z[15]. Vectoring works as in the base revision. magnitude and y_out
hold their values after done until the next start.

Estimator
~~~~~~~~~

A register stage of its own holds the offset field (6 bits), the loaded
angle (16 bits) and the fold flag (1 bit). It is formed from angle_up,
coarse and best_window and loads in every cycle. Its inputs settle in the
CHOOSE state and hold until the next preamble's angles. The stage is
therefore valid from the cycle after CHOOSE, well before the 6-tone words
arrive. Bits 5:0 of rpt_word are the offset field whether or not the
correction is enabled.

With occ_offset_enable set, the estimator turns U6 and then D6 of window v
in rotation mode (mode TURN, field 2 and 3) before the 6-tone vectoring.
For a folded angle the sum is negated between the record registers and the
CORDIC's load multiplexer. U6' is kept in a 26-bit I/Q register. The
vectoring then loads C6 = U6' + conj(D6') in 27 bits from that register and
the CORDIC's x and y, which still hold D6'. With occ_offset_enable clear,
the passes are skipped and the vectoring loads the base revision's 25-bit
C6.

.. list-table:: Cycles added per detected preamble
   :header-rows: 1

   * - Step
     - OFFSET_ENABLE clear
     - OFFSET_ENABLE set
   * - offset stage
     - 0
     - 0
   * - U6 turned, load and pass
     - 0
     - 19
   * - D6 turned, load and pass
     - 0
     - 19
   * - total
     - 0
     - 38

An occasion detects at most 96 preambles, and the correction adds at most
3648 cycles (30.4 us) to its estimation.

.. list-table:: Registers added
   :header-rows: 1

   * - Unit
     - Register
     - Bits
   * - estimator
     - offset stage (field, loaded angle, fold flag)
     - 23
   * - estimator
     - U6' (I and Q)
     - 52
   * - cordic
     - rotation mode of the pass
     - 1
   * - sample_input
     - occ_offset_enable, occ_offset_limit
     - 7
   * - config_sync
     - held word and shadow copy, 7 bits each
     - 14
   * - ring_regs
     - OFFSET_ENABLE, OFFSET_LIMIT
     - 7

The report FIFO's bits 5:0 are no longer constant, so synthesis keeps 96
more flops there (15 entries and the output register).

Unit testbenches
~~~~~~~~~~~~~~~~

The final revision's testbenches carry the suffix _final and are added by
``eco/tb.patch``, so they exist only in the copy. The copy's
``tests/unit/run.sh`` runs them on the copy's RTL and writes to
``build/nprach_final/src/build/unit``. Without unit names it runs the base
revision's testbenches only.

.. code-block:: sh

   make final-rtl
   build/nprach_final/src/tests/unit/run.sh cordic_final estimator_final config_sync_final ring_final
   python3 build/nprach_final/src/tests/unit/model_check.py cordic_final
   python3 build/nprach_final/src/tests/unit/model_check.py estimator_final

The copy's ``model_check.py`` recomputes the CORDIC turns and the
estimator's reports with the reference model's final revision. Note that the
base testbenches of the estimator and the register ring fail on the final
RTL, because they expect bits 5:0 of every report to be zero and the base
revision's ID and reserved addresses.
