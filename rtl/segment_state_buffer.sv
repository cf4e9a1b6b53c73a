// Output buffer of the state stream, with the port driven straight from its head register.
module segment_state_buffer
  import psc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        write,
  input  logic [CELL_STATE_WIDTH-1:0] write_state,
  input  logic                        write_detect,
  input  logic                        write_missed,
  input  logic                        write_last,
  output logic                        space,
  output logic                        state_valid,
  input  logic                        state_ready,
  output logic [CELL_STATE_WIDTH-1:0] state_data,
  output logic                        state_detect,
  output logic                        state_missed,
  output logic                        state_last
);

  localparam int WIDTH = CELL_STATE_WIDTH + 3;
  localparam int POINTER_WIDTH = 2;

  logic [WIDTH-1:0]         write_entry;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] stored;
  logic [WIDTH-1:0]         storage [STATE_BUFFER_STORAGE];
  logic [WIDTH-1:0]         oldest;

  assign write_entry = {write_last, write_missed, write_detect, write_state};

  // HEAD CONTROL
  logic load_head;
  logic from_storage;
  logic bypass;
  logic push;

  assign load_head = ~state_valid | state_ready;
  assign from_storage = load_head & stored != '0;
  assign bypass = load_head & stored == '0 & write;
  assign push = write & ~bypass;

  // ROOM
  // The advance register acts one cycle after this level, so space is kept for two more states
  // than the head and the storage hold now.
  assign space = {1'b0, stored} + POINTER_WIDTH'(state_valid) <= (POINTER_WIDTH + 1)'(STATE_BUFFER_STORAGE - 1);

  // POINTERS
  function automatic logic [POINTER_WIDTH-1:0] next_pointer(input logic [POINTER_WIDTH-1:0] pointer);
    return pointer == POINTER_WIDTH'(STATE_BUFFER_STORAGE - 1) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      state_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (from_storage) begin
        read_pointer <= next_pointer(read_pointer);
      end
      stored <= stored + POINTER_WIDTH'(push) - POINTER_WIDTH'(from_storage);
      if (load_head) begin
        state_valid <= stored != '0 | write;
      end
    end
  end

  // STORAGE
  for (genvar index = 0; index < STATE_BUFFER_STORAGE; index++) begin : g_entry
    logic clk_entry;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (push && write_pointer == POINTER_WIDTH'(index)),
      .test_mode(test_mode),
      .clk_gated(clk_entry)
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge clk_entry) begin
      entry <= write_entry;
    end

    assign storage[index] = entry;
  end

  // The pointer never reaches the unused code, which reads entry 0.
  always_comb begin
    oldest = storage[0];
    for (int index = 1; index < STATE_BUFFER_STORAGE; index++) begin
      if (read_pointer == POINTER_WIDTH'(index)) begin
        oldest = storage[index];
      end
    end
  end

  // HEAD REGISTER
  logic clk_head;

  clock_gate u_head_gate (
    .clk      (clk),
    .enable   (from_storage | bypass),
    .test_mode(test_mode),
    .clk_gated(clk_head)
  );

  logic [WIDTH-1:0] head_entry;

  assign head_entry = from_storage ? oldest : write_entry;

  always_ff @(posedge clk_head) begin
    {state_missed, state_detect, state_data} <= head_entry[WIDTH-2:0];
  end

  // The row-end flag is reset, so that no control output is unknown after reset.
  always_ff @(posedge clk_head or negedge rst_n) begin
    if (!rst_n) begin
      state_last <= 1'b0;
    end else begin
      state_last <= head_entry[WIDTH-1];
    end
  end

endmodule
