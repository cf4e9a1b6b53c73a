// One vectoring iteration of the CORDIC, turning y towards zero.
module segment_cordic_stage
  import psc_pkg::*;
#(
  parameter int ITERATION = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       advance,
  input  logic                       in_valid,
  input  logic signed [XY_WIDTH-1:0] in_x,
  input  logic signed [XY_WIDTH-1:0] in_y,
  input  logic [ANGLE_WIDTH-1:0]     in_z,
  input  logic [CELL_INFO_WIDTH-1:0] in_info,
  output logic                       out_valid,
  output logic signed [XY_WIDTH-1:0] out_x,
  output logic signed [XY_WIDTH-1:0] out_y,
  output logic [ANGLE_WIDTH-1:0]     out_z,
  output logic [CELL_INFO_WIDTH-1:0] out_info
);

  logic signed [XY_WIDTH-1:0] x_shifted;
  logic signed [XY_WIDTH-1:0] y_shifted;
  logic                       y_negative;

  assign x_shifted = in_x >>> ITERATION;
  assign y_shifted = in_y >>> ITERATION;
  assign y_negative = in_y[XY_WIDTH-1];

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
    if (y_negative) begin
      out_x <= in_x - y_shifted;
      out_y <= in_y + x_shifted;
      out_z <= in_z - ATAN[ITERATION];
    end else begin
      out_x <= in_x + y_shifted;
      out_y <= in_y - x_shifted;
      out_z <= in_z + ATAN[ITERATION];
    end
    out_info <= in_info;
  end

endmodule
