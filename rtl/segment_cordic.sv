// Vectoring CORDIC from iteration 1 on, one iteration per pipeline stage.
module segment_cordic
  import psc_pkg::*;
(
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
  output logic [XY_WIDTH-XY_FRACTION:0] out_x_half,   // x in half range cells
  output logic [10:0]                out_z_row,    // z in whole rows
  output logic [CELL_INFO_WIDTH-1:0] out_info
);

  // Iteration 0 is done with the pre-rotation.
  logic                       valid [1:CORDIC_ITERATIONS];
  logic signed [XY_WIDTH-1:0] x [1:CORDIC_ITERATIONS];
  logic signed [XY_WIDTH-1:0] y [1:CORDIC_ITERATIONS];
  logic [ANGLE_WIDTH-1:0]     z [1:CORDIC_ITERATIONS];
  logic [CELL_INFO_WIDTH-1:0] info [1:CORDIC_ITERATIONS];

  assign valid[1] = in_valid;
  assign x[1] = in_x;
  assign y[1] = in_y;
  assign z[1] = in_z;
  assign info[1] = in_info;

  for (genvar i = 1; i < CORDIC_ITERATIONS; i++) begin : g_stage
    segment_cordic_stage #(
      .ITERATION(i)
    ) u_stage (
      .clk      (clk),
      .rst_n    (rst_n),
      .test_mode(test_mode),
      .advance  (advance),
      .in_valid (valid[i]),
      .in_x     (x[i]),
      .in_y     (y[i]),
      .in_z     (z[i]),
      .in_info  (info[i]),
      .out_valid(valid[i+1]),
      .out_x    (x[i+1]),
      .out_y    (y[i+1]),
      .out_z    (z[i+1]),
      .out_info (info[i+1])
    );
  end

  assign out_valid = valid[CORDIC_ITERATIONS];
  assign out_x_half = x[CORDIC_ITERATIONS][XY_WIDTH-1:XY_FRACTION-1];
  assign out_z_row = z[CORDIC_ITERATIONS][ANGLE_WIDTH-1:ANGLE_FRACTION];
  assign out_info = info[CORDIC_ITERATIONS];

endmodule
