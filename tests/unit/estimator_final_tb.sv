// Estimator testbench, final revision

module estimator_final_tb;

  localparam int WORDS = 432;
  localparam int TIMEOUT = 200000;
  localparam real PI = 3.14159265358979;

  // Offset per group, 2^-16 turn per hertz
  localparam real UNITS_PER_HZ = 91.75;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic             est_start = 1'b0;
  logic             est_done;
  logic [7:0]       occ_threshold = 8'h30;
  logic [2:0]       occ_leak_shift = 3'd5;
  logic             occ_offset_enable = 1'b0;
  logic [5:0]       occ_offset_limit = 6'h20;
  logic [1:0]       est_rd;
  logic [1:0][8:0]  est_rd_address;
  logic [1:0]       est_rd_data_valid = '0;
  logic [1:0][63:0] est_rd_data = '0;
  logic             rpt_push;
  logic [31:0]      rpt_word;
  logic             rpt_full = 1'b0;
  logic             ev_report_dropped;

  estimator dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .est_start         (est_start),
    .est_done          (est_done),
    .occ_threshold     (occ_threshold),
    .occ_leak_shift    (occ_leak_shift),
    .occ_offset_enable (occ_offset_enable),
    .occ_offset_limit  (occ_offset_limit),
    .est_rd            (est_rd),
    .est_rd_address    (est_rd_address),
    .est_rd_data_valid (est_rd_data_valid),
    .est_rd_data       (est_rd_data),
    .rpt_push          (rpt_push),
    .rpt_word          (rpt_word),
    .rpt_full          (rpt_full),
    .ev_report_dropped (ev_report_dropped)
  );

  always #4 clk = ~clk;

  int errors = 0;
  int runs = 0;
  int dump;

  // Hop bank contents, record 48 w + p in words 3 rec to 3 rec + 2
  logic [63:0] bank [2][WORDS];

  function automatic int word_of(int window, int preamble, int part);
    return 3 * (48 * window + preamble) + part;
  endfunction

  function automatic longint field(int carrier, int window, int preamble, int index);
    logic [191:0] record;
    record = {bank[carrier][word_of(window, preamble, 2)], bank[carrier][word_of(window, preamble, 1)],
              bank[carrier][word_of(window, preamble, 0)]};
    return longint'($signed(record[24 * index +: 24]));
  endfunction

  task automatic set_field(int carrier, int window, int preamble, int index, longint value);
    logic [191:0] record;
    if (value > 8388607) begin
      value = 8388607;
    end
    if (value < -8388608) begin
      value = -8388608;
    end
    record = {bank[carrier][word_of(window, preamble, 2)], bank[carrier][word_of(window, preamble, 1)],
              bank[carrier][word_of(window, preamble, 0)]};
    record[24 * index +: 24] = value[23:0];
    for (int part = 0; part < 3; part++) begin
      bank[carrier][word_of(window, preamble, part)] = record[64 * part +: 64];
    end
  endtask

  // Accumulator types and fields, I then Q
  localparam int U1 = 0;
  localparam int D1 = 1;
  localparam int U6 = 2;
  localparam int D6 = 3;

  task automatic set_value(int carrier, int window, int preamble, int kind, longint i, longint q);
    set_field(carrier, window, preamble, 2 * kind, i);
    set_field(carrier, window, preamble, 2 * kind + 1, q);
  endtask

  function automatic longint nearest(real value);
    return value >= 0.0 ? longint'($rtoi(value + 0.5)) : -longint'($rtoi(0.5 - value));
  endfunction

  task automatic set_polar(int carrier, int window, int preamble, int kind, real amplitude, int turn);
    real phase;
    phase = 2.0 * PI * real'(turn) / 65536.0;
    set_value(carrier, window, preamble, kind, nearest(amplitude * $cos(phase)), nearest(amplitude * $sin(phase)));
  endtask

  task automatic clear_bank();
    for (int carrier = 0; carrier < 2; carrier++) begin
      for (int word = 0; word < WORDS; word++) begin
        bank[carrier][word] = '0;
      end
    end
  endtask

  task automatic add_noise(int amplitude);
    for (int carrier = 0; carrier < 2; carrier++) begin
      for (int window = 0; window < 3; window++) begin
        for (int preamble = 0; preamble < 48; preamble++) begin
          for (int index = 0; index < 8; index++) begin
            set_field(carrier, window, preamble, index,
                      field(carrier, window, preamble, index) + $signed($urandom_range(2 * amplitude, 0)) - amplitude);
          end
        end
      end
    end
  endtask

  // Preamble at delay tau (1/512 sample) and an offset of hertz, which turns
  // every hop product by the same angle per group. The 6-tone gains stand
  // for unequal numbers of up and down hops, which the base revision cannot
  // cancel.
  task automatic add_preamble(int carrier, int preamble, int tau, real strength [3], real hertz,
                              real up_gain, real down_gain);
    int relative;
    int offset;
    offset = int'(nearest(hertz * UNITS_PER_HZ));
    for (int window = 0; window < 3; window++) begin
      relative = tau - 32768 * window;
      set_polar(carrier, window, preamble, U1, strength[window], offset - relative / 2);
      set_polar(carrier, window, preamble, D1, strength[window], offset + relative - relative / 2);
      set_polar(carrier, window, preamble, U6, strength[window] * up_gain, offset - 3 * relative);
      set_polar(carrier, window, preamble, D6, strength[window] * down_gain, offset + 3 * relative);
    end
  endtask

  // Reference from the specification's formulas
  int angles [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};

  function automatic void cordic(input longint x_start, input longint y_start,
                                 output longint x_end, output longint z_end);
    longint x = x_start;
    longint y = y_start;
    longint z = 0;
    longint x_step;
    longint y_step;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 16; i++) begin
      x_step = x >>> i;
      y_step = y >>> i;
      if (y >= 0) begin
        x = x + y_step;
        y = y - x_step;
        z = z + angles[i];
      end else begin
        x = x - y_step;
        y = y + x_step;
        z = z - angles[i];
      end
    end
    x_end = x;
    z_end = ((z % 65536) + 65536) % 65536;
  endfunction

  // Branches seen by the reference over all runs
  typedef enum int {
    DETECTED_DISABLED,
    DETECTED_ENABLED,
    FOLDED,
    NOT_FOLDED,
    LIMITED_ABOVE,
    LIMITED_BELOW,
    WITHIN_LIMIT,
    LIMIT_OFF,
    FIELD_NEGATIVE,
    FIELD_POSITIVE,
    FIELD_ZERO,
    HALF_SUM_OFF,
    CANDIDATE_NEGATIVE,
    CANDIDATE_WINDOW_2,
    TURNED_25_BITS,
    COMBINED_26_BITS,
    DROPPED,
    BRANCHES
  } branch_t;

  int seen [BRANCHES];

  // Turn by -applied in rotation mode, with the left half-plane folded
  function automatic void turn(input longint x_start, input longint y_start, input longint applied,
                               output longint x_end, output longint y_end);
    longint    x = x_start;
    longint    y = y_start;
    longint    x_step;
    longint    y_step;
    bit [15:0] z;
    z = 16'(-applied);
    if (z[15] != z[14]) begin
      x = -x;
      y = -y;
      z = z ^ 16'h8000;
      seen[FOLDED]++;
    end else begin
      seen[NOT_FOLDED]++;
    end
    for (int i = 0; i < 16; i++) begin
      x_step = x >>> i;
      y_step = y >>> i;
      if (z[15]) begin
        x = x + y_step;
        y = y - x_step;
        z = z + 16'(angles[i]);
      end else begin
        x = x - y_step;
        y = y + x_step;
        z = z - 16'(angles[i]);
      end
    end
    x_end = x;
    y_end = y;
  endfunction

  function automatic bit fits(longint value, int bits);
    return value >= -(64'sd1 <<< (bits - 1)) && value < (64'sd1 <<< (bits - 1));
  endfunction

  function automatic longint magnitude(int carrier, int window, int preamble, int kind);
    longint x;
    longint z;
    cordic(field(carrier, window, preamble, 2 * kind), field(carrier, window, preamble, 2 * kind + 1), x, z);
    return x;
  endfunction

  function automatic longint angle(int carrier, int window, int preamble, int kind);
    longint x;
    longint z;
    cordic(field(carrier, window, preamble, 2 * kind), field(carrier, window, preamble, 2 * kind + 1), x, z);
    return z;
  endfunction

  function automatic longint metric(int carrier, int window, int preamble);
    return magnitude(carrier, window, preamble, U1) + magnitude(carrier, window, preamble, D1)
         + magnitude(carrier, window, preamble, U6) + magnitude(carrier, window, preamble, D6);
  endfunction

  function automatic int metric_code(longint value);
    int exponent;
    int mantissa;
    if (value == 0) begin
      return 0;
    end
    exponent = 0;
    while ((value >> (exponent + 1)) != 0) begin
      exponent++;
    end
    if (exponent >= 3) begin
      mantissa = int'((value >> (exponent - 3)) & 7);
    end else begin
      mantissa = int'((value << (3 - exponent)) & 7);
    end
    return exponent * 8 + mantissa;
  endfunction

  function automatic longint signed16(longint value);
    return value >= 32768 ? value - 65536 : value;
  endfunction

  // Metrics of one carrier and its noise sum without each band's strongest
  function automatic longint noise_sum(int carrier, output longint values [3][48],
                                       output longint band_max [4], output int band_window [4]);
    longint total;
    longint noise;
    int     band_preamble [4];
    total = 0;
    for (int band = 0; band < 4; band++) begin
      band_max[band] = -1;
      band_window[band] = 0;
      band_preamble[band] = 0;
    end
    for (int preamble = 0; preamble < 48; preamble++) begin
      for (int w = 0; w < 3; w++) begin
        values[w][preamble] = metric(carrier, w, preamble);
        total += values[w][preamble];
        if (values[w][preamble] > band_max[preamble / 12]) begin
          band_max[preamble / 12] = values[w][preamble];
          band_window[preamble / 12] = w;
          band_preamble[preamble / 12] = preamble;
        end
      end
    end
    noise = total;
    for (int band = 0; band < 4; band++) begin
      for (int w = 0; w < 3; w++) begin
        noise -= values[w][band_preamble[band]];
      end
    end
    return noise;
  endfunction

  function automatic int window_of(longint delay);
    if (delay < 0) begin
      return 0;
    end
    return delay >= 65536 ? 2 : int'(delay / 32768);
  endfunction

  // Expected reports, and their timing advances with the correction off
  int     expected [$];
  int     base_advance [$];

  task automatic reference(int threshold, int leak_shift, bit enable, int limit);
    longint values [3][48];
    longint noise;
    longint band_max [4];
    int     band_window [4];
    int     best;
    longint a_u;
    longint a_d;
    longint d;
    longint coarse;
    longint candidate;
    int     window;
    int     choices;
    longint phi;
    longint half_sum;
    longint offset_field;
    longint applied;
    longint bound;
    longint up_i;
    longint up_q;
    longint down_i;
    longint down_q;
    longint a6;
    longint unused;
    longint advance [2];
    longint error;
    longint fine;
    expected.delete();
    base_advance.delete();
    for (int carrier = 0; carrier < 2; carrier++) begin
      noise = noise_sum(carrier, values, band_max, band_window);
      for (int preamble = 0; preamble < 48; preamble++) begin
        best = 0;
        for (int w = 1; w < 3; w++) begin
          if (values[w][preamble] > values[best][preamble]) begin
            best = w;
          end
        end
        if (!(2112 * values[best][preamble] > threshold * noise)) begin
          continue;
        end
        if (best != band_window[preamble / 12] && (values[best][preamble] << leak_shift) < band_max[preamble / 12]) begin
          continue;
        end

        // Candidates from -8 to 200 samples, the lower one on a tie
        a_u = angle(carrier, best, preamble, U1);
        a_d = angle(carrier, best, preamble, D1);
        d = (a_d - a_u + 65536) % 65536;
        coarse = (32768 * best + d) % 65536;
        choices = 0;
        for (longint x = coarse - 65536; x <= coarse + 65536; x += 65536) begin
          if (x < -4096 || x > 102399) begin
            continue;
          end
          choices++;
          if (choices == 1 || values[window_of(x)][preamble] > values[window][preamble]) begin
            candidate = x;
            window = window_of(x);
          end
        end
        if (candidate < 0) begin
          seen[CANDIDATE_NEGATIVE]++;
        end else if (candidate >= 65536) begin
          seen[CANDIDATE_WINDOW_2]++;
        end

        // Offset, its field and the applied offset
        phi = ((a_u + ((candidate - 32768 * best) >>> 1)) % 65536 + 65536) % 65536;
        offset_field = ((phi + 512) % 65536) >> 10;
        seen[offset_field == 0 ? FIELD_ZERO : offset_field >= 32 ? FIELD_NEGATIVE : FIELD_POSITIVE]++;
        half_sum = ((signed16(a_u) + signed16(a_d)) >>> 1) & 65535;
        if (((phi - half_sum + 65536 + 16384) % 65536) >= 32768) begin
          seen[HALF_SUM_OFF]++;
        end
        bound = longint'(limit) << 10;
        applied = signed16(phi);
        if (limit >= 32) begin
          seen[LIMIT_OFF] += int'(enable);
        end else if (applied > bound) begin
          applied = bound;
          seen[LIMITED_ABOVE] += int'(enable);
        end else if (applied < -bound) begin
          applied = -bound;
          seen[LIMITED_BELOW] += int'(enable);
        end else begin
          seen[WITHIN_LIMIT] += int'(enable);
        end

        // 6-tone angle with the correction off, and on where enabled
        cordic(field(carrier, window, preamble, 4) + field(carrier, window, preamble, 6),
               field(carrier, window, preamble, 5) - field(carrier, window, preamble, 7), unused, a6);
        for (int pass = 0; pass < 2; pass++) begin
          if (pass == 1 && enable) begin
            turn(field(carrier, window, preamble, 4), field(carrier, window, preamble, 5), applied, up_i, up_q);
            turn(field(carrier, window, preamble, 6), field(carrier, window, preamble, 7), applied, down_i, down_q);
            if (!fits(up_i, 26) || !fits(up_q, 26) || !fits(down_i, 26) || !fits(down_q, 26)
                || !fits(up_i + down_i, 27) || !fits(up_q - down_q, 27)) begin
              $display("FAIL reference: turned sums out of range for preamble %0d", preamble);
              errors++;
            end
            if (!fits(up_i, 25) || !fits(up_q, 25) || !fits(down_i, 25) || !fits(down_q, 25)) begin
              seen[TURNED_25_BITS]++;
            end
            if (!fits(up_i + down_i, 26) || !fits(up_q - down_q, 26)) begin
              seen[COMBINED_26_BITS]++;
            end
            cordic(up_i + down_i, up_q - down_q, unused, a6);
          end
          error = ((a6 + 3 * (candidate - 32768 * window)) % 65536 + 65536) % 65536;
          if (error >= 32768) begin
            error -= 65536;
          end
          fine = candidate - ((error * 21846) >>> 16);
          advance[pass] = (fine + 128) >>> 8;
          if (advance[pass] < 0) begin
            advance[pass] = 0;
          end
        end
        seen[enable ? DETECTED_ENABLED : DETECTED_DISABLED]++;
        base_advance.push_back(int'(advance[0]));
        expected.push_back((preamble << 26) | (carrier << 25) | (int'(advance[1]) << 14)
                           | (metric_code(values[best][preamble]) << 6) | int'(offset_field));
      end
    end
  endtask

  // Hop bank: one read at a time, answered two to four cycles later, or
  // after a fixed delay for the cycle counts
  bit         reading = 1'b0;
  bit         pending = 1'b0;
  int         delay;
  int         fixed_delay = 0;
  int         pending_carrier;
  int         pending_address;

  always @(negedge clk) begin
    est_rd_data_valid = '0;
    est_rd_data = {$urandom, $urandom, $urandom, $urandom};
    if (pending) begin
      delay--;
      if (delay == 0) begin
        est_rd_data_valid[pending_carrier] = 1'b1;
        est_rd_data[pending_carrier] = bank[pending_carrier][pending_address];
        pending = 1'b0;
      end
    end
    if (|est_rd) begin
      if (pending || est_rd == 2'b11 || !reading) begin
        $display("FAIL read %b while pending %0d, running %0d", est_rd, pending, reading);
        errors++;
      end
      pending_carrier = est_rd[1] ? 1 : 0;
      pending_address = int'(est_rd_address[pending_carrier]);
      if (pending_address >= WORDS) begin
        $display("FAIL read address %0d", pending_address);
        errors++;
        pending_address = 0;
      end
      delay = fixed_delay > 0 ? fixed_delay : $urandom_range(4, 2);
      pending = 1'b1;
    end
  end

  // Report sink
  int   events [$];
  bit   dropped [$];
  int   full_percent = 0;

  always @(negedge clk) begin
    if (rpt_push) begin
      events.push_back(rpt_word);
      dropped.push_back(1'b0);
      $fdisplay(dump, "push %h", rpt_word);
    end
    if (ev_report_dropped) begin
      events.push_back(rpt_word);
      dropped.push_back(1'b1);
      $fdisplay(dump, "drop %h", rpt_word);
    end
    rpt_full = $urandom_range(99, 0) < full_percent;
  end

  // Run the estimator once and compare with the reference
  int last_cycles;
  int last_reports;

  task automatic run(string label, int threshold, int leak_shift, bit enable, int limit);
    int cycles;
    int mismatches;
    int moved;
    reference(threshold, leak_shift, enable, limit);
    $fdisplay(dump, "run %0d %0d %0d %0d", threshold, leak_shift, enable, limit);
    for (int carrier = 0; carrier < 2; carrier++) begin
      for (int word = 0; word < WORDS; word++) begin
        $fdisplay(dump, "%h", bank[carrier][word]);
      end
    end
    events.delete();
    dropped.delete();

    @(negedge clk);
    occ_threshold = 8'(threshold);
    occ_leak_shift = 3'(leak_shift);
    occ_offset_enable = enable;
    occ_offset_limit = 6'(limit);
    est_start = 1'b1;
    reading = 1'b1;
    @(negedge clk);
    est_start = 1'b0;
    cycles = 1;
    while (!est_done && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    reading = 1'b0;
    @(negedge clk);
    $fdisplay(dump, "end");
    runs++;

    mismatches = 0;
    moved = 0;
    if (cycles >= TIMEOUT) begin
      $display("FAIL %s: no est_done after %0d cycles", label, cycles);
      mismatches++;
    end else if (events.size() != expected.size()) begin
      $display("FAIL %s: %0d reports, expected %0d", label, events.size(), expected.size());
      mismatches++;
    end
    for (int index = 0; index < events.size() && index < expected.size(); index++) begin
      if (dropped[index]) begin
        seen[DROPPED]++;
      end else if (events[index] != expected[index]) begin
        $display("FAIL %s: report %0d is %h, expected %h", label, index, events[index], expected[index]);
        mismatches++;
      end
      moved += int'(expected[index][24:14] != base_advance[index]);
    end
    errors += mismatches;
    last_cycles = cycles;
    last_reports = expected.size();
    $display("- %s: T %0d L %0d enable %0d limit 0x%02h, %0d reports (%0d TA moved by the correction), %0d cycles, %0d mismatches",
             label, threshold, leak_shift, enable, limit, expected.size(), moved, cycles, mismatches);
  endtask

  // Timing advances of a run's reports in units, for the correction figures
  function automatic int advance_error(int index, int tau);
    return int'(expected[index][24:14]) - (tau + 128) / 256;
  endfunction

  real profile [3];

  initial begin
    int      seed;
    int      base_cycles;
    int      extra;
    int      limits [6] = '{0, 8, 16, 31, 32, 63};
    branch_t branch;
    dump = $fopen("build/unit/estimator_final/runs.txt", "w");
    seed = $urandom(11);
    #20 rst_n = 1'b1;

    $display("estimator_final: empty banks, correction on");
    clear_bank();
    run("zeros", 48, 5, 1'b1, 32);

    $display("estimator_final: offsets from -330 to +330 Hz, unequal 6-tone hops");
    for (int scenario = 0; scenario < 6; scenario++) begin
      clear_bank();
      add_noise(3000);
      for (int k = 0; k < 12; k++) begin
        int tau;
        int own;
        tau = $urandom_range(106495, 0) - 4096;
        own = window_of(tau);
        profile[own] = 400000.0;
        profile[(own + 1) % 3] = 400000.0 * real'($urandom_range(90, 20)) / 100.0;
        profile[(own + 2) % 3] = 400000.0 * real'($urandom_range(90, 5)) / 100.0;
        add_preamble(k % 2, 4 * k + $urandom_range(3, 0), tau, profile, real'($urandom_range(660, 0)) - 330.0,
                     real'($urandom_range(150, 50)) / 100.0, real'($urandom_range(150, 50)) / 100.0);
      end
      run($sformatf("scenario %0d, off", scenario), $urandom_range(150, 20), 7, 1'b0, 32);
      run($sformatf("scenario %0d, on", scenario), $urandom_range(150, 20), 7, 1'b1, 32);
      run($sformatf("scenario %0d, random limit", scenario), $urandom_range(150, 20), 7, 1'b1, $urandom_range(63, 0));
    end

    $display("estimator_final: correction removes the offset error, delay 60 samples");
    clear_bank();
    profile = '{900000.0, 300000.0, 100000.0};
    add_preamble(0, 10, 30720, profile, 100.0, 1.0, 0.0);
    add_preamble(0, 22, 30720, profile, -100.0, 1.0, 0.0);
    add_preamble(0, 34, 30720, profile, 300.0, 1.0, 0.0);
    add_preamble(0, 46, 30720, profile, -300.0, 1.0, 0.0);
    add_preamble(1, 3, 30720, profile, 200.0, 3.0, 1.0);
    add_preamble(1, 15, 30720, profile, -200.0, 1.0, 3.0);
    add_preamble(1, 27, 30720, profile, 0.0, 1.0, 1.0);
    add_preamble(1, 39, 30720, profile, 400.0, 1.0, 0.0);
    run("offsets, off", 1, 7, 1'b0, 32);
    run("offsets, on", 1, 7, 1'b1, 32);
    for (int index = 0; index < expected.size(); index++) begin
      int error;
      error = advance_error(index, 30720);
      if (error < -1 || error > 1) begin
        $display("FAIL corrected TA of report %0d is %0d units off", index, error);
        errors++;
      end
    end
    if (expected.size() == 8) begin
      $display("- fields %0d %0d %0d %0d %0d %0d %0d %0d (+-100, +-300, +-200, 0, +400 Hz)",
               $signed(6'(expected[0])), $signed(6'(expected[1])), $signed(6'(expected[2])), $signed(6'(expected[3])),
               $signed(6'(expected[4])), $signed(6'(expected[5])), $signed(6'(expected[6])), $signed(6'(expected[7])));
    end else begin
      $display("FAIL %0d of 8 offset preambles detected", expected.size());
      errors++;
    end

    $display("estimator_final: every OFFSET_LIMIT step at +-250 Hz");
    clear_bank();
    profile = '{900000.0, 300000.0, 100000.0};
    add_preamble(0, 10, 30720, profile, 250.0, 1.0, 0.0);
    add_preamble(1, 10, 30720, profile, -250.0, 1.0, 0.0);
    foreach (limits[index]) begin
      run($sformatf("limit %0d", limits[index]), 1, 7, 1'b1, limits[index]);
    end

    $display("estimator_final: offsets at the fold and at half a turn");
    clear_bank();
    profile = '{900000.0, 300000.0, 100000.0};
    add_preamble(0, 0, 20000, profile, 16384.0 / UNITS_PER_HZ, 1.0, 1.0);
    add_preamble(0, 12, 20000, profile, -16384.0 / UNITS_PER_HZ, 1.0, 1.0);
    add_preamble(0, 24, 20000, profile, 16385.0 / UNITS_PER_HZ, 1.0, 1.0);
    add_preamble(0, 36, 20000, profile, -16385.0 / UNITS_PER_HZ, 1.0, 1.0);
    add_preamble(1, 0, 20000, profile, 32767.0 / UNITS_PER_HZ, 1.0, 1.0);
    add_preamble(1, 12, 20000, profile, -32768.0 / UNITS_PER_HZ, 1.0, 1.0);
    add_preamble(1, 24, 20000, profile, 8192.0 / UNITS_PER_HZ, 1.0, 1.0);
    add_preamble(1, 36, 20000, profile, -8192.0 / UNITS_PER_HZ, 1.0, 1.0);
    run("fold edges", 1, 7, 1'b1, 32);
    run("fold edges, limit 31", 1, 7, 1'b1, 31);

    $display("estimator_final: rotated sums near full scale");
    clear_bank();
    set_value(0, 0, 5, U1, 6000000, 0);
    set_value(0, 0, 5, D1, 6000000, 0);
    set_value(0, 0, 5, U6, 6000000, 0);
    set_value(1, 1, 20, U1, 3000000, 3000000);
    set_value(1, 1, 20, D1, -3000000, 3000000);
    set_value(1, 1, 20, U6, 8388000, 100);
    set_value(1, 1, 20, D6, -8388000, 100);
    for (int kind = 0; kind < 4; kind++) begin
      set_value(1, 0, 47, kind, -8388608, -8388608);
      set_value(0, 2, 0, kind, 8388607, -8388608);
      set_value(0, 1, 30, kind, -8388608, 8388607);
    end
    set_value(0, 1, 30, D1, 8388607, 8388607);
    run("full scale, on", 100, 0, 1'b1, 32);
    run("full scale, off", 100, 0, 1'b0, 32);

    $display("estimator_final: candidates below 0 and in window 2 set phi");
    clear_bank();
    add_preamble(0, 9, -1000, '{900000.0, 300000.0, 100000.0}, 150.0, 1.0, 0.5);
    add_preamble(0, 21, -3000, '{500000.0, 600000.0, 100000.0}, -150.0, 1.0, 0.5);
    add_preamble(0, 33, 99536, '{100000.0, 300000.0, 900000.0}, 250.0, 0.5, 1.0);
    add_preamble(1, 45, 99536, '{100000.0, 800000.0, 700000.0}, -250.0, 0.5, 1.0);
    add_preamble(1, 2, 70000, '{100000.0, 300000.0, 900000.0}, 320.0, 1.0, 0.0);
    add_preamble(1, 16, 60000, '{100000.0, 900000.0, 300000.0}, -320.0, 1.0, 0.0);
    run("outer candidates, off", 1, 7, 1'b0, 32);
    run("outer candidates, on", 1, 7, 1'b1, 32);

    $display("estimator_final: two more CORDIC passes per detected preamble");
    fixed_delay = 3;
    clear_bank();
    add_noise(3000);
    for (int preamble = 0; preamble < 48; preamble++) begin
      add_preamble(preamble % 2, preamble, 1000 * preamble, '{600000.0, 300000.0, 100000.0},
                   real'(preamble * 13 % 600) - 300.0, 1.0, 1.0);
    end
    run("48 preambles, off", 1, 7, 1'b0, 32);
    base_cycles = last_cycles;
    run("48 preambles, on", 1, 7, 1'b1, 32);
    extra = last_cycles - base_cycles;
    $display("- %0d extra cycles for %0d preambles, %0d each", extra, last_reports, extra / last_reports);
    if (last_reports == 0 || extra != 38 * last_reports) begin
      $display("FAIL expected 38 extra cycles per detected preamble");
      errors++;
    end
    fixed_delay = 0;

    $display("estimator_final: reset during an offset turn, then a clean run");
    occ_offset_enable = 1'b1;
    @(negedge clk);
    est_start = 1'b1;
    reading = 1'b1;
    @(negedge clk);
    est_start = 1'b0;
    while (!(dut.cordic_rotate && dut.field == 2'd3)) begin
      @(negedge clk);
    end
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    #1 rst_n = 1'b1;
    reading = 1'b0;
    repeat (8) @(negedge clk);
    pending = 1'b0;
    run("after reset", 1, 7, 1'b1, 16);

    $display("estimator_final: FIFO full half the time");
    full_percent = 50;
    run("dropped", 1, 7, 1'b1, 32);
    full_percent = 0;

    $display("estimator_final: branches covered");
    foreach (seen[index]) begin
      branch = branch_t'(index);
      $display("- %-18s %0d", branch.name(), seen[index]);
      if (seen[index] == 0) begin
        $display("FAIL branch %s not reached", branch.name());
        errors++;
      end
    end

    $fclose(dump);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
