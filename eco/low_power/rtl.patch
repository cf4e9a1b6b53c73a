diff --git a/rtl/bank_ram.sv b/rtl/bank_ram.sv
index 1ad3d21..a689b6d 100644
--- a/rtl/bank_ram.sv
+++ b/rtl/bank_ram.sv
@@ -25,17 +25,66 @@ module bank_ram
   // These registers take no reset. A reset would reach them in half a cycle from the port, and
   // their inputs are already low from the first falling edge of a reset, because the request and
   // fill registers that drive them are reset.
-  always_ff @(negedge clk) begin
+  logic clk_inverted;
+
+  assign clk_inverted = ~clk;
+
+  always_ff @(posedge clk_inverted) begin
     memory_enable <= read | write;
     memory_write <= write;
     memory_read <= read;
   end
 
-  always_ff @(negedge clk) begin
+  // INPUT GATES
+  // The gates sit on the inverted clock. The cell samples its enable while its clock is low, which
+  // is the high phase of clk here, so it takes this cycle's command and opens for the falling edge.
+  // On clk itself it would close on the previous cycle's command and miss every access that
+  // follows an idle cycle.
+  logic clk_address;
+  logic clk_data;
+
+  clock_gate u_address_gate (
+    .clk      (clk_inverted),
+    .enable   (read | write),
+    .test_mode(test_mode),
+    .clk_gated(clk_address)
+  );
+
+  clock_gate u_data_gate (
+    .clk      (clk_inverted),
+    .enable   (write),
+    .test_mode(test_mode),
+    .clk_gated(clk_data)
+  );
+
+  always_ff @(posedge clk_address) begin
     memory_address <= address;
+  end
+
+  always_ff @(posedge clk_data) begin
     memory_data <= write_data;
   end
 
+`ifndef SYNTHESIS
+  // HELD INPUT CHECK
+  // At every access the macro must see the address and data that an ungated register holds.
+  logic                          primed = 1'b0;   // set from the first falling edge on
+  logic [BANK_ADDRESS_WIDTH-1:0] expected_address;
+  logic [BANK_WORD_WIDTH-1:0]    expected_data;
+
+  always_ff @(posedge clk_inverted) begin
+    primed <= 1'b1;
+    expected_address <= address;
+    expected_data <= write_data;
+  end
+
+  assert property (@(posedge clk) primed && memory_enable |-> memory_address == expected_address)
+    else $error("bank address register holds a stale address at an access");
+
+  assert property (@(posedge clk) primed && memory_write |-> memory_data == expected_data)
+    else $error("bank data register holds stale data at a write");
+`endif
+
   // MACRO
   // Every write stores a whole word, so the bit mask is tied high. BIST is unused.
   RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
diff --git a/rtl/segment_cordic.sv b/rtl/segment_cordic.sv
index f0f4954..d355be2 100644
--- a/rtl/segment_cordic.sv
+++ b/rtl/segment_cordic.sv
@@ -22,13 +22,11 @@ module segment_cordic
   logic signed [XY_WIDTH-1:0] x [1:CORDIC_ITERATIONS];
   logic signed [XY_WIDTH-1:0] y [1:CORDIC_ITERATIONS];
   logic [ANGLE_WIDTH-1:0]     z [1:CORDIC_ITERATIONS];
-  logic [CELL_INFO_WIDTH-1:0] info [1:CORDIC_ITERATIONS];
 
   assign valid[1] = in_valid;
   assign x[1] = in_x;
   assign y[1] = in_y;
   assign z[1] = in_z;
-  assign info[1] = in_info;
 
   for (genvar i = 1; i < CORDIC_ITERATIONS; i++) begin : g_stage
     segment_cordic_stage #(
@@ -42,18 +40,74 @@ module segment_cordic
       .in_x     (x[i]),
       .in_y     (y[i]),
       .in_z     (z[i]),
-      .in_info  (info[i]),
       .out_valid(valid[i+1]),
       .out_x    (x[i+1]),
       .out_y    (y[i+1]),
-      .out_z    (z[i+1]),
-      .out_info (info[i+1])
+      .out_z    (z[i+1])
     );
   end
 
   assign out_valid = valid[CORDIC_ITERATIONS];
   assign out_x_half = x[CORDIC_ITERATIONS][XY_WIDTH-1:XY_FRACTION-1];
   assign out_z_row = z[CORDIC_ITERATIONS][ANGLE_WIDTH-1:ANGLE_FRACTION];
-  assign out_info = info[CORDIC_ITERATIONS];
+
+  // FIELD BUFFER
+  // The cell fields pass the stages unchanged, so they wait in a ring of gated entries instead of
+  // moving down the stage registers. Both pointers move on every advance, bubbles included. The
+  // read pointer is one entry ahead of the write pointer, so it reads the entry written 15
+  // advances ago, and an entry is rewritten only in the advance after its cell leaves the last stage.
+  localparam int FIELD_ENTRIES = CORDIC_ITERATIONS;   // the 15 stages and one spare
+  localparam int FIELD_POINTER_WIDTH = $clog2(FIELD_ENTRIES);
+
+  logic [FIELD_POINTER_WIDTH-1:0] write_pointer;
+  logic [FIELD_POINTER_WIDTH-1:0] read_pointer;
+  logic [CELL_INFO_WIDTH-1:0]     fields [FIELD_ENTRIES];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_pointer <= '0;
+      read_pointer <= FIELD_POINTER_WIDTH'(1);
+    end else if (advance) begin
+      write_pointer <= write_pointer + 1'b1;
+      read_pointer <= read_pointer + 1'b1;
+    end
+  end
+
+  for (genvar index = 0; index < FIELD_ENTRIES; index++) begin : g_field
+    logic                       clk_entry;
+    logic [CELL_INFO_WIDTH-1:0] entry;
+
+    clock_gate u_gate (
+      .clk      (clk),
+      .enable   (advance && in_valid && write_pointer == FIELD_POINTER_WIDTH'(index)),
+      .test_mode(test_mode),
+      .clk_gated(clk_entry)
+    );
+
+    always_ff @(posedge clk_entry) begin
+      entry <= in_info;
+    end
+
+    assign fields[index] = entry;
+  end
+
+  assign out_info = fields[read_pointer];
+
+`ifndef SYNTHESIS
+  // FIELD BUFFER CHECK
+  // A valid cell at the last stage must read the fields that the register chain would carry.
+  logic [CORDIC_ITERATIONS-1:1][CELL_INFO_WIDTH-1:0] expected_info;
+
+  always_ff @(posedge clk) begin
+    for (int stage = 1; stage < CORDIC_ITERATIONS; stage++) begin
+      if (advance && valid[stage]) begin
+        expected_info[stage] <= stage == 1 ? in_info : expected_info[stage-1];
+      end
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (!rst_n) out_valid |-> out_info == expected_info[CORDIC_ITERATIONS-1])
+    else $error("CORDIC field buffer entry %0d is stale", read_pointer);
+`endif
 
 endmodule
diff --git a/rtl/segment_cordic_stage.sv b/rtl/segment_cordic_stage.sv
index 805d588..9ecb946 100644
--- a/rtl/segment_cordic_stage.sv
+++ b/rtl/segment_cordic_stage.sv
@@ -12,12 +12,10 @@ module segment_cordic_stage
   input  logic signed [XY_WIDTH-1:0] in_x,
   input  logic signed [XY_WIDTH-1:0] in_y,
   input  logic [ANGLE_WIDTH-1:0]     in_z,
-  input  logic [CELL_INFO_WIDTH-1:0] in_info,
   output logic                       out_valid,
   output logic signed [XY_WIDTH-1:0] out_x,
   output logic signed [XY_WIDTH-1:0] out_y,
-  output logic [ANGLE_WIDTH-1:0]     out_z,
-  output logic [CELL_INFO_WIDTH-1:0] out_info
+  output logic [ANGLE_WIDTH-1:0]     out_z
 );
 
   logic signed [XY_WIDTH-1:0] x_shifted;
@@ -56,7 +54,6 @@ module segment_cordic_stage
       out_y <= in_y - x_shifted;
       out_z <= in_z + ATAN[ITERATION];
     end
-    out_info <= in_info;
   end
 
 endmodule
diff --git a/rtl/segment_scheduler.sv b/rtl/segment_scheduler.sv
index 65b576e..0552e10 100644
--- a/rtl/segment_scheduler.sv
+++ b/rtl/segment_scheduler.sv
@@ -62,6 +62,18 @@ module segment_scheduler
   logic [1:0]                    fill_bank;
   logic [BANK_ADDRESS_WIDTH-1:0] fill_address;
 
+  // The tag addresses only load for a valid correlated cell. read_needed comes late, after the
+  // address adder and compare, so the gate opens on the stage registers alone and the load still
+  // tests read_needed.
+  logic clk_tag;
+
+  clock_gate u_tag_gate (
+    .clk      (clk),
+    .enable   (advance & in_valid & in_correlated),
+    .test_mode(test_mode),
+    .clk_gated(clk_tag)
+  );
+
   for (genvar bank = 0; bank < SEGMENT_BANKS; bank++) begin : g_request
     logic [1:0] relation;
     logic [2:0] slot_row;
@@ -96,8 +108,8 @@ module segment_scheduler
       end
     end
 
-    always_ff @(posedge clk) begin
-      if (advance && read_needed[bank]) begin
+    always_ff @(posedge clk_tag) begin
+      if (read_needed[bank]) begin
         tag_address[bank] <= read_address[bank];
       end
     end
@@ -298,4 +310,31 @@ module segment_scheduler
     end
   end
 
+`ifndef SYNTHESIS
+  // GATED REGISTER CHECK
+  // The gated tag addresses must match registers clocked every cycle.
+  logic [BANK_ADDRESS_WIDTH-1:0] expected_tag_address [SEGMENT_BANKS];
+  logic                          reset_seen = 1'b0;
+
+  // The registers hold any value until the first reset, so the checks start after it.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int bank = 0; bank < SEGMENT_BANKS; bank++) begin
+      if (advance && read_needed[bank]) begin
+        expected_tag_address[bank] <= read_address[bank];
+      end
+    end
+  end
+
+  for (genvar bank = 0; bank < SEGMENT_BANKS; bank++) begin : g_tag_check
+    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) tag_valid[bank] |-> tag_address[bank] == expected_tag_address[bank])
+      else $error("bank %0d tag address is stale", bank);
+  end
+`endif
+
 endmodule
diff --git a/rtl/config_registers.sv b/rtl/config_registers.sv
index 383738c..932e056 100644
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -157,12 +157,24 @@ module config_registers (
 
   // BLANKING SECTOR
   // Outside the staging set, so a write applies from the next clk_cfg cycle on.
-  always_ff @(posedge clk_cfg) begin
+  logic blank_write;
+  logic clk_blank;
+
+  assign blank_write = (|write_bytes) & (cfg_awaddr == ADDRESS_BLANK_SECTOR);
+
+  clock_gate u_blank_gate (
+    .clk      (clk_cfg),
+    .enable   (blank_write | ~rst_n),
+    .test_mode(test_mode),
+    .clk_gated(clk_blank)
+  );
+
+  always_ff @(posedge clk_blank) begin
     if (!rst_n) begin
       blank_first_row <= 11'd0;
       blank_last_row <= 11'd0;
       blank_enable <= 1'b0;
-    end else if (cfg_awaddr == ADDRESS_BLANK_SECTOR) begin
+    end else begin
       if (write_bytes[0]) begin
         blank_first_row[7:0] <= cfg_wdata[7:0];
       end
@@ -196,15 +208,9 @@ module config_registers (
     if (!rst_n) begin
       commit <= 1'b0;
       copy_done <= 1'b0;
-      copied <= 1'b0;
-      copied_scan <= 16'd0;
     end else begin
       commit <= commit_write | (commit & ~copy);
       copy_done <= copy_request;
-      if (copy) begin
-        copied <= 1'b1;
-        copied_scan <= scan_count + 16'd1;
-      end
     end
   end
 
@@ -215,6 +221,17 @@ module config_registers (
     .clk_gated(clk_committed)
   );
 
+  // The commit status shares the committed set's gate.
+  always_ff @(posedge clk_committed) begin
+    if (!rst_n) begin
+      copied <= 1'b0;
+      copied_scan <= 16'd0;
+    end else begin
+      copied <= 1'b1;
+      copied_scan <= scan_count + 16'd1;
+    end
+  end
+
   always_ff @(posedge clk_committed) begin
     if (!rst_n) begin
       committed_translation_x <= 16'd0;
@@ -279,4 +296,51 @@ module config_registers (
     end
   end
 
+  // CHECKS
+  // The blanking sector and commit status registers of release 1.3 run ungated beside the gated
+  // ones in simulation. Both take the reset on a clock edge, so after any reset the two must
+  // agree in every cycle.
+`ifndef SYNTHESIS
+  logic [10:0] reference_first_row;
+  logic [10:0] reference_last_row;
+  logic        reference_enable;
+  logic        reference_copied;
+  logic [15:0] reference_copied_scan;
+
+  always_ff @(posedge clk_cfg) begin
+    if (!rst_n) begin
+      reference_first_row <= 11'd0;
+      reference_last_row <= 11'd0;
+      reference_enable <= 1'b0;
+      reference_copied <= 1'b0;
+      reference_copied_scan <= 16'd0;
+    end else begin
+      if (cfg_awaddr == ADDRESS_BLANK_SECTOR) begin
+        if (write_bytes[0]) begin
+          reference_first_row[7:0] <= cfg_wdata[7:0];
+        end
+        if (write_bytes[1]) begin
+          reference_first_row[10:8] <= cfg_wdata[10:8];
+        end
+        if (write_bytes[2]) begin
+          reference_last_row[7:0] <= cfg_wdata[23:16];
+        end
+        if (write_bytes[3]) begin
+          reference_last_row[10:8] <= cfg_wdata[26:24];
+          reference_enable <= cfg_wdata[31];
+        end
+      end
+      if (copy) begin
+        reference_copied <= 1'b1;
+        reference_copied_scan <= scan_count + 16'd1;
+      end
+    end
+  end
+
+  blank_current: assert property (@(posedge clk_cfg) disable iff (!rst_n)
+      {blank_enable, blank_last_row, blank_first_row} == {reference_enable, reference_last_row, reference_first_row});
+  status_current: assert property (@(posedge clk_cfg) disable iff (!rst_n)
+      {copied, copied_scan} == {reference_copied, reference_copied_scan});
+`endif
+
 endmodule
diff --git a/rtl/fill_distributor.sv b/rtl/fill_distributor.sv
index 9908eab..5cfb52a 100644
--- a/rtl/fill_distributor.sv
+++ b/rtl/fill_distributor.sv
@@ -2,6 +2,7 @@
 module fill_distributor (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             test_mode,
 
   output logic             fill_req_valid,
   input  logic             fill_req_ready,
@@ -215,6 +216,7 @@ module fill_distributor (
     stream_fifo #(.WIDTH(65), .DEPTH(DEPTH)) u_queue (
       .clk      (clk),
       .rst_n    (rst_n),
+      .test_mode(test_mode),
       .push     (push[index]),
       .push_data(push_word[index]),
       .pop      (pop[index]),
diff --git a/rtl/output_merge.sv b/rtl/output_merge.sv
index 5472d1b..5805b36 100644
--- a/rtl/output_merge.sv
+++ b/rtl/output_merge.sv
@@ -2,6 +2,7 @@
 module output_merge (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             test_mode,
 
   input  logic [3:0]       state_valid,
   output logic [3:0]       state_ready,
@@ -50,6 +51,7 @@ module output_merge (
     state_buffer u_buffer (
       .clk            (clk),
       .rst_n          (rst_n),
+      .test_mode      (test_mode),
       .state_valid    (state_valid[index]),
       .state_ready    (state_ready[index]),
       .state_data     (state_data[index]),
diff --git a/rtl/row_control.sv b/rtl/row_control.sv
index 4f57452..53e2692 100644
--- a/rtl/row_control.sv
+++ b/rtl/row_control.sv
@@ -90,45 +90,56 @@ module row_control
   logic        turn;
   logic        restart;
   logic        load;
+  logic        setup;
+  logic        clk_setup;
 
+  assign setup = state == ROW_SETUP;
   assign turn = ~first_row & (azimuth < previous_azimuth);
   assign restart = first_row | (azimuth != previous_azimuth + 11'd1);
   assign load = restart | turn;
 
   always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      copy_request <= 1'b0;
+    end else if (setup && azimuth == COMMIT_ROW) begin
+      copy_request <= 1'b1;
+    end else if (copy_done) begin
+      copy_request <= 1'b0;
+    end
+  end
+
+  // Row start
+  clock_gate u_setup_gate (
+    .clk      (clk),
+    .enable   (setup),
+    .test_mode(test_mode),
+    .clk_gated(clk_setup)
+  );
+
+  always_ff @(posedge clk_setup or negedge rst_n) begin
     if (!rst_n) begin
       first_row <= 1'b1;
       parity <= 1'b0;
       scan_count <= 16'd0;
       row_started <= 1'b0;
       memory_row <= 12'd0;
-      copy_request <= 1'b0;
     end else begin
-      if (state == ROW_SETUP) begin
-        first_row <= 1'b0;
-        memory_row <= {parity ^ turn, azimuth};
-        parity <= parity ^ turn;
-        scan_count <= scan_count + 16'(turn);
-        row_started <= 1'b1;
-      end
-      if (state == ROW_SETUP && azimuth == COMMIT_ROW) begin
-        copy_request <= 1'b1;
-      end else if (copy_done) begin
-        copy_request <= 1'b0;
-      end
+      first_row <= 1'b0;
+      memory_row <= {parity ^ turn, azimuth};
+      parity <= parity ^ turn;
+      scan_count <= scan_count + 16'(turn);
+      row_started <= 1'b1;
     end
   end
 
   // Row history
-  always_ff @(posedge clk) begin
-    if (state == ROW_SETUP) begin
-      previous_azimuth <= azimuth;
-      restart_row <= restart;
-      if (restart) begin
-        rows_since_restart <= restart_rows;
-      end else if (rows_since_restart != ROWS_SATURATED) begin
-        rows_since_restart <= rows_since_restart + 12'd1;
-      end
+  always_ff @(posedge clk_setup) begin
+    previous_azimuth <= azimuth;
+    restart_row <= restart;
+    if (restart) begin
+      rows_since_restart <= restart_rows;
+    end else if (rows_since_restart != ROWS_SATURATED) begin
+      rows_since_restart <= rows_since_restart + 12'd1;
     end
   end
 
@@ -183,19 +194,27 @@ module row_control
   logic [11:0]        centre_memory_row;
   logic [11:0]        high_row;
   logic [10:0]        centre;
+  logic               window_load;
+  logic               clk_window;
 
+  assign window_load = state == ROW_PARAMETERS;
   assign heading_rows = 9'((17'(signed'(row_heading)) + 17'sd128) >>> 8);
   assign centre_row = {~memory_row[11], memory_row[10:0]} + 12'(heading_rows);
   assign unwritten = 14'sd2060 - 14'(rows_since_restart) - 14'(heading_rows);
 
-  always_ff @(posedge clk) begin
-    if (state == ROW_PARAMETERS) begin
-      centre_memory_row <= centre_row;
-      low_row <= centre_row - 12'd12;
-      high_row <= centre_row + 12'd12;
-      centre <= memory_row[10:0] + 11'(heading_rows);
-      rebase_unwritten <= (unwritten < 14'sd0) ? 12'd0 : 12'(unwritten);
-    end
+  clock_gate u_window_gate (
+    .clk      (clk),
+    .enable   (window_load),
+    .test_mode(test_mode),
+    .clk_gated(clk_window)
+  );
+
+  always_ff @(posedge clk_window) begin
+    centre_memory_row <= centre_row;
+    low_row <= centre_row - 12'd12;
+    high_row <= centre_row + 12'd12;
+    centre <= memory_row[10:0] + 11'(heading_rows);
+    rebase_unwritten <= (unwritten < 14'sd0) ? 12'd0 : 12'(unwritten);
   end
 
   // PLACEMENT
@@ -235,6 +254,7 @@ module row_control
   logic [1:0]         next_limit_step;
   logic [11:0]        predicted_low_row;
   logic               placed_before;
+  logic               clk_placed;
 
   assign committed_rows = 9'((17'(signed'(committed_heading)) + 17'sd128) >>> 8);
   assign heading_change = committed_rows - heading_rows;
@@ -258,16 +278,22 @@ module row_control
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (state == ROW_PARAMETERS) begin
-      predicted_step <= next_step;
-      limit_step <= next_limit_step;
-    end
-    if (placed) begin
-      last_low_row <= low_row;
-      predicted_low_row <= low_row + 12'(predicted_step);
-      limit_row <= low_row + 12'(limit_step) + 12'd26;
-    end
+  always_ff @(posedge clk_window) begin
+    predicted_step <= next_step;
+    limit_step <= next_limit_step;
+  end
+
+  clock_gate u_placed_gate (
+    .clk      (clk),
+    .enable   (placed),
+    .test_mode(test_mode),
+    .clk_gated(clk_placed)
+  );
+
+  always_ff @(posedge clk_placed) begin
+    last_low_row <= low_row;
+    predicted_low_row <= low_row + 12'(predicted_step);
+    limit_row <= low_row + 12'(limit_step) + 12'd26;
   end
 
   // Only a placement can lower the registered guard, so prefetch also waits for the cycle
@@ -359,4 +385,22 @@ module row_control
     end
   end
 
+  // CHECKS
+  // Each gated group must take every load, so that it holds what an ungated register would.
+  setup_taken: assert property (@(posedge clk) disable iff (!rst_n)
+      setup |=> !first_row && row_started && memory_row == $past({parity ^ turn, azimuth})
+          && scan_count == $past(scan_count + 16'(turn)) && previous_azimuth == $past(azimuth) && restart_row == $past(restart));
+  restart_taken: assert property (@(posedge clk) disable iff (!rst_n)
+      setup && restart |=> rows_since_restart == $past(restart_rows));
+  count_taken: assert property (@(posedge clk) disable iff (!rst_n)
+      setup && !restart && rows_since_restart != ROWS_SATURATED |=> rows_since_restart == $past(rows_since_restart) + 12'd1);
+  window_taken: assert property (@(posedge clk) disable iff (!rst_n)
+      window_load |=> centre_memory_row == $past(centre_row) && low_row == $past(centre_row - 12'd12)
+          && high_row == $past(centre_row + 12'd12) && centre == $past(memory_row[10:0] + 11'(heading_rows))
+          && rebase_unwritten == $past((unwritten < 14'sd0) ? 12'd0 : 12'(unwritten))
+          && predicted_step == $past(next_step) && limit_step == $past(next_limit_step));
+  placed_taken: assert property (@(posedge clk) disable iff (!rst_n)
+      placed |=> last_low_row == $past(low_row) && predicted_low_row == $past(low_row + 12'(predicted_step))
+          && limit_row == $past(low_row + 12'(limit_step) + 12'd26));
+
 endmodule
diff --git a/rtl/row_records.sv b/rtl/row_records.sv
index 0e99749..2d06b53 100644
--- a/rtl/row_records.sv
+++ b/rtl/row_records.sv
@@ -2,6 +2,7 @@
 module row_records (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
 
   input  logic        push,
   input  logic [11:0] push_memory_row,
@@ -50,7 +51,6 @@ module row_records (
       converter_pointer <= 3'd0;
       writeback_pointer <= 3'd0;
       retire_pointer <= 3'd0;
-      row_count <= 32'd0;
     end else begin
       if (push) begin
         push_pointer <= push_pointer + 3'd1;
@@ -66,17 +66,77 @@ module row_records (
       end
       if (retire) begin
         retire_pointer <= retire_pointer + 3'd1;
-        row_count <= row_count + 32'd1;
       end
     end
   end
 
+  // ENTRY STORAGE
+  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
+    logic        clk_entry;
+    logic [11:0] memory_row;
+    logic [10:0] azimuth;
+    logic [11:0] low_row;
+
+    clock_gate u_gate (
+      .clk      (clk),
+      .enable   (push && push_pointer[1:0] == 2'(index)),
+      .test_mode(test_mode),
+      .clk_gated(clk_entry)
+    );
+
+    always_ff @(posedge clk_entry) begin
+      memory_row <= push_memory_row;
+      azimuth <= push_azimuth;
+      low_row <= push_low_row;
+    end
+
+    assign memory_rows[index] = memory_row;
+    assign azimuths[index] = azimuth;
+    assign low_rows[index] = low_row;
+  end
+
+  // ROW COUNT
+  logic clk_count;
+
+  clock_gate u_count_gate (
+    .clk      (clk),
+    .enable   (retire),
+    .test_mode(test_mode),
+    .clk_gated(clk_count)
+  );
+
+  always_ff @(posedge clk_count or negedge rst_n) begin
+    if (!rst_n) begin
+      row_count <= 32'd0;
+    end else begin
+      row_count <= row_count + 32'd1;
+    end
+  end
+
+  // CHECKS
+  // An ungated copy of the entries runs beside them in simulation. Every record that a reader
+  // holds must match it, and the count must step on each retire.
+`ifndef SYNTHESIS
+  logic [DEPTH-1:0][11:0] reference_memory_rows;
+  logic [DEPTH-1:0][10:0] reference_azimuths;
+  logic [DEPTH-1:0][11:0] reference_low_rows;
+
   always_ff @(posedge clk) begin
     if (push) begin
-      memory_rows[push_pointer[1:0]] <= push_memory_row;
-      azimuths[push_pointer[1:0]] <= push_azimuth;
-      low_rows[push_pointer[1:0]] <= push_low_row;
+      reference_memory_rows[push_pointer[1:0]] <= push_memory_row;
+      reference_azimuths[push_pointer[1:0]] <= push_azimuth;
+      reference_low_rows[push_pointer[1:0]] <= push_low_row;
     end
   end
 
+  ring_current: assert property (@(posedge clk) disable iff (!rst_n)
+      !ring_empty |-> ring_low_row == reference_low_rows[ring_pointer[1:0]]);
+  converter_current: assert property (@(posedge clk) disable iff (!rst_n)
+      converter_pointer != push_pointer |-> converter_azimuth == reference_azimuths[converter_pointer[1:0]]);
+  writeback_current: assert property (@(posedge clk) disable iff (!rst_n)
+      writeback_pointer != push_pointer |-> writeback_memory_row == reference_memory_rows[writeback_pointer[1:0]]);
+  count_current: assert property (@(posedge clk) disable iff (!rst_n)
+      retire |=> row_count == $past(row_count) + 32'd1);
+`endif
+
 endmodule
diff --git a/rtl/scan_correlator.sv b/rtl/scan_correlator.sv
index 4c0fc58..a1865b3 100644
--- a/rtl/scan_correlator.sv
+++ b/rtl/scan_correlator.sv
@@ -351,6 +351,7 @@ module scan_correlator
   fill_distributor u_fill_distributor (
     .clk                 (clk_core),
     .rst_n               (core_rst_n),
+    .test_mode           (test_mode),
     .fill_req_valid      (fill_req_valid),
     .fill_req_ready      (fill_req_ready),
     .fill_req_row        (fill_req_row),
@@ -389,6 +390,7 @@ module scan_correlator
   row_records u_row_records (
     .clk                 (clk_core),
     .rst_n               (core_rst_n),
+    .test_mode           (test_mode),
     .push                (record_push),
     .push_memory_row     (memory_row),
     .push_azimuth        (azimuth),
@@ -407,6 +409,7 @@ module scan_correlator
   output_merge u_output_merge (
     .clk                 (clk_core),
     .rst_n               (core_rst_n),
+    .test_mode           (test_mode),
     .state_valid         (state_valid),
     .state_ready         (state_ready),
     .state_data          (state_data),
diff --git a/rtl/state_buffer.sv b/rtl/state_buffer.sv
index 3f53cac..c9e5be8 100644
--- a/rtl/state_buffer.sv
+++ b/rtl/state_buffer.sv
@@ -2,6 +2,7 @@
 module state_buffer (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
 
   input  logic        state_valid,
   output logic        state_ready,
@@ -64,10 +65,41 @@ module state_buffer (
     end
   end
 
+  // STORAGE
+  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
+    logic        clk_entry;
+    logic [16:0] entry;
+
+    clock_gate u_gate (
+      .clk      (clk),
+      .enable   (push && write_pointer[2:0] == 3'(index)),
+      .test_mode(test_mode),
+      .clk_gated(clk_entry)
+    );
+
+    always_ff @(posedge clk_entry) begin
+      entry <= {state_detect, state_data};
+    end
+
+    assign entries[index] = entry;
+  end
+
+  // CHECKS
+  // An ungated copy of the entries runs beside them in simulation, and every entry that either
+  // merge reads must match it.
+`ifndef SYNTHESIS
+  logic [DEPTH-1:0][16:0] reference_entries;
+
   always_ff @(posedge clk) begin
     if (push) begin
-      entries[write_pointer[2:0]] <= {state_detect, state_data};
+      reference_entries[write_pointer[2:0]] <= {state_detect, state_data};
     end
   end
 
+  converter_current: assert property (@(posedge clk) disable iff (!rst_n)
+      converter_valid |-> entries[converter_pointer[2:0]] == reference_entries[converter_pointer[2:0]]);
+  word_current: assert property (@(posedge clk) disable iff (!rst_n)
+      word_valid |-> (word_pointer[2] ? entries[7:4] == reference_entries[7:4] : entries[3:0] == reference_entries[3:0]));
+`endif
+
 endmodule
diff --git a/rtl/stream_fifo.sv b/rtl/stream_fifo.sv
index a4ab778..0af6813 100644
--- a/rtl/stream_fifo.sv
+++ b/rtl/stream_fifo.sv
@@ -1,10 +1,11 @@
-// Small queue of up to three words whose head is always a register.
+// Small queue of up to three words, each entry on its own gated clock.
 module stream_fifo #(
   parameter int WIDTH = 8,
   parameter int DEPTH = 3
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             test_mode,
   input  logic             push,
   input  logic [WIDTH-1:0] push_data,
   input  logic             pop,
@@ -14,30 +15,78 @@ module stream_fifo #(
 );
 
   logic [DEPTH-1:0][WIDTH-1:0] entries;
-  logic [1:0]                  write_index;
+  logic [1:0]                  write_pointer;
+  logic [1:0]                  read_pointer;
 
   assign out_valid = level != 2'd0;
-  assign out_data = entries[0];
 
-  // Entries move one place towards the head on every pop.
-  assign write_index = pop ? level - 2'd1 : level;
+  // The pointers count to DEPTH - 1 only, so the head is chosen without a read past the end.
+  always_comb begin
+    out_data = entries[0];
+    for (int index = 1; index < DEPTH; index++) begin
+      if (read_pointer == 2'(index)) begin
+        out_data = entries[index];
+      end
+    end
+  end
 
+  // POINTERS
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       level <= 2'd0;
+      write_pointer <= 2'd0;
+      read_pointer <= 2'd0;
     end else begin
       level <= level + 2'(push) - 2'(pop);
+      if (push) begin
+        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
+      end
+      if (pop) begin
+        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
+      end
+    end
+  end
+
+  // STORAGE
+  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
+    logic             clk_entry;
+    logic [WIDTH-1:0] entry;
+
+    clock_gate u_gate (
+      .clk      (clk),
+      .enable   (push && write_pointer == 2'(index)),
+      .test_mode(test_mode),
+      .clk_gated(clk_entry)
+    );
+
+    always_ff @(posedge clk_entry) begin
+      entry <= push_data;
     end
+
+    assign entries[index] = entry;
   end
 
+  // CHECKS
+  // The shifting queue of release 1.3 runs beside the entries in simulation, and the head must
+  // match it whenever it is valid.
+`ifndef SYNTHESIS
+  logic [DEPTH-1:0][WIDTH-1:0] reference_entries;
+  logic [1:0]                  reference_index;
+
+  assign reference_index = pop ? level - 2'd1 : level;
+
   always_ff @(posedge clk) begin
     for (int index = 0; index < DEPTH; index++) begin
-      if (push && write_index == 2'(index)) begin
-        entries[index] <= push_data;
+      if (push && reference_index == 2'(index)) begin
+        reference_entries[index] <= push_data;
       end else if (pop && index < DEPTH - 1) begin
-        entries[index] <= entries[(index + 1) % DEPTH];
+        reference_entries[index] <= reference_entries[(index + 1) % DEPTH];
       end
     end
   end
 
+  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && level == 2'(DEPTH)));
+  head_current: assert property (@(posedge clk) disable iff (!rst_n) out_valid |-> out_data == reference_entries[0]);
+`endif
+
 endmodule
