// Result buffer of one partition, read by the scan-converter merge and the writeback merge.
module state_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        state_valid,
  output logic        state_ready,
  input  logic [15:0] state_data,
  input  logic        state_detect,

  output logic        converter_valid,
  output logic [8:0]  converter_field,
  input  logic        converter_pop,

  output logic        word_valid,
  output logic [63:0] word_data,
  input  logic        word_pop
);

  localparam int DEPTH = 8;

  // ENTRIES AND POINTERS
  logic [DEPTH-1:0][16:0] entries;
  logic [3:0]             write_pointer;
  logic [3:0]             converter_pointer;
  logic [3:0]             word_pointer;
  logic [3:0]             write_next;
  logic [3:0]             converter_next;
  logic [3:0]             word_next;
  logic [3:0]             converter_level;
  logic [3:0]             word_level;
  logic                   push;

  assign push = state_valid & state_ready;
  assign converter_valid = write_pointer != converter_pointer;
  assign converter_field = {entries[converter_pointer[2:0]][16], entries[converter_pointer[2:0]][7:0]};
  assign word_valid = (write_pointer - word_pointer) >= 4'd4;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      word_data[16 * lane +: 16] = entries[{word_pointer[2], 2'(lane)}][15:0];
    end
  end

  // LEVEL
  // Ready is registered from the level after this cycle's transfers, so it promises one entry.
  assign write_next = write_pointer + 4'(push);
  assign converter_next = converter_pointer + 4'(converter_pop);
  assign word_next = word_pointer + {word_pop, 2'd0};
  assign converter_level = write_next - converter_next;
  assign word_level = write_next - word_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      converter_pointer <= 4'd0;
      word_pointer <= 4'd0;
      state_ready <= 1'b0;
    end else begin
      write_pointer <= write_next;
      converter_pointer <= converter_next;
      word_pointer <= word_next;
      state_ready <= (converter_level < 4'(DEPTH)) & (word_level < 4'(DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer[2:0]] <= {state_detect, state_data};
    end
  end

endmodule
