// Elastic buffer with a registered ready for a stream entering the partition.
module segment_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDRESS_WIDTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic             in_admit,   // lets ready rise next cycle
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  localparam int DEPTH = 2 ** ADDRESS_WIDTH;

  logic                     push;
  logic [ADDRESS_WIDTH-1:0] write_pointer;
  logic [ADDRESS_WIDTH-1:0] read_pointer;
  logic [ADDRESS_WIDTH:0]   count;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  assign push = in_valid & in_ready;

  // POINTERS
  // Ready looks at the level before this cycle's transfer, so a word sent in the cycle after
  // ready falls still finds an entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (out_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (ADDRESS_WIDTH + 1)'(push) - (ADDRESS_WIDTH + 1)'(out_pop);
      in_ready <= in_admit && count <= (ADDRESS_WIDTH + 1)'(DEPTH - 2);
    end
  end

  // STORAGE
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             clk_entry;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (push && write_pointer == ADDRESS_WIDTH'(index)),
      .test_mode(test_mode),
      .clk_gated(clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry <= in_data;
    end

    assign entries[index] = entry;
  end

  assign out_valid = count != '0;
  assign out_data = entries[read_pointer];

endmodule
