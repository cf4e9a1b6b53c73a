// Small queue of up to three words whose head is always a register.
module stream_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [1:0]       level
);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [1:0]                  write_index;

  assign out_valid = level != 2'd0;
  assign out_data = entries[0];

  // Entries move one place towards the head on every pop.
  assign write_index = pop ? level - 2'd1 : level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= 2'd0;
    end else begin
      level <= level + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push && write_index == 2'(index)) begin
        entries[index] <= push_data;
      end else if (pop && index < DEPTH - 1) begin
        entries[index] <= entries[(index + 1) % DEPTH];
      end
    end
  end

endmodule
