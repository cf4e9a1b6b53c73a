diff -ruN a/designs/segment_correlator.json b/designs/segment_correlator.json
--- a/designs/segment_correlator.json	2026-12-22 16:28:06.637454121 +0000
+++ b/designs/segment_correlator.json	2026-12-22 16:29:33.722227195 +0000
@@ -35,7 +35,9 @@
       "+test=motion +seed=3 +segment=0",
       "+test=motion +seed=4 +segment=3",
       "+test=reset +seed=1",
-      "+test=reset +seed=2 +segment=3"
+      "+test=reset +seed=2 +segment=3",
+      "+test=min_range +seed=1 +segment=0",
+      "+test=min_range +seed=2 +segment=3"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/tb/psc_reference_pkg.sv b/tb/psc_reference_pkg.sv
--- a/tb/psc_reference_pkg.sv	2026-12-22 16:28:06.640876518 +0000
+++ b/tb/psc_reference_pkg.sv	2026-12-22 16:29:41.389621243 +0000
@@ -178,6 +178,13 @@
     detect = hit;
   endfunction
 
+  // A cell inside the minimum range keeps the new state of a window miss and reports no detection.
+  function automatic void uncorrelated(input int amplitude, threshold, cls, output int new_state, detect);
+    passthrough(amplitude, threshold, new_state, detect);
+    if (cls == CLASS_MIN_RANGE)
+      detect = 0;
+  endfunction
+
   // BLANKING SECTOR
   function automatic bit blanked(input int first_row, last_row, enable, row);
     return enable != 0 && ((row - first_row) & (ROWS - 1)) <= ((last_row - first_row) & (ROWS - 1));
@@ -371,8 +378,13 @@
     return errors;
   endfunction
 
+  // The vectors of the patch sets are read from the copy of the sources that the bench is built
+  // from, because the frozen tests/cases holds none of them. The blanking copy need not exist.
+  localparam string PATCHED_CASES = "build/min_range_detect/tests/cases/";
+
   // Only the top has the sector, so the partition's bench leaves these vectors out.
-  localparam string BLANKING_CASES = "build/sector_blanking/tests/cases/blanking.txt";
+  localparam string BLANKING_CASES = {PATCHED_CASES, "blanking.txt"};
+  localparam string MINIMUM_RANGE_CASES = {PATCHED_CASES, "minimum_range_detect.txt"};
 
   function automatic int check_blankings();
     int handle;
@@ -383,7 +395,6 @@
     int fields;
     int first_row, last_row, enable, row, blanked_e;
 
-    // The vectors come with the patch set, so they are read from its copy of the sources.
     handle = $fopen(BLANKING_CASES, "r");
     if (handle == 0) begin
       $display("CASES cannot open %s", BLANKING_CASES);
@@ -416,12 +427,57 @@
     return errors;
   endfunction
 
+  function automatic int check_minimum_range_detects();
+    int handle;
+    int errors;
+    int cases;
+    int line_number;
+    string line;
+    int fields;
+    int amplitude, threshold, inside_minimum, state_e, detect_e;
+    int new_state, detect;
+
+    handle = $fopen(MINIMUM_RANGE_CASES, "r");
+    if (handle == 0) begin
+      $display("CASES cannot open %s", MINIMUM_RANGE_CASES);
+      return 1;
+    end
+    errors = 0;
+    cases = 0;
+    line_number = 0;
+    while ($fgets(line, handle) > 0) begin
+      line_number++;
+      if (skip_line(line))
+        continue;
+      fields = $sscanf(line, "%d %d %d %d %d", amplitude, threshold, inside_minimum, state_e, detect_e);
+      if (fields != 5) begin
+        $display("CASES minimum_range_detect.txt line %0d: %0d fields, expected 5", line_number, fields);
+        errors++;
+        continue;
+      end
+      cases++;
+      uncorrelated(amplitude, threshold, inside_minimum != 0 ? CLASS_MIN_RANGE : CLASS_MISS, new_state, detect);
+      if (new_state != state_e || detect != detect_e) begin
+        $display("CASES minimum_range_detect.txt line %0d: amplitude %0d threshold %0d inside %0d expected state %0d detect %0d got %0d %0d",
+                 line_number, amplitude, threshold, inside_minimum, state_e, detect_e, new_state, detect);
+        errors++;
+      end
+    end
+    $fclose(handle);
+    if (cases == 0) begin
+      $display("CASES minimum_range_detect.txt: no cases");
+      errors++;
+    end
+    return errors;
+  endfunction
+
   function automatic int check_cases();
     int errors;
     errors = check_descriptors();
     errors += check_mappings();
     errors += check_updates();
     errors += check_passthroughs();
+    errors += check_minimum_range_detects();
     return errors;
   endfunction
 
diff -ruN a/tb/scan_correlator_tb.sv b/tb/scan_correlator_tb.sv
--- a/tb/scan_correlator_tb.sv	2026-12-22 16:28:06.643990758 +0000
+++ b/tb/scan_correlator_tb.sv	2026-12-22 16:31:19.551031156 +0000
@@ -20,7 +20,7 @@
   localparam logic [7:0] ADDRESS_ROW_COUNT = 8'h2c;
   localparam logic [7:0] ADDRESS_RESTART_ROWS = 8'h30;
   localparam logic [7:0] ADDRESS_BLANK_SECTOR = 8'h34;
-  localparam logic [31:0] ID_VALUE = 32'h5053_4332;
+  localparam logic [31:0] ID_VALUE = 32'h5053_4333;
   localparam logic [31:0] BLANK_SECTOR_FIELDS = 32'h87ff_07ff;
 
   localparam int COPY_ROW = 2032;
@@ -556,6 +556,9 @@
   int     cells_in_guards = 0;
   int     cells_inside_minimum = 0;
   int     cells_missed = 0;
+  int     hits_inside_minimum = 0;             // hits that the minimum range kept from detection
+  int     misses_beside_minimum = 0;           // window misses with a hit within 8 cells above min_range
+  int     boundary_rows [4] = '{0, 0, 0, 0};   // by the partition of the last cell inside
   bit     allowed_rows [int];   // memory rows that a processed row or a successor holds as written
 
   function automatic int interleaved_word(input int beat);
@@ -615,7 +618,7 @@
       update_cell(amplitude, int'(settings.threshold), int'(settings.m), int'(settings.n),
                   priors[0], priors[1], priors[2], state, detect);
     end else begin
-      passthrough(amplitude, int'(settings.threshold), state, detect);
+      uncorrelated(amplitude, int'(settings.threshold), cls, state, detect);
     end
   endfunction
 
@@ -643,9 +646,13 @@
         cells_in_guards += cls == CLASS_CORRELATED && rho / 256 != range / 256;
         cells_inside_minimum += cls == CLASS_MIN_RANGE;
         cells_missed += cls == CLASS_MISS;
+        hits_inside_minimum += cls == CLASS_MIN_RANGE && state[8];
+        misses_beside_minimum += cls == CLASS_MISS && detect != 0 && range < int'(settings.min_range) + 8;
       end
     end
     row_misses[index * MOST_OPTIONS + option] = misses;
+    if (option == 0 && settings.min_range > 0)
+      boundary_rows[(int'(settings.min_range) - 1) / 256]++;
 
     key = (index * MOST_OPTIONS + option) * 256;
     for (int beat = 0; beat < 256; beat++) begin
@@ -1115,6 +1122,27 @@
     while (!(conv_valid === 1'b1 && int'(conv_row) == azimuth && port_beat >= beat));
   endtask
 
+  // MINIMUM RANGE
+  // Checks the value that a row ran with, in the set that its output matched.
+  function automatic void expect_min_range(input int azimuth, input int value, input string reason);
+    processed_row_t row;
+    settings_t settings;
+    for (int index = processed_count - 1; index >= 0; index--) begin
+      if (!processed.exists(index) || processed[index].azimuth != azimuth)
+        continue;
+      row = processed[index];
+      if (row.options == 0) begin
+        fail($sformatf("row %0d ran with no known set (%s)", azimuth, reason));
+        return;
+      end
+      settings = row_settings[index * MOST_OPTIONS + first_alive(row.alive)];
+      if (int'(settings.min_range) != value)
+        fail($sformatf("row %0d ran with min_range %0d, expected %0d (%s)", azimuth, settings.min_range, value, reason));
+      return;
+    end
+    fail($sformatf("row %0d was never processed (%s)", azimuth, reason));
+  endfunction
+
   // OUTPUT CHECKS
   int     conv_rows = 0;
   int     conv_beat = 0;
@@ -1556,6 +1584,56 @@
     wait_quiet();
     stop_polling();
     check_status();
+
+    change_min_range(seed % 2 == 1 ? 24 : 12, seed % 2 == 1 ? 255 : 700, seed % 2 == 1 ? 1023 : 256);
+  endtask
+
+  // MIN_RANGE and COMMIT are written while row 2029 comes in, so that the copy at row 2032 takes
+  // the new value and the turn at row 0 applies it. A later write of MIN_RANGE alone is copied
+  // neither by a restart nor by the next row 2032.
+  task automatic change_min_range(input int first, input int second, input int third);
+    int hits;
+
+    hits = hits_inside_minimum;
+    polling = 1;
+    fork
+      poll_status();
+    join_none
+    fork
+      send_rows(2028, 6);
+      begin
+        wait_beat(2029, 128);
+        write_register(ADDRESS_MIN_RANGE, 32'(second));
+        write_register(ADDRESS_CONTROL, 32'd1);
+      end
+    join
+    send_rows(0, 6);
+    wait_quiet();
+    expect_min_range(2028, first, "restart before the commit");
+    expect_min_range(2032, first, "row of the copy");
+    expect_min_range(2033, first, "row after the copy");
+    expect_min_range(0, second, "turn after the copy");
+    expect_min_range(5, second, "rows of the turn");
+
+    fork
+      send_rows(2, 3);
+      begin
+        wait_beat(3, 128);
+        write_register(ADDRESS_MIN_RANGE, 32'(third));
+      end
+    join
+    send_row(100);
+    send_rows(2031, 3);
+    send_row(1);
+    wait_quiet();
+    stop_polling();
+    expect_min_range(4, second, "MIN_RANGE written without COMMIT");
+    expect_min_range(100, second, "restart after a write without COMMIT");
+    expect_min_range(2033, second, "after row 2032 with COMMIT clear");
+    expect_min_range(1, second, "turn without a copy");
+    if (hits_inside_minimum == hits)
+      fail("no hit inside the minimum range while it changed");
+    check_status();
   endtask
 
   task automatic test_motion();
@@ -1584,9 +1662,45 @@
     send_rows(2032, 2);
     send_rows(10, 4);
     wait_quiet();
+
+    sweep_min_ranges();
     check_status();
   endtask
 
+  // Each value is committed at row 2032 and applies from the turn at row 0. Row 0 takes 48 cells
+  // along its beam, which moves the upper cells of every segment past its guard, and row 512 takes
+  // them across its beam, which turns every cell by more than 11 rows. RESTART_ROWS at zero keeps
+  // the priors at zero state, so no window is fetched and the sweep stays short.
+  task automatic sweep_min_ranges();
+    int values [7];
+    int hits;
+    int misses;
+    int boundaries [4];
+
+    values = '{0, 16, 255, 256, 257, 600, 1023};
+    boundaries = boundary_rows;
+    write_register(ADDRESS_RESTART_ROWS, 32'd0);
+    foreach (values[index]) begin
+      hits = hits_inside_minimum;
+      misses = misses_beside_minimum;
+      write_settings(make_settings(12288, 0, 0, 1 + index % 2, 3, 128, values[index]), 1);
+      send_row(2032);
+      send_rows(0, 2);
+      send_rows(512, 2);
+      wait_quiet();
+      expect_min_range(0, values[index], "turn after the copy");
+      expect_min_range(1, values[index], "row after the turn");
+      expect_min_range(513, values[index], "row after a restart");
+      if (values[index] > 0 && hits_inside_minimum == hits)
+        fail($sformatf("no hit inside min_range %0d", values[index]));
+      if (misses_beside_minimum == misses)
+        fail($sformatf("no window miss with a hit beside min_range %0d", values[index]));
+    end
+    foreach (boundaries[partition])
+      if (boundary_rows[partition] == boundaries[partition])
+        fail($sformatf("no row of the sweep had its last cell inside the minimum range in partition %0d", partition));
+  endtask
+
   task automatic test_det_reset();
     memory.requests_forbidden = 1;
     start_up();
@@ -2323,6 +2437,9 @@
     errors += memory.errors + axi.errors;
     $display("cells correlated %0d (in guards %0d), inside the minimum range %0d, missed %0d",
              cells_correlated, cells_in_guards, cells_inside_minimum, cells_missed);
+    $display("minimum range: %0d hits inside it without detection, %0d window misses with a hit beside it, rows by the partition of its last cell %0d %0d %0d %0d",
+             hits_inside_minimum, misses_beside_minimum, boundary_rows[0], boundary_rows[1], boundary_rows[2],
+             boundary_rows[3]);
     if (sector_writes.size() > 0)
       $display("blanking: %0d rows blanked with %0d detections removed, %0d rows not blanked, %0d rows without detections",
                rows_blanked, detections_removed, rows_clear, rows_untold);
diff -ruN a/tb/segment_correlator_tb.sv b/tb/segment_correlator_tb.sv
--- a/tb/segment_correlator_tb.sv	2026-12-22 16:28:06.637149099 +0000
+++ b/tb/segment_correlator_tb.sv	2026-12-22 16:29:33.721743198 +0000
@@ -192,6 +192,9 @@
   int high_edge_hits = 0;
   int ready_pauses = 0;
   int fill_pauses = 0;
+  int hits_inside = 0;                         // hits that the minimum range kept from detection
+  int misses_beside = 0;                       // window misses with a hit within 4 cells above min_range
+  int boundary_rows [3] = '{0, 0, 0};          // rows with no cell, some cells, every cell inside
 
   // RANDOM NUMBERS
   function automatic int unsigned next_random();
@@ -296,6 +299,46 @@
       row.threshold = chance(70) ? random_range(96, 160) : random_below(256);
       row.min_range = chance(80) ? motion_min_range : random_below(RANGES);
     end
+    if (test_name == "min_range")
+      row.min_range = sweep_min_range(row.number);
+  endfunction
+
+  // MINIMUM-RANGE SWEEP
+  // Every value is taken in three groups of rows. The first group translates by under half a cell,
+  // so most cells correlate. The rows stay near azimuth 0, where the beam runs along x, and the
+  // second group translates 8 * (2p + 3) cells along y. That turns every cell of segment p by more
+  // than 11 rows, so each cell at or above min_range misses the window. The third group takes a
+  // random distance up to that.
+  localparam int SWEEP_VALUES = 12;
+
+  function automatic int sweep_min_range(input int number);
+    int base;
+    base = SEGMENT_RANGES * segment_index;
+    case (number % SWEEP_VALUES)
+      0: return 0;
+      1: return 16;
+      2: return 255;
+      3: return 256;
+      4: return RANGES - 1;
+      5: return base;
+      6: return base + 1;
+      7: return base + SEGMENT_RANGES / 2;
+      8: return base + SEGMENT_RANGES - 1;
+      9: return base == 0 ? 1 : base - 1;
+      10: return base + random_below(SEGMENT_RANGES);
+      default: return random_below(RANGES);
+    endcase
+  endfunction
+
+  function automatic void sweep_motion(input int number);
+    int across;
+    across = 256 * 8 * (2 * segment_index + 3);
+    motion_tx = random_range(-128, 128);
+    case ((number / SWEEP_VALUES) % 3)
+      0: motion_ty = random_range(-128, 128);
+      1: motion_ty = chance(50) ? across : -across;
+      default: motion_ty = (chance(50) ? 1 : -1) * random_range(512, across);
+    endcase
   endfunction
 
   function automatic int choose_min_range();
@@ -353,11 +396,14 @@
     restart = rows_planned == 0;
     if (test_name == "motion")
       restart = restart || scan_rows == 0;
-    else if (test_name != "workload")
+    else if (test_name != "workload" && test_name != "min_range")
       restart = restart || chance(5);
 
     if (restart && test_name == "motion") begin
       row.azimuth = start_scan();
+    end else if (restart && test_name == "min_range") begin
+      row.azimuth = random_below(8);
+      motion_heading = random_range(-200, 200);
     end else if (restart) begin
       row.azimuth = random_below(ROWS);
       if (test_name == "workload") begin
@@ -390,6 +436,8 @@
     jump_count[jump]++;
     if (scan_rows > 0)
       scan_rows--;
+    if (test_name == "min_range")
+      sweep_motion(rows_planned);
 
     row.number = rows_planned;
     row.tx = motion_tx;
@@ -446,9 +494,10 @@
       if (rho == SEGMENT_RANGES * segment_index + SEGMENT_RANGES - 1 + GUARD_RANGES)
         high_edge_hits++;
     end else begin
-      passthrough(amplitude, row.threshold, new_state, detect);
+      uncorrelated(amplitude, row.threshold, cls, new_state, detect);
     end
     class_count[cls]++;
+    count_minimum_range(row, position, amplitude, cls);
 
     result.rho = rho;
     result.mapped_row = mapped_row;
@@ -460,6 +509,25 @@
     return result;
   endfunction
 
+  function automatic void count_minimum_range(input row_t row, input int position, input int amplitude, input int cls);
+    int range;
+    int inside_cells;
+    range = SEGMENT_RANGES * segment_index + position;
+    if (cls == CLASS_MIN_RANGE && amplitude >= row.threshold)
+      hits_inside++;
+    if (cls == CLASS_MISS && amplitude >= row.threshold && range - row.min_range < 4)
+      misses_beside++;
+    if (position == 0) begin
+      inside_cells = row.min_range - SEGMENT_RANGES * segment_index;
+      if (inside_cells <= 0)
+        boundary_rows[0]++;
+      else if (inside_cells < SEGMENT_RANGES)
+        boundary_rows[1]++;
+      else
+        boundary_rows[2]++;
+    end
+  endfunction
+
   // RESET HANDLING
   function automatic void clear_traffic();
     plan.delete();
@@ -689,6 +757,8 @@
   endfunction
 
   function automatic int amplitude_for(input row_t row);
+    if (test_name == "min_range" && chance(75))
+      return random_range(row.threshold, 255);
     if (chance(50))
       return random_below(256);
     return row.threshold + random_range(-3, 3);
@@ -831,6 +901,13 @@
         ready_low_percent = 10;
         scramble = 1'b1;
       end
+      "min_range": begin
+        rows_limit = 3 * SWEEP_VALUES;
+        cell_gap_percent = 5;
+        fill_gap_percent = 5;
+        ready_low_percent = 10;
+        scramble = 1'b1;
+      end
       "reset": begin
         rows_limit = 1000;
         cell_gap_percent = 10;
@@ -859,6 +936,14 @@
     end
     if (test_name == "backpressure" && (ready_pauses == 0 || fill_pauses == 0))
       fail("backpressure test met no long state_ready low or no fill pause");
+    $display("COVER minimum range: hits inside %0d, misses with hits beside it %0d, rows with none %0d some %0d all inside %0d",
+             hits_inside, misses_beside, boundary_rows[0], boundary_rows[1], boundary_rows[2]);
+    if (test_name == "min_range") begin
+      if (hits_inside == 0 || misses_beside == 0)
+        fail("minimum-range test met no hit inside the minimum range or no window miss with a hit beside it");
+      if (boundary_rows[0] == 0 || boundary_rows[1] == 0 || (segment_index < 3 && boundary_rows[2] == 0))
+        fail("minimum-range test met no row with none, some or every cell of the segment inside");
+    end
   endfunction
 
   // CLOCK AND WATCHDOG
