// Sine and cosine of an azimuth row by a sequential 16-step rotation.
module sine_cosine
  import psc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,
  input  logic [10:0]                  azimuth,
  output logic                         busy,
  output logic signed [TRIG_WIDTH-1:0] cosine,
  output logic signed [TRIG_WIDTH-1:0] sine
);

  localparam int STEPS = 16;
  localparam int WIDTH = 18;       // x and y stay below 2^16
  localparam int LOW_WIDTH = 10;   // angle bits added in the first cycle of a step

  logic signed [WIDTH-1:0]       x;
  logic signed [WIDTH-1:0]       y;
  logic signed [ANGLE_WIDTH-1:0] z;
  logic [3:0]                    step;
  logic                          add_phase;
  logic [1:0]                    quadrant;
  logic                          forward;
  logic                          turned_forward;
  logic                          turned_backward;
  logic signed [WIDTH-1:0]       x_addend;
  logic signed [WIDTH-1:0]       y_addend;
  logic [ANGLE_WIDTH-1:0]        angle;
  logic [LOW_WIDTH:0]            z_low_sum;
  logic                          z_carry;
  logic [ANGLE_WIDTH-LOW_WIDTH-1:0] z_high_addend;

  assign forward = ~z[ANGLE_WIDTH-1];
  assign turned_backward = ~turned_forward;
  assign angle = ATAN[{1'b0, step}] ^ {ANGLE_WIDTH{forward}};
  assign z_low_sum = {1'b0, z[LOW_WIDTH-1:0]} + {1'b0, angle[LOW_WIDTH-1:0]} + (LOW_WIDTH + 1)'(forward);

  // CONTROL
  // A step takes two cycles, to keep the shifters and the wide adders apart. The first takes
  // the shifts and the low angle bits, the second the other additions.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
      add_phase <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 4'd0;
      add_phase <= 1'b0;
    end else if (busy) begin
      add_phase <= ~add_phase;
      if (add_phase) begin
        step <= step + 4'd1;
        if (step == 4'(STEPS - 1)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // ROTATION
  always_ff @(posedge clk) begin
    if (start) begin
      x <= WIDTH'(GAIN_ROTATION);
      y <= '0;
      z <= ANGLE_WIDTH'({azimuth[8:0], 10'd0});
      quadrant <= azimuth[10:9];
    end else if (busy && !add_phase) begin
      turned_forward <= forward;
      x_addend <= (y >>> step) ^ signed'({WIDTH{forward}});
      y_addend <= (x >>> step) ^ signed'({WIDTH{~forward}});
      z[LOW_WIDTH-1:0] <= z_low_sum[LOW_WIDTH-1:0];
      z_carry <= z_low_sum[LOW_WIDTH];
      z_high_addend <= angle[ANGLE_WIDTH-1:LOW_WIDTH];
    end else if (busy) begin
      x <= x + x_addend + WIDTH'(turned_forward);
      y <= y + y_addend + WIDTH'(turned_backward);
      z[ANGLE_WIDTH-1:LOW_WIDTH] <= z[ANGLE_WIDTH-1:LOW_WIDTH] + z_high_addend + (ANGLE_WIDTH - LOW_WIDTH)'(z_carry);
    end
  end

  // ROUNDING AND QUADRANT
  logic signed [TRIG_WIDTH-1:0] c;
  logic signed [TRIG_WIDTH-1:0] s;

  assign c = TRIG_WIDTH'((x + WIDTH'(8)) >>> 4);
  assign s = TRIG_WIDTH'((y + WIDTH'(8)) >>> 4);

  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine = c;
        sine = s;
      end
      2'd1: begin
        cosine = -s;
        sine = c;
      end
      2'd2: begin
        cosine = -c;
        sine = -s;
      end
      default: begin
        cosine = s;
        sine = -c;
      end
    endcase
  end

endmodule
