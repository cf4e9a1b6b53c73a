// Read side of the detector buffer, handing complete rows to the partitions on clk_core.
module detector_reader (
  input  logic             clk_core,
  input  logic             rst_n,

  input  logic             request,
  input  logic             running,
  input  logic [9:0]       write_pointer_gray,
  input  logic [1:0][10:0] row_tags,
  output logic             acknowledge,
  output logic [9:0]       read_pointer_gray,

  output logic             row_ready,
  input  logic             admit,
  output logic [10:0]      azimuth,
  input  logic             start,
  output logic             reading,

  output logic             read_enable,
  output logic [8:0]       read_address,
  input  logic [3:0]       word_done,
  output logic [3:0]       word_valid,
  output logic             word_first
);

  // CROSSINGS FROM THE DETECTOR SIDE
  logic       request_sync;
  logic       running_sync;
  logic [9:0] write_pointer_sync;
  logic [9:0] write_pointer_decoded;
  logic [9:0] write_pointer;

  synchronizer #(.WIDTH(2)) u_flag_sync (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .source      ({request, running}),
    .synchronized({request_sync, running_sync})
  );

  synchronizer #(.WIDTH(10)) u_write_pointer_sync (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .source      (write_pointer_gray),
    .synchronized(write_pointer_sync)
  );

  // Gray to binary
  always_comb begin
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      write_pointer_decoded[bit_index] = ^(write_pointer_sync >> bit_index);
    end
  end

  // The pointer takes one register more than the flags, so the compare is already blocked
  // when a pointer that the flush loads arrives.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 10'd0;
    end else begin
      write_pointer <= write_pointer_decoded;
    end
  end

  // FLUSH ACKNOWLEDGE
  // The acknowledge rises a cycle after admission has been blocked, so the read pointer that
  // the detector side loads is final.
  logic blocked;
  logic blocked_before;

  assign blocked = ~running_sync | acknowledge;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      blocked_before <= 1'b1;
      acknowledge <= 1'b0;
    end else begin
      blocked_before <= blocked;
      acknowledge <= request_sync & blocked_before;
    end
  end

  // ADMISSION
  // Admission counts the row's first word as read, so that a flush rounds the pointer past the
  // whole row.
  logic [9:0] read_pointer;
  logic [9:0] buffered_words;
  logic       claimed;
  logic       row_bit;
  logic [7:0] word_index;
  logic [1:0] partition;
  logic [3:0] credit_free;
  logic       issue;

  assign buffered_words = write_pointer - read_pointer;
  assign row_ready = ~blocked & ~claimed & (buffered_words >= 10'd256);

  // WORD ISSUE
  // Segment-interleaved order, one word a cycle
  assign partition = word_index[1:0];
  assign issue = reading & credit_free[partition];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 10'd0;
      read_pointer_gray <= 10'd0;
      claimed <= 1'b0;
      reading <= 1'b0;
      word_index <= 8'd0;
    end else begin
      if (admit || (issue && word_index != 8'd0)) begin
        read_pointer <= read_pointer + 10'd1;
        read_pointer_gray <= (read_pointer + 10'd1) ^ ((read_pointer + 10'd1) >> 1);
      end
      if (admit) begin
        claimed <= 1'b1;
      end
      if (start) begin
        reading <= 1'b1;
        word_index <= 8'd0;
      end else if (issue) begin
        word_index <= word_index + 8'd1;
        if (word_index == 8'd255) begin
          reading <= 1'b0;
          claimed <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (admit) begin
      azimuth <= row_tags[read_pointer[8]];
      row_bit <= read_pointer[8];
    end
  end

  // CREDITS
  // Two words a partition, counting those in the SRAM pipeline
  logic [3:0][1:0] credits;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      credits <= {4{2'd2}};
    end else begin
      for (int index = 0; index < 4; index++) begin
        credits[index] <= credits[index] - 2'((issue && partition == 2'(index))) + 2'(word_done[index]);
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      credit_free[index] = credits[index] != 2'd0;
    end
  end

  // SRAM PIPELINE
  // Address, macro and capture take three cycles.
  logic [2:0][3:0] tag_valid;
  logic [2:0]      tag_first;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      tag_valid <= '0;
    end else begin
      read_enable <= issue;
      tag_valid <= {tag_valid[1:0], 4'(issue) << partition};
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      read_address <= {row_bit, partition, word_index[7:2]};
    end
    tag_first <= {tag_first[1:0], word_index[7:2] == 6'd0};
  end

  assign word_valid = tag_valid[2];
  assign word_first = tag_first[2];

endmodule
