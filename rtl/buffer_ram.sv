// Detector buffer, a two-port 512x32 SRAM written on clk_det and read on clk_core.
module buffer_ram (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // FALLING-EDGE LAUNCH
  // Both ports launch their inputs on the falling edge, because the macro needs more than a
  // nanosecond of input hold at the slow corner and half a cycle covers it without buffers.
  logic        port_a_enable;
  logic [8:0]  port_a_address;
  logic [31:0] port_a_data;
  logic        port_b_enable;
  logic [8:0]  port_b_address;
  logic [31:0] port_b_data;

  always_ff @(negedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      port_a_enable <= 1'b0;
    end else begin
      port_a_enable <= write_enable;
    end
  end

  always_ff @(negedge write_clk) begin
    port_a_address <= write_address;
    port_a_data <= write_data;
  end

  always_ff @(negedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      port_b_enable <= 1'b0;
    end else begin
      port_b_enable <= read_enable;
    end
  end

  always_ff @(negedge read_clk) begin
    port_b_address <= read_address;
  end

  // MACRO
  // Port A only writes whole words and port B only reads, so masks and unused enables are tied.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (write_clk),
    .A_MEN      (port_a_enable),
    .A_WEN      (port_a_enable),
    .A_REN      (1'b0),
    .A_ADDR     (port_a_address),
    .A_DIN      (port_a_data),
    .A_DLY      (1'b1),
    .A_DOUT     (),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0),
    .B_CLK      (read_clk),
    .B_MEN      (port_b_enable),
    .B_WEN      (1'b0),
    .B_REN      (port_b_enable),
    .B_ADDR     (port_b_address),
    .B_DIN      (32'd0),
    .B_DLY      (1'b1),
    .B_DOUT     (port_b_data),
    .B_BM       (32'd0),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );

  // READ CAPTURE
  always_ff @(posedge read_clk) begin
    read_data <= port_b_data;
  end

endmodule
