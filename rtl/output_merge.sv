// Merges the four partitions' results into the writeback and scan-converter streams.
module output_merge (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       state_valid,
  output logic [3:0]       state_ready,
  input  logic [3:0][15:0] state_data,
  input  logic [3:0]       state_detect,
  input  logic [3:0]       state_missed,
  input  logic [3:0]       state_last,

  output logic             ring_release,
  input  logic [10:0]      converter_azimuth,
  output logic             converter_done,
  input  logic [11:0]      writeback_memory_row,
  output logic             writeback_done,

  output logic             conv_valid,
  input  logic             conv_ready,
  output logic [35:0]      conv_data,
  output logic [10:0]      conv_row,
  output logic             conv_last,

  output logic             wb_valid,
  input  logic             wb_ready,
  output logic [63:0]      wb_data,
  output logic [11:0]      wb_row,
  output logic             wb_first,
  output logic             wb_last,

  output logic [31:0]      miss_count
);

  // PARTITION BUFFERS
  logic [3:0]       taken;
  logic [3:0]       converter_valid;
  logic [3:0][8:0]  converter_fields;
  logic             converter_pop;
  logic [3:0]       word_valid;
  logic [3:0][63:0] word_data;
  logic [3:0]       word_pop;

  assign taken = state_valid & state_ready;

  for (genvar index = 0; index < 4; index++) begin : g_buffer
    state_buffer u_buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .state_valid    (state_valid[index]),
      .state_ready    (state_ready[index]),
      .state_data     (state_data[index]),
      .state_detect   (state_detect[index]),
      .converter_valid(converter_valid[index]),
      .converter_field(converter_fields[index]),
      .converter_pop  (converter_pop),
      .word_valid     (word_valid[index]),
      .word_data      (word_data[index]),
      .word_pop       (word_pop[index])
    );
  end

  // RING RELEASE
  logic [3:0][1:0] lasts_pending;
  logic [3:0]      last_waiting;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      last_waiting[index] = lasts_pending[index] != 2'd0;
    end
  end

  assign ring_release = &last_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lasts_pending <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        lasts_pending[index] <= lasts_pending[index] + 2'(taken[index] & state_last[index]) - 2'(ring_release);
      end
    end
  end

  // MISS COUNT
  // At most four misses come in a cycle, so the high bits only step on a carry from the low
  // ones, which keeps the long carry out of the adder.
  logic [2:0] misses;
  logic [5:0] miss_low_sum;
  logic       miss_high_full;

  assign miss_low_sum = {1'b0, miss_count[4:0]} + 6'(misses);
  assign miss_high_full = &miss_count[31:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      misses <= 3'd0;
      miss_count <= 32'd0;
    end else begin
      misses <= 3'(taken[0] & state_missed[0]) + 3'(taken[1] & state_missed[1])
              + 3'(taken[2] & state_missed[2]) + 3'(taken[3] & state_missed[3]);
      if (miss_low_sum[5] && miss_high_full) begin
        miss_count <= '1;
      end else begin
        miss_count[4:0] <= miss_low_sum[4:0];
        if (miss_low_sum[5]) begin
          miss_count[31:5] <= miss_count[31:5] + 27'd1;
        end
      end
    end
  end

  // SCAN-CONVERTER MERGE
  logic        converter_in_ready;
  logic [7:0]  converter_index;
  logic        converter_final;

  assign converter_pop = (&converter_valid) & converter_in_ready;
  assign converter_final = converter_index == 8'd255;
  assign converter_done = converter_pop & converter_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      converter_index <= 8'd0;
    end else if (converter_pop) begin
      converter_index <= converter_index + 8'd1;
    end
  end

  skid_buffer #(.WIDTH(48)) u_converter_output (
    .clk      (clk),
    .rst_n    (rst_n),
    .open     (1'b1),
    .in_valid (&converter_valid),
    .in_ready (converter_in_ready),
    .in_data  ({converter_azimuth, converter_final, converter_fields}),
    .out_valid(conv_valid),
    .out_ready(conv_ready),
    .out_data ({conv_row, conv_last, conv_data})
  );

  // WRITEBACK MERGE
  logic       writeback_in_ready;
  logic [7:0] writeback_beat;
  logic [1:0] writeback_partition;
  logic       writeback_take;

  assign writeback_partition = writeback_beat[1:0];
  assign writeback_take = word_valid[writeback_partition] & writeback_in_ready;
  assign writeback_done = writeback_take & (writeback_beat == 8'd255);
  assign word_pop = 4'(writeback_take) << writeback_partition;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_beat <= 8'd0;
    end else if (writeback_take) begin
      writeback_beat <= writeback_beat + 8'd1;
    end
  end

  skid_buffer #(.WIDTH(78)) u_writeback_output (
    .clk      (clk),
    .rst_n    (rst_n),
    .open     (1'b1),
    .in_valid (word_valid[writeback_partition]),
    .in_ready (writeback_in_ready),
    .in_data  ({writeback_memory_row, writeback_beat == 8'd0, writeback_beat == 8'd255, word_data[writeback_partition]}),
    .out_valid(wb_valid),
    .out_ready(wb_ready),
    .out_data ({wb_row, wb_first, wb_last, wb_data})
  );

endmodule
