// Cell input buffer with the descriptors of the rows in flight.
module segment_cell_buffer
  import psc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic                                advance,

  input  logic                                cell_valid,
  output logic                                cell_ready,
  input  logic [7:0]                          cell_amplitude,
  input  logic                                cell_first,
  input  logic signed [TRIG_WIDTH-1:0]        row_cos,
  input  logic signed [TRIG_WIDTH-1:0]        row_sin,
  input  logic signed [TRANSLATION_WIDTH-1:0] row_tx,
  input  logic signed [TRANSLATION_WIDTH-1:0] row_ty,
  input  logic signed [15:0]                  row_heading,
  input  logic [10:0]                         row_centre,
  input  logic [WINDOW_SLOT_WIDTH-1:0]        row_centre_slot,
  input  logic [SEGMENT_FILL_COUNT_WIDTH-1:0] row_fill_count,
  input  logic [3:0]                          param_m,
  input  logic [3:0]                          param_n,
  input  logic [7:0]                          param_threshold,
  input  logic [9:0]                          param_min_range,

  input  logic [SEGMENT_FILL_COUNT_WIDTH-1:0] rows_written,

  output logic                                issue,
  output logic                                issue_first,
  output logic [7:0]                          issue_amplitude,
  output logic                                issue_tag,
  output logic signed [TRIG_WIDTH-1:0]        current_cos,
  output logic signed [TRIG_WIDTH-1:0]        current_sin,
  output logic signed [TRIG_WIDTH-1:0]        next_cos,
  output logic signed [TRIG_WIDTH-1:0]        next_sin,
  output logic signed [TRANSLATION_WIDTH-1:0] next_tx,
  output logic signed [TRANSLATION_WIDTH-1:0] next_ty,

  input  logic                                rotation_tag,
  output logic signed [15:0]                  rotation_heading,
  output logic [10:0]                         rotation_centre,
  output logic [9:0]                          rotation_min_range,

  input  logic                                mapping_tag,
  output logic [WINDOW_SLOT_WIDTH-1:0]        mapping_centre_slot,

  input  logic                                selection_tag,
  output logic [3:0]                          selection_n,

  input  logic                                result_tag,
  output logic [3:0]                          result_m,
  output logic [3:0]                          result_n,
  output logic [7:0]                          result_threshold
);

  // CELL QUEUE
  logic       head_valid;
  logic [8:0] head;
  logic       admit;
  logic       push;
  logic       push_first;

  segment_fifo #(
    .WIDTH        (9),
    .ADDRESS_WIDTH(SEGMENT_BUFFER_ADDRESS_WIDTH)
  ) u_cells (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .in_valid (cell_valid),
    .in_ready (cell_ready),
    .in_admit (admit),
    .in_data  ({cell_first, cell_amplitude}),
    .out_valid(head_valid),
    .out_data (head),
    .out_pop  (issue)
  );

  assign push = cell_valid & cell_ready;
  assign push_first = push & cell_first;

  // ROW START GATE
  // Ready for a row's first cell rises only in the cycle after that cell is seen with a
  // row_fill_count that the written count has reached. The check still holds at the transfer,
  // because the sender keeps the descriptor and the written count only grows.
  logic [7:0]                          arrival_position;   // cells taken in this row
  logic                                first_expected;     // next cell starts a row
  logic [SEGMENT_FILL_COUNT_WIDTH-1:0] fill_margin;
  logic                                window_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_position <= '0;
    end else if (push) begin
      arrival_position <= arrival_position + 1'b1;
    end
  end

  assign first_expected = push ? arrival_position == 8'd255 : arrival_position == 8'd0;

  // The count runs modulo 64 and the top never fills more than the ring holds ahead, so the
  // difference read as a signed 6-bit value tells ahead from behind.
  assign fill_margin = rows_written - row_fill_count;
  assign window_ready = ~fill_margin[SEGMENT_FILL_COUNT_WIDTH-1];
  assign admit = ~first_expected | (cell_valid & cell_first & window_ready & ~push);

  // ROW TAGS
  // Each row alternates between two descriptor entries. Fewer cells fit between the queue and the
  // update unit than a row holds, so an entry is never rewritten while a cell of its row is in flight.
  logic accept_tag;
  logic current_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_tag <= 1'b1;
      current_tag <= 1'b1;
    end else begin
      if (push_first) begin
        accept_tag <= ~accept_tag;
      end
      if (issue && issue_first) begin
        current_tag <= ~current_tag;
      end
    end
  end

  // DESCRIPTORS
  logic signed [TRIG_WIDTH-1:0]        stored_cos [2];
  logic signed [TRIG_WIDTH-1:0]        stored_sin [2];
  logic signed [TRANSLATION_WIDTH-1:0] stored_tx [2];
  logic signed [TRANSLATION_WIDTH-1:0] stored_ty [2];
  logic signed [15:0]                  stored_heading [2];
  logic [10:0]                         stored_centre [2];
  logic [WINDOW_SLOT_WIDTH-1:0]        stored_centre_slot [2];
  logic [3:0]                          stored_m [2];
  logic [3:0]                          stored_n [2];
  logic [7:0]                          stored_threshold [2];
  logic [9:0]                          stored_min_range [2];

  localparam int DESCRIPTOR_WIDTH = 2 * TRIG_WIDTH + 2 * TRANSLATION_WIDTH + 16 + 11 + WINDOW_SLOT_WIDTH
                                  + 4 + 4 + 8 + 10;

  for (genvar entry = 0; entry < 2; entry++) begin : g_descriptor
    logic                        clk_entry;
    logic [DESCRIPTOR_WIDTH-1:0] descriptor;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (push_first && accept_tag != 1'(entry)),
      .test_mode(test_mode),
      .clk_gated(clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      descriptor <= {row_cos, row_sin, row_tx, row_ty, row_heading, row_centre, row_centre_slot,
                     param_m, param_n, param_threshold, param_min_range};
    end

    assign {stored_cos[entry], stored_sin[entry], stored_tx[entry], stored_ty[entry],
            stored_heading[entry], stored_centre[entry], stored_centre_slot[entry],
            stored_m[entry], stored_n[entry], stored_threshold[entry], stored_min_range[entry]} = descriptor;
  end

  // ISSUE
  logic next_tag;

  assign next_tag = ~current_tag;
  assign issue_first = head[8];
  assign issue_amplitude = head[7:0];
  assign issue_tag = issue_first ? next_tag : current_tag;
  assign issue = advance & head_valid;

  // READ PORTS
  // A first cell starts from the next entry and the others step by the current one, so the x/y
  // adders do not wait for the head of the queue to pick the entry.
  assign current_cos = stored_cos[current_tag];
  assign current_sin = stored_sin[current_tag];
  assign next_cos = stored_cos[next_tag];
  assign next_sin = stored_sin[next_tag];
  assign next_tx = stored_tx[next_tag];
  assign next_ty = stored_ty[next_tag];

  assign rotation_heading = stored_heading[rotation_tag];
  assign rotation_centre = stored_centre[rotation_tag];
  assign rotation_min_range = stored_min_range[rotation_tag];

  assign mapping_centre_slot = stored_centre_slot[mapping_tag];

  assign selection_n = stored_n[selection_tag];

  assign result_m = stored_m[result_tag];
  assign result_n = stored_n[result_tag];
  assign result_threshold = stored_threshold[result_tag];

endmodule
