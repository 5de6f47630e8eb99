// NPRACH detector testbench

`timescale 1ns / 1ps

module nprach_tb;

  localparam int SAMPLE_DEPTH = 1 << 18;
  localparam int REPORT_DEPTH = 1024;
  localparam int STREAMS = 8;
  localparam int FIFO_DEPTH = 16;

  localparam logic [27:0] SAMPLE_END = 28'hFFFFFFF;
  localparam logic [31:0] REPORT_END = 32'hFFFFFFFF;

  // ring registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CELL_ID = 8'h01;
  localparam logic [7:0] REG_REPETITION = 8'h02;
  localparam logic [7:0] REG_THRESHOLD = 8'h03;
  localparam logic [7:0] REG_LEAKAGE = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h05;
  localparam logic [7:0] REG_DROPPED = 8'h06;
  localparam logic [7:0] REG_IGNORED = 8'h07;
  localparam logic [7:0] REG_OCCASIONS = 8'h08;
  localparam logic [31:0] ID_VALUE = 32'h4E500001;
  localparam logic [31:0] THRESHOLD_RESET = 32'h40;

  // A byte captured at ring edge k leaves the node at edge k + 1 and is seen here at k + 2.
  localparam int RING_DELAY = 2;

  localparam real RING_PERIOD = 40.0;

  // sample source modes
  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_FILE = 1;
  localparam int SOURCE_FILL = 2;

  localparam int KIND_NONE = 0;
  localparam int KIND_FILE = 1;
  localparam int KIND_FILL = 2;
  localparam int KIND_JUNK = 3;

  // report receiver modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_LATE = 2;
  localparam int READY_RANDOM = 3;

  typedef logic [7:0] byte_queue_t[$];

  // Run options
  string test_name = "";
  string case_name = "";
  string case_root = "tests/cases";
  string ready_option = "high";
  string send_option = "full";
  int seed = 1;

  // Errors and progress
  int error_count = 0;
  real deadline_ns = 1.0e6;

  function automatic string stamp();
    return $sformatf("[%10.3f us]", $realtime / 1000.0);
  endfunction

  function automatic void note(string message);
    $display("%s %s", stamp(), message);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("%s BENCH FAIL: %s", stamp(), message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      note($sformatf("test %s done", test_name));
      $display("BENCH PASS");
    end else begin
      note($sformatf("test %s done with %0d errors", test_name, error_count));
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Clocks
  real clk_period = 8.333;
  real clk_half = 8.333 / 2.0;
  real ring_phase = 13.7;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period))
      clk_half = clk_period / 2.0;
  end

  always #(clk_half) clk = ~clk;

  initial begin
    int phase_seed;
    if ($value$plusargs("seed=%d", phase_seed))
      ring_phase = 3.3 + (phase_seed % 31);
    #(ring_phase);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Device under test

  // A nonblocking assignment in initial-block code runs as a blocking one under Verilator, so
  // procedures change DUT inputs only between clock edges. Edge-aligned changes come from the
  // clocked drivers, and the ring reset is the AND of both kinds.
  logic        core_reset_async_n = 1'b0;
  logic        ring_reset_async_n = 1'b0;
  logic        ring_reset_sync_n = 1'b1;
  wire         rst_n = core_reset_async_n;
  wire         ring_rst_n = ring_reset_async_n & ring_reset_sync_n;
  logic        smp_valid;
  logic        smp_ready;
  logic [2:0]  smp_tag;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        occ_strobe;
  logic        rpt_valid;
  logic        rpt_ready = 1'b0;
  logic [31:0] rpt_data;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_start = 1'b0;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_out_valid;
  logic        ring_out_start;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;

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
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Watchdog
  initial begin
    forever begin
      #10000;
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog expired at %0.1f us", deadline_ns / 1000.0));
        finish_run();
      end
    end
  end

  task automatic set_deadline(real microseconds);
    deadline_ns = $realtime + microseconds * 1000.0;
  endtask

  // Case files
  logic [27:0] sample_mem [SAMPLE_DEPTH];
  logic [27:0] send_mem [SAMPLE_DEPTH];
  logic [31:0] config_mem [4];
  logic [31:0] expected_mem [REPORT_DEPTH];
  int sample_total = 0;
  int expected_total = 0;
  int occasion_length = 0;
  int case_repetitions = 1;

  task automatic load_case(string name);
    string directory;
    int stream_count [STREAMS];
    directory = {case_root, "/", name};
    note($sformatf("loading case %s", directory));

    // Fill with end markers so that a missing or short file is seen
    for (int index = 0; index < SAMPLE_DEPTH; index++)
      sample_mem[index] = SAMPLE_END;
    for (int index = 0; index < REPORT_DEPTH; index++)
      expected_mem[index] = REPORT_END;
    for (int index = 0; index < 4; index++)
      config_mem[index] = REPORT_END;
    $readmemh({directory, "/samples.hex"}, sample_mem);
    $readmemh({directory, "/config.hex"}, config_mem);
    $readmemh({directory, "/expected.hex"}, expected_mem);

    // Count samples and reports up to their end markers
    sample_total = 0;
    while (sample_total < SAMPLE_DEPTH && sample_mem[sample_total] != SAMPLE_END)
      sample_total++;
    expected_total = 0;
    while (expected_total < REPORT_DEPTH && expected_mem[expected_total] != REPORT_END)
      expected_total++;
    if (sample_total == 0 || sample_total == SAMPLE_DEPTH)
      fail($sformatf("case %s: samples.hex missing, empty or unterminated", name));
    if (expected_total == REPORT_DEPTH)
      fail($sformatf("case %s: expected.hex missing or unterminated", name));
    for (int index = 0; index < 4; index++)
      if (config_mem[index] == REPORT_END)
        fail($sformatf("case %s: config.hex missing or short", name));

    // Derive the occasion length from the repetition register
    case_repetitions = 1 << config_mem[1][2:0];
    occasion_length = (84 * case_repetitions + 2) * 64;
    if (case_repetitions == 128)
      occasion_length += 38400;

    foreach (stream_count[stream])
      stream_count[stream] = 0;
    for (int index = 0; index < sample_total; index++)
      stream_count[sample_mem[index][26:24]]++;
    foreach (stream_count[stream])
      if (stream_count[stream] < occasion_length)
        fail($sformatf("case %s: stream %0d has %0d samples, the occasion needs %0d",
                       name, stream, stream_count[stream], occasion_length));
    note($sformatf("case %s: %0d samples, %0d reports, R = %0d, cell %0d, threshold %0d, leakage %0d",
                   name, sample_total, expected_total, case_repetitions, config_mem[0],
                   config_mem[2], config_mem[3]));

    for (int index = 0; index < sample_total; index++)
      send_mem[index] = sample_mem[index];
  endtask

  // Reorder into bursts of one stream, keeping each stream's own order
  task automatic make_bursts(int shortest, int longest);
    int queue_of [STREAMS][$];
    int position = 0;
    int bursts = 0;
    for (int index = 0; index < sample_total; index++)
      queue_of[sample_mem[index][26:24]].push_back(index);
    while (position < sample_total) begin
      int stream;
      int length;
      stream = $urandom_range(STREAMS - 1, 0);
      while (queue_of[stream].size() == 0)
        stream = (stream + 1) % STREAMS;
      length = $urandom_range(longest, shortest);
      for (int count = 0; count < length && queue_of[stream].size() > 0; count++) begin
        send_mem[position] = sample_mem[queue_of[stream].pop_front()];
        position++;
      end
      bursts++;
      if (position >= sample_total / 4)
        break;
    end

    // Send the rest in file order
    for (int index = 0; index < sample_total; index++)
      if (queue_of[sample_mem[index][26:24]].size() > 0
          && queue_of[sample_mem[index][26:24]][0] == index) begin
        send_mem[position] = sample_mem[queue_of[sample_mem[index][26:24]].pop_front()];
        position++;
      end
    note($sformatf("first quarter reordered into %0d bursts of %0d to %0d samples of one stream",
                   bursts, shortest, longest));
  endtask

  // Skew the streams against each other, keeping each stream's own order.
  // The offsets change at sample SKEW_SWITCH of each stream, so that the
  // windows of groups 1 and 2 complete in two different stream orders.
  localparam int SKEW_SWITCH = 3400;

  task automatic make_skew();
    int skew_first [STREAMS] = '{64, 192, 0, 128, 128, 0, 192, 64};
    int skew_second [STREAMS] = '{192, 64, 128, 0, 0, 128, 64, 192};
    int queue_of [STREAMS][$];
    int taken [STREAMS];
    for (int index = 0; index < sample_total; index++)
      queue_of[sample_mem[index][26:24]].push_back(index);
    foreach (taken[stream])
      taken[stream] = 0;

    // Merge the streams by their skewed sample times, the lowest stream first on a tie
    for (int position = 0; position < sample_total; position++) begin
      int chosen = -1;
      int chosen_time = 0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        int sample_time;
        if (taken[stream] >= queue_of[stream].size())
          continue;
        sample_time = taken[stream]
                      - (taken[stream] < SKEW_SWITCH ? skew_first[stream] : skew_second[stream]);
        if (chosen < 0 || sample_time < chosen_time) begin
          chosen = stream;
          chosen_time = sample_time;
        end
      end
      send_mem[position] = sample_mem[queue_of[chosen][taken[chosen]]];
      taken[chosen]++;
    end
    note($sformatf("streams skewed by up to 192 samples, the order changing at sample %0d",
                   SKEW_SWITCH));
  endtask

  // Core reset edge counts
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_seen = 1'b0;
  int first_ready_edge = 0;
  bit first_ready_transfer = 1'b0;

  // Sample source
  int source_mode = SOURCE_IDLE;
  int source_percent = 100;
  int source_index = 0;
  int launch_step = 0;
  bit launch_junk = 1'b0;
  bit launch_double = 1'b0;
  bit launch_pending_file = 1'b0;
  bit strobe_request = 1'b0;

  logic source_offer = 1'b0;
  logic source_gate = 1'b0;
  int source_kind = KIND_NONE;
  logic [27:0] source_word = '0;
  logic driver_strobe = 1'b0;
  logic strobe_armed = 1'b0;
  bit strobe_arm_request = 1'b0;

  longint fill_accepted = 0;
  longint junk_accepted = 0;
  int stream_sent [STREAMS];
  int occasion_accepted = 0;
  real first_transfer_time = 0.0;
  real last_transfer_time = 0.0;
  int ready_low_run = 0;
  int ready_low_longest = 0;
  int progress_step = 0;
  bit junk_at_strobe = 1'b0;

  assign occ_strobe = driver_strobe | (strobe_armed & smp_ready);
  assign smp_valid = source_offer & (~source_gate | smp_ready);
  assign smp_tag = source_word[26:24];
  assign smp_i = source_word[23:12];
  assign smp_q = source_word[11:0];

  initial begin
    foreach (stream_sent[stream])
      stream_sent[stream] = 0;
  end

  always @(posedge clk) begin
    // Account for the transfer of this edge
    if (smp_valid && smp_ready) begin
      case (source_kind)
        KIND_FILE: begin
          if (stream_sent[source_word[26:24]] < occasion_length) begin
            if (occasion_accepted == 0)
              first_transfer_time = $realtime;
            occasion_accepted++;
            last_transfer_time = $realtime;
          end
          stream_sent[source_word[26:24]]++;
          source_index++;
          if (sample_total > 0 && source_index * 10 / sample_total > progress_step) begin
            progress_step = source_index * 10 / sample_total;
            note($sformatf("samples %0d%% sent (%0d of %0d)", progress_step * 10, source_index,
                           sample_total));
          end
        end
        KIND_FILL: fill_accepted++;
        KIND_JUNK: begin
          junk_accepted++;
          if (source_word[26:24] == 3'd0)
            junk_at_strobe = 1'b1;
        end
        default: ;
      endcase
    end

    // Measure stalls of the link
    if (source_offer && !smp_ready && rst_n) begin
      ready_low_run++;
      if (ready_low_run > ready_low_longest)
        ready_low_longest = ready_low_run;
    end else begin
      ready_low_run = 0;
    end

    // Arm a strobe, once the core reset holds smp_ready low, for its first cycle high
    if (strobe_armed && smp_ready)
      strobe_armed <= 1'b0;
    else if (strobe_arm_request && core_low_edges >= 5) begin
      strobe_armed <= 1'b1;
      strobe_arm_request = 1'b0;
    end

    // Choose the next offer and strobe
    driver_strobe <= 1'b0;
    if (strobe_request) begin
      driver_strobe <= 1'b1;
      strobe_request = 1'b0;
    end
    if (launch_step > 0) begin
      launch_step--;
      source_gate <= 1'b1;
      if (launch_junk) begin
        source_offer <= 1'b1;
        source_word <= {1'b0, 3'(launch_step), 12'h7FF, 12'h800};
        source_kind <= KIND_JUNK;
      end else begin
        source_offer <= 1'b0;
        source_kind <= KIND_NONE;
      end
      if (launch_step == 0) begin
        driver_strobe <= 1'b1;
        launch_pending_file = 1'b1;
      end
    end else if (launch_pending_file) begin
      launch_pending_file = 1'b0;
      source_gate <= 1'b0;
      source_mode = SOURCE_FILE;
      if (launch_double)
        driver_strobe <= 1'b1;
      source_offer <= (sample_total > 0);
      source_word <= send_mem[source_index];
      source_kind <= KIND_FILE;
    end else begin
      source_gate <= 1'b0;
      case (source_mode)
        SOURCE_FILE: begin
          if (source_index < sample_total) begin
            source_offer <= source_percent >= 100 || $urandom_range(99, 0) < source_percent;
            source_word <= send_mem[source_index];
            source_kind <= KIND_FILE;
          end else begin
            source_offer <= 1'b0;
            source_kind <= KIND_NONE;
          end
        end
        SOURCE_FILL: begin
          source_offer <= 1'b1;
          source_word <= {1'b0, 3'($urandom_range(7, 0)), 12'($urandom), 12'($urandom)};
          source_kind <= KIND_FILL;
        end
        default: begin
          source_offer <= 1'b0;
          source_kind <= KIND_NONE;
        end
      endcase
    end
  end

  // Start an occasion: strobe at edge e, file samples from edge e + 1
  task automatic launch(bit junk, bit double_strobe);
    source_mode = SOURCE_IDLE;
    repeat (3)
      @(posedge clk);
    source_index = 0;
    occasion_accepted = 0;
    progress_step = 0;
    junk_accepted = 0;
    junk_at_strobe = 1'b0;
    foreach (stream_sent[stream])
      stream_sent[stream] = 0;
    launch_junk = junk;
    launch_double = double_strobe;
    launch_step = junk ? 8 : 1;
    while (launch_step > 0 || launch_pending_file)
      @(posedge clk);
    if (junk)
      note($sformatf("occasion strobe after %0d junk samples, the last at the strobe edge%s",
                     junk_accepted, double_strobe ? ", repeated in the next cycle" : ""));
    else
      note("occasion strobe");
    if (junk && !junk_at_strobe)
      fail("the junk sample at the strobe edge was not transferred");
  endtask

  // Strobe in the cycle after the request
  task automatic strobe_now();
    strobe_request = 1'b1;
    @(posedge clk);
    @(posedge clk);
  endtask

  // Longest wait for the next transfer, far above a lane's 56 cycles per sample of one stream
  localparam real LINK_STALL_NS = 100000.0;

  task automatic wait_file_sent(real timeout_us);
    real limit;
    real stall_limit;
    int last_index;
    limit = $realtime + timeout_us * 1000.0;
    stall_limit = $realtime + LINK_STALL_NS;
    last_index = source_index;
    while (source_index < sample_total) begin
      @(posedge clk);
      if (source_index != last_index) begin
        last_index = source_index;
        stall_limit = $realtime + LINK_STALL_NS;
      end else if ($realtime > stall_limit) begin
        fail($sformatf("the sample link accepted nothing for 100 us after %0d of %0d samples",
                       source_index, sample_total));
        finish_run();
      end
      if ($realtime > limit) begin
        fail($sformatf("only %0d of %0d samples accepted in %0.0f us", source_index, sample_total,
                       timeout_us));
        finish_run();
      end
    end
  endtask

  // Report receiver
  int ready_mode = READY_HIGH;
  logic [31:0] received_mem [REPORT_DEPTH];
  real received_time [REPORT_DEPTH];
  int received_total = 0;
  bit reports_closed = 1'b0;
  logic last_rpt_valid = 1'b0;
  logic last_rpt_ready = 1'b0;
  logic [31:0] last_rpt_data = '0;
  logic last_rst_n = 1'b0;

  always @(posedge clk) begin
    // Take a report, once the reset has acted
    if (rpt_valid && rpt_ready && rst_n && core_reset_seen) begin
      if (reports_closed)
        fail($sformatf("report 0x%08h arrived after the report link was reset", rpt_data));
      if (received_total < REPORT_DEPTH) begin
        received_mem[received_total] = rpt_data;
        received_time[received_total] = $realtime;
      end
      note($sformatf("report %0d: 0x%08h (preamble %0d, carrier %0d, TA %0d, metric 0x%02h)",
                     received_total, rpt_data, rpt_data[31:26], rpt_data[25], rpt_data[24:14],
                     rpt_data[13:6]));
      if (rpt_data[5:0] != 6'd0)
        fail($sformatf("report 0x%08h has a nonzero reserved field", rpt_data));
      received_total++;
    end

    // Check that a waiting report holds until its transfer
    if (rst_n && last_rst_n && last_rpt_valid && !last_rpt_ready) begin
      if (!rpt_valid)
        fail("rpt_valid fell before its report was transferred");
      else if (rpt_data != last_rpt_data)
        fail($sformatf("rpt_data changed from 0x%08h to 0x%08h while waiting", last_rpt_data,
                       rpt_data));
    end
    last_rpt_valid = rpt_valid;
    last_rpt_ready = rpt_ready;
    last_rpt_data = rpt_data;
    last_rst_n = rst_n;

    // Drive ready, low during the core reset
    if (!rst_n)
      rpt_ready <= 1'b0;
    else case (ready_mode)
      READY_HIGH: rpt_ready <= 1'b1;
      READY_LOW: rpt_ready <= 1'b0;
      READY_LATE: rpt_ready <= rpt_valid && !rpt_ready;
      default: rpt_ready <= ($urandom_range(1, 0) == 1);
    endcase
  end

  task automatic clear_reports();
    received_total = 0;
    reports_closed = 1'b0;
  endtask

  // Compare reports word for word and in order
  task automatic compare_reports(string what);
    int mismatches = 0;
    if (received_total != expected_total)
      fail($sformatf("%s: %0d reports received, %0d expected", what, received_total,
                     expected_total));
    for (int index = 0; index < received_total || index < expected_total; index++) begin
      if (index >= REPORT_DEPTH)
        break;
      if (index >= received_total) begin
        fail($sformatf("%s: report %0d missing, expected 0x%08h", what, index,
                       expected_mem[index]));
        mismatches++;
      end else if (index >= expected_total) begin
        fail($sformatf("%s: extra report %0d 0x%08h at %0.3f us", what, index,
                       received_mem[index], received_time[index] / 1000.0));
        mismatches++;
      end else if (received_mem[index] != expected_mem[index]) begin
        fail($sformatf("%s: report %0d at %0.3f us is 0x%08h, expected 0x%08h", what, index,
                       received_time[index] / 1000.0, received_mem[index],
                       expected_mem[index]));
        mismatches++;
      end
      if (mismatches >= 8)
        break;
    end
    if (mismatches == 0 && received_total == expected_total)
      note($sformatf("%s: all %0d reports match", what, expected_total));
  endtask

  // Port behaviour around the core reset

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      core_reset_seen = 1'b1;
      if (core_low_edges >= 4 && smp_ready)
        fail($sformatf("smp_ready high %0d edges into the core reset", core_low_edges - 1));
      if (core_low_edges >= 4 && rpt_valid)
        fail($sformatf("rpt_valid high %0d edges into the core reset", core_low_edges - 1));
    end else begin
      core_low_edges = 0;
      core_high_edges++;
      if (core_high_edges == 1)
        first_ready_edge = 0;
      if (core_reset_seen && smp_ready && first_ready_edge == 0) begin
        first_ready_edge = core_high_edges - 1;
        first_ready_transfer = smp_valid;
      end
      if (core_reset_seen && core_high_edges == 7 && !smp_ready)
        fail("smp_ready still low 6 clk cycles after the core reset ended");
    end
  end

  // Ring driver
  typedef struct packed {
    logic        valid;
    logic        start;
    logic        track;
    logic [7:0]  data;
    logic [15:0] id;
  } ring_byte_t;

  ring_byte_t ring_queue [$];
  logic [15:0] ring_next_id = 16'd0;
  logic ring_in_track = 1'b0;
  logic [15:0] ring_in_id = 16'd0;

  int ring_pulse_request = 0;
  int ring_pulse_remaining = 0;

  always @(posedge ring_clk) begin
    ring_byte_t item;

    // Drive synchronous ring reset pulses of an exact number of edges
    if (ring_pulse_remaining > 0) begin
      ring_pulse_remaining--;
      if (ring_pulse_remaining == 0)
        ring_reset_sync_n <= 1'b1;
    end else if (ring_pulse_request > 0) begin
      ring_reset_sync_n <= 1'b0;
      ring_pulse_remaining = ring_pulse_request;
      ring_pulse_request = 0;
    end

    if (ring_queue.size() > 0) begin
      item = ring_queue.pop_front();
      ring_in_valid <= item.valid;
      ring_in_start <= item.valid & item.start;
      ring_in_data <= item.valid ? item.data : 8'h00;
      ring_in_track <= item.track;
      ring_in_id <= item.id;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_start <= 1'b0;
      ring_in_data <= 8'h00;
      ring_in_track <= 1'b0;
    end
  end

  // Ring monitor: per packet context, indexed by the low byte of its id
  logic [7:0]  context_hop [256];
  logic [7:0]  context_command [256];
  logic [7:0]  context_address [256];
  logic [31:0] context_reply [256];
  logic [31:0] context_expect [256];
  bit          context_checked [256];
  bit          context_command_known [256];
  bit          context_done [256];
  int          context_count [256];

  typedef struct packed {
    logic        tracked;
    logic        stray;
    logic        valid;
    logic        start;
    logic [7:0]  data;
    logic [7:0]  slot;
    logic [7:0]  index;
  } ring_entry_t;

  ring_entry_t ring_line [RING_DELAY];
  bit ring_sync = 1'b0;
  bit ring_awaiting_start = 1'b1;
  logic [7:0] ring_slot = 8'd0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  int ring_inputs_since_reset = 0;
  real ring_release_time = -1.0e9;
  longint ring_bytes_checked = 0;

  initial begin
    for (int slot = 0; slot < 256; slot++) begin
      context_done[slot] = 1'b0;
      context_checked[slot] = 1'b0;
      context_command_known[slot] = 1'b0;
      context_count[slot] = 0;
    end
    for (int stage = 0; stage < RING_DELAY; stage++)
      ring_line[stage] = '0;
  end

  always @(posedge ring_rst_n)
    ring_release_time = $realtime;

  always @(posedge ring_clk) begin
    ring_entry_t entry;
    logic [7:0] expected;
    logic [7:0] slot;
    bit execute;

    // Compare the byte that left the node with the one captured RING_DELAY edges ago
    entry = ring_line[RING_DELAY - 1];
    if (entry.tracked) begin
      slot = entry.slot;
      if (ring_out_valid != entry.valid) begin
        fail($sformatf("ring_out_valid %0d, expected %0d (packet %0d byte %0d)", ring_out_valid,
                       entry.valid, slot, entry.index));
      end else if (entry.valid) begin
        execute = context_hop[slot] == 8'd0 && context_command_known[slot]
                  && !context_command[slot][7];
        expected = entry.data;
        if (entry.index == 8'd0 && entry.data != 8'd0)
          expected = entry.data - 8'd1;
        if (entry.index == 8'd1 && execute)
          expected = entry.data | 8'h80;
        if (ring_out_start != entry.start)
          fail($sformatf("ring_out_start %0d, expected %0d (packet %0d byte %0d)", ring_out_start,
                         entry.start, slot, entry.index));
        if (entry.index >= 8'd3 && entry.index <= 8'd6 && execute && !context_command[slot][0]) begin
          context_reply[slot][8 * (6 - entry.index) +: 8] = ring_out_data;
        end else if (ring_out_data != expected) begin
          fail($sformatf("ring_out_data 0x%02h, expected 0x%02h (packet %0d byte %0d)",
                         ring_out_data, expected, slot, entry.index));
        end
        ring_bytes_checked++;
        if (entry.index == 8'd6) begin
          context_done[slot] = 1'b1;
          if (context_checked[slot] && execute && !context_command[slot][0]
              && context_reply[slot] != context_expect[slot])
            fail($sformatf("ring read of 0x%02h returned 0x%08h, expected 0x%08h",
                           context_address[slot], context_reply[slot], context_expect[slot]));
        end
      end
    end else if (entry.stray) begin
      if (ring_out_valid)
        fail($sformatf("ring byte 0x%02h without a start byte after the ring reset was forwarded",
                       entry.data));
    end else if (ring_rst_n && ring_high_edges >= 3 && ring_inputs_since_reset == 0
                 && ring_out_valid) begin
      fail("ring_out_valid high after the ring reset with no byte sent");
    end

    // Check the reset rule of the ring port
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
      ring_inputs_since_reset = 0;
      ring_sync = 1'b0;
      ring_awaiting_start = 1'b1;
      if (ring_low_edges >= 4 && ring_out_valid)
        fail($sformatf("ring_out_valid high %0d edges into the ring reset", ring_low_edges - 1));
    end else begin
      ring_low_edges = 0;
      ring_high_edges++;
    end

    // Capture the byte at the input
    for (int stage = RING_DELAY - 1; stage > 0; stage--)
      ring_line[stage] = ring_line[stage - 1];
    entry = '0;
    if (!ring_rst_n) begin
      for (int stage = 0; stage < RING_DELAY; stage++) begin
        ring_line[stage].tracked = 1'b0;
        ring_line[stage].stray = 1'b0;
      end
    end else begin
      if (ring_in_valid)
        ring_inputs_since_reset++;

      // Bytes after the ring reset are dropped until a start byte arrives
      entry.stray = ring_awaiting_start && ring_in_valid && !ring_in_start;

      // Bytes that arrive within 4 cycles of the release are dropped until the next start
      if (ring_in_valid && ring_in_start) begin
        ring_awaiting_start = 1'b0;
        ring_sync = ring_in_track
                    && $realtime - RING_PERIOD - ring_release_time >= 4.0 * RING_PERIOD - 0.01;
        if (ring_sync) begin
          ring_slot = ring_in_id[7:0];
          context_count[ring_slot] = 0;
          context_command_known[ring_slot] = 1'b0;
        end
      end
      entry.tracked = ring_sync;
      entry.valid = ring_in_valid;
      entry.start = ring_in_start;
      entry.data = ring_in_data;
      entry.slot = ring_slot;
      if (ring_sync && ring_in_valid) begin
        entry.index = 8'(context_count[ring_slot] > 255 ? 255 : context_count[ring_slot]);
        case (context_count[ring_slot])
          0: context_hop[ring_slot] = ring_in_data;
          1: begin
            context_command[ring_slot] = ring_in_data;
            context_command_known[ring_slot] = 1'b1;
          end
          2: context_address[ring_slot] = ring_in_data;
          default: ;
        endcase
        context_count[ring_slot]++;
      end
    end
    ring_line[0] = entry;
  end

  // Ring packets
  function automatic byte_queue_t packet(logic [7:0] hop, logic [7:0] command, logic [7:0] address,
                                         logic [31:0] data);
    byte_queue_t bytes;
    bytes.push_back(hop);
    bytes.push_back(command);
    bytes.push_back(address);
    bytes.push_back(data[31:24]);
    bytes.push_back(data[23:16]);
    bytes.push_back(data[15:8]);
    bytes.push_back(data[7:0]);
    return bytes;
  endfunction

  function automatic int ring_push(byte_queue_t bytes, int gap_longest, bit track);
    ring_byte_t item;
    int id;
    id = int'(ring_next_id);
    ring_next_id++;
    context_done[id[7:0]] = 1'b0;
    context_checked[id[7:0]] = 1'b0;
    context_command_known[id[7:0]] = 1'b0;
    foreach (bytes[index]) begin
      if (index > 0 && gap_longest > 0) begin
        repeat ($urandom_range(gap_longest, 0)) begin
          item = '0;
          item.track = track;
          item.id = 16'(id);
          ring_queue.push_back(item);
        end
      end
      item.valid = 1'b1;
      item.start = (index == 0);
      item.track = track;
      item.data = bytes[index];
      item.id = 16'(id);
      ring_queue.push_back(item);
    end
    return id;
  endfunction

  function automatic int ring_push_read(logic [7:0] address, logic [31:0] expected, bit check);
    int id;
    id = ring_push(packet(8'd0, 8'h00, address, 32'h0), 0, 1'b1);
    context_expect[id[7:0]] = expected;
    context_checked[id[7:0]] = check;
    return id;
  endfunction

  task automatic ring_wait(int id);
    int cycles = 0;
    int limit;
    limit = 400 + ring_queue.size();
    while (!context_done[id[7:0]]) begin
      @(posedge ring_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("ring packet %0d never left the node", id));
        finish_run();
      end
    end
  endtask

  task automatic ring_idle();
    while (ring_queue.size() > 0)
      @(posedge ring_clk);
    repeat (RING_DELAY + 2)
      @(posedge ring_clk);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] value);
    int id;
    id = ring_push(packet(8'd0, 8'h00, address, 32'h0), 0, 1'b1);
    ring_wait(id);
    value = context_reply[id[7:0]];
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] value);
    int id;
    id = ring_push(packet(8'd0, 8'h01, address, value), 0, 1'b1);
    ring_wait(id);
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] expected, logic [31:0] mask,
                                string what);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what,
                     address, value, expected, mask));
  endtask

  task automatic ring_cycles(int count);
    repeat (count)
      @(posedge ring_clk);
  endtask

  // Background ring traffic: reads of ID while the flag is set
  bit ring_busy = 1'b0;

  initial begin
    forever begin
      @(posedge ring_clk);
      if (ring_busy && ring_queue.size() == 0)
        void'(ring_push_read(REG_ID, ID_VALUE, 1'b1));
    end
  end

  // Configuration
  logic [31:0] config_mask [4] = '{32'h1FF, 32'h7, 32'hFF, 32'h7};

  // Write each register twice back to back, a different value first
  task automatic configure_writes();
    int id;
    for (int index = 0; index < 4; index++) begin
      void'(ring_push(packet(8'd0, 8'h01, 8'(REG_CELL_ID + index), ~config_mem[index]), 0, 1'b1));
      id = ring_push(packet(8'd0, 8'h01, 8'(REG_CELL_ID + index), config_mem[index]), 0, 1'b1);
    end
    ring_wait(id);
  endtask

  task automatic configure_check();
    for (int index = 0; index < 4; index++)
      check_register(8'(REG_CELL_ID + index), config_mem[index], config_mask[index],
                     "configuration");
  endtask

  task automatic configure();
    configure_writes();
    configure_check();
  endtask

  // Wait for the configuration copy to settle and check that it is valid
  task automatic settle_configuration();
    logic [31:0] status;
    ring_cycles(16);
    ring_read(REG_STATUS, status);
    if (!status[2])
      fail($sformatf("STATUS 0x%08h: no valid configuration copy", status));
  endtask

  task automatic check_status(logic [2:0] expected, string what);
    logic [31:0] status;
    ring_read(REG_STATUS, status);
    if (status != {29'd0, expected})
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, status, {29'd0, expected}));
  endtask

  // Poll OCCASIONS until it reaches the count
  task automatic wait_occasions(int count, real timeout_us);
    logic [31:0] value;
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    do begin
      ring_cycles(100);
      ring_read(REG_OCCASIONS, value);
      if ($realtime > limit) begin
        fail($sformatf("OCCASIONS still %0d after %0.0f us, expected %0d", value, timeout_us,
                       count));
        return;
      end
    end while (value < 32'(count));
    if (value != 32'(count))
      fail($sformatf("OCCASIONS is %0d, expected %0d", value, count));
    note($sformatf("occasion complete, OCCASIONS = %0d", value));
  endtask

  // Resets
  task automatic clk_mid();
    @(posedge clk);
    #1;
  endtask

  task automatic core_reset_pulse(real after_edge_ns, int cycles);
    @(posedge clk);
    #(after_edge_ns);
    core_reset_async_n = 1'b0;
    #(cycles * clk_period);
    core_reset_async_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(real after_edge_ns, int cycles);
    @(posedge ring_clk);
    #(after_edge_ns);
    ring_reset_async_n = 1'b0;
    #(cycles * RING_PERIOD);
    ring_reset_async_n = 1'b1;
  endtask

  // Release the core reset just after a ring edge, which keeps the copy invalid for two ring edges
  task automatic release_core_after_ring_edge();
    @(posedge ring_clk);
    #0.5;
    core_reset_async_n = 1'b1;
  endtask

  // Power-on reset of both domains
  task automatic power_on(int core_cycles, int ring_cycles_low);
    core_reset_async_n = 1'b0;
    ring_reset_async_n = 1'b0;
    fork
      begin
        #(ring_cycles_low * RING_PERIOD);
        ring_reset_async_n = 1'b1;
      end
      begin
        #(core_cycles * clk_period);
        core_reset_async_n = 1'b1;
      end
    join
    note($sformatf("resets released (rst_n %0d clk cycles, ring_rst_n %0d ring_clk cycles)",
                   core_cycles, ring_cycles_low));
    repeat (8)
      @(posedge clk);
  endtask

  // Wait for the strobe armed during the reset to be taken
  task automatic wait_strobe_taken();
    int cycles = 0;
    while (strobe_arm_request || strobe_armed) begin
      clk_mid();
      cycles++;
      if (cycles > 40) begin
        fail("smp_ready never rose after the core reset");
        return;
      end
    end
  endtask

  // Run a loaded case from configuration to its reports
  task automatic run_case(string what, int occasions_before);
    clear_reports();
    configure();
    settle_configuration();
    check_status(3'b100, "before the strobe");
    launch(1'b0, 1'b0);
    finish_case(what, occasions_before);
  endtask

  task automatic finish_case(string what, int occasions_before);
    wait_file_sent(sample_total * 0.25 + 500.0);
    note($sformatf("all %0d samples accepted, longest smp_ready stall %0d cycles", sample_total,
                   ready_low_longest));
    wait_occasions(occasions_before + 1, 4000.0);
    repeat (2000)
      @(posedge clk);
    compare_reports(what);
  endtask

  // Wait for the first report while the occasion runs
  task automatic wait_first_report(int occasions, real timeout_us, output bit seen);
    logic [31:0] value;
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    value = 0;
    while (received_total == 0 && value < 32'(occasions) && $realtime < limit) begin
      for (int cycle = 0; cycle < 400 && received_total == 0; cycle++)
        @(posedge clk);
      if (received_total == 0)
        ring_read(REG_OCCASIONS, value);
    end
    seen = received_total > 0 && value < 32'(occasions);
  endtask

  // Wait for a number of reports, or for the occasion to end and its reports to drain
  task automatic wait_reports_or_end(int count, int occasions);
    logic [31:0] value;
    value = 0;
    while (received_total < count && value < 32'(occasions)) begin
      for (int cycle = 0; cycle < 400 && received_total < count; cycle++)
        @(posedge clk);
      if (received_total < count)
        ring_read(REG_OCCASIONS, value);
    end
    if (received_total < count)
      repeat (2000)
        @(posedge clk);
  endtask

  task automatic check_counters(logic [31:0] dropped, logic [31:0] ignored, logic [31:0] occasions,
                                string what);
    check_register(REG_DROPPED, dropped, 32'hFFFFFFFF, what);
    check_register(REG_IGNORED, ignored, 32'hFFFFFFFF, what);
    check_register(REG_OCCASIONS, occasions, 32'hFFFFFFFF, what);
  endtask

  task automatic apply_options();
    case (ready_option)
      "high": ready_mode = READY_HIGH;
      "low": ready_mode = READY_LOW;
      "late": ready_mode = READY_LATE;
      "random": ready_mode = READY_RANDOM;
      default: fail($sformatf("unknown ready option %s", ready_option));
    endcase
    case (send_option)
      "full": source_percent = 100;
      "gaps": source_percent = 70;
      "burst": make_bursts(3, 8);
      default: fail($sformatf("unknown send option %s", send_option));
    endcase
  endtask

  // Test: sustained workload
  task automatic test_workload();
    real span_us;
    real rate;
    load_case(case_name);
    set_deadline(sample_total * 0.3 + 6000.0);
    power_on(64, 8);
    ready_mode = READY_HIGH;
    source_percent = 100;
    run_case("workload", 0);
    span_us = (last_transfer_time - first_transfer_time + clk_period) / 1000.0;
    rate = occasion_accepted / span_us;
    note($sformatf("%0d occasion samples in %0.3f us", occasion_accepted, span_us));
    $display("FIGURE sustained_msps %0.3f", rate);
    $display("FIGURE workload_start_ns %0.1f", first_transfer_time);
    $display("FIGURE workload_end_ns %0.1f", last_transfer_time);
    if (rate < 7.68)
      fail($sformatf("sustained rate %0.3f Msps is below 7.68 Msps", rate));
    check_counters(0, 0, 1, "after the workload");
    check_status(3'b100, "after the workload");
  endtask

  // Test: one case with the chosen receiver and source
  task automatic test_case();
    load_case(case_name);
    set_deadline(sample_total * 0.3 + 6000.0);
    power_on(64, 8);
    apply_options();
    run_case(case_name, 0);
    check_counters(0, 0, 1, "after the occasion");
    check_status(3'b100, "after the occasion");
  endtask

  // Test: one case with the strobe outcomes around its occasion
  task automatic test_strobes();
    logic [31:0] status;
    bit seen;
    load_case(case_name);
    set_deadline(sample_total * 0.3 + 6000.0);
    apply_options();
    if (expected_total < 2)
      fail($sformatf("case %s has %0d reports, the strobe test needs two", case_name,
                     expected_total));

    // Strobe before the first configuration copy
    strobe_arm_request = 1'b1;
    #(8 * RING_PERIOD);
    ring_reset_async_n = 1'b1;
    #(64 * clk_period);
    release_core_after_ring_edge();
    wait_strobe_taken();
    note("strobe in the first cycle of smp_ready after the reset");
    settle_configuration();
    check_status(3'b100, "after an unconfigured strobe");
    check_counters(0, 32'h0001_0000, 0, "after an unconfigured strobe");

    // Junk at the strobe edge, a second strobe in the next cycle
    clear_reports();
    configure();
    settle_configuration();
    launch(1'b1, 1'b1);

    // Strobe and configuration write during correlation
    while (source_index < sample_total / 3)
      @(posedge clk);
    check_status(3'b101, "during correlation");
    ring_write(REG_CELL_ID, ~config_mem[0]);
    ring_write(REG_THRESHOLD, ~config_mem[2]);
    strobe_now();
    note("strobe and configuration writes during correlation");

    // Keep the link busy after the occasion's samples
    wait_file_sent(sample_total * 0.25 + 500.0);
    source_mode = SOURCE_FILL;
    note("occasion samples sent, link kept busy with samples to discard");

    // Strobe during estimation, after the first report
    wait_first_report(1, 4000.0, seen);
    if (seen) begin
      strobe_now();
      ring_read(REG_STATUS, status);
      note($sformatf("strobe after the first report, STATUS 0x%08h", status));
      if (status[0])
        fail($sformatf("STATUS 0x%08h shows correlation during the reports", status));
    end else begin
      fail("the occasion ended without a report, so no strobe was sent during estimation");
    end
    wait_occasions(1, 4000.0);
    repeat (2000)
      @(posedge clk);
    compare_reports(case_name);
    check_status(3'b100, "after the occasion");
    check_counters(0, 32'h0001_0003, 1, "after the strobes");

    // Counters clear on a write
    ring_write(REG_IGNORED, 32'h0);
    ring_write(REG_OCCASIONS, 32'h12345678);
    check_counters(0, 0, 0, "after clearing the counters");
    if (fill_accepted == 0)
      fail("no sample accepted after the occasion");
    note($sformatf("%0d samples accepted and discarded after the occasion", fill_accepted));
  endtask

  // Test: ring node and register file
  task automatic test_ring();
    logic [31:0] reset_value [256];
    logic [31:0] value;
    int id;
    int last_id;
    byte_queue_t bytes;
    set_deadline(3000.0);
    power_on(64, 8);
    ring_cycles(16);

    // Read every address back to back
    foreach (reset_value[address])
      reset_value[address] = 32'h0;
    reset_value[REG_ID] = ID_VALUE;
    reset_value[REG_THRESHOLD] = THRESHOLD_RESET;
    reset_value[REG_LEAKAGE] = 32'h5;
    reset_value[REG_STATUS] = 32'h4;
    for (int address = 0; address < 256; address++)
      last_id = ring_push_read(8'(address), reset_value[address], 1'b1);
    ring_wait(last_id);
    note("reset values read at all 256 addresses");

    // Write ones everywhere, then read the implemented bits
    for (int address = 0; address < 256; address++)
      last_id = ring_push(packet(8'd0, 8'h01, 8'(address), 32'hFFFFFFFF), 0, 1'b1);
    ring_wait(last_id);
    ring_cycles(16);
    for (int address = 0; address < 256; address++) begin
      case (8'(address))
        REG_ID: value = ID_VALUE;
        REG_CELL_ID: value = 32'h1FF;
        REG_REPETITION: value = 32'h7;
        REG_THRESHOLD: value = 32'hFF;
        REG_LEAKAGE: value = 32'h7;
        REG_STATUS: value = 32'h4;
        default: value = 32'h0;
      endcase
      last_id = ring_push_read(8'(address), value, 1'b1);
    end
    ring_wait(last_id);
    note("writes of ones: only implemented bits set, counters cleared, read-only unchanged");
    for (int address = 1; address <= 4; address++)
      ring_write(8'(address), 32'h0);
    for (int address = 1; address <= 4; address++)
      check_register(8'(address), 32'h0, 32'hFFFFFFFF, "write of zero");
    ring_write(REG_CELL_ID, 32'h0A5);

    // Hop counts above zero are decremented and not executed
    for (int hop = 1; hop < 256; hop = hop * 3 + 1) begin
      id = ring_push(packet(8'(hop), 8'h00, REG_CELL_ID, 32'hDEADBEEF), 0, 1'b1);
      id = ring_push(packet(8'(hop), 8'h01, REG_CELL_ID, 32'h155), 0, 1'b1);
    end
    ring_wait(id);
    check_register(REG_CELL_ID, 32'h0A5, 32'hFFFFFFFF, "write with a hop count above zero");
    note("hop counts forwarded with decrement");

    // Done packets pass unchanged at hop count 0 and are decremented above it
    id = ring_push(packet(8'd0, 8'h81, REG_CELL_ID, 32'h1C3), 2, 1'b1);
    id = ring_push(packet(8'd0, 8'h80, REG_CELL_ID, 32'h11223344), 2, 1'b1);
    id = ring_push(packet(8'd5, 8'h81, REG_CELL_ID, 32'h1C3), 2, 1'b1);
    ring_wait(id);
    check_register(REG_CELL_ID, 32'h0A5, 32'hFFFFFFFF, "done write");
    note("done packets passed without execution");

    // Abandoned packets are not executed
    for (int length = 1; length < 7; length++) begin
      bytes = packet(8'd0, 8'h01, REG_CELL_ID, 32'h1E7);
      while (bytes.size() > length)
        void'(bytes.pop_back());
      void'(ring_push(bytes, 1, 1'b1));
    end
    ring_wait(ring_push_read(REG_CELL_ID, 32'h0A5, 1'b1));
    note("abandoned writes not executed");

    // Gaps in valid and bytes after byte 6
    for (int trial = 0; trial < 8; trial++) begin
      void'(ring_push(packet(8'd0, 8'h01, REG_THRESHOLD, 32'(trial * 17)), 3, 1'b1));
      id = ring_push(packet(8'd0, 8'h00, REG_THRESHOLD, 32'h0), 3, 1'b1);
      context_expect[id[7:0]] = 32'(trial * 17);
      context_checked[id[7:0]] = 1'b1;
      ring_wait(id);
    end
    bytes = packet(8'd0, 8'h01, REG_LEAKAGE, 32'h3);
    bytes.push_back(8'h5A);
    bytes.push_back(8'hA5);
    bytes.push_back(8'h00);
    ring_wait(ring_push(bytes, 1, 1'b1));
    check_register(REG_LEAKAGE, 32'h3, 32'hFFFFFFFF, "long packet");
    note("gaps in valid and trailing bytes handled");

    // Two writes in quick succession
    void'(ring_push(packet(8'd0, 8'h01, REG_CELL_ID, 32'h111), 0, 1'b1));
    void'(ring_push(packet(8'd0, 8'h01, REG_CELL_ID, 32'h0EE), 0, 1'b1));
    void'(ring_push(packet(8'd0, 8'h01, REG_REPETITION, 32'h3), 0, 1'b1));
    void'(ring_push(packet(8'd0, 8'h01, REG_REPETITION, 32'h1), 0, 1'b1));
    ring_wait(ring_push_read(REG_CELL_ID, 32'h0EE, 1'b1));
    check_register(REG_REPETITION, 32'h1, 32'hFFFFFFFF, "quick writes");
    settle_configuration();
    check_status(3'b100, "after the register test");

    // Ring reset with a write and loose bytes arriving through it and after it
    ring_idle();
    bytes = packet(8'd0, 8'h01, REG_CELL_ID, 32'h1F0);
    repeat (12)
      bytes.push_back(8'($urandom));
    void'(ring_push(bytes, 0, 1'b0));
    ring_pulse_request = 4;
    ring_wait(ring_push_read(REG_CELL_ID, 32'h0, 1'b1));
    check_register(REG_REPETITION, 32'h0, 32'hFFFFFFFF, "after the ring reset");
    note("ring reset during a write: bytes without a start after the release dropped");
    settle_configuration();
    check_status(3'b100, "after the ring reset");
    note($sformatf("%0d ring bytes checked", ring_bytes_checked));
  endtask

  // Test: resets of each domain in mid-traffic, from a random start
  task automatic test_resets();
    logic [31:0] written;
    int unconfigured = 0;
    int id;
    load_case(case_name);
    set_deadline(sample_total * 0.3 + 8000.0);

    // Both resets together at their minimum length
    power_on(32, 4);
    ring_cycles(8);
    check_register(REG_ID, ID_VALUE, 32'hFFFFFFFF, "after reset");
    check_register(REG_CELL_ID, 32'h0, 32'hFFFFFFFF, "after reset");
    check_register(REG_REPETITION, 32'h0, 32'hFFFFFFFF, "after reset");
    check_register(REG_THRESHOLD, THRESHOLD_RESET, 32'hFFFFFFFF, "after reset");
    check_register(REG_LEAKAGE, 32'h5, 32'hFFFFFFFF, "after reset");
    check_counters(0, 0, 0, "after reset");
    settle_configuration();
    check_status(3'b100, "after reset");

    // Core reset alone in mid-occasion, 5 ns after an edge that transfers a sample
    ready_mode = READY_RANDOM;
    clear_reports();
    configure();
    settle_configuration();
    launch(1'b0, 1'b0);
    source_mode = SOURCE_FILE;
    ring_busy = 1'b1;
    while (source_index < sample_total / 20)
      @(posedge clk);
    do
      clk_mid();
    while (!(smp_valid && smp_ready));
    core_reset_pulse(5.0, 32);
    note("core reset alone, 32 cycles, mid-occasion with the ring busy");
    repeat (10)
      @(posedge clk);
    note($sformatf("smp_ready high %0d cycles after the release", first_ready_edge));
    if (!first_ready_transfer)
      fail("no sample transferred in the first cycle of smp_ready after the core reset");
    settle_configuration();
    check_status(3'b100, "after the core reset");
    for (int index = 0; index < 4; index++)
      check_register(8'(REG_CELL_ID + index), config_mem[index], config_mask[index],
                     "after the core reset");
    check_counters(0, 0, 0, "after the core reset");

    // Ring reset alone in mid-packet, then a write whose start byte falls in the reset
    ring_busy = 1'b0;
    ring_idle();
    source_mode = SOURCE_FILL;
    void'(ring_push(packet(8'd0, 8'h01, REG_CELL_ID, 32'h1AB), 2, 1'b1));
    ring_cycles(3);
    ring_pulse_request = 4;
    do
      @(negedge ring_clk);
    while (ring_rst_n);
    ring_queue.delete();
    void'(ring_push(packet(8'd0, 8'h01, REG_CELL_ID, 32'h1AB), 0, 1'b0));
    ring_cycles(16);
    check_register(REG_CELL_ID, 32'h0, 32'hFFFFFFFF, "write cut by the ring reset");
    check_register(REG_THRESHOLD, THRESHOLD_RESET, 32'hFFFFFFFF, "after the ring reset");
    settle_configuration();
    note("ring reset alone, 4 cycles, mid-packet; the tail of a packet started in reset dropped");

    // Both resets together with a read starting exactly 4 cycles after the ring release
    ring_busy = 1'b1;
    ring_cycles(3);
    ring_pulse_request = 4;
    @(posedge ring_clk);
    #0.5;
    if (ring_rst_n) begin
      @(posedge ring_clk);
      #0.5;
    end
    core_reset_async_n = 1'b0;
    fork
      begin
        #(32 * clk_period);
        core_reset_async_n = 1'b1;
      end
      begin
        do
          @(negedge ring_clk);
        while (!ring_rst_n);
        ring_busy = 1'b0;
        ring_queue.delete();
        ring_cycles(3);
        @(negedge ring_clk);
        id = ring_push_read(REG_ID, ID_VALUE, 1'b1);
      end
    join
    ring_wait(id);
    note("both resets together at minimum length; read 4 cycles after the release executed");
    settle_configuration();
    ring_busy = 1'b0;
    source_mode = SOURCE_IDLE;
    ring_idle();

    // Resets in each ring cycle of a configuration transfer
    for (int offset = 0; offset < 12; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        written = 32'(256 + offset * 3 + kind);
        void'(ring_push(packet(8'd0, 8'h01, REG_CELL_ID, written), 0, 1'b1));
        while (ring_queue.size() > 0)
          @(posedge ring_clk);
        ring_cycles(offset);
        #(0.5 + (offset * 7 + kind * 13) % 40);
        if (kind != 1)
          core_reset_async_n = 1'b0;
        if (kind != 0)
          ring_reset_async_n = 1'b0;
        if (kind != 0) begin
          #(4 * RING_PERIOD);
          ring_reset_async_n = 1'b1;
        end
        if (kind != 1) begin
          // Only a core reset alone leaves the ring counters running
          if (kind == 0)
            strobe_arm_request = 1'b1;
          #(32 * clk_period);
          release_core_after_ring_edge();
          if (kind == 0) begin
            wait_strobe_taken();
            unconfigured++;
          end
        end
        ring_cycles(8);
        settle_configuration();
        check_status(3'b100, $sformatf("reset kind %0d at ring cycle %0d", kind, offset));
        check_register(REG_CELL_ID, kind == 0 ? written : 32'h0, 32'hFFFFFFFF,
                       $sformatf("reset kind %0d at ring cycle %0d", kind, offset));
        if (kind != 0)
          unconfigured = 0;
        check_register(REG_IGNORED, 32'(unconfigured) << 16, 32'hFFFFFFFF,
                       $sformatf("reset kind %0d at ring cycle %0d", kind, offset));
      end
    end
    note("resets in ring cycles 0 to 11 after a configuration write: copy valid, counters right");

    // Cut the handshake of the case's configuration with a core reset
    clear_reports();
    ready_mode = READY_RANDOM;
    configure_writes();
    #11;
    core_reset_async_n = 1'b0;
    #(32 * clk_period);
    core_reset_async_n = 1'b1;
    configure_check();
    settle_configuration();
    check_counters(0, 0, 0, "before the occasion");

    // Ring reset and configuration writes during correlation, with skewed streams
    make_skew();
    launch(1'b0, 1'b0);
    ring_busy = 1'b1;
    while (source_index < sample_total / 4)
      @(posedge clk);
    ring_write(REG_CELL_ID, ~config_mem[0]);
    ring_write(REG_LEAKAGE, ~config_mem[3]);
    ring_reset_pulse(11.0, 4);
    note("ring reset alone during correlation");
    ring_queue.delete();
    ring_cycles(6);
    ring_busy = 1'b1;
    while (source_index < sample_total / 2)
      @(posedge clk);
    ring_busy = 1'b0;
    strobe_now();
    check_status(3'b101, "during correlation after the ring reset");
    finish_case("occasion after the ring reset", 0);
    check_counters(0, 32'h0000_0001, 1, "after the occasion");
    check_register(REG_CELL_ID, 32'h0, 32'hFFFFFFFF, "after the ring reset");
  endtask

  // Test: report back-pressure and FIFO overflow, then a core reset while a report waits
  task automatic test_backpressure();
    logic [31:0] dropped;
    logic [31:0] value;
    int position;
    real stall_start;
    load_case(case_name);
    set_deadline(sample_total * 0.3 + 8000.0);
    if (expected_total <= FIFO_DEPTH + 2)
      fail($sformatf("case %s has %0d reports, the overflow needs more than %0d", case_name,
                     expected_total, FIFO_DEPTH + 2));
    power_on(64, 8);

    // Overflow the report FIFO with the link streaming
    ready_mode = READY_LOW;
    clear_reports();
    configure();
    settle_configuration();
    launch(1'b0, 1'b0);
    wait_file_sent(sample_total * 0.25 + 500.0);
    source_mode = SOURCE_FILL;
    note("occasion samples sent, rpt_ready held low, link kept busy");
    repeat (2000)
      @(posedge clk);
    ready_low_longest = 0;
    stall_start = $realtime;
    do begin
      ring_cycles(8);
      ring_read(REG_DROPPED, dropped);
      ring_read(REG_OCCASIONS, value);
      if (dropped == 0 && (value != 0 || $realtime - stall_start > 4.0e6)) begin
        fail("no report dropped with rpt_ready held low");
        break;
      end
    end while (dropped == 0);
    note($sformatf("DROPPED_REPORTS = %0d with rpt_ready low, longest smp_ready stall %0d cycles",
                   dropped, ready_low_longest));
    if (!rpt_valid)
      fail("rpt_valid low while reports are held");
    if (ready_low_longest > 16)
      fail($sformatf("the sample link stalled %0d cycles while reports were held",
                     ready_low_longest));
    if (received_total != 0)
      fail("a report transferred while rpt_ready was low");

    // Drain the held reports and one that came after the drops
    ready_mode = READY_RANDOM;
    wait_reports_or_end(FIFO_DEPTH + 1, 1);
    ready_mode = READY_LOW;
    if (received_total < FIFO_DEPTH + 1)
      fail($sformatf("%0d reports drained, expected at least %0d", received_total,
                     FIFO_DEPTH + 1));
    ring_read(REG_DROPPED, dropped);
    note($sformatf("%0d reports drained, DROPPED_REPORTS = %0d", received_total, dropped));
    for (int index = 0; index < received_total; index++) begin
      position = index < FIFO_DEPTH ? index : index + int'(dropped);
      if (position >= expected_total)
        fail($sformatf("report %0d 0x%08h is beyond the expected list", index,
                       received_mem[index]));
      else if (received_mem[index] != expected_mem[position])
        fail($sformatf("report %0d at %0.3f us is 0x%08h, expected 0x%08h (expected report %0d)",
                       index, received_time[index] / 1000.0, received_mem[index],
                       expected_mem[position], position));
    end

    // Core reset while a report waits on the link
    if (received_total + int'(dropped) >= expected_total) begin
      fail("no report left to wait on the link at the core reset");
    end else begin
      for (int cycle = 0; cycle < 200000 && !rpt_valid; cycle++)
        clk_mid();
      if (!rpt_valid)
        fail("no report came to wait on the link");
      ring_busy = 1'b1;
      ring_cycles(2);
      note($sformatf("report %0d waiting; core reset with the link and ring busy",
                     received_total));
      core_reset_pulse(5.0, 32);
    end
    reports_closed = 1'b1;
    ready_mode = READY_RANDOM;
    repeat (4000)
      @(posedge clk);
    ring_busy = 1'b0;
    ring_idle();
    settle_configuration();
    check_status(3'b100, "after the core reset during the reports");
    check_register(REG_DROPPED, dropped, 32'hFFFFFFFF, "after the core reset");
    ring_write(REG_DROPPED, 32'hFFFFFFFF);
    check_register(REG_DROPPED, 32'h0, 32'hFFFFFFFF, "after a write to DROPPED_REPORTS");
  endtask

  // Run selection: the case takes the test's name unless +case gives it
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("ready=%s", ready_option));
    void'($value$plusargs("send=%s", send_option));
    if (test_name == "burst")
      send_option = "burst";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    note($sformatf("test %s, case %s, ready %s, send %s, seed %0d, clk period %0.3f ns", test_name,
                   case_name, ready_option, send_option, seed, clk_period));
    case (test_name)
      "workload": test_workload();
      "delay_sweep": test_strobes();
      "ring": test_ring();
      "resets": test_resets();
      "backpressure": test_backpressure();
      default: test_case();
    endcase
    finish_run();
  end

  // Hold assertions off in the resets run until the first reset has acted, because it starts from random contents
  initial begin
    if ($test$plusargs("test=resets")) begin
      $assertoff;
      wait (core_reset_async_n === 1'b0 && ring_reset_async_n === 1'b0);
      wait (core_reset_async_n === 1'b1 && ring_reset_async_n === 1'b1);
      repeat (8)
        @(posedge clk);
      $asserton;
      note("assertions on after the first reset");
    end
  end

endmodule
