// Ring of window slots shared by the four partitions, and the order of fill rows into it.
module window_ring
  import psc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rebase,
  input  logic [11:0] rebase_row,
  input  logic [11:0] rebase_unwritten,
  input  logic        prefetch,
  input  logic [11:0] guard_row,
  input  logic [11:0] limit_row,

  input  logic        memory_allowed,
  input  logic        zero_allowed,
  output logic        issue_memory,
  output logic        issue_zero,

  output logic [11:0] next_row,
  output logic [4:0]  row_count,
  output logic [4:0]  fill_slot,
  output logic [5:0]  fill_count
);

  // RING STATE
  // Rows not written since the restart are the oldest of a rebase, so one count tells how many
  // of the next rows go out as zero rows.
  logic               active;
  logic [11:0]        unwritten;
  logic signed [11:0] guard_distance;
  logic signed [11:0] limit_distance;
  logic               slot_free;
  logic               wanted;
  logic               issue;

  // Slot free and row wanted
  assign guard_distance = next_row - guard_row;
  assign limit_distance = limit_row - next_row;
  assign slot_free = guard_distance < 12'sd28;
  assign wanted = active & prefetch & ~rebase & slot_free & (limit_distance >= 12'sd0);

  assign issue_zero = wanted & (unwritten != 12'd0) & zero_allowed;
  assign issue_memory = wanted & (unwritten == 12'd0) & memory_allowed;
  assign issue = issue_zero | issue_memory;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      next_row <= 12'd0;
      row_count <= 5'd0;
      unwritten <= 12'd0;
      fill_slot <= 5'd0;
      fill_count <= 6'd0;
    end else if (rebase) begin
      active <= 1'b1;
      next_row <= rebase_row;
      row_count <= 5'd0;
      unwritten <= rebase_unwritten;
    end else if (issue) begin
      next_row <= next_row + 12'd1;
      if (row_count != 5'(WINDOW_SLOTS)) begin
        row_count <= row_count + 5'd1;
      end
      if (issue_zero) begin
        unwritten <= unwritten - 12'd1;
      end
      fill_slot <= (fill_slot == 5'(WINDOW_SLOTS - 1)) ? 5'd0 : fill_slot + 5'd1;
      fill_count <= fill_count + 6'd1;
    end
  end

endmodule
