// Two-entry elastic buffer whose ready comes from a register.
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             advance;

  // The spare entry holds the word that arrives in the cycle after ready falls.
  assign in_ready = open & ~spare_valid;
  assign accept = in_valid & in_ready;
  assign advance = ~out_valid | out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= spare_valid | accept;
      spare_valid <= 1'b0;
    end else if (accept) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (accept && !advance) begin
      spare_data <= in_data;
    end
  end

endmodule
