// Reset synchronizer, asserted asynchronously and released on the clock.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n
);

  logic capture;
  logic released;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      capture <= 1'b0;
      released <= 1'b0;
    end else begin
      capture <= 1'b1;
      released <= capture;
    end
  end

  // Test mode hands the reset straight to the pin so that scan controls it.
  assign rst_n = test_mode ? rst_in_n : released;

endmodule
