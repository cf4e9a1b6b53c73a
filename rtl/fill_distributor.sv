// Fill requests to the memory controller, and the fill words and zero rows sent to the partitions.
module fill_distributor (
  input  logic             clk,
  input  logic             rst_n,

  output logic             fill_req_valid,
  input  logic             fill_req_ready,
  output logic [11:0]      fill_req_row,
  input  logic             fill_valid,
  output logic             fill_ready,
  input  logic [63:0]      fill_data,
  input  logic [11:0]      fill_row,
  input  logic             fill_last,
  input  logic             fill_idle,

  input  logic             issue_memory,
  input  logic             issue_zero,
  input  logic [11:0]      issue_row,
  output logic             memory_allowed,
  output logic             zero_allowed,
  output logic [1:0]       rows_pending,

  output logic [3:0]       partition_fill_valid,
  input  logic [3:0]       partition_fill_ready,
  output logic [3:0][63:0] partition_fill_data,
  output logic [3:0]       partition_fill_last
);

  localparam int DEPTH = 3;
  localparam int ZERO_WORDS = 68;

  // DRAIN AFTER RESET
  logic idle_sampled;
  logic drained;
  logic input_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_sampled <= 1'b0;
      drained <= 1'b0;
      input_open <= 1'b0;
    end else begin
      idle_sampled <= fill_idle;
      drained <= drained | idle_sampled;
      input_open <= 1'b1;
    end
  end

  // INPUT BUFFER
  logic        head_valid;
  logic        head_pop;
  logic [63:0] head_data;
  logic [11:0] head_row;
  logic        head_last;

  skid_buffer #(.WIDTH(77)) u_input (
    .clk      (clk),
    .rst_n    (rst_n),
    .open     (input_open),
    .in_valid (fill_valid),
    .in_ready (fill_ready),
    .in_data  ({fill_row, fill_last, fill_data}),
    .out_valid(head_valid),
    .out_ready(head_pop),
    .out_data ({head_row, head_last, head_data})
  );

  // REQUESTS
  logic             request_valid;
  logic [1:0]       outstanding;
  logic [1:0][11:0] outstanding_rows;
  logic             response_done;

  assign fill_req_valid = request_valid;
  assign memory_allowed = drained & ~request_valid & (outstanding != 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      outstanding <= 2'd0;
    end else begin
      if (issue_memory) begin
        request_valid <= 1'b1;
      end else if (fill_req_ready) begin
        request_valid <= 1'b0;
      end
      outstanding <= outstanding + 2'(issue_memory) - 2'(response_done);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_memory) begin
      fill_req_row <= issue_row;
    end
    if (response_done) begin
      outstanding_rows[0] <= outstanding_rows[1];
    end
    if (issue_memory) begin
      outstanding_rows[(response_done || outstanding == 2'd0) ? 0 : 1] <= issue_row;
    end
  end

  // MATCHING
  logic [3:0][1:0] levels;
  logic            room;
  logic            head_match;
  logic            dispatch;
  logic            zero_busy;

  assign head_match = head_valid & drained & (outstanding != 2'd0) & (head_row == outstanding_rows[0]);
  assign dispatch = head_match & room & ~zero_busy;
  assign head_pop = (head_valid & ~head_match) | dispatch;
  assign response_done = dispatch & head_last;

  // GUARD COPIES
  // A partition takes each left guard word in the cycle after its own edge word, which in the
  // stream came one beat later, so the guard word is then two beats back.
  logic [7:0]  beat;
  logic [1:0]  beat_partition;
  logic [5:0]  beat_word;
  logic        low_edge;
  logic        high_edge;
  logic [63:0] delay_first;
  logic [63:0] delay_second;
  logic        pending_valid;
  logic [1:0]  pending_partition;
  logic        pending_zero;
  logic        pending_last;

  assign beat_partition = beat[1:0];
  assign beat_word = beat[7:2];
  assign low_edge = beat_word < 6'd2;
  assign high_edge = beat_word >= 6'd62;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 8'd0;
      pending_valid <= 1'b0;
    end else begin
      if (dispatch) begin
        beat <= head_last ? 8'd0 : beat + 8'd1;
      end
      pending_valid <= dispatch & (high_edge | (low_edge & beat_partition == 2'd3));
    end
  end

  // Zero guards below range 0 and above range 1023
  always_ff @(posedge clk) begin
    if (dispatch) begin
      delay_first <= head_data;
      delay_second <= delay_first;
      pending_partition <= beat_partition;
      pending_zero <= high_edge ? beat_partition == 2'd0 : 1'b1;
      pending_last <= high_edge & (beat_word == 6'd63);
    end
  end

  // ZERO ROWS
  logic [6:0] zero_index;
  logic       zero_room;
  logic       zero_push;

  assign zero_allowed = (outstanding == 2'd0) & ~zero_busy & ~pending_valid;

  // Rows issued whose last word has not yet gone to the queues
  assign rows_pending = outstanding + 2'(zero_busy);
  assign zero_push = zero_busy & zero_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_busy <= 1'b0;
      zero_index <= 7'd0;
    end else if (issue_zero) begin
      zero_busy <= 1'b1;
      zero_index <= 7'd0;
    end else if (zero_push) begin
      zero_index <= zero_index + 7'd1;
      if (zero_index == 7'(ZERO_WORDS - 1)) begin
        zero_busy <= 1'b0;
      end
    end
  end

  // PARTITION QUEUES
  // A word is taken only when every queue has room for it and for a guard word in the next
  // cycle. No queue gets two words in one cycle.
  logic [3:0]       push;
  logic [3:0][64:0] push_word;
  logic [3:0]       pop;
  logic [3:0]       queue_room;
  logic [3:0]       queue_space;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      logic own;
      logic right_guard;
      logic guard;
      own = dispatch & (beat_partition == 2'(index));
      right_guard = dispatch & low_edge & (index < 3) & (beat_partition == 2'(index + 1));
      guard = pending_valid & (pending_partition == 2'(index));
      push[index] = own | right_guard | guard | zero_push;
      if (own || right_guard) begin
        push_word[index] = {1'b0, head_data};
      end else if (guard) begin
        push_word[index] = {pending_last, pending_zero ? 64'd0 : delay_second};
      end else begin
        push_word[index] = {zero_index == 7'(ZERO_WORDS - 1), 64'd0};
      end
      pop[index] = partition_fill_valid[index] & partition_fill_ready[index];
      queue_room[index] = levels[index] <= 2'(DEPTH - 2);
      queue_space[index] = levels[index] <= 2'(DEPTH - 1);
    end
  end

  assign room = &queue_room;
  assign zero_room = &queue_space;

  for (genvar index = 0; index < 4; index++) begin : g_queue
    stream_fifo #(.WIDTH(65), .DEPTH(DEPTH)) u_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .push     (push[index]),
      .push_data(push_word[index]),
      .pop      (pop[index]),
      .out_valid(partition_fill_valid[index]),
      .out_data ({partition_fill_last[index], partition_fill_data[index]}),
      .level    (levels[index])
    );
  end

endmodule
