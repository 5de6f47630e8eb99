// Register ring testbench, final revision

module ring_final_tb;

  localparam time PERIOD = 40ns;

  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_rst_early_n;
  logic        ring_rst_late_n;

  logic        ring_in_valid = 1'b0;
  logic        ring_in_start = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_start;
  logic [7:0]  ring_out_data;

  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;

  logic [8:0]  cell_id;
  logic [2:0]  log2_rep;
  logic [7:0]  threshold;
  logic [2:0]  leak_shift;
  logic        offset_enable;
  logic [5:0]  offset_limit;
  logic        cfg_written;

  logic [3:0]  events = '0;
  logic [2:0]  status = '0;

  int errors = 0;
  int edge_count = 0;

  always #(PERIOD / 2) ring_clk = ~ring_clk;

  reset_sync u_reset (
    .clk         (ring_clk),
    .rst_in_n    (ring_rst_n),
    .scan_mode   (1'b0),
    .rst_early_n (ring_rst_early_n),
    .rst_late_n  (ring_rst_late_n)
  );

  ring_node u_node (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_late_n),
    .ring_rst_early_n (ring_rst_early_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_start    (ring_in_start),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_start   (ring_out_start),
    .ring_out_data    (ring_out_data),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_read_data    (reg_read_data)
  );

  ring_regs u_regs (
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_late_n),
    .reg_write              (reg_write),
    .reg_address            (reg_address),
    .reg_write_data         (reg_write_data),
    .reg_read_data          (reg_read_data),
    .cell_id                (cell_id),
    .log2_rep               (log2_rep),
    .threshold              (threshold),
    .leak_shift             (leak_shift),
    .offset_enable          (offset_enable),
    .offset_limit           (offset_limit),
    .cfg_written            (cfg_written),
    .ev_strobe_busy         (events[0]),
    .ev_strobe_unconfigured (events[1]),
    .ev_report_dropped      (events[2]),
    .ev_occasion_done       (events[3]),
    .status_correlating     (status[0]),
    .status_estimating      (status[1]),
    .status_cfg_valid       (status[2])
  );

  // Reference model of node and registers

  typedef struct {
    int       edge_number;
    bit       start;
    bit [7:0] data;
  } ring_byte_t;

  ring_byte_t expected[$];

  bit        model_synced;
  int        model_next;
  bit        model_hop_zero;
  bit        model_execute;
  bit        model_write;
  bit [7:0]  model_address;
  bit [31:0] model_data;
  bit [31:0] model_snapshot;

  bit [8:0]  model_cell_id;
  bit [2:0]  model_log2_rep;
  bit [7:0]  model_threshold;
  bit [2:0]  model_leak_shift;
  bit        model_offset_enable;
  bit [5:0]  model_offset_limit;
  bit [15:0] model_counter [4];

  int        write_edge = -1;
  bit [7:0]  write_address;
  bit [31:0] write_data;
  int        written_edge = -1;

  function automatic bit [31:0] model_read(bit [7:0] address);
    case (address)
      8'h00: return 32'h4E50_0002;
      8'h01: return {23'd0, model_cell_id};
      8'h02: return {29'd0, model_log2_rep};
      8'h03: return {24'd0, model_threshold};
      8'h04: return {29'd0, model_leak_shift};
      8'h05: return {29'd0, status};
      8'h06: return {16'd0, model_counter[2]};
      8'h07: return {model_counter[1], model_counter[0]};
      8'h08: return {16'd0, model_counter[3]};
      8'h09: return {31'd0, model_offset_enable};
      8'h0A: return {26'd0, model_offset_limit};
      default: return '0;
    endcase
  endfunction

  task automatic model_reset;
    model_synced = 0;
    model_next = 7;
    model_hop_zero = 0;
    model_execute = 0;
    model_write = 0;
    model_cell_id = '0;
    model_log2_rep = '0;
    model_threshold = 8'h40;
    model_leak_shift = 3'd5;
    model_offset_enable = 1'b0;
    model_offset_limit = 6'h20;
    for (int kind = 0; kind < 4; kind++) model_counter[kind] = '0;
    write_edge = -1;
    written_edge = -1;
  endtask

  // Apply a register write that lands at this edge
  task automatic model_apply_write;
    bit [3:0] cleared;
    cleared = '0;
    if (write_edge == edge_count) begin
      case (write_address)
        8'h01: model_cell_id = write_data[8:0];
        8'h02: model_log2_rep = write_data[2:0];
        8'h03: model_threshold = write_data[7:0];
        8'h04: model_leak_shift = write_data[2:0];
        8'h06: cleared[2] = 1;
        8'h07: cleared[1:0] = 2'b11;
        8'h08: cleared[3] = 1;
        8'h09: model_offset_enable = write_data[0];
        8'h0A: model_offset_limit = write_data[5:0];
        default: ;
      endcase
      if ((write_address >= 8'h01 && write_address <= 8'h04) || write_address == 8'h09 || write_address == 8'h0A) begin
        written_edge = edge_count + 1;
      end
    end
    for (int kind = 0; kind < 4; kind++) begin
      if (cleared[kind]) model_counter[kind] = '0;
      else if (events[kind] && model_counter[kind] != 16'hFFFF) model_counter[kind]++;
    end
  endtask

  // Forward one sampled byte through the model
  task automatic model_byte(bit start, bit [7:0] data);
    int       index;
    bit [7:0] out;
    if (!(model_synced || start)) return;
    index = start ? 0 : model_next;
    out = data;
    case (index)
      0: begin
        model_hop_zero = (data == 0);
        model_execute = 0;
        if (data != 0) out = data - 1;
      end
      1: begin
        model_execute = model_hop_zero && !data[7];
        model_write = data[0];
        if (model_execute) out = data | 8'h80;
      end
      2: model_address = data;
      3, 4, 5, 6: begin
        model_data = {model_data[23:0], data};
        if (model_execute && !model_write) begin
          if (index == 3) model_snapshot = model_read(model_address);
          out = model_snapshot[8 * (6 - index) +: 8];
        end
        if (index == 6 && model_execute && model_write) begin
          write_edge = edge_count + 2;
          write_address = model_address;
          write_data = model_data;
        end
      end
      default: ;
    endcase
    model_synced = 1;
    model_next = (index == 7) ? 7 : index + 1;
    expected.push_back('{edge_count + 2, start, out});
  endtask

  // Compare at every edge, then advance the model
  always @(posedge ring_clk) begin
    edge_count++;

    if (!ring_rst_early_n) begin
      while (expected.size() > 0 && expected[0].edge_number <= edge_count) void'(expected.pop_front());
      if (ring_out_valid) begin
        $display("FAIL edge %0d: ring_out_valid high during reset", edge_count);
        errors++;
      end
    end else if (expected.size() > 0 && expected[0].edge_number == edge_count) begin
      ring_byte_t want;
      want = expected.pop_front();
      if (!ring_out_valid || ring_out_start !== want.start || ring_out_data !== want.data) begin
        $display("FAIL edge %0d: out valid %b start %b data %h, expected start %b data %h",
                 edge_count, ring_out_valid, ring_out_start, ring_out_data, want.start, want.data);
        errors++;
      end
    end else if (ring_out_valid !== 1'b0) begin
      $display("FAIL edge %0d: unexpected byte %h", edge_count, ring_out_data);
      errors++;
    end

    if (ring_rst_late_n) begin
      if (cfg_written !== (written_edge == edge_count)) begin
        $display("FAIL edge %0d: cfg_written %b", edge_count, cfg_written);
        errors++;
      end
      if (cell_id !== model_cell_id || log2_rep !== model_log2_rep
          || threshold !== model_threshold || leak_shift !== model_leak_shift
          || offset_enable !== model_offset_enable || offset_limit !== model_offset_limit) begin
        $display("FAIL edge %0d: configuration outputs %h %h %h %h %h %h, expected %h %h %h %h %h %h", edge_count,
                 cell_id, log2_rep, threshold, leak_shift, offset_enable, offset_limit,
                 model_cell_id, model_log2_rep, model_threshold, model_leak_shift,
                 model_offset_enable, model_offset_limit);
        errors++;
      end
    end

    if (!ring_rst_late_n) begin
      model_reset();
    end else begin
      model_apply_write();
      if (ring_in_valid) model_byte(ring_in_start, ring_in_data);
    end
  end

  // Capture forwarded packets for transaction checks
  bit [7:0] reply[$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      if (ring_out_start) reply.delete();
      reply.push_back(ring_out_data);
    end
  end

  // Stimulus

  int max_gap = 0;

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_start = 1'b0;
      ring_in_data = 8'($urandom);
    end
  endtask

  task automatic send_byte(bit start, bit [7:0] data);
    if (max_gap > 0) idle($urandom_range(max_gap));
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_start = start;
    ring_in_data = data;
  endtask

  task automatic send_packet(bit [7:0] bytes[$]);
    foreach (bytes[index]) send_byte(index == 0, bytes[index]);
    idle(3);
  endtask

  task automatic write_register(bit [7:0] hops, bit [7:0] address, bit [31:0] value);
    send_packet('{hops, 8'h01, address, value[31:24], value[23:16], value[15:8], value[7:0]});
  endtask

  task automatic read_register(bit [7:0] hops, bit [7:0] address, output bit [31:0] value);
    send_packet('{hops, 8'h00, address, 8'h00, 8'h00, 8'h00, 8'h00});
    value = {reply[3], reply[4], reply[5], reply[6]};
  endtask

  task automatic expect_read(bit [7:0] address, bit [31:0] want, string label);
    bit [31:0] value;
    read_register(0, address, value);
    if (value !== want || reply[1] !== 8'h80) begin
      $display("FAIL %s: address %h read %h command %h, expected %h", label, address, value, reply[1], want);
      errors++;
    end
  endtask

  task automatic pulse_events(bit [3:0] kinds, int count);
    repeat (count) begin
      @(negedge ring_clk);
      events = kinds;
    end
    @(negedge ring_clk);
    events = '0;
  endtask

  task automatic apply_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic report(string label);
    $display("%-44s errors so far %0d", label, errors);
  endtask

  bit [31:0] value;
  bit [31:0] first_read;

  initial begin
    $display("ring_final: node and register file");
    model_reset();
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    idle(4);

    // Bytes before the first start are dropped
    send_byte(0, 8'h11);
    send_byte(0, 8'h00);
    idle(3);
    report("bytes before the first start dropped");

    // Reset values of every address
    expect_read(8'h00, 32'h4E50_0002, "ID");
    expect_read(8'h01, 32'h0, "CELL_ID reset");
    expect_read(8'h02, 32'h0, "REPETITION reset");
    expect_read(8'h03, 32'h40, "THRESHOLD reset");
    expect_read(8'h04, 32'h5, "LEAKAGE reset");
    expect_read(8'h05, 32'h0, "STATUS reset");
    for (int address = 6; address <= 8; address++) expect_read(8'(address), 32'h0, "counters");
    expect_read(8'h09, 32'h0, "OFFSET_ENABLE reset");
    expect_read(8'h0A, 32'h20, "OFFSET_LIMIT reset");
    expect_read(8'h0B, 32'h0, "unmapped 0x0B");
    expect_read(8'hFF, 32'h0, "unmapped");
    report("reset values");

    // Writes, read back, field masks and read-only registers
    write_register(0, 8'h01, 32'hFFFF_FFFF);
    write_register(0, 8'h02, 32'hFFFF_FFFA);
    write_register(0, 8'h03, 32'h1234_56A7);
    write_register(0, 8'h04, 32'h0000_0003);
    expect_read(8'h01, 32'h1FF, "CELL_ID written");
    expect_read(8'h02, 32'h2, "REPETITION written");
    expect_read(8'h03, 32'hA7, "THRESHOLD written");
    expect_read(8'h04, 32'h3, "LEAKAGE written");
    write_register(0, 8'h09, 32'hFFFF_FFFF);
    write_register(0, 8'h0A, 32'hFFFF_FFE5);
    expect_read(8'h09, 32'h1, "OFFSET_ENABLE written");
    expect_read(8'h0A, 32'h25, "OFFSET_LIMIT written");
    write_register(0, 8'h09, 32'hFFFF_FFFE);
    write_register(0, 8'h0A, 32'h0000_001F);
    expect_read(8'h09, 32'h0, "OFFSET_ENABLE cleared");
    expect_read(8'h0A, 32'h1F, "OFFSET_LIMIT 0x1F");
    write_register(0, 8'h0A, 32'h0000_0020);
    expect_read(8'h0A, 32'h20, "OFFSET_LIMIT 0x20");
    write_register(0, 8'h00, 32'h0);
    write_register(0, 8'h05, 32'h7);
    write_register(0, 8'h0B, 32'hFFFF_FFFF);
    expect_read(8'h00, 32'h4E50_0002, "ID read only");
    expect_read(8'h0B, 32'h0, "unmapped read only");
    report("writes and read back");

    // Status bits
    status = 3'b101;
    expect_read(8'h05, 32'h5, "STATUS 101");
    status = 3'b010;
    expect_read(8'h05, 32'h2, "STATUS 010");
    status = 3'b000;
    report("status");

    // Hop counts: forwarded decremented, executed only at zero
    write_register(2, 8'h01, 32'h0000_0055);
    if (reply[0] !== 8'h01 || reply[1] !== 8'h01) begin
      $display("FAIL hop 2: reply %p", reply);
      errors++;
    end
    expect_read(8'h01, 32'h1FF, "write with hop 2 not executed");
    read_register(1, 8'h00, value);
    if (value !== 0 || reply[0] !== 8'h00 || reply[1] !== 8'h00) begin
      $display("FAIL read with hop 1: reply %p", reply);
      errors++;
    end
    report("hop counts");

    // Done packets pass unchanged
    send_packet('{8'h00, 8'h81, 8'h01, 8'h00, 8'h00, 8'h00, 8'h42});
    send_packet('{8'h00, 8'h80, 8'h00, 8'hDE, 8'hAD, 8'hBE, 8'hEF});
    if ({reply[3], reply[4], reply[5], reply[6]} !== 32'hDEADBEEF) begin
      $display("FAIL done read replaced its data");
      errors++;
    end
    expect_read(8'h01, 32'h1FF, "done write not executed");
    report("done packets");

    // Start abandons a packet in progress
    send_byte(1, 8'h00);
    send_byte(0, 8'h01);
    send_byte(0, 8'h01);
    send_byte(0, 8'h00);
    send_byte(0, 8'h00);
    write_register(0, 8'h02, 32'h0000_0006);
    expect_read(8'h01, 32'h1FF, "abandoned write not executed");
    expect_read(8'h02, 32'h6, "write after the abandoned one");
    report("abandon");

    // Bytes after byte 6 pass unchanged
    send_packet('{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h91, 8'h00, 8'hFF, 8'h80});
    if (reply.size() != 11 || reply[7] !== 8'h91 || reply[10] !== 8'h80) begin
      $display("FAIL long packet: reply %p", reply);
      errors++;
    end
    report("bytes after byte 6");

    // Gaps in valid, random traffic
    for (int round = 0; round < 200; round++) begin
      bit [7:0] address;
      bit [7:0] hops;
      max_gap = $urandom_range(3);
      address = 8'($urandom_range(12));
      hops = ($urandom_range(3) == 0) ? 8'($urandom_range(3)) : 8'h00;
      if ($urandom_range(1)) write_register(hops, address, $urandom);
      else read_register(hops, address, value);
    end
    max_gap = 0;
    report("random packets with gaps");

    // Counters count, saturate and clear
    write_register(0, 8'h06, 0);
    write_register(0, 8'h07, 0);
    write_register(0, 8'h08, 0);
    pulse_events(4'b0001, 3);
    pulse_events(4'b0010, 5);
    pulse_events(4'b0100, 7);
    pulse_events(4'b1000, 9);
    expect_read(8'h06, 32'd7, "DROPPED_REPORTS");
    expect_read(8'h07, {16'd5, 16'd3}, "IGNORED_STROBES");
    expect_read(8'h08, 32'd9, "OCCASIONS");
    pulse_events(4'b0101, 65540);
    expect_read(8'h06, 32'hFFFF, "DROPPED_REPORTS saturated");
    expect_read(8'h07, {16'd5, 16'hFFFF}, "IGNORED_STROBES busy saturated");
    write_register(0, 8'h06, 32'h1234);
    expect_read(8'h06, 32'h0, "DROPPED_REPORTS cleared");
    report("counters");

    // A count in the cycle of the clearing write is lost
    fork
      write_register(0, 8'h08, 0);
      begin
        wait (reg_write);
        @(negedge ring_clk);
        events = 4'b1000;
        @(negedge ring_clk);
        events = 4'b0000;
      end
    join
    expect_read(8'h08, 32'h0, "count lost at the clearing write");
    report("clear against count");

    // Reads are never torn while a counter moves
    write_register(0, 8'h07, 0);
    pulse_events(4'b0011, 255);
    fork
      read_register(0, 8'h07, first_read);
      begin
        repeat ($urandom_range(4, 9)) @(negedge ring_clk);
        events = 4'b0011;
        @(negedge ring_clk);
        events = 4'b0000;
      end
    join
    if (first_read !== 32'h00FF_00FF && first_read !== 32'h0100_0100) begin
      $display("FAIL torn read %h", first_read);
      errors++;
    end
    report("atomic read");

    // Reset in mid-packet: registers return to reset values
    write_register(0, 8'h09, 32'h1);
    write_register(0, 8'h0A, 32'h5);
    fork
      write_register(0, 8'h03, 32'h77);
      begin
        repeat (3) @(negedge ring_clk);
        apply_reset(4);
      end
    join
    idle(4);
    expect_read(8'h03, 32'h40, "THRESHOLD after reset");
    expect_read(8'h09, 32'h0, "OFFSET_ENABLE after reset");
    expect_read(8'h0A, 32'h20, "OFFSET_LIMIT after reset");
    report("reset in mid-packet");

    // Output valid falls at the second edge after reset
    fork
      send_packet('{8'h05, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
      begin
        repeat (4) @(negedge ring_clk);
        #5ns ring_rst_n = 1'b0;
        @(posedge ring_clk);
        @(posedge ring_clk);
        #1ns;
        if (ring_out_valid !== 1'b0) begin
          $display("FAIL ring_out_valid still high after the second edge");
          errors++;
        end
      end
    join
    idle(2);
    ring_rst_n = 1'b1;

    // Release: a start sampled at the third edge is dropped, at the fourth executed
    for (int start_edge = 3; start_edge <= 4; start_edge++) begin
      apply_reset(4);
      repeat (start_edge - 2) @(negedge ring_clk);
      reply.delete();
      send_packet('{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
      if (start_edge == 3 && reply.size() != 0) begin
        $display("FAIL packet at the third edge after release was forwarded");
        errors++;
      end
      if (start_edge == 4 && {reply[1], reply[3], reply[4], reply[5], reply[6]} !== 40'h80_4E50_0002) begin
        $display("FAIL packet at the fourth edge after release: %p", reply);
        errors++;
      end
    end
    report("reset release timing");

    idle(4);
    if (expected.size() != 0) begin
      $display("FAIL %0d expected bytes never appeared", expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #10ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
