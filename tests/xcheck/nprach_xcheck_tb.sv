// Four-state reset check

`timescale 1ns / 1ps

module nprach_xcheck_tb;

  localparam real CLK_HALF = 8.333 / 2.0;
  localparam real RING_HALF = 20.0;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [2:0]  smp_tag = 3'd0;
  logic [11:0] smp_i = 12'd0;
  logic [11:0] smp_q = 12'd0;
  logic        occ_strobe = 1'b0;
  logic        rpt_ready = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_start = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  wire         smp_ready;
  wire         rpt_valid;
  wire [31:0]  rpt_data;
  wire         ring_out_valid;
  wire         ring_out_start;
  wire [7:0]   ring_out_data;
  wire [7:0]   scan_out;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #13.3;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  nprach dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_tag        (smp_tag),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .occ_strobe     (occ_strobe),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready),
    .rpt_data       (rpt_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Unknown outputs, counted once both resets have been released
  bit checking = 1'b0;
  int control_unknown = 0;
  int data_unknown = 0;
  int samples_accepted = 0;
  logic [31:0] id_reply = 32'd0;
  int reply_bytes = 0;

  task automatic report_unknown(string what);
    if (control_unknown + data_unknown <= 5)
      $display("[%0.1f ns] unknown %s", $realtime, what);
  endtask

  always @(clk) begin
    if (checking) begin
      if ($isunknown(smp_ready)) begin
        control_unknown++;
        report_unknown($sformatf("smp_ready = %b", smp_ready));
      end
      if ($isunknown(rpt_valid)) begin
        control_unknown++;
        report_unknown($sformatf("rpt_valid = %b", rpt_valid));
      end
      if (rpt_valid === 1'b1 && $isunknown(rpt_data)) begin
        data_unknown++;
        report_unknown($sformatf("rpt_data = %h while rpt_valid", rpt_data));
      end
    end
  end

  always @(ring_clk) begin
    logic valid;
    logic start;
    logic [7:0] data;
    valid = ring_out_valid;
    start = ring_out_start;
    data = ring_out_data;
    if (checking) begin
      if ($isunknown(valid) || $isunknown(start)) begin
        control_unknown++;
        report_unknown($sformatf("ring_out_valid, ring_out_start = %b, %b", valid, start));
      end
      if (valid === 1'b1 && $isunknown(data)) begin
        data_unknown++;
        report_unknown($sformatf("ring_out_data = %h while ring_out_valid", data));
      end
    end
  end

  // Count accepted samples and collect the data bytes of a read reply
  always @(posedge clk)
    if (smp_valid === 1'b1 && smp_ready === 1'b1)
      samples_accepted++;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_start === 1'b1)
      reply_bytes = 0;
    else if (ring_out_valid === 1'b1)
      reply_bytes++;
    if (ring_out_valid === 1'b1 && reply_bytes >= 3 && reply_bytes <= 6)
      id_reply[8 * (6 - reply_bytes) +: 8] = ring_out_data;
  end

  // Ring packet, one byte a cycle, driven just after the edge
  task automatic ring_packet(input logic [7:0] command, input logic [7:0] address,
                             input logic [31:0] data);
    logic [7:0] bytes [7];
    bytes[0] = 8'd0;
    bytes[1] = command;
    bytes[2] = address;
    bytes[3] = data[31:24];
    bytes[4] = data[23:16];
    bytes[5] = data[15:8];
    bytes[6] = data[7:0];
    for (int index = 0; index < 7; index++) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_start = (index == 0);
      ring_in_data = bytes[index];
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    repeat (4)
      @(posedge ring_clk);
  endtask

  // Offer samples of every stream for a number of cycles
  task automatic stream_samples(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      smp_valid = 1'b1;
      smp_tag = 3'(cycle);
      smp_i = 12'(cycle * 37);
      smp_q = 12'(cycle * 91);
    end
    @(posedge clk);
    #1;
    smp_valid = 1'b0;
  endtask

  task automatic strobe();
    @(posedge clk);
    #1;
    occ_strobe = 1'b1;
    @(posedge clk);
    #1;
    occ_strobe = 1'b0;
  endtask

  task automatic result(string name, bit passed, string detail);
    if (passed)
      $display("PASS %s", name);
    else
      $display("FAIL %s: %s", name, detail);
  endtask

  initial begin
    // Apply both resets, release the ring first
    $display("resets applied");
    #(8 * 2 * RING_HALF);
    ring_rst_n = 1'b1;
    #(64 * 2 * CLK_HALF);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("[%0.1f ns] both resets released, checking outputs", $realtime);

    // Configure, start an occasion and stream samples with the ring busy
    ring_packet(8'h01, 8'h01, 32'h0000_0055);
    ring_packet(8'h00, 8'h00, 32'h0);
    $display("[%0.1f ns] ring read of ID returned %h", $realtime, id_reply);
    repeat (20)
      @(posedge ring_clk);
    strobe();
    fork
      stream_samples(2000);
      begin
        ring_packet(8'h00, 8'h05, 32'h0);
        ring_packet(8'h00, 8'h07, 32'h0);
      end
    join
    $display("[%0.1f ns] %0d samples accepted", $realtime, samples_accepted);

    // Each reset alone in mid-traffic
    fork
      stream_samples(600);
      begin
        #(100 * 2 * CLK_HALF + 3.1);
        rst_n = 1'b0;
        #(32 * 2 * CLK_HALF);
        rst_n = 1'b1;
        $display("[%0.1f ns] core reset alone applied and released", $realtime);
      end
    join
    fork
      stream_samples(600);
      ring_packet(8'h00, 8'h00, 32'h0);
      begin
        #(3 * 2 * RING_HALF + 7.7);
        ring_rst_n = 1'b0;
        #(4 * 2 * RING_HALF);
        ring_rst_n = 1'b1;
        $display("[%0.1f ns] ring reset alone applied and released", $realtime);
      end
    join
    repeat (20)
      @(posedge ring_clk);
    ring_packet(8'h00, 8'h00, 32'h0);

    // Verdicts
    result("control outputs known after both resets", control_unknown == 0,
           $sformatf("%0d unknown samples of smp_ready, rpt_valid, ring_out_valid or ring_out_start",
                     control_unknown));
    result("data outputs known while valid", data_unknown == 0,
           $sformatf("%0d unknown samples of rpt_data or ring_out_data", data_unknown));
    result("ring read of ID", id_reply === 32'h4E500001,
           $sformatf("read %h, expected 4e500001", id_reply));
    result("sample link accepts", samples_accepted > 0, "no sample accepted");
    $finish;
  end

endmodule
