--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -13,6 +13,8 @@
   input  logic [2:0] ring_log2_rep,
   input  logic [7:0] ring_threshold,
   input  logic [2:0] ring_leak_shift,
+  input  logic       ring_offset_enable,
+  input  logic [5:0] ring_offset_limit,
   input  logic       ring_cfg_written,
   output logic       ring_ev_strobe_busy,
   output logic       ring_ev_strobe_unconfigured,
@@ -27,6 +29,8 @@
   output logic [2:0] cfg_log2_rep,
   output logic [7:0] cfg_threshold,
   output logic [2:0] cfg_leak_shift,
+  output logic       cfg_offset_enable,
+  output logic [5:0] cfg_offset_limit,
   input  logic       ev_strobe_busy,
   input  logic       ev_strobe_unconfigured,
   input  logic       ev_report_dropped,
@@ -35,7 +39,7 @@
   input  logic       occ_estimating
 );
 
-  localparam int CONFIG_BITS = 23;
+  localparam int CONFIG_BITS = 30;
   localparam int EVENTS = 4;
   localparam int PENDING_BITS = 3;
 
@@ -94,7 +98,8 @@
   // Hold the copy from request to acknowledge
   always_ff @(posedge ring_clk) begin
     if (start_transfer) begin
-      held_config <= {ring_cell_id, ring_log2_rep, ring_threshold, ring_leak_shift};
+      held_config <= {ring_cell_id, ring_log2_rep, ring_threshold, ring_leak_shift,
+                      ring_offset_enable, ring_offset_limit};
     end
   end
 
@@ -137,7 +142,8 @@
 
   always_ff @(posedge clk) begin
     if (capture) begin
-      {cfg_cell_id, cfg_log2_rep, cfg_threshold, cfg_leak_shift} <= held_config;
+      {cfg_cell_id, cfg_log2_rep, cfg_threshold, cfg_leak_shift,
+       cfg_offset_enable, cfg_offset_limit} <= held_config;
     end
   end
 
--- a/rtl/cordic.sv
+++ b/rtl/cordic.sv
@@ -1,13 +1,16 @@
-// Iterative vectoring CORDIC
+// Iterative vectoring and rotation CORDIC
 
 module cordic (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        start,
+  input  logic        rotate,
   input  logic [27:0] x_in,
   input  logic [27:0] y_in,
+  input  logic [15:0] angle_in,
   output logic        done,
   output logic [27:0] magnitude,
+  output logic [27:0] y_out,
   output logic [15:0] angle
 );
 
@@ -16,6 +19,7 @@
   logic        [15:0] z;
   logic               loaded;
   logic               rotating;
+  logic               rotation;
   logic        [3:0]  step;
 
   // Sequence: load, pre-rotation, 16 micro-rotations
@@ -73,7 +77,7 @@
     step_angle <= table_angle;
   end
 
-  // Rotate toward the positive x axis
+  // Vector toward the positive x axis, or rotate until z reaches zero
   logic               clockwise;
   logic signed [27:0] x_shifted;
   logic signed [27:0] y_shifted;
@@ -81,7 +85,7 @@
   logic signed [27:0] y_rotated;
   logic        [15:0] z_rotated;
 
-  assign clockwise = !y[27];
+  assign clockwise = rotation ? z[15] : !y[27];
   assign x_shifted = x >>> step;
   assign y_shifted = y >>> step;
   assign x_rotated = clockwise ? x + y_shifted : x - y_shifted;
@@ -91,18 +95,23 @@
   // Turn a left half-plane vector by half a turn
   logic negative;
 
-  assign negative = x[27];
+  assign negative = x[27] && !rotation;
 
-  // Keep the angle loop to the register, one adder and the load multiplexer,
-  // because the offset-correcting revision adds an input to that multiplexer.
+  // Keep the angle loop to the register, one adder and the load multiplexer.
+  // In rotation mode z[15] also drives the direction select, and that
+  // select's fanout then lies inside the loop.
   always_ff @(posedge clk) begin
     if (start) begin
       x <= x_in;
       y <= y_in;
+      z <= angle_in;
+      rotation <= rotate;
     end else if (loaded) begin
       x <= negative ? -x : x;
       y <= negative ? -y : y;
-      z <= {negative, 15'd0};
+      if (!rotation) begin
+        z <= {negative, 15'd0};
+      end
     end else if (rotating) begin
       x <= x_rotated;
       y <= y_rotated;
@@ -111,6 +120,7 @@
   end
 
   assign magnitude = x;
+  assign y_out = y;
   assign angle = z;
 
 endmodule
--- a/rtl/estimator.sv
+++ b/rtl/estimator.sv
@@ -11,6 +11,8 @@
   output logic             est_done,
   input  logic [7:0]       occ_threshold,
   input  logic [2:0]       occ_leak_shift,
+  input  logic             occ_offset_enable,
+  input  logic [5:0]       occ_offset_limit,
 
   output logic [1:0]       est_rd,
   output logic [1:0][8:0]  est_rd_address,
@@ -39,6 +41,7 @@
     SCALE,
     DECIDE,
     CHOOSE,
+    CHECK,
     PRODUCT,
     TIMING,
     NORMALISE,
@@ -47,17 +50,20 @@
     FINISH
   } state_t;
 
-  // Record visits for the four magnitudes, the 1-tone angles or the 6-tone angle
+  // Record visits for the four magnitudes, the 1-tone angles or the 6-tone
+  // angle, and the offset turns of U6 and D6 ahead of the 6-tone angle
   typedef enum logic [1:0] {
     METRIC,
     ANGLE,
-    COMBINED
+    COMBINED,
+    TURN
   } mode_t;
 
   state_t      state;
   mode_t       mode;
   logic        carrier;
   logic        second_pass;
+  logic        checking;
   logic [5:0]  preamble;
   logic [1:0]  window;
   logic [1:0]  field;
@@ -83,6 +89,12 @@
   logic signed [30:0] product;
   logic [10:0] timing_advance;
   logic [4:0]  exponent;
+  logic [5:0]  offset_field;
+  logic        field_flip;
+  logic [15:0] turn_angle;
+  logic        turn_negate;
+  logic signed [25:0] up_turned_i;
+  logic signed [25:0] up_turned_q;
 
   // Clock gate
   logic gated_clk;
@@ -145,16 +157,47 @@
 
   // Select the CORDIC operand
   logic               cordic_start;
+  logic               cordic_rotate;
   logic signed [27:0] cordic_x;
   logic signed [27:0] cordic_y;
   logic               cordic_done;
   logic [27:0]        magnitude;
+  logic [27:0]        rotated_y;
   logic [15:0]        angle;
 
   assign cordic_start = state == LOAD;
+  assign cordic_rotate = mode == TURN;
+
+  // Sum to turn, negated ahead of the load when its angle is folded
+  logic signed [23:0] turn_sum_i;
+  logic signed [23:0] turn_sum_q;
+  logic signed [24:0] turn_load_i;
+  logic signed [24:0] turn_load_q;
+
+  assign turn_sum_i = field[0] ? down_six_i : up_six_i;
+  assign turn_sum_q = field[0] ? down_six_q : up_six_q;
+  assign turn_load_i = turn_negate ? -25'(turn_sum_i) : 25'(turn_sum_i);
+  assign turn_load_q = turn_negate ? -25'(turn_sum_q) : 25'(turn_sum_q);
+
+  // Combine the turned U6 with conj(D6), which the CORDIC still holds
+  logic signed [25:0] down_turned_i;
+  logic signed [25:0] down_turned_q;
+  logic signed [26:0] turned_i;
+  logic signed [26:0] turned_q;
+
+  assign down_turned_i = magnitude[25:0];
+  assign down_turned_q = rotated_y[25:0];
+  assign turned_i = up_turned_i + down_turned_i;
+  assign turned_q = up_turned_q - down_turned_q;
 
   always_comb begin
-    if (mode == COMBINED) begin
+    if (mode == TURN) begin
+      cordic_x = 28'(turn_load_i);
+      cordic_y = 28'(turn_load_q);
+    end else if (mode == COMBINED && (occ_offset_enable || checking)) begin
+      cordic_x = 28'(turned_i);
+      cordic_y = 28'(turned_q);
+    end else if (mode == COMBINED) begin
       cordic_x = 28'(combined_i);
       cordic_y = 28'(combined_q);
     end else begin
@@ -183,17 +226,24 @@
     .clk       (gated_clk),
     .rst_n     (rst_n),
     .start     (cordic_start),
+    .rotate    (cordic_rotate),
     .x_in      (cordic_x),
     .y_in      (cordic_y),
+    .angle_in  (turn_angle),
     .done      (cordic_done),
     .magnitude (magnitude),
+    .y_out     (rotated_y),
     .angle     (angle)
   );
 
-  // Magnitudes of 25-bit operands stay below 2^26
+  // Magnitudes of operands up to 27 bits stay below 2^26, and turned sums
+  // fit in 26 bits
   /* verilator lint_off SYNCASYNCNET */
   // The reset only disables the check here, no register samples it.
-  assert property (@(posedge gated_clk) disable iff (!rst_n) cordic_done |-> !magnitude[27]);
+  assert property (@(posedge gated_clk) disable iff (!rst_n) cordic_done && mode != TURN |-> !magnitude[27]);
+  assert property (@(posedge gated_clk) disable iff (!rst_n)
+                   cordic_done && mode == TURN |-> magnitude[27:25] inside {3'b000, 3'b111}
+                                                   && rotated_y[27:25] inside {3'b000, 3'b111});
   /* verilator lint_on SYNCASYNCNET */
 
   // Band of the preamble, its first and last preamble
@@ -254,10 +304,24 @@
 
   // Leakage rule
   logic [33:0] shifted_best;
+  logic [1:0]  band_below;
+  logic [1:0]  band_above;
+  logic        clean_own;
+  logic        clean_below;
+  logic        clean_above;
   logic        clean;
 
   assign shifted_best = {7'd0, best} << occ_leak_shift;
-  assign clean = best_window == band_window[band] || shifted_best >= {7'd0, band_max[band]};
+  assign clean_own = best_window == band_window[band] || shifted_best >= {7'd0, band_max[band]};
+
+  // Echoes across a band edge come from the strongest preamble of the band beside it
+  assign band_below = band - 2'd1;
+  assign band_above = band + 2'd1;
+  assign clean_below = band == 2'd0 || best_window == band_window[band_below]
+                       || shifted_best >= {7'd0, band_max[band_below]};
+  assign clean_above = band == 2'd3 || best_window == band_window[band_above]
+                       || shifted_best >= {7'd0, band_max[band_above]};
+  assign clean = clean_own && clean_below && clean_above;
 
   // Coarse delay c from the 1-tone angles
   logic [15:0] difference;
@@ -320,8 +384,88 @@
 
   assign delay_sum = signed'(coarse) + 18'sd128 - 18'(signed'(product[30:16]));
 
-  // Report word
-  assign rpt_word = {preamble, carrier, timing_advance, exponent, best[25:23], 6'd0};
+  // Offset phi = a_u + ((c_v - 32768 w*) >>> 1) modulo 65536
+  logic [15:0] offset;
+
+  assign offset = angle_up + coarse[16:1] - {best_window, 14'd0};
+
+  // Round the field to the nearest 1024
+  /* verilator lint_off UNUSEDSIGNAL */
+  // Bits 9:0 are below the field's unit.
+  logic [15:0] offset_rounded;
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  assign offset_rounded = offset + 16'd512;
+
+  // Limit the applied offset to 1024 L either way, where L of 32 and above
+  // cannot limit a 16-bit angle. The delay check turns by the unlimited offset.
+  logic signed [15:0] offset_signed;
+  logic signed [15:0] offset_bound;
+  logic signed [15:0] offset_applied;
+  logic        [15:0] offset_negated;
+  logic               fold;
+
+  assign offset_signed = offset;
+  assign offset_bound = {1'b0, occ_offset_limit[4:0], 10'd0};
+
+  always_comb begin
+    if (!checking && !occ_offset_limit[5] && offset_signed > offset_bound) begin
+      offset_applied = offset_bound;
+    end else if (!checking && !occ_offset_limit[5] && offset_signed < -offset_bound) begin
+      offset_applied = -offset_bound;
+    end else begin
+      offset_applied = offset_signed;
+    end
+  end
+
+  // Turn by -phi_a, folding a left half-plane angle into the right half
+  assign offset_negated = -offset_applied;
+  assign fold = offset_negated[15] ^ offset_negated[14];
+
+  // Offset stage, ahead of the CORDIC. Its inputs hold from CHOOSE, or from
+  // the delay check's switch, to the next preamble's angles, so it loads
+  // every cycle.
+  always_ff @(posedge gated_clk) begin
+    offset_field <= offset_rounded[15:10];
+    turn_angle <= {offset_negated[15] ^ fold, offset_negated[14:0]};
+    turn_negate <= fold;
+  end
+
+  // Delay check: the metric winner fails when the phase error e of its U6
+  // and D6, turned by its unlimited offset, is 5/16 turn or more either way,
+  // 20480 to 45056 modulo 65536. The other candidate is c - 65536 where the
+  // lower one exists and c + 65536 where the upper one does, or c itself
+  // when the winner is one of those; its window is 0, 2 or that of c.
+  logic       check_fails;
+  logic       other_exists;
+  logic [1:0] other_high;
+  logic [1:0] other_window;
+  logic       switch_candidate;
+
+  assign check_fails = phase_error >= 16'h5000 && phase_error <= 16'hB000;
+  assign other_exists = lower_exists || upper_exists;
+  assign other_high = coarse[16] ? 2'b00 : (lower_exists ? 2'b11 : 2'b01);
+
+  always_comb begin
+    case (other_high)
+      2'b11:   other_window = 2'd0;
+      2'b01:   other_window = 2'd2;
+      default: other_window = {1'b0, coarse[15]};
+    endcase
+  end
+
+  assign switch_candidate = check_fails && other_exists;
+
+  // The checked candidate replaces the metric winner in the delay only
+  // where the correction turns the sums by a nonzero limit
+  logic use_checked;
+
+  assign use_checked = occ_offset_enable && occ_offset_limit != 6'd0;
+
+  // Report word. Where the delay stays the metric winner's, a switch moves
+  // the offset field by half a turn.
+  assign rpt_word = {preamble, carrier, timing_advance, exponent, best[25:23],
+                     offset_field ^ {field_flip, 5'd0}};
 
   // Sequencer
   always_ff @(posedge gated_clk or negedge rst_n) begin
@@ -330,6 +474,7 @@
       mode <= METRIC;
       carrier <= 1'b0;
       second_pass <= 1'b0;
+      checking <= 1'b0;
       preamble <= '0;
       window <= '0;
       field <= '0;
@@ -378,6 +523,9 @@
               field <= 2'd2;
               state <= READ;
             end else begin
+              if (mode == COMBINED && (occ_offset_enable || checking)) begin
+                mode <= TURN;
+              end
               state <= LOAD;
             end
           end
@@ -408,9 +556,16 @@
                   state <= CHOOSE;
                 end
               end
+              TURN: begin
+                field <= 2'd3;
+                if (field == 2'd3) begin
+                  mode <= COMBINED;
+                end
+                state <= LOAD;
+              end
               default: begin
                 count <= '0;
-                state <= PRODUCT;
+                state <= checking ? CHECK : PRODUCT;
               end
             endcase
           end
@@ -466,6 +621,18 @@
           end else begin
             window <= {1'b0, coarse[15]};
           end
+          checking <= 1'b1;
+          mode <= COMBINED;
+          state <= RECORD;
+        end
+
+        // The 6-tone pass again, on the checked candidate with the limited
+        // offset where it is used, else on the metric winner
+        CHECK: begin
+          if (use_checked && switch_candidate) begin
+            window <= other_window;
+          end
+          checking <= 1'b0;
           mode <= COMBINED;
           state <= RECORD;
         end
@@ -545,6 +712,12 @@
                 coarse <= {2'b00, difference[15] ^ best_window[0], difference[14:0]};
               end
             end
+            TURN: begin
+              if (field == 2'd2) begin
+                up_turned_i <= magnitude[25:0];
+                up_turned_q <= rotated_y[25:0];
+              end
+            end
             default: begin
               phase_error <= error_sum;
             end
@@ -598,6 +771,13 @@
         end
       end
 
+      CHECK: begin
+        if (use_checked && switch_candidate) begin
+          coarse[17:16] <= other_high;
+        end
+        field_flip <= switch_candidate && !use_checked;
+      end
+
       PRODUCT: begin
         product <= product_shifted + product_addend;
       end
--- a/rtl/nprach.sv
+++ b/rtl/nprach.sv
@@ -64,12 +64,16 @@
   logic [2:0]  cfg_log2_rep;
   logic [7:0]  cfg_threshold;
   logic [2:0]  cfg_leak_shift;
+  logic        cfg_offset_enable;
+  logic [5:0]  cfg_offset_limit;
 
   logic        occ_start;
   logic [8:0]  occ_cell_id;
   logic [2:0]  occ_log2_rep;
   logic [7:0]  occ_threshold;
   logic [2:0]  occ_leak_shift;
+  logic        occ_offset_enable;
+  logic [5:0]  occ_offset_limit;
   logic        occ_correlating;
   logic        occ_estimating;
 
@@ -107,11 +111,15 @@
     .cfg_log2_rep           (cfg_log2_rep),
     .cfg_threshold          (cfg_threshold),
     .cfg_leak_shift         (cfg_leak_shift),
+    .cfg_offset_enable      (cfg_offset_enable),
+    .cfg_offset_limit       (cfg_offset_limit),
     .occ_start              (occ_start),
     .occ_cell_id            (occ_cell_id),
     .occ_log2_rep           (occ_log2_rep),
     .occ_threshold          (occ_threshold),
     .occ_leak_shift         (occ_leak_shift),
+    .occ_offset_enable      (occ_offset_enable),
+    .occ_offset_limit       (occ_offset_limit),
     .occ_correlating        (occ_correlating),
     .occ_estimating         (occ_estimating),
     .bank_done              (bank_done),
@@ -326,6 +334,8 @@
     .est_done          (est_done),
     .occ_threshold     (occ_threshold),
     .occ_leak_shift    (occ_leak_shift),
+    .occ_offset_enable (occ_offset_enable),
+    .occ_offset_limit  (occ_offset_limit),
     .est_rd            (est_rd),
     .est_rd_address    (est_rd_address),
     .est_rd_data_valid (est_rd_data_valid),
@@ -374,6 +384,8 @@
   logic [2:0]  ring_log2_rep;
   logic [7:0]  ring_threshold;
   logic [2:0]  ring_leak_shift;
+  logic        ring_offset_enable;
+  logic [5:0]  ring_offset_limit;
   logic        ring_cfg_written;
   logic        ring_ev_strobe_busy;
   logic        ring_ev_strobe_unconfigured;
@@ -394,6 +406,8 @@
     .log2_rep                (ring_log2_rep),
     .threshold               (ring_threshold),
     .leak_shift              (ring_leak_shift),
+    .offset_enable           (ring_offset_enable),
+    .offset_limit            (ring_offset_limit),
     .cfg_written             (ring_cfg_written),
     .ev_strobe_busy          (ring_ev_strobe_busy),
     .ev_strobe_unconfigured  (ring_ev_strobe_unconfigured),
@@ -413,6 +427,8 @@
     .ring_log2_rep               (ring_log2_rep),
     .ring_threshold              (ring_threshold),
     .ring_leak_shift             (ring_leak_shift),
+    .ring_offset_enable          (ring_offset_enable),
+    .ring_offset_limit           (ring_offset_limit),
     .ring_cfg_written            (ring_cfg_written),
     .ring_ev_strobe_busy         (ring_ev_strobe_busy),
     .ring_ev_strobe_unconfigured (ring_ev_strobe_unconfigured),
@@ -426,6 +442,8 @@
     .cfg_log2_rep                (cfg_log2_rep),
     .cfg_threshold               (cfg_threshold),
     .cfg_leak_shift              (cfg_leak_shift),
+    .cfg_offset_enable           (cfg_offset_enable),
+    .cfg_offset_limit            (cfg_offset_limit),
     .ev_strobe_busy              (ev_strobe_busy),
     .ev_strobe_unconfigured      (ev_strobe_unconfigured),
     .ev_report_dropped           (ev_report_dropped),
--- a/rtl/ring_regs.sv
+++ b/rtl/ring_regs.sv
@@ -16,6 +16,8 @@
   output logic [2:0]  log2_rep,
   output logic [7:0]  threshold,
   output logic [2:0]  leak_shift,
+  output logic        offset_enable,
+  output logic [5:0]  offset_limit,
   output logic        cfg_written,
 
   input  logic        ev_strobe_busy,
@@ -37,16 +39,21 @@
   localparam logic [7:0] ADDRESS_DROPPED_REPORTS = 8'h06;
   localparam logic [7:0] ADDRESS_IGNORED_STROBES = 8'h07;
   localparam logic [7:0] ADDRESS_OCCASIONS = 8'h08;
+  localparam logic [7:0] ADDRESS_OFFSET_ENABLE = 8'h09;
+  localparam logic [7:0] ADDRESS_OFFSET_LIMIT = 8'h0A;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4E50_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h4E50_0002;
   localparam logic [7:0] THRESHOLD_RESET = 8'h40;
   localparam logic [2:0] LEAKAGE_RESET = 3'd5;
+  localparam logic [5:0] OFFSET_LIMIT_RESET = 6'h20;
 
   // Decode writes
   logic write_cell_id;
   logic write_repetition;
   logic write_threshold;
   logic write_leakage;
+  logic write_offset_enable;
+  logic write_offset_limit;
   logic clear_dropped;
   logic clear_ignored;
   logic clear_occasions;
@@ -55,6 +62,8 @@
   assign write_repetition = reg_write && reg_address == ADDRESS_REPETITION;
   assign write_threshold = reg_write && reg_address == ADDRESS_THRESHOLD;
   assign write_leakage = reg_write && reg_address == ADDRESS_LEAKAGE;
+  assign write_offset_enable = reg_write && reg_address == ADDRESS_OFFSET_ENABLE;
+  assign write_offset_limit = reg_write && reg_address == ADDRESS_OFFSET_LIMIT;
   assign clear_dropped = reg_write && reg_address == ADDRESS_DROPPED_REPORTS;
   assign clear_ignored = reg_write && reg_address == ADDRESS_IGNORED_STROBES;
   assign clear_occasions = reg_write && reg_address == ADDRESS_OCCASIONS;
@@ -66,6 +75,8 @@
       log2_rep <= '0;
       threshold <= THRESHOLD_RESET;
       leak_shift <= LEAKAGE_RESET;
+      offset_enable <= 1'b0;
+      offset_limit <= OFFSET_LIMIT_RESET;
       cfg_written <= 1'b0;
     end else begin
       if (write_cell_id) begin
@@ -80,7 +91,14 @@
       if (write_leakage) begin
         leak_shift <= reg_write_data[2:0];
       end
-      cfg_written <= write_cell_id || write_repetition || write_threshold || write_leakage;
+      if (write_offset_enable) begin
+        offset_enable <= reg_write_data[0];
+      end
+      if (write_offset_limit) begin
+        offset_limit <= reg_write_data[5:0];
+      end
+      cfg_written <= write_cell_id || write_repetition || write_threshold || write_leakage
+                     || write_offset_enable || write_offset_limit;
     end
   end
 
@@ -135,6 +153,8 @@
       ADDRESS_DROPPED_REPORTS: reg_read_data = {16'd0, dropped_reports};
       ADDRESS_IGNORED_STROBES: reg_read_data = {strobes_unconfigured, strobes_busy};
       ADDRESS_OCCASIONS:       reg_read_data = {16'd0, occasions};
+      ADDRESS_OFFSET_ENABLE:   reg_read_data = {31'd0, offset_enable};
+      ADDRESS_OFFSET_LIMIT:    reg_read_data = {26'd0, offset_limit};
       default:                 reg_read_data = '0;
     endcase
   end
--- a/rtl/sample_input.sv
+++ b/rtl/sample_input.sv
@@ -24,12 +24,16 @@
   input  logic [2:0]                            cfg_log2_rep,
   input  logic [7:0]                            cfg_threshold,
   input  logic [2:0]                            cfg_leak_shift,
+  input  logic                                  cfg_offset_enable,
+  input  logic [5:0]                            cfg_offset_limit,
 
   output logic                                  occ_start,
   output logic [8:0]                            occ_cell_id,
   output logic [2:0]                            occ_log2_rep,
   output logic [7:0]                            occ_threshold,
   output logic [2:0]                            occ_leak_shift,
+  output logic                                  occ_offset_enable,
+  output logic [5:0]                            occ_offset_limit,
   output logic                                  occ_correlating,
   output logic                                  occ_estimating,
 
@@ -194,12 +198,16 @@
       occ_log2_rep <= '0;
       occ_threshold <= '0;
       occ_leak_shift <= '0;
+      occ_offset_enable <= 1'b0;
+      occ_offset_limit <= '0;
       last_quarter <= '0;
     end else if (strobe_accept) begin
       occ_cell_id <= cfg_cell_id;
       occ_log2_rep <= cfg_log2_rep;
       occ_threshold <= cfg_threshold;
       occ_leak_shift <= cfg_leak_shift;
+      occ_offset_enable <= cfg_offset_enable;
+      occ_offset_limit <= cfg_offset_limit;
       last_quarter <= (QUARTER_BITS'(4 * GROUP_QUARTERS) << cfg_log2_rep) + QUARTER_BITS'(1)
                       + ((cfg_log2_rep == 3'd7) ? QUARTER_BITS'(GAP_QUARTERS) : QUARTER_BITS'(0));
     end
