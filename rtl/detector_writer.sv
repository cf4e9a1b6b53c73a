// Write side of the detector buffer, framing the detector stream into rows on clk_det.
module detector_writer (
  input  logic             clk_det,
  input  logic             rst_n,

  input  logic             det_valid,
  output logic             det_ready,
  input  logic [31:0]      det_data,
  input  logic             det_first,
  input  logic [10:0]      det_row,

  input  logic             acknowledge,
  input  logic [9:0]       read_pointer_gray,
  output logic             request,
  output logic             running,
  output logic [9:0]       write_pointer_gray,
  output logic [1:0][10:0] row_tags,

  output logic             write_enable,
  output logic [8:0]       write_address,
  output logic [31:0]      write_data
);

  typedef enum logic [1:0] {
    FLUSH_REQUEST,
    FLUSH_LOAD,
    FLUSH_OPEN,
    FLUSH_RUN
  } flush_state_t;

  typedef enum logic [1:0] {
    FRAME_DROP,
    FRAME_WRITE,
    FRAME_PAD
  } frame_state_t;

  // CROSSINGS FROM THE CORE
  logic       acknowledge_sync;
  logic [9:0] read_pointer_sync;
  logic [9:0] read_pointer_decoded;
  logic [9:0] read_pointer;

  synchronizer #(.WIDTH(1)) u_acknowledge_sync (
    .clk         (clk_det),
    .rst_n       (rst_n),
    .source      (acknowledge),
    .synchronized(acknowledge_sync)
  );

  synchronizer #(.WIDTH(10)) u_read_pointer_sync (
    .clk         (clk_det),
    .rst_n       (rst_n),
    .source      (read_pointer_gray),
    .synchronized(read_pointer_sync)
  );

  // Gray to binary
  always_comb begin
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      read_pointer_decoded[bit_index] = ^(read_pointer_sync >> bit_index);
    end
  end

  always_ff @(posedge clk_det or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 10'd0;
    end else begin
      read_pointer <= read_pointer_decoded;
    end
  end

  // FLUSH
  // The write pointer is loaded with the core's read pointer rounded up to a row, which keeps
  // the row that the core may still be reading. The core has stopped starting rows before it
  // acknowledges, and it starts again only once it sees this side running.
  flush_state_t flush_state;
  logic         port_open;

  always_ff @(posedge clk_det or negedge rst_n) begin
    if (!rst_n) begin
      flush_state <= FLUSH_REQUEST;
      request <= 1'b1;
      running <= 1'b0;
      port_open <= 1'b0;
    end else begin
      case (flush_state)
        FLUSH_REQUEST: begin
          if (acknowledge_sync) begin
            flush_state <= FLUSH_LOAD;
          end
        end
        FLUSH_LOAD: begin
          flush_state <= FLUSH_OPEN;
          request <= 1'b0;
          port_open <= 1'b1;
        end
        FLUSH_OPEN: begin
          if (!acknowledge_sync) begin
            flush_state <= FLUSH_RUN;
            running <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // INPUT BUFFER
  logic        head_valid;
  logic        head_pop;
  logic [31:0] head_data;
  logic        head_first;
  logic [10:0] head_row;

  skid_buffer #(.WIDTH(44)) u_input (
    .clk      (clk_det),
    .rst_n    (rst_n),
    .open     (port_open),
    .in_valid (det_valid),
    .in_ready (det_ready),
    .in_data  ({det_row, det_first, det_data}),
    .out_valid(head_valid),
    .out_ready(head_pop),
    .out_data ({head_row, head_first, head_data})
  );

  // ROW FRAMING
  frame_state_t frame_state;
  logic [7:0]   beat;
  logic [9:0]   write_pointer;
  logic [9:0]   pointer_distance;
  logic         row_free;
  logic         row_start;
  logic         pad;

  assign pointer_distance = write_pointer - read_pointer;
  assign row_free = pointer_distance <= 10'd256;

  // Drop, write or pad
  always_comb begin
    head_pop = 1'b0;
    write_enable = 1'b0;
    row_start = 1'b0;
    pad = 1'b0;
    if (port_open) begin
      case (frame_state)
        FRAME_DROP: begin
          if (head_valid && !head_first) begin
            head_pop = 1'b1;
          end else if (head_valid && row_free) begin
            head_pop = 1'b1;
            write_enable = 1'b1;
            row_start = 1'b1;
          end
        end
        FRAME_WRITE: begin
          write_enable = head_valid;
          head_pop = head_valid & ~head_first;
          pad = head_first;
        end
        default: begin
          write_enable = 1'b1;
          pad = 1'b1;
        end
      endcase
    end
  end

  assign write_address = write_pointer[8:0];
  assign write_data = pad ? 32'd0 : head_data;

  // Beat count
  always_ff @(posedge clk_det or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= FRAME_DROP;
      beat <= 8'd0;
    end else if (write_enable) begin
      beat <= beat + 8'd1;
      if (beat == 8'd255) begin
        frame_state <= FRAME_DROP;
      end else if (pad) begin
        frame_state <= FRAME_PAD;
      end else begin
        frame_state <= FRAME_WRITE;
      end
    end
  end

  // POINTERS AND ROW TAGS
  // The flush loads the pointer before its first use, so these registers have no reset and a
  // detector reset never moves the pointer that the core is sampling.
  logic [9:0] write_pointer_next;

  always_comb begin
    write_pointer_next = write_pointer;
    if (flush_state == FLUSH_LOAD) begin
      write_pointer_next = {read_pointer[9:8] + 2'(read_pointer[7:0] != 8'd0), 8'd0};
    end else if (write_enable) begin
      write_pointer_next = write_pointer + 10'd1;
    end
  end

  always_ff @(posedge clk_det) begin
    write_pointer <= write_pointer_next;
    write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    if (row_start) begin
      row_tags[write_pointer[8]] <= head_row;
    end
  end

endmodule
