// Range-segment partition of the polar scan correlator.
module segment_correlator
  import psc_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [1:0]  segment,

  input  logic        cell_valid,
  output logic        cell_ready,
  input  logic [7:0]  cell_amplitude,
  input  logic        cell_first,
  input  logic [12:0] row_cos,
  input  logic [12:0] row_sin,
  input  logic [19:0] row_tx,
  input  logic [19:0] row_ty,
  input  logic [15:0] row_heading,
  input  logic [10:0] row_centre,
  input  logic [4:0]  row_centre_slot,
  input  logic [5:0]  row_fill_count,
  input  logic [3:0]  param_m,
  input  logic [3:0]  param_n,
  input  logic [7:0]  param_threshold,
  input  logic [9:0]  param_min_range,

  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [63:0] fill_data,
  input  logic        fill_last,

  output logic        state_valid,
  input  logic        state_ready,
  output logic [15:0] state_data,
  output logic        state_detect,
  output logic        state_missed,
  output logic        state_last,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // SEGMENT INDEX
  // The index is tied at the top. Holding it in a register keeps the port out of the x/y adders.
  logic [1:0] segment_held;

  always_ff @(posedge clk_core) begin
    segment_held <= segment;
  end

  // ADVANCE
  // Every stage moves on this one register. The state buffer's level keeps room for the cycle
  // that the register takes to follow it.
  logic                     advance;
  logic [SEGMENT_BANKS-1:0] bank_advance;
  logic                     space;

  // Each bank's commands take their own copy of the register, because they reach the falling-edge
  // bank inputs in half a cycle and the original drives every clock gate of the pipeline.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      advance <= 1'b0;
      bank_advance <= '0;
    end else begin
      advance <= space;
      bank_advance <= {SEGMENT_BANKS{space}};
    end
  end

  // CELL BUFFER
  logic                                issue;
  logic                                issue_first;
  logic [7:0]                          issue_amplitude;
  logic                                issue_tag;
  logic signed [TRIG_WIDTH-1:0]        current_cos;
  logic signed [TRIG_WIDTH-1:0]        current_sin;
  logic signed [TRIG_WIDTH-1:0]        next_cos;
  logic signed [TRIG_WIDTH-1:0]        next_sin;
  logic signed [TRANSLATION_WIDTH-1:0] next_tx;
  logic signed [TRANSLATION_WIDTH-1:0] next_ty;
  logic [SEGMENT_FILL_COUNT_WIDTH-1:0] rows_written;
  logic                                xy_tag;
  logic signed [15:0]                  rotation_heading;
  logic [10:0]                         rotation_centre;
  logic [9:0]                          rotation_min_range;
  logic                                mapping_tag;
  logic [WINDOW_SLOT_WIDTH-1:0]        mapping_centre_slot;
  logic                                capture_tag;
  logic [3:0]                          selection_n;
  logic                                result_tag;
  logic [3:0]                          result_m;
  logic [3:0]                          result_n;
  logic [7:0]                          result_threshold;

  segment_cell_buffer u_cell_buffer (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .test_mode          (test_mode),
    .advance            (advance),
    .cell_valid         (cell_valid),
    .cell_ready         (cell_ready),
    .cell_amplitude     (cell_amplitude),
    .cell_first         (cell_first),
    .row_cos            (row_cos),
    .row_sin            (row_sin),
    .row_tx             (row_tx),
    .row_ty             (row_ty),
    .row_heading        (row_heading),
    .row_centre         (row_centre),
    .row_centre_slot    (row_centre_slot),
    .row_fill_count     (row_fill_count),
    .param_m            (param_m),
    .param_n            (param_n),
    .param_threshold    (param_threshold),
    .param_min_range    (param_min_range),
    .rows_written       (rows_written),
    .issue              (issue),
    .issue_first        (issue_first),
    .issue_amplitude    (issue_amplitude),
    .issue_tag          (issue_tag),
    .current_cos        (current_cos),
    .current_sin        (current_sin),
    .next_cos           (next_cos),
    .next_sin           (next_sin),
    .next_tx            (next_tx),
    .next_ty            (next_ty),
    .rotation_tag       (xy_tag),
    .rotation_heading   (rotation_heading),
    .rotation_centre    (rotation_centre),
    .rotation_min_range (rotation_min_range),
    .mapping_tag        (mapping_tag),
    .mapping_centre_slot(mapping_centre_slot),
    .selection_tag      (capture_tag),
    .selection_n        (selection_n),
    .result_tag         (result_tag),
    .result_m           (result_m),
    .result_n           (result_n),
    .result_threshold   (result_threshold)
  );

  // X/Y GENERATOR
  logic                       xy_valid;
  logic signed [XY_WIDTH-1:0] xy_x;
  logic signed [XY_WIDTH-1:0] xy_y;
  logic [7:0]                 xy_cell;
  logic [7:0]                 xy_amplitude;

  segment_xy_generator u_xy_generator (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .test_mode      (test_mode),
    .advance        (advance),
    .segment        (segment_held),
    .issue          (issue),
    .issue_first    (issue_first),
    .issue_amplitude(issue_amplitude),
    .issue_tag      (issue_tag),
    .current_cos    (current_cos),
    .current_sin    (current_sin),
    .next_cos       (next_cos),
    .next_sin       (next_sin),
    .next_tx        (next_tx),
    .next_ty        (next_ty),
    .out_valid      (xy_valid),
    .out_x          (xy_x),
    .out_y          (xy_y),
    .out_cell       (xy_cell),
    .out_amplitude  (xy_amplitude),
    .out_tag        (xy_tag)
  );

  // PRE-ROTATION
  logic                       rotated_valid;
  logic signed [XY_WIDTH-1:0] rotated_x;
  logic signed [XY_WIDTH-1:0] rotated_y;
  logic [ANGLE_WIDTH-1:0]     rotated_z;
  logic [CELL_INFO_WIDTH-1:0] rotated_info;

  segment_prerotation u_prerotation (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .advance      (advance),
    .segment      (segment_held),
    .in_valid     (xy_valid),
    .in_x         (xy_x),
    .in_y         (xy_y),
    .in_cell      (xy_cell),
    .in_amplitude (xy_amplitude),
    .in_tag       (xy_tag),
    .row_heading  (rotation_heading),
    .row_centre   (rotation_centre),
    .row_min_range(rotation_min_range),
    .out_valid    (rotated_valid),
    .out_x        (rotated_x),
    .out_y        (rotated_y),
    .out_z        (rotated_z),
    .out_info     (rotated_info)
  );

  // CORDIC
  logic                          vector_valid;
  logic [XY_WIDTH-XY_FRACTION:0] vector_x_half;
  logic [10:0]                   vector_z_row;
  logic [CELL_INFO_WIDTH-1:0]    vector_info;

  segment_cordic u_cordic (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .test_mode(test_mode),
    .advance  (advance),
    .in_valid (rotated_valid),
    .in_x     (rotated_x),
    .in_y     (rotated_y),
    .in_z     (rotated_z),
    .in_info  (rotated_info),
    .out_valid(vector_valid),
    .out_x_half(vector_x_half),
    .out_z_row(vector_z_row),
    .out_info (vector_info)
  );

  // MAPPING AND WINDOW TEST
  logic                          mapped_valid;
  logic                          mapped_tag;
  logic                          mapped_last;
  logic [7:0]                    mapped_amplitude;
  logic                          mapped_correlated;
  logic                          mapped_missed;
  logic [WINDOW_INDEX_WIDTH-1:0] mapped_word;
  logic [1:0]                    mapped_lane;
  logic [WINDOW_SLOT_WIDTH-1:0]  mapped_slot;

  segment_mapping u_mapping (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .test_mode      (test_mode),
    .advance        (advance),
    .segment        (segment_held),
    .in_valid       (vector_valid),
    .in_x_half      (vector_x_half),
    .in_z_row       (vector_z_row),
    .in_info        (vector_info),
    .info_tag       (mapping_tag),
    .row_centre_slot(mapping_centre_slot),
    .out_valid      (mapped_valid),
    .out_tag        (mapped_tag),
    .out_last       (mapped_last),
    .out_amplitude  (mapped_amplitude),
    .out_correlated (mapped_correlated),
    .out_missed     (mapped_missed),
    .out_word       (mapped_word),
    .out_lane       (mapped_lane),
    .out_slot       (mapped_slot)
  );

  // FILL BUFFER
  logic                       fill_word_valid;
  logic [BANK_WORD_WIDTH:0]   fill_word;
  logic                       fill_word_pop;

  segment_fifo #(
    .WIDTH        (BANK_WORD_WIDTH + 1),
    .ADDRESS_WIDTH(SEGMENT_BUFFER_ADDRESS_WIDTH)
  ) u_fill_buffer (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .test_mode(test_mode),
    .in_valid (fill_valid),
    .in_ready (fill_ready),
    .in_admit (1'b1),
    .in_data  ({fill_last, fill_data}),
    .out_valid(fill_word_valid),
    .out_data (fill_word),
    .out_pop  (fill_word_pop)
  );

  // SCHEDULER
  logic [SEGMENT_BANKS-1:0]                    bank_read;
  logic [SEGMENT_BANKS-1:0]                    bank_write;
  logic [SEGMENT_BANKS*BANK_ADDRESS_WIDTH-1:0] bank_address;
  logic [BANK_WORD_WIDTH-1:0]                  bank_write_data;
  logic [SEGMENT_BANKS-1:0]                    bank_capture;
  logic [SEGMENT_BANKS*BANK_WORD_WIDTH-1:0]    bank_data;
  logic                                        captured_valid;
  logic                                        captured_last;
  logic [7:0]                                  captured_amplitude;
  logic                                        captured_correlated;
  logic                                        captured_missed;
  logic [1:0]                                  captured_lane;
  logic [1:0]                                  captured_bank;

  segment_scheduler u_scheduler (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .test_mode      (test_mode),
    .advance        (advance),
    .bank_advance   (bank_advance),
    .in_valid       (mapped_valid),
    .in_tag         (mapped_tag),
    .in_last        (mapped_last),
    .in_amplitude   (mapped_amplitude),
    .in_correlated  (mapped_correlated),
    .in_missed      (mapped_missed),
    .in_word        (mapped_word),
    .in_lane        (mapped_lane),
    .in_slot        (mapped_slot),
    .fill_word_valid(fill_word_valid),
    .fill_word_data (fill_word[BANK_WORD_WIDTH-1:0]),
    .fill_word_last (fill_word[BANK_WORD_WIDTH]),
    .fill_word_pop  (fill_word_pop),
    .rows_written   (rows_written),
    .bank_read      (bank_read),
    .bank_write     (bank_write),
    .bank_address   (bank_address),
    .bank_write_data(bank_write_data),
    .bank_capture   (bank_capture),
    .out_valid      (captured_valid),
    .out_tag        (capture_tag),
    .out_last       (captured_last),
    .out_amplitude  (captured_amplitude),
    .out_correlated (captured_correlated),
    .out_missed     (captured_missed),
    .out_lane       (captured_lane),
    .out_bank       (captured_bank)
  );

  // WINDOW BANKS
  for (genvar bank = 0; bank < SEGMENT_BANKS; bank++) begin : g_bank
    bank_ram u_bank (
      .clk       (clk_core),
      .test_mode (test_mode),
      .read      (bank_read[bank]),
      .write     (bank_write[bank]),
      .address   (bank_address[bank*BANK_ADDRESS_WIDTH +: BANK_ADDRESS_WIDTH]),
      .write_data(bank_write_data),
      .capture   (bank_capture[bank]),
      .read_data (bank_data[bank*BANK_WORD_WIDTH +: BANK_WORD_WIDTH])
    );
  end

  // UPDATE
  logic                        result_write;
  logic [CELL_STATE_WIDTH-1:0] result_state;
  logic                        result_detect;
  logic                        result_missed;
  logic                        result_last;

  segment_update u_update (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .test_mode       (test_mode),
    .advance         (advance),
    .in_valid        (captured_valid),
    .in_last         (captured_last),
    .in_amplitude    (captured_amplitude),
    .in_correlated   (captured_correlated),
    .in_missed       (captured_missed),
    .in_lane         (captured_lane),
    .in_bank         (captured_bank),
    .in_tag          (capture_tag),
    .bank_data       (bank_data),
    .row_n           (selection_n),
    .result_tag      (result_tag),
    .result_m        (result_m),
    .result_n        (result_n),
    .result_threshold(result_threshold),
    .out_write       (result_write),
    .out_state       (result_state),
    .out_detect      (result_detect),
    .out_missed      (result_missed),
    .out_last        (result_last)
  );

  // STATE BUFFER
  segment_state_buffer u_state_buffer (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .test_mode   (test_mode),
    .write       (result_write),
    .write_state (result_state),
    .write_detect(result_detect),
    .write_missed(result_missed),
    .write_last  (result_last),
    .space       (space),
    .state_valid (state_valid),
    .state_ready (state_ready),
    .state_data  (state_data),
    .state_detect(state_detect),
    .state_missed(state_missed),
    .state_last  (state_last)
  );

endmodule
