// Mapped range and row of a cell, the window test and the window slot of its centre row.
module segment_mapping
  import psc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          advance,
  input  logic [1:0]                    segment,
  input  logic                          in_valid,
  input  logic [XY_WIDTH-XY_FRACTION:0] in_x_half,
  input  logic [10:0]                   in_z_row,
  input  logic [CELL_INFO_WIDTH-1:0]    in_info,
  output logic                          info_tag,
  input  logic [WINDOW_SLOT_WIDTH-1:0]  row_centre_slot,
  output logic                          out_valid,
  output logic                          out_tag,
  output logic                          out_last,
  output logic [7:0]                    out_amplitude,
  output logic                          out_correlated,
  output logic                          out_missed,
  output logic [WINDOW_INDEX_WIDTH-1:0] out_word,
  output logic [1:0]                    out_lane,
  output logic [WINDOW_SLOT_WIDTH-1:0]  out_slot
);

  logic       inside_minimum;
  logic       last;
  logic [7:0] amplitude;

  assign {info_tag, last, inside_minimum, amplitude} = in_info;

  // RANGE
  // rho = (x + 2048) >>> 12 is the rounded x, and the offset from the window's first range
  // 256p - 8 gives the word and lane. Both are signed so that a wrapped x fails the test.
  logic signed [11:0] rho;
  logic signed [12:0] offset;
  logic               range_correlated;

  assign rho = in_x_half[XY_WIDTH-XY_FRACTION:1] + 12'(in_x_half[0]);
  assign offset = {rho[11], rho} + 13'sd8 - $signed({3'b000, segment, 8'h00});
  assign range_correlated = rho <= 12'sd1023 && offset >= 13'sd0 && offset <= 13'sd271;

  // ROW
  // The accumulator was preset with 512 - c_row * 1024, so its row bits are d = m - c_row.
  logic signed [10:0] row_offset;
  logic               row_correlated;

  assign row_offset = in_z_row;
  assign row_correlated = row_offset >= -11'sd11 && row_offset <= 11'sd11;

  // CENTRE SLOT
  logic signed [6:0]              slot_sum;
  logic [WINDOW_SLOT_WIDTH-1:0]   slot;

  assign slot_sum = $signed({2'b00, row_centre_slot}) + {{2{row_offset[4]}}, row_offset[4:0]};

  always_comb begin
    if (slot_sum < 7'sd0) begin
      slot = WINDOW_SLOT_WIDTH'(slot_sum + 7'sd28);
    end else if (slot_sum >= 7'sd28) begin
      slot = WINDOW_SLOT_WIDTH'(slot_sum - 7'sd28);
    end else begin
      slot = WINDOW_SLOT_WIDTH'(slot_sum);
    end
  end

  // STAGE REGISTER
  logic clk_stage;

  clock_gate u_gate (
    .clk      (clk),
    .enable   (advance & in_valid),
    .test_mode(test_mode),
    .clk_gated(clk_stage)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_stage) begin
    out_tag <= info_tag;
    out_last <= last;
    out_amplitude <= amplitude;
    out_correlated <= ~inside_minimum & range_correlated & row_correlated;
    out_missed <= ~inside_minimum & ~(range_correlated & row_correlated);
    out_word <= offset[WINDOW_INDEX_WIDTH+1:2];
    out_lane <= offset[1:0];
    out_slot <= slot;
  end

endmodule
