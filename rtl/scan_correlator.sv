// Polar scan correlator, the top level around four range-segment partitions.
module scan_correlator
  import psc_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        clk_det,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        rst_det_n,

  input  logic        det_valid,
  output logic        det_ready,
  input  logic [31:0] det_data,
  input  logic        det_first,
  input  logic [10:0] det_row,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [7:0]  cfg_awaddr,
  input  logic [2:0]  cfg_awprot,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [7:0]  cfg_araddr,
  input  logic [2:0]  cfg_arprot,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  output logic        fill_req_valid,
  input  logic        fill_req_ready,
  output logic [11:0] fill_req_row,
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [63:0] fill_data,
  input  logic [11:0] fill_row,
  input  logic        fill_last,
  input  logic        fill_idle,

  output logic        wb_valid,
  input  logic        wb_ready,
  output logic [63:0] wb_data,
  output logic [11:0] wb_row,
  output logic        wb_first,
  output logic        wb_last,

  output logic        conv_valid,
  input  logic        conv_ready,
  output logic [35:0] conv_data,
  output logic [10:0] conv_row,
  output logic        conv_last,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  // The top's own chains are stitched after synthesis.
  assign scan_out[23:16] = '0;

  // RESETS
  // A core reset also resets the detector side, so that det_ready falls at once.
  logic core_rst_n;
  logic cfg_rst_n;
  logic det_rst_n;

  reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_n    (core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk      (clk_cfg),
    .rst_in_n (rst_cfg_n),
    .test_mode(test_mode),
    .rst_n    (cfg_rst_n)
  );

  reset_sync u_det_reset (
    .clk      (clk_det),
    .rst_in_n (rst_det_n & rst_core_n),
    .test_mode(test_mode),
    .rst_n    (det_rst_n)
  );

  // DETECTOR BUFFER
  logic             flush_request;
  logic             flush_acknowledge;
  logic             detector_running;
  logic [9:0]       write_pointer_gray;
  logic [9:0]       read_pointer_gray;
  logic [1:0][10:0] row_tags;
  logic             buffer_write;
  logic [8:0]       buffer_write_address;
  logic [31:0]      buffer_write_data;
  logic             buffer_read;
  logic [8:0]       buffer_read_address;
  logic [31:0]      buffer_read_data;

  detector_writer u_detector_writer (
    .clk_det           (clk_det),
    .rst_n             (det_rst_n),
    .det_valid         (det_valid),
    .det_ready         (det_ready),
    .det_data          (det_data),
    .det_first         (det_first),
    .det_row           (det_row),
    .acknowledge       (flush_acknowledge),
    .read_pointer_gray (read_pointer_gray),
    .request           (flush_request),
    .running           (detector_running),
    .write_pointer_gray(write_pointer_gray),
    .row_tags          (row_tags),
    .write_enable      (buffer_write),
    .write_address     (buffer_write_address),
    .write_data        (buffer_write_data)
  );

  buffer_ram u_buffer_ram (
    .write_clk    (clk_det),
    .write_rst_n  (det_rst_n),
    .write_enable (buffer_write),
    .write_address(buffer_write_address),
    .write_data   (buffer_write_data),
    .read_clk     (clk_core),
    .read_rst_n   (core_rst_n),
    .read_enable  (buffer_read),
    .read_address (buffer_read_address),
    .read_data    (buffer_read_data)
  );

  logic        row_ready;
  logic        admit;
  logic [10:0] azimuth;
  logic        start;
  logic        reading;
  logic [3:0]  word_done;
  logic [3:0]  word_valid;
  logic        word_first;

  detector_reader u_detector_reader (
    .clk_core          (clk_core),
    .rst_n             (core_rst_n),
    .request           (flush_request),
    .running           (detector_running),
    .write_pointer_gray(write_pointer_gray),
    .row_tags          (row_tags),
    .acknowledge       (flush_acknowledge),
    .read_pointer_gray (read_pointer_gray),
    .row_ready         (row_ready),
    .admit             (admit),
    .azimuth           (azimuth),
    .start             (start),
    .reading           (reading),
    .read_enable       (buffer_read),
    .read_address      (buffer_read_address),
    .word_done         (word_done),
    .word_valid        (word_valid),
    .word_first        (word_first)
  );

  // CELL STREAMS
  logic [3:0]      cell_valid;
  logic [3:0]      cell_ready;
  logic [3:0][7:0] cell_amplitude;
  logic [3:0]      cell_first;

  for (genvar index = 0; index < 4; index++) begin : g_serializer
    cell_serializer u_serializer (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .word_valid    (word_valid[index]),
      .word_data     (buffer_read_data),
      .word_first    (word_first),
      .word_done     (word_done[index]),
      .cell_valid    (cell_valid[index]),
      .cell_ready    (cell_ready[index]),
      .cell_amplitude(cell_amplitude[index]),
      .cell_first    (cell_first[index])
    );
  end

  // ROW PARAMETERS
  logic                                cordic_start;
  logic [10:0]                         cordic_azimuth;
  logic                                cordic_busy;
  logic signed [TRIG_WIDTH-1:0]        cordic_cosine;
  logic signed [TRIG_WIDTH-1:0]        cordic_sine;
  logic                                scale_start;
  logic                                scale_busy;
  logic signed [TRANSLATION_WIDTH-1:0] row_tx;
  logic signed [TRANSLATION_WIDTH-1:0] row_ty;
  logic [15:0]                         committed_translation_x;
  logic [15:0]                         committed_translation_y;

  sine_cosine u_sine_cosine (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .start  (cordic_start),
    .azimuth(cordic_azimuth),
    .busy   (cordic_busy),
    .cosine (cordic_cosine),
    .sine   (cordic_sine)
  );

  translation_scaler u_translation_scaler (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .start        (scale_start),
    .translation_x(committed_translation_x),
    .translation_y(committed_translation_y),
    .busy         (scale_busy),
    .scaled_x     (row_tx),
    .scaled_y     (row_ty)
  );

  // ROW CONTROL
  logic [15:0]           committed_heading;
  logic [3:0]            committed_m;
  logic [3:0]            committed_n;
  logic [7:0]            committed_threshold;
  logic [9:0]            committed_min_range;
  logic [11:0]           restart_rows;
  logic                  copy_request;
  logic                  copy_done;
  logic [11:0]           ring_next_row;
  logic [4:0]            ring_row_count;
  logic [4:0]            fill_slot;
  logic [5:0]            fill_count;
  logic [1:0]            fill_rows_pending;
  logic                  rebase;
  logic [11:0]           rebase_unwritten;
  logic                  prefetch;
  logic [11:0]           guard_row;
  logic [11:0]           limit_row;
  logic                  records_full;
  logic                  ring_empty;
  logic [11:0]           ring_low_row;
  logic                  record_push;
  logic [11:0]           memory_row;
  logic [11:0]           low_row;
  logic [TRIG_WIDTH-1:0] row_cos;
  logic [TRIG_WIDTH-1:0] row_sin;
  logic [15:0]           row_heading;
  logic [10:0]           row_centre;
  logic [4:0]            row_centre_slot;
  logic [5:0]            row_fill_count;
  logic [3:0]            param_m;
  logic [3:0]            param_n;
  logic [7:0]            param_threshold;
  logic [9:0]            param_min_range;
  logic [15:0]           scan_count;
  logic                  row_started;

  row_control u_row_control (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .row_ready          (row_ready),
    .admit              (admit),
    .azimuth            (azimuth),
    .start              (start),
    .reading            (reading),
    .cordic_start       (cordic_start),
    .cordic_azimuth     (cordic_azimuth),
    .cordic_busy        (cordic_busy),
    .cordic_cosine      (cordic_cosine),
    .cordic_sine        (cordic_sine),
    .scale_start        (scale_start),
    .scale_busy         (scale_busy),
    .committed_heading  (committed_heading),
    .committed_m        (committed_m),
    .committed_n        (committed_n),
    .committed_threshold(committed_threshold),
    .committed_min_range(committed_min_range),
    .restart_rows       (restart_rows),
    .copy_request       (copy_request),
    .copy_done          (copy_done),
    .ring_next_row      (ring_next_row),
    .ring_row_count     (ring_row_count),
    .fill_slot          (fill_slot),
    .fill_count         (fill_count),
    .fill_rows_pending  (fill_rows_pending),
    .rebase             (rebase),
    .rebase_unwritten   (rebase_unwritten),
    .prefetch           (prefetch),
    .guard_row          (guard_row),
    .limit_row          (limit_row),
    .records_full       (records_full),
    .ring_empty         (ring_empty),
    .ring_low_row       (ring_low_row),
    .record_push        (record_push),
    .memory_row         (memory_row),
    .low_row            (low_row),
    .row_cos            (row_cos),
    .row_sin            (row_sin),
    .row_heading        (row_heading),
    .row_centre         (row_centre),
    .row_centre_slot    (row_centre_slot),
    .row_fill_count     (row_fill_count),
    .param_m            (param_m),
    .param_n            (param_n),
    .param_threshold    (param_threshold),
    .param_min_range    (param_min_range),
    .scan_count         (scan_count),
    .row_started        (row_started)
  );

  // WINDOW RING AND FILL
  logic             memory_allowed;
  logic             zero_allowed;
  logic             issue_memory;
  logic             issue_zero;
  logic [3:0]       segment_fill_valid;
  logic [3:0]       segment_fill_ready;
  logic [3:0][63:0] segment_fill_data;
  logic [3:0]       segment_fill_last;

  window_ring u_window_ring (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .rebase          (rebase),
    .rebase_row      (low_row),
    .rebase_unwritten(rebase_unwritten),
    .prefetch        (prefetch),
    .guard_row       (guard_row),
    .limit_row       (limit_row),
    .memory_allowed  (memory_allowed),
    .zero_allowed    (zero_allowed),
    .issue_memory    (issue_memory),
    .issue_zero      (issue_zero),
    .next_row        (ring_next_row),
    .row_count       (ring_row_count),
    .fill_slot       (fill_slot),
    .fill_count      (fill_count)
  );

  fill_distributor u_fill_distributor (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .fill_req_valid      (fill_req_valid),
    .fill_req_ready      (fill_req_ready),
    .fill_req_row        (fill_req_row),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_data           (fill_data),
    .fill_row            (fill_row),
    .fill_last           (fill_last),
    .fill_idle           (fill_idle),
    .issue_memory        (issue_memory),
    .issue_zero          (issue_zero),
    .issue_row           (ring_next_row),
    .memory_allowed      (memory_allowed),
    .zero_allowed        (zero_allowed),
    .rows_pending        (fill_rows_pending),
    .partition_fill_valid(segment_fill_valid),
    .partition_fill_ready(segment_fill_ready),
    .partition_fill_data (segment_fill_data),
    .partition_fill_last (segment_fill_last)
  );

  // ROWS IN FLIGHT AND OUTPUT MERGE
  logic             ring_release;
  logic             converter_done;
  logic             writeback_done;
  logic [10:0]      converter_azimuth;
  logic [11:0]      writeback_memory_row;
  logic [31:0]      row_count;
  logic [31:0]      miss_count;
  logic [3:0]       state_valid;
  logic [3:0]       state_ready;
  logic [3:0][15:0] state_data;
  logic [3:0]       state_detect;
  logic [3:0]       state_missed;
  logic [3:0]       state_last;

  row_records u_row_records (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .push                (record_push),
    .push_memory_row     (memory_row),
    .push_azimuth        (azimuth),
    .push_low_row        (low_row),
    .full                (records_full),
    .ring_release        (ring_release),
    .ring_empty          (ring_empty),
    .ring_low_row        (ring_low_row),
    .converter_done      (converter_done),
    .converter_azimuth   (converter_azimuth),
    .writeback_done      (writeback_done),
    .writeback_memory_row(writeback_memory_row),
    .row_count           (row_count)
  );

  output_merge u_output_merge (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .state_valid         (state_valid),
    .state_ready         (state_ready),
    .state_data          (state_data),
    .state_detect        (state_detect),
    .state_missed        (state_missed),
    .state_last          (state_last),
    .ring_release        (ring_release),
    .converter_azimuth   (converter_azimuth),
    .converter_done      (converter_done),
    .writeback_memory_row(writeback_memory_row),
    .writeback_done      (writeback_done),
    .conv_valid          (conv_valid),
    .conv_ready          (conv_ready),
    .conv_data           (conv_data),
    .conv_row            (conv_row),
    .conv_last           (conv_last),
    .wb_valid            (wb_valid),
    .wb_ready            (wb_ready),
    .wb_data             (wb_data),
    .wb_row              (wb_row),
    .wb_first            (wb_first),
    .wb_last             (wb_last),
    .miss_count          (miss_count)
  );

  // CONFIGURATION
  // The status counters and the committed set pass between clk_core and clk_cfg on timed paths,
  // because the two clocks have aligned rising edges.
  config_registers u_config_registers (
    .clk_cfg                (clk_cfg),
    .rst_n                  (cfg_rst_n),
    .test_mode              (test_mode),
    .cfg_awvalid            (cfg_awvalid),
    .cfg_awready            (cfg_awready),
    .cfg_awaddr             (cfg_awaddr),
    .cfg_wvalid             (cfg_wvalid),
    .cfg_wready             (cfg_wready),
    .cfg_wdata              (cfg_wdata),
    .cfg_wstrb              (cfg_wstrb),
    .cfg_bvalid             (cfg_bvalid),
    .cfg_bready             (cfg_bready),
    .cfg_bresp              (cfg_bresp),
    .cfg_arvalid            (cfg_arvalid),
    .cfg_arready            (cfg_arready),
    .cfg_araddr             (cfg_araddr),
    .cfg_rvalid             (cfg_rvalid),
    .cfg_rready             (cfg_rready),
    .cfg_rdata              (cfg_rdata),
    .cfg_rresp              (cfg_rresp),
    .scan_count             (scan_count),
    .row_started            (row_started),
    .row_memory_row         (memory_row),
    .miss_count             (miss_count),
    .row_count              (row_count),
    .copy_request           (copy_request),
    .copy_done              (copy_done),
    .committed_translation_x(committed_translation_x),
    .committed_translation_y(committed_translation_y),
    .committed_heading      (committed_heading),
    .committed_m            (committed_m),
    .committed_n            (committed_n),
    .committed_threshold    (committed_threshold),
    .committed_min_range    (committed_min_range),
    .restart_rows           (restart_rows)
  );

  // PARTITIONS
  segment_correlator u_segment_0 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .segment        (2'd0),
    .cell_valid     (cell_valid[0]),
    .cell_ready     (cell_ready[0]),
    .cell_amplitude (cell_amplitude[0]),
    .cell_first     (cell_first[0]),
    .row_cos        (row_cos),
    .row_sin        (row_sin),
    .row_tx         (row_tx),
    .row_ty         (row_ty),
    .row_heading    (row_heading),
    .row_centre     (row_centre),
    .row_centre_slot(row_centre_slot),
    .row_fill_count (row_fill_count),
    .param_m        (param_m),
    .param_n        (param_n),
    .param_threshold(param_threshold),
    .param_min_range(param_min_range),
    .fill_valid     (segment_fill_valid[0]),
    .fill_ready     (segment_fill_ready[0]),
    .fill_data      (segment_fill_data[0]),
    .fill_last      (segment_fill_last[0]),
    .state_valid    (state_valid[0]),
    .state_ready    (state_ready[0]),
    .state_data     (state_data[0]),
    .state_detect   (state_detect[0]),
    .state_missed   (state_missed[0]),
    .state_last     (state_last[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  segment_correlator u_segment_1 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .segment        (2'd1),
    .cell_valid     (cell_valid[1]),
    .cell_ready     (cell_ready[1]),
    .cell_amplitude (cell_amplitude[1]),
    .cell_first     (cell_first[1]),
    .row_cos        (row_cos),
    .row_sin        (row_sin),
    .row_tx         (row_tx),
    .row_ty         (row_ty),
    .row_heading    (row_heading),
    .row_centre     (row_centre),
    .row_centre_slot(row_centre_slot),
    .row_fill_count (row_fill_count),
    .param_m        (param_m),
    .param_n        (param_n),
    .param_threshold(param_threshold),
    .param_min_range(param_min_range),
    .fill_valid     (segment_fill_valid[1]),
    .fill_ready     (segment_fill_ready[1]),
    .fill_data      (segment_fill_data[1]),
    .fill_last      (segment_fill_last[1]),
    .state_valid    (state_valid[1]),
    .state_ready    (state_ready[1]),
    .state_data     (state_data[1]),
    .state_detect   (state_detect[1]),
    .state_missed   (state_missed[1]),
    .state_last     (state_last[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  segment_correlator u_segment_2 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .segment        (2'd2),
    .cell_valid     (cell_valid[2]),
    .cell_ready     (cell_ready[2]),
    .cell_amplitude (cell_amplitude[2]),
    .cell_first     (cell_first[2]),
    .row_cos        (row_cos),
    .row_sin        (row_sin),
    .row_tx         (row_tx),
    .row_ty         (row_ty),
    .row_heading    (row_heading),
    .row_centre     (row_centre),
    .row_centre_slot(row_centre_slot),
    .row_fill_count (row_fill_count),
    .param_m        (param_m),
    .param_n        (param_n),
    .param_threshold(param_threshold),
    .param_min_range(param_min_range),
    .fill_valid     (segment_fill_valid[2]),
    .fill_ready     (segment_fill_ready[2]),
    .fill_data      (segment_fill_data[2]),
    .fill_last      (segment_fill_last[2]),
    .state_valid    (state_valid[2]),
    .state_ready    (state_ready[2]),
    .state_data     (state_data[2]),
    .state_detect   (state_detect[2]),
    .state_missed   (state_missed[2]),
    .state_last     (state_last[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  segment_correlator u_segment_3 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .segment        (2'd3),
    .cell_valid     (cell_valid[3]),
    .cell_ready     (cell_ready[3]),
    .cell_amplitude (cell_amplitude[3]),
    .cell_first     (cell_first[3]),
    .row_cos        (row_cos),
    .row_sin        (row_sin),
    .row_tx         (row_tx),
    .row_ty         (row_ty),
    .row_heading    (row_heading),
    .row_centre     (row_centre),
    .row_centre_slot(row_centre_slot),
    .row_fill_count (row_fill_count),
    .param_m        (param_m),
    .param_n        (param_n),
    .param_threshold(param_threshold),
    .param_min_range(param_min_range),
    .fill_valid     (segment_fill_valid[3]),
    .fill_ready     (segment_fill_ready[3]),
    .fill_data      (segment_fill_data[3]),
    .fill_last      (segment_fill_last[3]),
    .state_valid    (state_valid[3]),
    .state_ready    (state_ready[3]),
    .state_data     (state_data[3]),
    .state_detect   (state_detect[3]),
    .state_missed   (state_missed[3]),
    .state_last     (state_last[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

endmodule
