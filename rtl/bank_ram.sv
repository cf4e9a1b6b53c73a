// One window bank, a 512x64 single-port SRAM with its launch and capture registers.
module bank_ram
  import psc_pkg::*;
(
  input  logic                          clk,
  input  logic                          test_mode,
  input  logic                          read,
  input  logic                          write,
  input  logic [BANK_ADDRESS_WIDTH-1:0] address,
  input  logic [BANK_WORD_WIDTH-1:0]    write_data,
  input  logic                          capture,
  output logic [BANK_WORD_WIDTH-1:0]    read_data
);

  // FALLING-EDGE LAUNCH
  // The macro needs up to 1.38 ns of input hold at the slow corner. Launching its inputs on the
  // falling edge holds them for half a cycle, so no hold buffers are needed.
  logic                          memory_enable;
  logic                          memory_write;
  logic                          memory_read;
  logic [BANK_ADDRESS_WIDTH-1:0] memory_address;
  logic [BANK_WORD_WIDTH-1:0]    memory_data;
  logic [BANK_WORD_WIDTH-1:0]    macro_data;

  // These registers take no reset. A reset would reach them in half a cycle from the port, and
  // their inputs are already low from the first falling edge of a reset, because the request and
  // fill registers that drive them are reset.
  always_ff @(negedge clk) begin
    memory_enable <= read | write;
    memory_write <= write;
    memory_read <= read;
  end

  always_ff @(negedge clk) begin
    memory_address <= address;
    memory_data <= write_data;
  end

  // MACRO
  // Every write stores a whole word, so the bit mask is tied high. BIST is unused.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (memory_enable),
    .A_WEN      (memory_write),
    .A_REN      (memory_read),
    .A_ADDR     (memory_address),
    .A_DIN      (memory_data),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_data),
    .A_BM       ({BANK_WORD_WIDTH{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR({BANK_ADDRESS_WIDTH{1'b0}}),
    .A_BIST_DIN ({BANK_WORD_WIDTH{1'b0}}),
    .A_BIST_BM  ({BANK_WORD_WIDTH{1'b0}})
  );

  // CAPTURE REGISTER
  // The output holds its last read until the next read, through writes with A_REN low too, so the
  // capture may come some cycles after the read while the pipeline stalls and fill words go in.
  logic clk_capture;

  clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (capture),
    .test_mode(test_mode),
    .clk_gated(clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    read_data <= macro_data;
  end

endmodule
