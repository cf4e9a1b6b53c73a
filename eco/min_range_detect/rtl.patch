diff -ruN a/rtl/config_registers.sv b/rtl/config_registers.sv
--- a/rtl/config_registers.sv	2026-12-22 16:23:30.782563645 +0000
+++ b/rtl/config_registers.sv	2026-12-22 16:23:30.909345187 +0000
@@ -57,7 +57,7 @@
   localparam logic [7:0] ADDRESS_ROW_COUNT = 8'h2C;
   localparam logic [7:0] ADDRESS_RESTART_ROWS = 8'h30;
   localparam logic [7:0] ADDRESS_BLANK_SECTOR = 8'h34;
-  localparam logic [31:0] IDENTIFIER = 32'h5053_4332;
+  localparam logic [31:0] IDENTIFIER = 32'h5053_4333;
 
   assign cfg_bresp = 2'b00;
   assign cfg_rresp = 2'b00;
diff -ruN a/rtl/segment_update.sv b/rtl/segment_update.sv
--- a/rtl/segment_update.sv	2026-12-22 16:23:30.782278360 +0000
+++ b/rtl/segment_update.sv	2026-12-22 16:23:30.909151674 +0000
@@ -134,10 +134,11 @@
   assign new_history = {select_history[6:0], hit};
   assign new_average = 8'(({1'b0, select_average, 1'b0} + {2'b00, select_average} + {2'b00, select_amplitude} + 10'd2) >> 2);
 
-  // Uncorrelated cells pass their hit and amplitude through.
+  // Uncorrelated cells pass their hit and amplitude through. A cell inside the minimum range is neither correlated
+  // nor a window miss, and reports no detection.
   assign out_write = advance & select_valid;
   assign out_state = select_correlated ? {new_history, new_average} : {7'b0, hit, select_amplitude};
-  assign out_detect = select_correlated ? ones(new_history & detect_mask) >= result_m : hit;
+  assign out_detect = select_correlated ? ones(new_history & detect_mask) >= result_m : hit & select_missed;
   assign out_missed = select_missed;
   assign out_last = select_last;
 
