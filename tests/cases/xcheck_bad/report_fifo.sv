// Report FIFO and link output
// Deliberately broken copy, used only to show that the four-state check fails. The reset of stored is removed, so filled and rpt_valid are unknown after reset.

module report_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_early_n,

  input  logic        rpt_push,
  input  logic [31:0] rpt_word,
  output logic        rpt_full,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [31:0] rpt_data
);

  // The port register holds the sixteenth report
  localparam int ENTRIES = 15;

  logic [31:0] entries [ENTRIES];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  stored;

  // Full with fifteen stored, as the port register is then always loaded
  assign rpt_full = stored == 4'(ENTRIES);

  // Store a report, which the estimator offers only while not full
  always_ff @(posedge clk) begin
    if (rpt_push) begin
      entries[write_pointer] <= rpt_word;
    end
  end

  // Next pointers
  logic       filled;
  logic [3:0] write_pointer_next;
  logic [3:0] read_pointer_next;

  assign filled = stored != 4'd0;
  assign write_pointer_next = write_pointer == 4'(ENTRIES - 1) ? 4'd0 : write_pointer + 4'd1;
  assign read_pointer_next = read_pointer == 4'(ENTRIES - 1) ? 4'd0 : read_pointer + 4'd1;

  // Next state with the port register held and with it reloaded
  logic [3:0] stored_held;
  logic [3:0] stored_moved;

  assign stored_held = stored + {3'd0, rpt_push};
  assign stored_moved = stored_held - {3'd0, filled};

  // Keep rpt_ready to one gate ahead of the register enables, because its
  // pin leaves only 3.88 ns of the cycle.
  logic advance;

  assign advance = rpt_ready || !rpt_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      rpt_data <= '0;
    end else begin
      if (rpt_push) begin
        write_pointer <= write_pointer_next;
      end
      if (advance) begin
        stored <= stored_moved;
      end else begin
        stored <= stored_held;
      end
      if (advance && filled) begin
        read_pointer <= read_pointer_next;
        rpt_data <= entries[read_pointer];
      end
    end
  end

  // Link valid, cleared by the early reset
  always_ff @(posedge clk or negedge rst_early_n) begin
    if (!rst_early_n) begin
      rpt_valid <= 1'b0;
    end else if (advance) begin
      rpt_valid <= filled;
    end
  end

  // No push while full
  /* verilator lint_off SYNCASYNCNET */
  // The reset only disables the check here, no register samples it.
  assert property (@(posedge clk) disable iff (!rst_n) rpt_push |-> !rpt_full);
  /* verilator lint_on SYNCASYNCNET */

endmodule
