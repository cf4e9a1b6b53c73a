// Turns a partition's detector words into one cell a cycle.
module cell_serializer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_first,
  output logic        word_done,

  output logic        cell_valid,
  input  logic        cell_ready,
  output logic [7:0]  cell_amplitude,
  output logic        cell_first
);

  // CURRENT WORD AND ONE WAITING
  logic [31:0] current;
  logic [1:0]  lane;
  logic        waiting_valid;
  logic [31:0] waiting;
  logic        waiting_first;
  logic        accept;
  logic        load;

  assign accept = cell_valid & cell_ready;
  assign word_done = accept & (lane == 2'd3);
  assign load = ~cell_valid | word_done;
  assign cell_amplitude = current[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
      cell_first <= 1'b0;
      lane <= 2'd0;
      waiting_valid <= 1'b0;
    end else if (load) begin
      lane <= 2'd0;
      if (waiting_valid) begin
        cell_valid <= 1'b1;
        cell_first <= waiting_first;
        waiting_valid <= word_valid;
      end else begin
        cell_valid <= word_valid;
        cell_first <= word_first;
      end
    end else begin
      if (accept) begin
        lane <= lane + 2'd1;
        cell_first <= 1'b0;
      end
      if (word_valid) begin
        waiting_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current <= waiting_valid ? waiting : word_data;
    end else if (accept) begin
      current <= current >> 8;
    end
    if (word_valid && (waiting_valid || !load)) begin
      waiting <= word_data;
      waiting_first <= word_first;
    end
  end

endmodule
