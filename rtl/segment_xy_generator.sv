// Steps x = r cos + tx and y = r sin + ty from cell to cell along a row.
module segment_xy_generator
  import psc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic                                advance,
  input  logic [1:0]                          segment,
  input  logic                                issue,
  input  logic                                issue_first,
  input  logic [7:0]                          issue_amplitude,
  input  logic                                issue_tag,
  input  logic signed [TRIG_WIDTH-1:0]        current_cos,
  input  logic signed [TRIG_WIDTH-1:0]        current_sin,
  input  logic signed [TRIG_WIDTH-1:0]        next_cos,
  input  logic signed [TRIG_WIDTH-1:0]        next_sin,
  input  logic signed [TRANSLATION_WIDTH-1:0] next_tx,
  input  logic signed [TRANSLATION_WIDTH-1:0] next_ty,
  output logic                                out_valid,
  output logic signed [XY_WIDTH-1:0]          out_x,
  output logic signed [XY_WIDTH-1:0]          out_y,
  output logic [7:0]                          out_cell,
  output logic [7:0]                          out_amplitude,
  output logic                                out_tag
);

  // STEPS
  logic signed [XY_WIDTH-1:0] cos_step;
  logic signed [XY_WIDTH-1:0] sin_step;

  assign cos_step = {{(XY_WIDTH - TRIG_WIDTH){current_cos[TRIG_WIDTH-1]}}, current_cos};
  assign sin_step = {{(XY_WIDTH - TRIG_WIDTH){current_sin[TRIG_WIDTH-1]}}, current_sin};

  // SEGMENT START
  // The first range is 256p, so the start adds 256 or 512 times the new row's cosine and sine for
  // each bit of p.
  logic signed [XY_WIDTH-1:0] cos_start;
  logic signed [XY_WIDTH-1:0] sin_start;
  logic signed [XY_WIDTH-1:0] tx_start;
  logic signed [XY_WIDTH-1:0] ty_start;
  logic signed [XY_WIDTH-1:0] x_first;
  logic signed [XY_WIDTH-1:0] y_first;

  assign cos_start = {{(XY_WIDTH - TRIG_WIDTH){next_cos[TRIG_WIDTH-1]}}, next_cos};
  assign sin_start = {{(XY_WIDTH - TRIG_WIDTH){next_sin[TRIG_WIDTH-1]}}, next_sin};
  assign tx_start = {{(XY_WIDTH - TRANSLATION_WIDTH){next_tx[TRANSLATION_WIDTH-1]}}, next_tx};
  assign ty_start = {{(XY_WIDTH - TRANSLATION_WIDTH){next_ty[TRANSLATION_WIDTH-1]}}, next_ty};
  assign x_first = tx_start + (segment[0] ? cos_start <<< 8 : '0) + (segment[1] ? cos_start <<< 9 : '0);
  assign y_first = ty_start + (segment[0] ? sin_start <<< 8 : '0) + (segment[1] ? sin_start <<< 9 : '0);

  // STAGE REGISTER
  // Only issued cells clock the stage, so x and y hold the previous cell's values across bubbles.
  logic clk_stage;

  clock_gate u_gate (
    .clk      (clk),
    .enable   (issue),
    .test_mode(test_mode),
    .clk_gated(clk_stage)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= issue;
    end
  end

  always_ff @(posedge clk_stage) begin
    if (issue_first) begin
      out_x <= x_first;
      out_y <= y_first;
      out_cell <= '0;
    end else begin
      out_x <= out_x + cos_step;
      out_y <= out_y + sin_step;
      out_cell <= out_cell + 1'b1;
    end
    out_amplitude <= issue_amplitude;
    out_tag <= issue_tag;
  end

endmodule
