diff -ruN a/rtl/config_registers.sv b/rtl/config_registers.sv
--- a/rtl/config_registers.sv	2026-12-21 23:47:10.849320779 +0000
+++ b/rtl/config_registers.sv	2026-12-21 23:47:20.957289647 +0000
@@ -37,7 +37,10 @@
   output logic [3:0]  committed_n,
   output logic [7:0]  committed_threshold,
   output logic [9:0]  committed_min_range,
-  output logic [11:0] restart_rows
+  output logic [11:0] restart_rows,
+  output logic [10:0] blank_first_row,
+  output logic [10:0] blank_last_row,
+  output logic        blank_enable
 );
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
@@ -53,7 +56,8 @@
   localparam logic [7:0] ADDRESS_MISS_COUNT = 8'h28;
   localparam logic [7:0] ADDRESS_ROW_COUNT = 8'h2C;
   localparam logic [7:0] ADDRESS_RESTART_ROWS = 8'h30;
-  localparam logic [31:0] IDENTIFIER = 32'h5053_4331;
+  localparam logic [7:0] ADDRESS_BLANK_SECTOR = 8'h34;
+  localparam logic [31:0] IDENTIFIER = 32'h5053_4332;
 
   assign cfg_bresp = 2'b00;
   assign cfg_rresp = 2'b00;
@@ -151,6 +155,30 @@
     end
   end
 
+  // BLANKING SECTOR
+  // Outside the staging set, so a write applies from the next clk_cfg cycle on.
+  always_ff @(posedge clk_cfg) begin
+    if (!rst_n) begin
+      blank_first_row <= 11'd0;
+      blank_last_row <= 11'd0;
+      blank_enable <= 1'b0;
+    end else if (cfg_awaddr == ADDRESS_BLANK_SECTOR) begin
+      if (write_bytes[0]) begin
+        blank_first_row[7:0] <= cfg_wdata[7:0];
+      end
+      if (write_bytes[1]) begin
+        blank_first_row[10:8] <= cfg_wdata[10:8];
+      end
+      if (write_bytes[2]) begin
+        blank_last_row[7:0] <= cfg_wdata[23:16];
+      end
+      if (write_bytes[3]) begin
+        blank_last_row[10:8] <= cfg_wdata[26:24];
+        blank_enable <= cfg_wdata[31];
+      end
+    end
+  end
+
   // COMMIT
   // A staging write in the copy cycle misses the copy, and a COMMIT write in that cycle sets the
   // bit again.
@@ -225,6 +253,7 @@
       ADDRESS_MISS_COUNT: read_value = miss_count;
       ADDRESS_ROW_COUNT: read_value = row_count;
       ADDRESS_RESTART_ROWS: read_value = {20'd0, restart_rows};
+      ADDRESS_BLANK_SECTOR: read_value = {blank_enable, 4'd0, blank_last_row, 5'd0, blank_first_row};
       default: read_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/output_merge.sv b/rtl/output_merge.sv
--- a/rtl/output_merge.sv	2026-12-21 23:47:10.849471042 +0000
+++ b/rtl/output_merge.sv	2026-12-21 23:47:20.957588368 +0000
@@ -13,6 +13,9 @@
   output logic             ring_release,
   input  logic [10:0]      converter_azimuth,
   output logic             converter_done,
+  input  logic [10:0]      blank_first_row,
+  input  logic [10:0]      blank_last_row,
+  input  logic             blank_enable,
   input  logic [11:0]      writeback_memory_row,
   output logic             writeback_done,
 
@@ -127,13 +130,43 @@
     end
   end
 
+  // DETECTION BLANKING
+  // A row is decided as its beat 0 enters the output buffer. The flag follows the compare while beat 0
+  // waits and holds from its accept on, so beat 0 is masked by the compare and the later beats by the
+  // flag, and a beat already in the buffer never changes. The register comes from clk_cfg on a timed path.
+  logic [10:0]     blank_offset;
+  logic [10:0]     blank_width;
+  logic            blank_compare;
+  logic            blank_row;
+  logic            blank_beat;
+  logic [3:0][8:0] shown_fields;
+
+  assign blank_offset = converter_azimuth - blank_first_row;
+  assign blank_width = blank_last_row - blank_first_row;
+  assign blank_compare = blank_enable & (blank_offset <= blank_width);
+  assign blank_beat = (converter_index == 8'd0) ? blank_compare : blank_row;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      blank_row <= 1'b0;
+    end else begin
+      blank_row <= blank_beat;
+    end
+  end
+
+  always_comb begin
+    for (int index = 0; index < 4; index++) begin
+      shown_fields[index] = {converter_fields[index][8] & ~blank_beat, converter_fields[index][7:0]};
+    end
+  end
+
   skid_buffer #(.WIDTH(48)) u_converter_output (
     .clk      (clk),
     .rst_n    (rst_n),
     .open     (1'b1),
     .in_valid (&converter_valid),
     .in_ready (converter_in_ready),
-    .in_data  ({converter_azimuth, converter_final, converter_fields}),
+    .in_data  ({converter_azimuth, converter_final, shown_fields}),
     .out_valid(conv_valid),
     .out_ready(conv_ready),
     .out_data ({conv_row, conv_last, conv_data})
diff -ruN a/rtl/scan_correlator.sv b/rtl/scan_correlator.sv
--- a/rtl/scan_correlator.sv	2026-12-21 23:47:10.849656452 +0000
+++ b/rtl/scan_correlator.sv	2026-12-21 23:47:24.788138727 +0000
@@ -233,6 +233,9 @@
   logic [7:0]            committed_threshold;
   logic [9:0]            committed_min_range;
   logic [11:0]           restart_rows;
+  logic [10:0]           blank_first_row;
+  logic [10:0]           blank_last_row;
+  logic                  blank_enable;
   logic                  copy_request;
   logic                  copy_done;
   logic [11:0]           ring_next_row;
@@ -413,6 +416,9 @@
     .ring_release        (ring_release),
     .converter_azimuth   (converter_azimuth),
     .converter_done      (converter_done),
+    .blank_first_row     (blank_first_row),
+    .blank_last_row      (blank_last_row),
+    .blank_enable        (blank_enable),
     .writeback_memory_row(writeback_memory_row),
     .writeback_done      (writeback_done),
     .conv_valid          (conv_valid),
@@ -467,7 +473,10 @@
     .committed_n            (committed_n),
     .committed_threshold    (committed_threshold),
     .committed_min_range    (committed_min_range),
-    .restart_rows           (restart_rows)
+    .restart_rows           (restart_rows),
+    .blank_first_row        (blank_first_row),
+    .blank_last_row         (blank_last_row),
+    .blank_enable           (blank_enable)
   );
 
   // PARTITIONS
