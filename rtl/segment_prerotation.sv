// Quadrant pre-rotation merged with the first CORDIC iteration, and the angle preset for the window test.
module segment_prerotation
  import psc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       advance,
  input  logic [1:0]                 segment,
  input  logic                       in_valid,
  input  logic signed [XY_WIDTH-1:0] in_x,
  input  logic signed [XY_WIDTH-1:0] in_y,
  input  logic [7:0]                 in_cell,
  input  logic [7:0]                 in_amplitude,
  input  logic                       in_tag,
  input  logic signed [15:0]         row_heading,
  input  logic [10:0]                row_centre,
  input  logic [9:0]                 row_min_range,
  output logic                       out_valid,
  output logic signed [XY_WIDTH-1:0] out_x,
  output logic signed [XY_WIDTH-1:0] out_y,
  output logic [ANGLE_WIDTH-1:0]     out_z,
  output logic [CELL_INFO_WIDTH-1:0] out_info
);

  // PRE-ROTATION SIGNS
  // With x' = -x and y' = -y for x < 0, iteration 0 gives x'' = x' +- y' and y'' = y' -+ x'. A
  // negation is the complement plus one, so x' and y' need no adder of their own. y' is found
  // negative from y alone, including the wrap of -2^23, but that takes a zero test of y. Both
  // signs of each sum are therefore formed and the test only picks one, to keep it out of the
  // carry chains.
  logic negative;
  logic rotated_y_negative;
  logic y_term_negative;
  logic x_term_negative;

  assign negative = in_x[XY_WIDTH-1];
  assign rotated_y_negative = negative ? in_y != '0 && (~in_y[XY_WIDTH-1] || in_y[XY_WIDTH-2:0] == '0)
                                       : in_y[XY_WIDTH-1];
  assign y_term_negative = rotated_y_negative ^ negative;
  assign x_term_negative = ~y_term_negative;

  // FIRST ITERATION
  logic signed [XY_WIDTH-1:0] x_complement;
  logic signed [XY_WIDTH-1:0] y_complement;
  logic signed [XY_WIDTH-1:0] x_plus;
  logic signed [XY_WIDTH-1:0] x_minus;
  logic signed [XY_WIDTH-1:0] y_plus;
  logic signed [XY_WIDTH-1:0] y_minus;
  logic signed [XY_WIDTH-1:0] x_next;
  logic signed [XY_WIDTH-1:0] y_next;

  assign x_complement = negative ? ~in_x : in_x;
  assign y_complement = negative ? ~in_y : in_y;
  assign x_plus = x_complement + in_y + XY_WIDTH'(negative);
  assign x_minus = x_complement - in_y + XY_WIDTH'(negative);
  assign y_plus = y_complement + in_x + XY_WIDTH'(negative);
  assign y_minus = y_complement - in_x + XY_WIDTH'(negative);
  assign x_next = y_term_negative ? x_minus : x_plus;
  assign y_next = x_term_negative ? y_minus : y_plus;

  // ANGLE PRESET
  // The accumulator starts at h * 4 + 512 - c_row * 1024, so after the last iteration its bits
  // [20:10] hold d = m - c_row directly, with the rounding of m already applied. The quadrant
  // term and the first arctangent fold into the same constant.
  logic [ANGLE_WIDTH-1:0] heading_angle;
  logic [ANGLE_WIDTH-1:0] angle_constant;
  logic [ANGLE_WIDTH-1:0] z_next;

  assign heading_angle = {{(ANGLE_WIDTH - 18){row_heading[15]}}, row_heading, 2'b00};
  assign angle_constant = ANGLE_WIDTH'(512) + {negative, {(ANGLE_WIDTH - 1){1'b0}}}
                        + (rotated_y_negative ? -ATAN[0] : ATAN[0]);
  assign z_next = heading_angle + angle_constant - {row_centre, 10'b0};

  // CELL FLAGS
  logic inside_minimum;
  logic last;

  assign inside_minimum = {segment, in_cell} < row_min_range;
  assign last = &in_cell;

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
    out_x <= x_next;
    out_y <= y_next;
    out_z <= z_next;
    out_info <= {in_tag, last, inside_minimum, in_amplitude};
  end

endmodule
