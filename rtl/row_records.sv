// Records of the rows in flight, from their placement in the ring to their last output beat.
module row_records (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [11:0] push_memory_row,
  input  logic [10:0] push_azimuth,
  input  logic [11:0] push_low_row,
  output logic        full,

  input  logic        ring_release,
  output logic        ring_empty,
  output logic [11:0] ring_low_row,

  input  logic        converter_done,
  output logic [10:0] converter_azimuth,
  input  logic        writeback_done,
  output logic [11:0] writeback_memory_row,

  output logic [31:0] row_count
);

  localparam int DEPTH = 4;

  // POINTERS AND ENTRIES
  logic [2:0]             push_pointer;
  logic [2:0]             ring_pointer;
  logic [2:0]             converter_pointer;
  logic [2:0]             writeback_pointer;
  logic [2:0]             retire_pointer;
  logic [DEPTH-1:0][11:0] memory_rows;
  logic [DEPTH-1:0][10:0] azimuths;
  logic [DEPTH-1:0][11:0] low_rows;
  logic                   retire;

  assign full = (push_pointer - retire_pointer) == 3'(DEPTH);
  assign ring_empty = ring_pointer == push_pointer;
  assign ring_low_row = low_rows[ring_pointer[1:0]];
  assign converter_azimuth = azimuths[converter_pointer[1:0]];
  assign writeback_memory_row = memory_rows[writeback_pointer[1:0]];

  // Completed once both outputs have sent its last beat
  assign retire = (retire_pointer != converter_pointer) & (retire_pointer != writeback_pointer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_pointer <= 3'd0;
      ring_pointer <= 3'd0;
      converter_pointer <= 3'd0;
      writeback_pointer <= 3'd0;
      retire_pointer <= 3'd0;
      row_count <= 32'd0;
    end else begin
      if (push) begin
        push_pointer <= push_pointer + 3'd1;
      end
      if (ring_release) begin
        ring_pointer <= ring_pointer + 3'd1;
      end
      if (converter_done) begin
        converter_pointer <= converter_pointer + 3'd1;
      end
      if (writeback_done) begin
        writeback_pointer <= writeback_pointer + 3'd1;
      end
      if (retire) begin
        retire_pointer <= retire_pointer + 3'd1;
        row_count <= row_count + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      memory_rows[push_pointer[1:0]] <= push_memory_row;
      azimuths[push_pointer[1:0]] <= push_azimuth;
      low_rows[push_pointer[1:0]] <= push_low_row;
    end
  end

endmodule
