diff -ruN a/tb/scan_correlator_tb.sv b/tb/scan_correlator_tb.sv
--- a/tb/scan_correlator_tb.sv	2026-12-22 06:28:05.260897100 +0000
+++ b/tb/scan_correlator_tb.sv	2026-12-22 06:36:27.590314394 +0000
@@ -886,6 +886,7 @@
   logic [31:0]   sector_now = 0;
   longint        sector_cycle = 0;
   longint        cfg_reset_cycle = -1;  // clk_core cycle in which rst_cfg_n last fell
+  longint        det_reset_cycle = -1;  // clk_core cycle in which rst_det_n last fell
 
   int     port_beat = 0;                 // beat at the head of the port
   int     port_rows = 0;
@@ -998,6 +999,9 @@
     sector_now = 0;
   end
 
+  always @(negedge rst_det_n)
+    det_reset_cycle = sector_cycle + 1;
+
   function automatic int blank_choices(input int decision);
     int pairs;
     pairs = 0;
@@ -1080,6 +1084,15 @@
     return -1;
   endfunction
 
+  function automatic bit find_outcome(input int azimuth, output row_outcome_t outcome);
+    for (int index = row_outcomes.size() - 1; index >= 0; index--)
+      if (row_outcomes[index].azimuth == azimuth) begin
+        outcome = row_outcomes[index];
+        return 1;
+      end
+    return 0;
+  endfunction
+
   function automatic string outcome_name(input int seen);
     case (seen)
       SEEN_CLEAR:   return "not blanked";
@@ -2023,6 +2036,10 @@
     int cleared_rows [$];
     int crossing;
     longint predicted;
+    int first_outcome;
+    int blanked_rows;
+    int clear_rows;
+    row_outcome_t outcome;
 
     start_up();
     write_register(ADDRESS_RESTART_ROWS, 32'd4095);
@@ -2157,6 +2174,92 @@
     expect_outcome(1806, 0, "not blanked before the core reset");
     expect_outcome(1820, 1, "first row after the core reset");
     expect_outcome(1823, 0, "after the sector");
+
+    // detector reset in the middle of a row
+    // Row 1904 is leaving the port when row 1905 is cut at beat 100. The row is sent again from the
+    // edge that releases the reset, so its first beat waits through the flush.
+    write_register(ADDRESS_RESTART_ROWS, 32'd4095);
+    sector = sector_value(1904, 1906, 1);
+    write_register(ADDRESS_BLANK_SECTOR, sector);
+    first_outcome = row_outcomes.size();
+    send_rows(1900, 5);
+    send_row(1905, 256, 100);
+    wait_core_cycles(5);
+    fork
+      pulse_reset(2, 12);
+      begin
+        @(posedge rst_det_n);
+        send_row(1905);
+      end
+      begin
+        wait (!rst_det_n);
+        expect_register(ADDRESS_BLANK_SECTOR, sector, "BLANK_SECTOR during the detector reset");
+      end
+    join
+    expect_register(ADDRESS_BLANK_SECTOR, sector, "BLANK_SECTOR after the detector reset");
+    send_rows(1906, 3);
+    wait_quiet();
+    expect_outcome(1903, 0, "before the sector");
+    expect_outcome(1904, 1, "leaving the port when the detector reset came");
+    expect_outcome(1905, 1, "cut by the detector reset and sent again");
+    expect_outcome(1906, 1, "kept sector");
+    expect_outcome(1907, 0, "after the sector");
+    if (!find_outcome(1904, outcome) || !(outcome.start_cycle < det_reset_cycle && outcome.end_cycle > det_reset_cycle))
+      fail("row 1904 was not leaving the port when the detector reset came");
+    $display("detector reset in cycle %0d, row 1904 left the port from cycle %0d to %0d", det_reset_cycle,
+             outcome.start_cycle, outcome.end_cycle);
+
+    // detector reset behind a stalled converter
+    // Beat 254 of row 1911 is held on the port, so row 1912 has started in the core while its beat 0
+    // stays out of the output buffer. Row 1913 is complete and the detector waits in row 1914. The
+    // converter is let go in the middle of the reset, so the output start of row 1912 falls inside
+    // it. The core finishes that row and drops row 1913.
+    sector = sector_value(1912, 1915, 1);
+    write_register(ADDRESS_BLANK_SECTOR, sector);
+    conv_stalls = '{'{1911, 253, 1000000}};
+    fork
+      send_rows(1909, 8);
+      begin
+        wait_port(1911, 254);
+        waited = 0;
+        do begin
+          wait_core_cycles(20);
+          read_register(ADDRESS_ROW_STATUS, value);
+          waited++;
+        end while (!(value[31] && int'(value[10:0]) == 1912 && driver_row == 1914) && waited < 100);
+        stalled_row = int'(conv_row);
+        started_row = int'(value[10:0]);
+        if (stalled_row != 1911 || started_row != 1912 || driver_row != 1914)
+          fail($sformatf("row %0d at the stalled port, row %0d started and row %0d offered, expected rows 1911, 1912 and 1914",
+                         stalled_row, started_row, driver_row));
+        fork
+          pulse_reset(2, 30);
+          begin
+            wait_core_cycles(10);
+            stall_cycles = 0;
+          end
+        join
+      end
+    join
+    wait_quiet();
+    expect_outcome(1911, 0, "before the sector");
+    expect_outcome(1912, 1, "started before the detector reset");
+    expect_outcome(1915, 1, "kept sector");
+    expect_outcome(1916, 0, "after the sector");
+    if (outcome_of(1913) >= 0)
+      fail("row 1913 was complete and not started at the detector reset, and was processed");
+    if (!find_outcome(1912, outcome) || outcome.start_cycle < det_reset_cycle || outcome.start_cycle > det_reset_cycle + 30)
+      fail("the output start of row 1912 was not inside the detector reset");
+    $display("detector reset in cycle %0d, output start of row 1912 in cycle %0d, row 1914 %s", det_reset_cycle,
+             outcome.start_cycle, outcome_name(outcome_of(1914)));
+
+    blanked_rows = 0;
+    clear_rows = 0;
+    for (int index = first_outcome; index < row_outcomes.size(); index++) begin
+      blanked_rows += row_outcomes[index].seen == SEEN_BLANKED;
+      clear_rows += row_outcomes[index].seen == SEEN_CLEAR;
+    end
+    $display("%0d rows blanked and %0d not blanked around the detector resets", blanked_rows, clear_rows);
     check_status();
   endtask
 
