// Configuration crossing testbench, final revision

module config_sync_final_tb;

  import nprach_pkg::*;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 4;
  localparam bit [29:0] RESET_CONFIG = {9'd0, 3'd0, 8'h30, 3'd5, 1'b0, 6'h20};

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_early_n;
  logic core_rst_late_n;
  logic ring_rst_early_n;
  logic ring_rst_late_n;

  logic [29:0] ring_config = RESET_CONFIG;
  logic        ring_cfg_written = 1'b0;
  logic [3:0]  ring_events;
  logic        ring_correlating;
  logic        ring_estimating;
  logic        ring_cfg_valid;

  logic        cfg_valid;
  logic [8:0]  cfg_cell_id;
  logic [2:0]  cfg_log2_rep;
  logic [7:0]  cfg_threshold;
  logic [2:0]  cfg_leak_shift;
  logic        cfg_offset_enable;
  logic [5:0]  cfg_offset_limit;
  logic [3:0]  core_events = '0;
  logic        occ_correlating = 1'b0;
  logic        occ_estimating = 1'b0;

  int errors = 0;

  // Clocks: core at 120 MHz, ring near 25 MHz with jitter to sweep the phase
  always #4.1665ns clk = ~clk;

  always begin
    #(20ns + 1ps * $urandom_range(700));
    ring_clk = ~ring_clk;
  end

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .scan_mode   (1'b0),
    .rst_early_n (core_rst_early_n),
    .rst_late_n  (core_rst_late_n)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_in_n    (ring_rst_n),
    .scan_mode   (1'b0),
    .rst_early_n (ring_rst_early_n),
    .rst_late_n  (ring_rst_late_n)
  );

  config_sync dut (
    .clk                         (clk),
    .rst_n                       (core_rst_late_n),
    .ring_clk                    (ring_clk),
    .ring_rst_n                  (ring_rst_late_n),
    .ring_cell_id                (ring_config[29:21]),
    .ring_log2_rep               (ring_config[20:18]),
    .ring_threshold              (ring_config[17:10]),
    .ring_leak_shift             (ring_config[9:7]),
    .ring_offset_enable          (ring_config[6]),
    .ring_offset_limit           (ring_config[5:0]),
    .ring_cfg_written            (ring_cfg_written),
    .ring_ev_strobe_busy         (ring_events[0]),
    .ring_ev_strobe_unconfigured (ring_events[1]),
    .ring_ev_report_dropped      (ring_events[2]),
    .ring_ev_occasion_done       (ring_events[3]),
    .ring_correlating            (ring_correlating),
    .ring_estimating             (ring_estimating),
    .ring_cfg_valid              (ring_cfg_valid),
    .cfg_valid                   (cfg_valid),
    .cfg_cell_id                 (cfg_cell_id),
    .cfg_log2_rep                (cfg_log2_rep),
    .cfg_threshold               (cfg_threshold),
    .cfg_leak_shift              (cfg_leak_shift),
    .cfg_offset_enable           (cfg_offset_enable),
    .cfg_offset_limit            (cfg_offset_limit),
    .ev_strobe_busy              (core_events[0]),
    .ev_strobe_unconfigured      (core_events[1]),
    .ev_report_dropped           (core_events[2]),
    .ev_occasion_done            (core_events[3]),
    .occ_correlating             (occ_correlating | occasion_correlating),
    .occ_estimating              (occ_estimating | occasion_estimating)
  );

  logic [29:0] core_config;
  assign core_config = {cfg_cell_id, cfg_log2_rep, cfg_threshold, cfg_leak_shift, cfg_offset_enable, cfg_offset_limit};

  // Occasion control, which copies the configuration at an accepted strobe
  logic              occ_strobe = 1'b0;
  logic              occ_start;
  logic [8:0]        occ_cell_id;
  logic [2:0]        occ_log2_rep;
  logic [7:0]        occ_threshold;
  logic [2:0]        occ_leak_shift;
  logic              occ_offset_enable;
  logic [5:0]        occ_offset_limit;
  logic              occasion_correlating;
  logic              occasion_estimating;
  logic [STREAMS-1:0] bank_done = '1;
  logic              hop_idle = 1'b1;
  logic              est_start;
  logic              est_done = 1'b0;
  logic              smp_ready;
  logic [STREAMS-1:0] buf_valid;
  logic [STREAMS-1:0][11:0] buf_i;
  logic [STREAMS-1:0][11:0] buf_q;
  logic [STREAMS-1:0][19:0] buf_n;
  logic              ev_busy;
  logic              ev_unconfigured;
  logic              ev_done;

  sample_input u_sample_input (
    .clk                    (clk),
    .rst_n                  (core_rst_late_n),
    .rst_early_n            (core_rst_early_n),
    .scan_en                (1'b0),
    .smp_valid              (1'b0),
    .smp_ready              (smp_ready),
    .smp_tag                (3'd0),
    .smp_i                  (12'd0),
    .smp_q                  (12'd0),
    .occ_strobe             (occ_strobe),
    .cfg_valid              (cfg_valid),
    .cfg_cell_id            (cfg_cell_id),
    .cfg_log2_rep           (cfg_log2_rep),
    .cfg_threshold          (cfg_threshold),
    .cfg_leak_shift         (cfg_leak_shift),
    .cfg_offset_enable      (cfg_offset_enable),
    .cfg_offset_limit       (cfg_offset_limit),
    .occ_start              (occ_start),
    .occ_cell_id            (occ_cell_id),
    .occ_log2_rep           (occ_log2_rep),
    .occ_threshold          (occ_threshold),
    .occ_leak_shift         (occ_leak_shift),
    .occ_offset_enable      (occ_offset_enable),
    .occ_offset_limit       (occ_offset_limit),
    .occ_correlating        (occasion_correlating),
    .occ_estimating         (occasion_estimating),
    .bank_done              (bank_done),
    .hop_idle               (hop_idle),
    .est_start              (est_start),
    .est_done               (est_done),
    .ev_strobe_busy         (ev_busy),
    .ev_strobe_unconfigured (ev_unconfigured),
    .ev_occasion_done       (ev_done),
    .buf_valid              (buf_valid),
    .buf_i                  (buf_i),
    .buf_q                  (buf_q),
    .buf_n                  (buf_n),
    .buf_pop                ('0)
  );

  logic [29:0] occasion_config;
  assign occasion_config = {occ_cell_id, occ_log2_rep, occ_threshold, occ_leak_shift, occ_offset_enable, occ_offset_limit};

  // Ring registers: reset values while the ring domain is in reset
  bit history [bit [29:0]];

  always @(negedge ring_rst_late_n) begin
    ring_config <= RESET_CONFIG;
  end

  task automatic ring_write(bit [29:0] value);
    @(negedge ring_clk);
    if (!ring_rst_late_n) return;
    ring_config = value;
    history[value] = 1;
    ring_cfg_written = 1'b1;
    @(negedge ring_clk);
    ring_cfg_written = 1'b0;
  endtask

  // Spread the bits so that a mix of two writes differs from both
  function automatic bit [29:0] random_config;
    return 30'($urandom);
  endfunction

  // Reset timing seen by the checkers
  time ring_reset_fall = 0;
  time core_reset_fall = 0;
  time last_ring_edge = 0;

  time ring_late_fall = 0;

  always @(negedge ring_rst_n) ring_reset_fall = $time;
  always @(negedge ring_rst_late_n) ring_late_fall = $time;
  always @(negedge rst_n) core_reset_fall = $time;
  always @(posedge ring_clk) last_ring_edge = $time;

  // Copy checks on every core edge
  int  copies = 0;
  bit  cfg_valid_before = 0;

  always @(posedge clk) begin
    if (cfg_valid) begin
      if (!history.exists(core_config)) begin
        $display("FAIL %0t: torn or unknown copy %h", $time, core_config);
        errors++;
      end
      // The core sees the ring's late reset after its own two synchronizer edges
      if (!core_rst_late_n || (!ring_rst_late_n && $time - ring_late_fall > 34ns)) begin
        $display("FAIL %0t: cfg_valid high while a domain is in reset", $time);
        errors++;
      end
    end
    if (cfg_valid && !cfg_valid_before) copies++;

    // A copy is dropped only by a reset of either domain
    if (!cfg_valid && cfg_valid_before && core_rst_late_n
        && $time - ring_reset_fall > 200ns && $time - core_reset_fall > 40ns) begin
      $display("FAIL %0t: cfg_valid fell without a reset", $time);
      errors++;
    end
    cfg_valid_before = cfg_valid;
  end

  // Ring pulses are counted against core events
  int sent [4];
  int received [4];

  always @(posedge ring_clk) begin
    for (int kind = 0; kind < 4; kind++) begin
      if (ring_events[kind]) received[kind]++;
    end
  end

  task automatic clear_counts;
    for (int kind = 0; kind < 4; kind++) begin
      sent[kind] = 0;
      received[kind] = 0;
    end
  endtask

  task automatic check_counts(string label);
    for (int kind = 0; kind < 4; kind++) begin
      if (sent[kind] != received[kind]) begin
        $display("FAIL %s: event %0d sent %0d received %0d", label, kind, sent[kind], received[kind]);
        errors++;
      end
    end
  endtask

  // Bursts of up to seven, one per 16 cycles on average
  task automatic send_events(int bursts);
    repeat (bursts) begin
      int size [4];
      int longest;
      longest = 0;
      for (int kind = 0; kind < 4; kind++) begin
        size[kind] = $urandom_range(7);
        if (size[kind] > longest) longest = size[kind];
      end
      for (int cycle = 0; cycle < longest; cycle++) begin
        @(negedge clk);
        for (int kind = 0; kind < 4; kind++) begin
          core_events[kind] = (cycle < size[kind]);
          if (cycle < size[kind]) sent[kind]++;
        end
      end
      @(negedge clk);
      core_events = '0;
      repeat (16 * 7 - longest) @(negedge clk);
    end
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic expect_settled(bit [29:0] value, string label);
    wait_ring(14);
    if (!cfg_valid || core_config !== value) begin
      $display("FAIL %s: cfg_valid %b copy %h, expected %h", label, cfg_valid, core_config, value);
      errors++;
    end
  endtask

  task automatic core_reset;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic report(string label);
    $display("%-48s valid periods %4d, errors so far %0d", label, copies, errors);
  endtask

  // Latency from the end of both resets to a valid copy
  time released;
  time valid_at;
  bit [29:0] last_value;
  bit [29:0] strobe_copy;
  int        strobes;
  int        torn_limits;

  initial begin
    $display("config_sync_final: handshake, resets and events, 30-bit word");
    history[RESET_CONFIG] = 1;

    // Release the ring first, then the core
    #200ns;
    ring_rst_n = 1'b1;
    #300ns;
    @(negedge clk);
    rst_n = 1'b1;
    released = $time;
    wait (cfg_valid);
    valid_at = $time;
    $display("first copy valid %0d ns after the core reset pin released", (valid_at - released) / 1ns);
    if (core_config !== RESET_CONFIG) begin
      $display("FAIL first copy %h, expected the reset values", core_config);
      errors++;
    end
    report("first copy after both resets");

    // Single writes, each settles
    for (int round = 0; round < 20; round++) begin
      last_value = random_config();
      ring_write(last_value);
      expect_settled(last_value, "single write");
    end
    report("single writes");

    // Writes during a handshake: the last value wins
    for (int round = 0; round < 40; round++) begin
      repeat ($urandom_range(1, 6)) begin
        last_value = random_config();
        ring_write(last_value);
        wait_ring($urandom_range(3));
      end
      expect_settled(last_value, "writes in quick succession");
    end
    report("writes in quick succession");

    // Ring reset at every phase of a handshake
    for (int offset = 0; offset < 64; offset++) begin
      last_value = random_config();
      fork
        ring_write(last_value);
        begin
          repeat (offset) @(negedge clk);
          ring_reset();
        end
      join
      wait_ring(4);
      if (ring_rst_late_n && cfg_valid && core_config !== RESET_CONFIG) begin
        $display("FAIL ring reset at %0d: copy %h survived the reset", offset, core_config);
        errors++;
      end
      expect_settled(RESET_CONFIG, "after a ring reset");
      last_value = random_config();
      ring_write(last_value);
      expect_settled(last_value, "write after a ring reset");
    end
    report("ring reset at every handshake phase");

    // Core reset at every phase of a handshake
    for (int offset = 0; offset < 64; offset++) begin
      last_value = random_config();
      fork
        ring_write(last_value);
        begin
          repeat (offset) @(negedge clk);
          core_reset();
        end
      join
      repeat (2) @(negedge clk);
      if (cfg_valid) begin
        $display("FAIL core reset at %0d: copy still valid at release", offset);
        errors++;
      end
      expect_settled(last_value, "after a core reset");
    end
    report("core reset at every handshake phase");

    // Both resets together, from random offsets
    for (int round = 0; round < 40; round++) begin
      last_value = random_config();
      fork
        ring_write(last_value);
        begin
          repeat ($urandom_range(40)) @(negedge clk);
          core_reset();
        end
        begin
          repeat ($urandom_range(40)) @(negedge clk);
          ring_reset();
        end
      join
      expect_settled(RESET_CONFIG, "after both resets");
    end
    report("both resets");

    // A write in the first ring cycle after the ring reset ends
    fork
      ring_reset();
      begin
        @(posedge ring_rst_late_n);
        last_value = random_config();
        ring_write(last_value);
      end
    join
    expect_settled(last_value, "write right after a ring reset");
    report("write in the first cycle after reset");

    // Events in bursts
    clear_counts();
    send_events(60);
    wait_ring(12);
    check_counts("bursts");
    report("event bursts");

    // Events around a core reset: no false pulse from the cleared toggles
    for (int round = 0; round < 16; round++) begin
      clear_counts();
      send_events(1);
      @(negedge clk);
      core_events = 4'b1111;
      for (int kind = 0; kind < 4; kind++) sent[kind]++;
      @(negedge clk);
      core_events = '0;
      repeat (16 * 8) @(negedge clk);
      repeat ($urandom_range(12)) @(negedge clk);
      core_reset();
      wait_ring(12);
      check_counts("core reset after events");
    end
    report("events and core reset");

    // Events around a ring reset: counting restarts cleanly from the
    // fourth ring edge after the reset pin rises
    for (int round = 0; round < 16; round++) begin
      send_events(1);
      @(negedge clk);
      core_events = 4'b1111;
      @(negedge clk);
      core_events = '0;
      repeat ($urandom_range(100)) @(negedge clk);
      ring_reset();
      @(posedge ring_rst_late_n);
      wait_ring(1);
      clear_counts();
      send_events(4);
      wait_ring(12);
      check_counts("events after a ring reset");
    end
    report("events and ring reset");

    // Lag from a core event to the ring counter, one ring edge after the pulse
    begin
      time longest;
      time sent_at;
      longest = 0;
      repeat (24) begin
        repeat ($urandom_range(40, 80)) @(negedge clk);
        core_events = 4'b1000;
        @(posedge clk);
        sent_at = $time;
        @(negedge clk);
        core_events = '0;
        @(posedge ring_clk iff ring_events[3]);
        if ($time - sent_at + 40ns > longest) longest = $time - sent_at + 40ns;
      end
      $display("longest event lag to the counter %0d ns", longest / 1ns);
      if (longest > 320ns) begin
        $display("FAIL event lag above 8 ring_clk cycles");
        errors++;
      end
    end
    report("event lag");

    // Overload: twenty back-to-back events keep seven pending, not a wrapped count
    clear_counts();
    @(negedge clk);
    core_events = 4'b0001;
    repeat (20) @(negedge clk);
    core_events = '0;
    wait_ring(40);
    if (received[0] < 8 || received[0] > 10) begin
      $display("FAIL overload: %0d of 20 events received, expected 8 to 10", received[0]);
      errors++;
    end
    report("overload saturates the pending count");

    // A write to OFFSET_ENABLE or OFFSET_LIMIT alone starts the handshake
    for (int round = 0; round < 20; round++) begin
      last_value[6] = !last_value[6];
      ring_write(last_value);
      expect_settled(last_value, "offset enable written");
      last_value[5:0] = 6'($urandom);
      ring_write(last_value);
      expect_settled(last_value, "offset limit written");
    end
    report("offset registers written alone");

    // A limit moving between 0x1F and 0x20 is never copied as a mix of both
    torn_limits = 0;
    fork
      begin
        for (int round = 0; round < 200; round++) begin
          last_value[5:0] = round % 2 ? 6'h20 : 6'h1F;
          ring_write(last_value);
          wait_ring($urandom_range(4));
        end
      end
      begin
        repeat (200 * 40) begin
          @(posedge clk);
          if (cfg_valid && (cfg_offset_limit == 6'h3F || cfg_offset_limit == 6'h00)) torn_limits++;
        end
      end
    join
    expect_settled(last_value, "limit 0x1F and 0x20 in turn");
    if (torn_limits != 0) begin
      $display("FAIL %0d core cycles with a torn limit", torn_limits);
      errors++;
    end
    report("limit 0x1F and 0x20 in turn");

    // An occasion keeps the copy taken at its strobe while the offset registers change
    strobes = 0;
    for (int round = 0; round < 40; round++) begin
      @(negedge clk);
      bank_done = '0;
      hop_idle = 1'b0;
      fork
        begin
          repeat ($urandom_range(3)) begin
            last_value[6:0] = 7'($urandom);
            ring_write(last_value);
            wait_ring($urandom_range(3));
          end
        end
        begin
          repeat ($urandom_range(120)) @(negedge clk);
          occ_strobe = 1'b1;
          @(negedge clk);
          occ_strobe = 1'b0;
        end
      join
      wait (occasion_correlating);
      strobes++;
      strobe_copy = occasion_config;
      if (!history.exists(strobe_copy)) begin
        $display("FAIL occasion copy %h is a mix of writes", strobe_copy);
        errors++;
      end
      repeat (6) begin
        last_value[6:0] = 7'($urandom);
        ring_write(last_value);
        if (occasion_config !== strobe_copy) begin
          $display("FAIL occasion copy changed from %h to %h", strobe_copy, occasion_config);
          errors++;
        end
      end
      expect_settled(last_value, "write during an occasion");
      if (occasion_config !== strobe_copy) begin
        $display("FAIL occasion copy changed from %h to %h", strobe_copy, occasion_config);
        errors++;
      end

      // End the occasion, then the next strobe takes the settled copy
      @(negedge clk);
      bank_done = '1;
      hop_idle = 1'b1;
      wait (occasion_estimating);
      if (occasion_config !== strobe_copy) begin
        $display("FAIL occasion copy changed during the estimation");
        errors++;
      end
      @(negedge clk);
      est_done = 1'b1;
      @(negedge clk);
      est_done = 1'b0;
      @(negedge clk);
      bank_done = '0;
      hop_idle = 1'b0;
      occ_strobe = 1'b1;
      @(negedge clk);
      occ_strobe = 1'b0;
      wait (occasion_correlating);
      if (occasion_config !== last_value) begin
        $display("FAIL next occasion copy %h, expected %h", occasion_config, last_value);
        errors++;
      end
      @(negedge clk);
      bank_done = '1;
      hop_idle = 1'b1;
      wait (occasion_estimating);
      @(negedge clk);
      est_done = 1'b1;
      @(negedge clk);
      est_done = 1'b0;
    end
    $display("%0d occasions started with writes racing their strobe", strobes);
    report("occasion keeps its strobe copy");

    // Status follows into the ring domain
    occ_correlating = 1'b1;
    wait_ring(3);
    if (!ring_correlating || ring_estimating || !ring_cfg_valid) begin
      $display("FAIL status %b %b %b", ring_correlating, ring_estimating, ring_cfg_valid);
      errors++;
    end
    occ_correlating = 1'b0;
    occ_estimating = 1'b1;
    wait_ring(3);
    if (ring_correlating || !ring_estimating) begin
      $display("FAIL status after change %b %b", ring_correlating, ring_estimating);
      errors++;
    end
    occ_estimating = 1'b0;
    core_reset();
    if (ring_cfg_valid) begin
      $display("FAIL ring_cfg_valid high after a core reset");
      errors++;
    end
    wait_ring(16);
    report("status");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
