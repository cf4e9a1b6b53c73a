// Two-flop synchronizer for level flags and Gray-coded pointers.
module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] source,
  output logic [WIDTH-1:0] synchronized
);

  // The first stage may go metastable and feeds nothing but the second.
  logic [WIDTH-1:0] capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
      synchronized <= '0;
    end else begin
      capture <= source;
      synchronized <= capture;
    end
  end

endmodule
