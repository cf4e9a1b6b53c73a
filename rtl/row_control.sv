// Sequences each row through its start rules, settings, window placement and descriptor.
module row_control
  import psc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  input  logic                         row_ready,
  output logic                         admit,
  input  logic [10:0]                  azimuth,
  output logic                         start,
  input  logic                         reading,

  output logic                         cordic_start,
  output logic [10:0]                  cordic_azimuth,
  input  logic                         cordic_busy,
  input  logic signed [TRIG_WIDTH-1:0] cordic_cosine,
  input  logic signed [TRIG_WIDTH-1:0] cordic_sine,
  output logic                         scale_start,
  input  logic                         scale_busy,

  input  logic [15:0]                  committed_heading,
  input  logic [3:0]                   committed_m,
  input  logic [3:0]                   committed_n,
  input  logic [7:0]                   committed_threshold,
  input  logic [9:0]                   committed_min_range,
  input  logic [11:0]                  restart_rows,
  output logic                         copy_request,
  input  logic                         copy_done,

  input  logic [11:0]                  ring_next_row,
  input  logic [4:0]                   ring_row_count,
  input  logic [4:0]                   fill_slot,
  input  logic [5:0]                   fill_count,
  input  logic [1:0]                   fill_rows_pending,
  output logic                         rebase,
  output logic [11:0]                  rebase_unwritten,
  output logic                         prefetch,
  output logic [11:0]                  guard_row,
  output logic [11:0]                  limit_row,

  input  logic                         records_full,
  input  logic                         ring_empty,
  input  logic [11:0]                  ring_low_row,
  output logic                         record_push,
  output logic [11:0]                  memory_row,
  output logic [11:0]                  low_row,

  output logic [TRIG_WIDTH-1:0]        row_cos,
  output logic [TRIG_WIDTH-1:0]        row_sin,
  output logic [15:0]                  row_heading,
  output logic [10:0]                  row_centre,
  output logic [4:0]                   row_centre_slot,
  output logic [5:0]                   row_fill_count,
  output logic [3:0]                   param_m,
  output logic [3:0]                   param_n,
  output logic [7:0]                   param_threshold,
  output logic [9:0]                   param_min_range,

  output logic [15:0]                  scan_count,
  output logic                         row_started
);

  localparam logic [10:0] COMMIT_ROW = 11'd2032;
  localparam logic [10:0] LAST_ROW = 11'd2047;
  localparam logic [11:0] ROWS_SATURATED = 12'd4095;

  typedef enum logic [3:0] {
    ROW_IDLE,
    ROW_SETUP,
    ROW_PARAMETERS,
    ROW_CHECK,
    ROW_PLACE,
    ROW_DRAIN,
    ROW_FILL,
    ROW_STREAM
  } row_state_t;

  row_state_t state;
  logic       place;
  logic       placed;
  logic       fill_done;

  // START RULES
  logic        first_row;
  logic [10:0] previous_azimuth;
  logic        parity;
  logic [11:0] rows_since_restart;
  logic        restart_row;
  logic        turn;
  logic        restart;
  logic        load;

  assign turn = ~first_row & (azimuth < previous_azimuth);
  assign restart = first_row | (azimuth != previous_azimuth + 11'd1);
  assign load = restart | turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_row <= 1'b1;
      parity <= 1'b0;
      scan_count <= 16'd0;
      row_started <= 1'b0;
      memory_row <= 12'd0;
      copy_request <= 1'b0;
    end else begin
      if (state == ROW_SETUP) begin
        first_row <= 1'b0;
        memory_row <= {parity ^ turn, azimuth};
        parity <= parity ^ turn;
        scan_count <= scan_count + 16'(turn);
        row_started <= 1'b1;
      end
      if (state == ROW_SETUP && azimuth == COMMIT_ROW) begin
        copy_request <= 1'b1;
      end else if (copy_done) begin
        copy_request <= 1'b0;
      end
    end
  end

  // Row history
  always_ff @(posedge clk) begin
    if (state == ROW_SETUP) begin
      previous_azimuth <= azimuth;
      restart_row <= restart;
      if (restart) begin
        rows_since_restart <= restart_rows;
      end else if (rows_since_restart != ROWS_SATURATED) begin
        rows_since_restart <= rows_since_restart + 12'd1;
      end
    end
  end

  // SETTINGS IN FORCE
  // These registers drive the partitions directly. Every partition has taken the previous row's
  // first cell before the next row is admitted.
  logic clk_settings;

  assign scale_start = (state == ROW_SETUP) & load;

  clock_gate u_settings_gate (
    .clk      (clk),
    .enable   (scale_start),
    .test_mode(test_mode),
    .clk_gated(clk_settings)
  );

  always_ff @(posedge clk_settings) begin
    row_heading <= committed_heading;
    param_m <= committed_m;
    param_n <= committed_n;
    param_threshold <= committed_threshold;
    param_min_range <= committed_min_range;
  end

  // SINE AND COSINE
  // Computed ahead for the successor
  logic        cordic_ready;
  logic [10:0] cordic_target;
  logic        cordic_matched;

  assign cordic_matched = cordic_ready & (cordic_target == azimuth);
  assign cordic_start = ((state == ROW_SETUP) & ~cordic_matched) | start;
  assign cordic_azimuth = start ? azimuth + 11'd1 : azimuth;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_ready <= 1'b0;
      cordic_target <= 11'd0;
    end else if (cordic_start) begin
      cordic_ready <= 1'b1;
      cordic_target <= cordic_azimuth;
    end
  end

  // WINDOW
  // The first 2060 - n - ((h + 128) >>> 8) rows from the window's lowest are not written, and
  // go out as zero rows.
  logic signed [8:0]  heading_rows;
  logic [11:0]        centre_row;
  logic signed [13:0] unwritten;
  logic [11:0]        centre_memory_row;
  logic [11:0]        high_row;
  logic [10:0]        centre;

  assign heading_rows = 9'((17'(signed'(row_heading)) + 17'sd128) >>> 8);
  assign centre_row = {~memory_row[11], memory_row[10:0]} + 12'(heading_rows);
  assign unwritten = 14'sd2060 - 14'(rows_since_restart) - 14'(heading_rows);

  always_ff @(posedge clk) begin
    if (state == ROW_PARAMETERS) begin
      centre_memory_row <= centre_row;
      low_row <= centre_row - 12'd12;
      high_row <= centre_row + 12'd12;
      centre <= memory_row[10:0] + 11'(heading_rows);
      rebase_unwritten <= (unwritten < 14'sd0) ? 12'd0 : 12'(unwritten);
    end
  end

  // PLACEMENT
  // Rebase at a restart, or when the window starts below the previous one or outside the ring.
  // Prefetch stops while the check is made and used, so the ring cannot move under it.
  logic [11:0]        ring_low;
  logic [11:0]        last_low_row;
  logic signed [11:0] backward_distance;
  logic signed [11:0] below_distance;
  logic signed [11:0] beyond_distance;
  logic               rebase_needed;

  assign ring_low = ring_next_row - 12'(ring_row_count);
  assign backward_distance = low_row - last_low_row;
  assign below_distance = low_row - ring_low;
  assign beyond_distance = ring_next_row - low_row;

  always_ff @(posedge clk) begin
    if (state == ROW_CHECK) begin
      rebase_needed <= restart_row | (backward_distance < 12'sd0) | (below_distance < 12'sd0) | (beyond_distance < 12'sd0);
    end
  end

  assign place = (state == ROW_PLACE) & ~rebase_needed;
  assign rebase = (state == ROW_DRAIN) & ring_empty;
  assign placed = place | rebase;
  assign record_push = placed;

  // PREFETCH GUARD AND LIMIT
  // A committed heading that moves the centre further extends the limit by as many rows, so
  // the window of the next scan start is fetched over the rows before it.
  logic signed [8:0]  committed_rows;
  logic signed [8:0]  heading_change;
  logic [2:0]         predicted_step;
  logic [2:0]         next_step;
  logic [1:0]         limit_step;
  logic [1:0]         next_limit_step;
  logic [11:0]        predicted_low_row;
  logic               placed_before;

  assign committed_rows = 9'((17'(signed'(committed_heading)) + 17'sd128) >>> 8);
  assign heading_change = committed_rows - heading_rows;

  always_comb begin
    next_step = 3'd1;
    next_limit_step = 2'd0;
    if (azimuth == LAST_ROW) begin
      if (heading_change < -9'sd1) begin
        next_step = 3'd0;
      end else if (heading_change > 9'sd3) begin
        next_step = 3'd4;
      end else begin
        next_step = 3'(heading_change + 9'sd1);
      end
    end
    if (heading_change > 9'sd3) begin
      next_limit_step = 2'd3;
    end else if (heading_change > 9'sd0) begin
      next_limit_step = 2'(heading_change);
    end
  end

  always_ff @(posedge clk) begin
    if (state == ROW_PARAMETERS) begin
      predicted_step <= next_step;
      limit_step <= next_limit_step;
    end
    if (placed) begin
      last_low_row <= low_row;
      predicted_low_row <= low_row + 12'(predicted_step);
      limit_row <= low_row + 12'(limit_step) + 12'd26;
    end
  end

  // Only a placement can lower the registered guard, so prefetch also waits for the cycle
  // after one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      placed_before <= 1'b0;
      guard_row <= 12'd0;
    end else begin
      placed_before <= placed;
      guard_row <= ring_empty ? predicted_low_row : ring_low_row;
    end
  end

  assign prefetch = (state != ROW_CHECK) & (state != ROW_PLACE) & (state != ROW_DRAIN) & ~placed_before;

  // DESCRIPTOR
  // The row starts once the last word of its window has gone to the partition queues, so that the
  // four partitions start it within a few cycles of each other and the output merge never waits
  // long on one of them. The centre then lies 13 to 18 rows below the ring's next row.
  logic signed [11:0] fill_distance;
  logic [4:0]         centre_distance;
  logic [5:0]         centre_slot_sum;
  logic               clk_descriptor;

  assign fill_distance = high_row - ring_next_row + 12'(fill_rows_pending);
  assign fill_done = fill_distance < 12'sd0;
  assign centre_distance = 5'(ring_next_row - centre_memory_row);
  assign centre_slot_sum = 6'(fill_slot) + 6'(WINDOW_SLOTS) - 6'(centre_distance);
  assign start = (state == ROW_FILL) & fill_done;

  clock_gate u_descriptor_gate (
    .clk      (clk),
    .enable   (start),
    .test_mode(test_mode),
    .clk_gated(clk_descriptor)
  );

  always_ff @(posedge clk_descriptor) begin
    row_cos <= cordic_cosine;
    row_sin <= cordic_sine;
    row_centre <= centre;
    row_centre_slot <= (centre_slot_sum >= 6'(WINDOW_SLOTS)) ? 5'(centre_slot_sum - 6'(WINDOW_SLOTS)) : 5'(centre_slot_sum);
    row_fill_count <= fill_count - 6'(centre_distance) + 6'd13;
  end

  // SEQUENCE
  assign admit = (state == ROW_IDLE) & row_ready & ~records_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ROW_IDLE;
    end else begin
      case (state)
        ROW_IDLE: begin
          if (admit) begin
            state <= ROW_SETUP;
          end
        end
        ROW_SETUP: begin
          state <= ROW_PARAMETERS;
        end
        ROW_PARAMETERS: begin
          if (!cordic_busy && !scale_busy) begin
            state <= ROW_CHECK;
          end
        end
        ROW_CHECK: begin
          state <= ROW_PLACE;
        end
        ROW_PLACE: begin
          state <= rebase_needed ? ROW_DRAIN : ROW_FILL;
        end
        ROW_DRAIN: begin
          if (ring_empty) begin
            state <= ROW_FILL;
          end
        end
        ROW_FILL: begin
          if (fill_done) begin
            state <= ROW_STREAM;
          end
        end
        default: begin
          if (!reading) begin
            state <= ROW_IDLE;
          end
        end
      endcase
    end
  end

endmodule
