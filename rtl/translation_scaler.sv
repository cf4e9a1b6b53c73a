// Scales the translation by the inverse vectoring gain with a sequential multiplier.
module translation_scaler
  import psc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic                                start,
  input  logic signed [15:0]                  translation_x,
  input  logic signed [15:0]                  translation_y,
  output logic                                busy,
  output logic signed [TRANSLATION_WIDTH-1:0] scaled_x,
  output logic signed [TRANSLATION_WIDTH-1:0] scaled_y
);

  localparam int STEPS = 16;
  localparam int HIGH_WIDTH = 18;   // sums stay within twice the gain
  localparam logic signed [HIGH_WIDTH-1:0] GAIN = HIGH_WIDTH'(GAIN_TRANSLATION);

  // CONTROL
  logic [3:0] step;
  logic       last_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
      last_step <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 4'd0;
      last_step <= 1'b0;
    end else if (busy) begin
      step <= step + 4'd1;
      last_step <= step == 4'(STEPS - 2);
      if (last_step) begin
        busy <= 1'b0;
      end
    end
  end

  // PRODUCTS
  // The high half starts at 2048, which is the rounding term after the 16 shifts. The last step
  // takes the sign bit of the translation, so it subtracts.
  logic                         clk_products;
  logic signed [HIGH_WIDTH-1:0] high_x;
  logic signed [HIGH_WIDTH-1:0] high_y;
  logic [15:0]                  low_x;
  logic [15:0]                  low_y;
  logic signed [HIGH_WIDTH-1:0] addend_x;
  logic signed [HIGH_WIDTH-1:0] addend_y;
  logic signed [HIGH_WIDTH-1:0] sum_x;
  logic signed [HIGH_WIDTH-1:0] sum_y;

  clock_gate u_products_gate (
    .clk      (clk),
    .enable   (start | busy),
    .test_mode(test_mode),
    .clk_gated(clk_products)
  );

  assign addend_x = !low_x[0] ? '0 : (last_step ? -GAIN : GAIN);
  assign addend_y = !low_y[0] ? '0 : (last_step ? -GAIN : GAIN);
  assign sum_x = high_x + addend_x;
  assign sum_y = high_y + addend_y;

  always_ff @(posedge clk_products) begin
    if (start) begin
      high_x <= HIGH_WIDTH'(2048);
      high_y <= HIGH_WIDTH'(2048);
      low_x <= translation_x;
      low_y <= translation_y;
    end else begin
      high_x <= {sum_x[HIGH_WIDTH-1], sum_x[HIGH_WIDTH-1:1]};
      high_y <= {sum_y[HIGH_WIDTH-1], sum_y[HIGH_WIDTH-1:1]};
      low_x <= {sum_x[0], low_x[15:1]};
      low_y <= {sum_y[0], low_y[15:1]};
    end
  end

  // Product bits 31 to 12
  assign scaled_x = {high_x[15:0], low_x[15:12]};
  assign scaled_y = {high_y[15:0], low_y[15:12]};

endmodule
