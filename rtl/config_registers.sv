// AXI4-Lite configuration and status registers on clk_cfg.
module config_registers (
  input  logic        clk_cfg,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [7:0]  cfg_awaddr,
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
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  input  logic [15:0] scan_count,
  input  logic        row_started,
  input  logic [11:0] row_memory_row,
  input  logic [31:0] miss_count,
  input  logic [31:0] row_count,
  input  logic        copy_request,
  output logic        copy_done,

  output logic [15:0] committed_translation_x,
  output logic [15:0] committed_translation_y,
  output logic [15:0] committed_heading,
  output logic [3:0]  committed_m,
  output logic [3:0]  committed_n,
  output logic [7:0]  committed_threshold,
  output logic [9:0]  committed_min_range,
  output logic [11:0] restart_rows
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_TRANSLATION_X = 8'h08;
  localparam logic [7:0] ADDRESS_TRANSLATION_Y = 8'h0C;
  localparam logic [7:0] ADDRESS_HEADING = 8'h10;
  localparam logic [7:0] ADDRESS_DETECTION = 8'h14;
  localparam logic [7:0] ADDRESS_MIN_RANGE = 8'h18;
  localparam logic [7:0] ADDRESS_COMMIT_STATUS = 8'h1C;
  localparam logic [7:0] ADDRESS_SCAN_COUNT = 8'h20;
  localparam logic [7:0] ADDRESS_ROW_STATUS = 8'h24;
  localparam logic [7:0] ADDRESS_MISS_COUNT = 8'h28;
  localparam logic [7:0] ADDRESS_ROW_COUNT = 8'h2C;
  localparam logic [7:0] ADDRESS_RESTART_ROWS = 8'h30;
  localparam logic [31:0] IDENTIFIER = 32'h5053_4331;

  assign cfg_bresp = 2'b00;
  assign cfg_rresp = 2'b00;

  // WRITE CHANNELS
  // Both readies rise together for one cycle once address and data are both offered. The
  // handshake registers reset at once, so a reset ends a transfer without a response.
  logic write_take;

  assign write_take = cfg_awvalid & cfg_wvalid & cfg_awready;
  assign cfg_wready = cfg_awready;

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      cfg_awready <= 1'b0;
      cfg_bvalid <= 1'b0;
    end else if (write_take) begin
      cfg_awready <= 1'b0;
      cfg_bvalid <= 1'b1;
    end else if (cfg_bvalid) begin
      cfg_bvalid <= ~cfg_bready;
    end else begin
      cfg_awready <= cfg_awvalid & cfg_wvalid;
    end
  end

  // STAGING WRITES
  // Register contents take the synchronized reset on the clock edge, because the core samples
  // them on timed paths.
  logic [3:0]  write_bytes;
  logic [15:0] byte_mask;
  logic        staging_write;
  logic        clk_staging;
  logic [15:0] staging_translation_x;
  logic [15:0] staging_translation_y;
  logic [15:0] staging_heading;
  logic [3:0]  staging_m;
  logic [3:0]  staging_n;
  logic [7:0]  staging_threshold;
  logic [9:0]  staging_min_range;
  logic [3:0]  written_m;
  logic [3:0]  written_n;

  assign write_bytes = cfg_wstrb & {4{write_take}};
  assign byte_mask = {{8{write_bytes[1]}}, {8{write_bytes[0]}}};
  assign staging_write = (|write_bytes) & (cfg_awaddr inside {ADDRESS_TRANSLATION_X, ADDRESS_TRANSLATION_Y,
      ADDRESS_HEADING, ADDRESS_DETECTION, ADDRESS_MIN_RANGE, ADDRESS_RESTART_ROWS});

  // Clamps of M and N
  assign written_m = (cfg_wdata[3:0] > 4'd8) ? 4'd8 : cfg_wdata[3:0];
  assign written_n = (cfg_wdata[11:8] > 4'd8) ? 4'd8 : ((cfg_wdata[11:8] == 4'd0) ? 4'd1 : cfg_wdata[11:8]);

  clock_gate u_staging_gate (
    .clk      (clk_cfg),
    .enable   (staging_write | ~rst_n),
    .test_mode(test_mode),
    .clk_gated(clk_staging)
  );

  always_ff @(posedge clk_staging) begin
    if (!rst_n) begin
      staging_translation_x <= 16'd0;
      staging_translation_y <= 16'd0;
      staging_heading <= 16'd0;
      staging_m <= 4'd2;
      staging_n <= 4'd3;
      staging_threshold <= 8'd128;
      staging_min_range <= 10'd16;
      restart_rows <= 12'd0;
    end else begin
      case (cfg_awaddr)
        ADDRESS_TRANSLATION_X: begin
          staging_translation_x <= (staging_translation_x & ~byte_mask) | (cfg_wdata[15:0] & byte_mask);
        end
        ADDRESS_TRANSLATION_Y: begin
          staging_translation_y <= (staging_translation_y & ~byte_mask) | (cfg_wdata[15:0] & byte_mask);
        end
        ADDRESS_HEADING: begin
          staging_heading <= (staging_heading & ~byte_mask) | (cfg_wdata[15:0] & byte_mask);
        end
        ADDRESS_DETECTION: begin
          staging_m <= write_bytes[0] ? written_m : staging_m;
          staging_n <= write_bytes[1] ? written_n : staging_n;
          staging_threshold <= write_bytes[2] ? cfg_wdata[23:16] : staging_threshold;
        end
        ADDRESS_MIN_RANGE: begin
          staging_min_range <= (staging_min_range & ~byte_mask[9:0]) | (cfg_wdata[9:0] & byte_mask[9:0]);
        end
        ADDRESS_RESTART_ROWS: begin
          restart_rows <= (restart_rows & ~byte_mask[11:0]) | (cfg_wdata[11:0] & byte_mask[11:0]);
        end
        default: begin
        end
      endcase
    end
  end

  // COMMIT
  // A staging write in the copy cycle misses the copy, and a COMMIT write in that cycle sets the
  // bit again.
  logic        commit;
  logic        copy;
  logic        commit_write;
  logic        copied;
  logic [15:0] copied_scan;
  logic        clk_committed;

  assign commit_write = write_bytes[0] & (cfg_awaddr == ADDRESS_CONTROL) & cfg_wdata[0];
  assign copy = copy_request & ~copy_done & commit;

  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      commit <= 1'b0;
      copy_done <= 1'b0;
      copied <= 1'b0;
      copied_scan <= 16'd0;
    end else begin
      commit <= commit_write | (commit & ~copy);
      copy_done <= copy_request;
      if (copy) begin
        copied <= 1'b1;
        copied_scan <= scan_count + 16'd1;
      end
    end
  end

  clock_gate u_committed_gate (
    .clk      (clk_cfg),
    .enable   (copy | ~rst_n),
    .test_mode(test_mode),
    .clk_gated(clk_committed)
  );

  always_ff @(posedge clk_committed) begin
    if (!rst_n) begin
      committed_translation_x <= 16'd0;
      committed_translation_y <= 16'd0;
      committed_heading <= 16'd0;
      committed_m <= 4'd2;
      committed_n <= 4'd3;
      committed_threshold <= 8'd128;
      committed_min_range <= 10'd16;
    end else begin
      committed_translation_x <= staging_translation_x;
      committed_translation_y <= staging_translation_y;
      committed_heading <= staging_heading;
      committed_m <= staging_m;
      committed_n <= staging_n;
      committed_threshold <= staging_threshold;
      committed_min_range <= staging_min_range;
    end
  end

  // READS
  logic [31:0] read_value;

  always_comb begin
    case (cfg_araddr)
      ADDRESS_ID: read_value = IDENTIFIER;
      ADDRESS_CONTROL: read_value = {31'd0, commit};
      ADDRESS_TRANSLATION_X: read_value = {16'd0, staging_translation_x};
      ADDRESS_TRANSLATION_Y: read_value = {16'd0, staging_translation_y};
      ADDRESS_HEADING: read_value = {16'd0, staging_heading};
      ADDRESS_DETECTION: read_value = {8'd0, staging_threshold, 4'd0, staging_n, 4'd0, staging_m};
      ADDRESS_MIN_RANGE: read_value = {22'd0, staging_min_range};
      ADDRESS_COMMIT_STATUS: read_value = {copied, 15'd0, copied_scan};
      ADDRESS_SCAN_COUNT: read_value = {16'd0, scan_count};
      ADDRESS_ROW_STATUS: read_value = {row_started, 19'd0, row_memory_row};
      ADDRESS_MISS_COUNT: read_value = miss_count;
      ADDRESS_ROW_COUNT: read_value = row_count;
      ADDRESS_RESTART_ROWS: read_value = {20'd0, restart_rows};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      cfg_arready <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else if (cfg_arvalid && cfg_arready) begin
      cfg_arready <= 1'b0;
      cfg_rvalid <= 1'b1;
    end else if (cfg_rvalid && cfg_rready) begin
      cfg_arready <= 1'b1;
      cfg_rvalid <= 1'b0;
    end else if (!cfg_rvalid) begin
      cfg_arready <= 1'b1;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_arvalid && cfg_arready) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
