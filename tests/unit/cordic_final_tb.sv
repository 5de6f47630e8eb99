// CORDIC testbench, final revision

module cordic_final_tb;

  localparam longint LIMIT = 3 * (64'sd1 <<< 24);
  localparam longint SUM_LIMIT = 64'sd1 <<< 23;
  localparam int RANDOM_VECTORS = 5000;
  localparam int RANDOM_TURNS = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        rotate = 1'b0;
  logic [27:0] x_in = '0;
  logic [27:0] y_in = '0;
  logic [15:0] angle_in = '0;
  logic        done;
  logic [27:0] magnitude;
  logic [27:0] y_out;
  logic [15:0] angle;
  int          errors = 0;
  int          vectors = 0;
  int          turns = 0;
  int          folded = 0;
  int          vector_dump;
  int          turn_dump;

  cordic dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .rotate    (rotate),
    .x_in      (x_in),
    .y_in      (y_in),
    .angle_in  (angle_in),
    .done      (done),
    .magnitude (magnitude),
    .y_out     (y_out),
    .angle     (angle)
  );

  always #4 clk = ~clk;

  // Reference from the specification's formulas
  int angles [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};

  function automatic void vector_reference(input longint x_start, input longint y_start,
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

  // Loaded angle and pre-rotation for a turn by -applied
  function automatic void prepare(input int applied, output bit [15:0] loaded, output bit fold);
    bit [15:0] q;
    q = 16'(-applied);
    fold = q[15] != q[14];
    loaded = fold ? q ^ 16'h8000 : q;
  endfunction

  function automatic void turn_reference(input longint x_start, input longint y_start, input int applied,
                                         output longint x_end, output longint y_end);
    longint x = x_start;
    longint y = y_start;
    longint x_step;
    longint y_step;
    bit [15:0] z;
    bit        fold;
    prepare(applied, z, fold);
    if (fold) begin
      x = -x;
      y = -y;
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

  // Start one pass and wait for done
  task automatic pass(input longint x, input longint y, input bit rotation, input bit [15:0] loaded,
                      output int latency);
    @(negedge clk);
    x_in = x[27:0];
    y_in = y[27:0];
    rotate = rotation;
    angle_in = loaded;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    rotate = !rotation;
    x_in = 28'hbad0bad;
    y_in = 28'h0bad0ba;
    angle_in = 16'hbad0;
    latency = 1;
    while (!done && latency < 40) begin
      @(negedge clk);
      latency++;
    end
  endtask

  task automatic run_vector(input longint x, input longint y);
    longint x_expected;
    longint z_expected;
    int     latency;
    vector_reference(x, y, x_expected, z_expected);
    pass(x, y, 1'b0, 16'($urandom), latency);
    vectors++;
    $fdisplay(vector_dump, "%0d %0d %0d %0d", x, y, $signed(magnitude), angle);
    if (latency != 18) begin
      $display("FAIL vector (%0d, %0d): done after %0d cycles, expected 18", x, y, latency);
      errors++;
    end else if ($signed(magnitude) != x_expected || angle != z_expected[15:0]) begin
      $display("FAIL vector (%0d, %0d): magnitude %0d angle %0d, expected %0d %0d",
               x, y, $signed(magnitude), angle, x_expected, z_expected);
      errors++;
    end
  endtask

  task automatic run_turn(input longint x, input longint y, input int applied);
    longint    x_expected;
    longint    y_expected;
    bit [15:0] loaded;
    bit        fold;
    int        latency;
    turn_reference(x, y, applied, x_expected, y_expected);
    // Fold the operand as the estimator does ahead of the load
    prepare(applied, loaded, fold);
    folded += int'(fold);
    pass(fold ? -x : x, fold ? -y : y, 1'b1, loaded, latency);
    turns++;
    $fdisplay(turn_dump, "%0d %0d %0d %0d %0d", x, y, applied, $signed(magnitude), $signed(y_out));
    if (latency != 18) begin
      $display("FAIL turn (%0d, %0d) by %0d: done after %0d cycles, expected 18", x, y, -applied, latency);
      errors++;
    end else if ($signed(magnitude) != x_expected || $signed(y_out) != y_expected) begin
      $display("FAIL turn (%0d, %0d) by %0d: (%0d, %0d), expected (%0d, %0d)",
               x, y, -applied, $signed(magnitude), $signed(y_out), x_expected, y_expected);
      errors++;
    end
  endtask

  function automatic longint random_component(input int bits, input longint limit);
    longint value;
    value = longint'({$urandom, $urandom}) & ((64'sd1 <<< bits) - 1);
    if (value >= limit) begin
      value = limit - 1;
    end
    return $urandom_range(1, 0) ? -value : value;
  endfunction

  initial begin
    longint edges [7] = '{0, 1, -1, 1000, -1000, SUM_LIMIT - 1, -SUM_LIMIT};
    int     applied_edges [16] = '{0, 1, -1, 8191, -8192, 16383, -16383, 16384, -16384, 16385, -16385,
                                   31744, -31744, 32767, -32767, -32768};
    int     seed;

    vector_dump = $fopen("build/unit/cordic_final/vectors.txt", "w");
    turn_dump = $fopen("build/unit/cordic_final/turns.txt", "w");
    seed = $urandom(3);
    #20 rst_n = 1'b1;

    $display("cordic_final: turns of the edge sums by every edge angle");
    foreach (edges[i]) begin
      foreach (edges[j]) begin
        foreach (applied_edges[k]) begin
          run_turn(edges[i], edges[j], applied_edges[k]);
        end
      end
    end
    $display("- %0d turns, %0d folded, %0d errors", turns, folded, errors);

    $display("cordic_final: accumulators at their rails, the largest turned sums");
    for (int applied = -32768; applied < 32768; applied += 4096) begin
      run_turn(-SUM_LIMIT, -SUM_LIMIT, applied);
      run_turn(SUM_LIMIT - 1, -SUM_LIMIT, applied + 2048);
    end
    run_turn(6000000, 0, 0);
    $display("- %0d turns, %0d folded, %0d errors", turns, folded, errors);

    $display("cordic_final: %0d random turns of 24-bit sums", RANDOM_TURNS);
    for (int k = 0; k < RANDOM_TURNS; k++) begin
      run_turn(random_component($urandom_range(24, 0), SUM_LIMIT), random_component($urandom_range(24, 0), SUM_LIMIT),
               int'($urandom_range(65535, 0)) - 32768);
    end
    $display("- %0d turns, %0d folded, %0d errors", turns, folded, errors);

    $display("cordic_final: vectoring unchanged, %0d random vectors", RANDOM_VECTORS);
    foreach (edges[i]) begin
      foreach (edges[j]) begin
        run_vector(edges[i], edges[j]);
      end
    end
    run_vector(-(LIMIT - 1), 0);
    run_vector(-(LIMIT - 1), -1);
    for (int k = 0; k < RANDOM_VECTORS; k++) begin
      run_vector(random_component($urandom_range(26, 0), LIMIT), random_component($urandom_range(26, 0), LIMIT));
    end
    $display("- %0d vectors, %0d errors", vectors, errors);

    $display("cordic_final: modes alternate back to back, a left half-plane vector after a turn");
    for (int k = 0; k < 200; k++) begin
      run_turn(-5000000 + k, 3000000, -20000 + 200 * k);
      run_vector(-4000000 - k, 2000000);
    end
    $display("- %0d turns, %0d vectors, %0d errors", turns, vectors, errors);

    $fclose(vector_dump);
    $fclose(turn_dump);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
