diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-22 00:47:37.113882416 +0000
+++ b/design.json	2026-12-22 00:47:37.140699803 +0000
@@ -60,7 +60,10 @@
       "+test=cfg_reset",
       "+test=heading_back",
       "+test=backpressure,single_port +seed=2",
-      "+test=slow_output,late_last_word"
+      "+test=slow_output,late_last_word",
+      "+test=blank_sector",
+      "+test=blank_timing",
+      "+test=blank_reset"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/tb/psc_reference_pkg.sv b/tb/psc_reference_pkg.sv
--- a/tb/psc_reference_pkg.sv	2026-12-22 00:47:37.105147773 +0000
+++ b/tb/psc_reference_pkg.sv	2026-12-22 00:47:37.790388223 +0000
@@ -178,6 +178,11 @@
     detect = hit;
   endfunction
 
+  // BLANKING SECTOR
+  function automatic bit blanked(input int first_row, last_row, enable, row);
+    return enable != 0 && ((row - first_row) & (ROWS - 1)) <= ((last_row - first_row) & (ROWS - 1));
+  endfunction
+
   // GOLDEN VECTORS
   function automatic int open_cases(input string name, output int handle);
     handle = $fopen({"tests/cases/", name}, "r");
@@ -364,6 +369,51 @@
       errors++;
     end
     return errors;
+  endfunction
+
+  // Only the top has the sector, so the partition's bench leaves these vectors out.
+  localparam string BLANKING_CASES = "build/sector_blanking/tests/cases/blanking.txt";
+
+  function automatic int check_blankings();
+    int handle;
+    int errors;
+    int cases;
+    int line_number;
+    string line;
+    int fields;
+    int first_row, last_row, enable, row, blanked_e;
+
+    // The vectors come with the patch set, so they are read from its copy of the sources.
+    handle = $fopen(BLANKING_CASES, "r");
+    if (handle == 0) begin
+      $display("CASES cannot open %s", BLANKING_CASES);
+      return 1;
+    end
+    cases = 0;
+    line_number = 0;
+    while ($fgets(line, handle) > 0) begin
+      line_number++;
+      if (skip_line(line))
+        continue;
+      fields = $sscanf(line, "%d %d %d %d %d", first_row, last_row, enable, row, blanked_e);
+      if (fields != 5) begin
+        $display("CASES blanking.txt line %0d: %0d fields, expected 5", line_number, fields);
+        errors++;
+        continue;
+      end
+      cases++;
+      if (int'(blanked(first_row, last_row, enable, row)) != blanked_e) begin
+        $display("CASES blanking.txt line %0d: first row %0d last row %0d enable %0d row %0d expected %0d got %0d",
+                 line_number, first_row, last_row, enable, row, blanked_e, blanked(first_row, last_row, enable, row));
+        errors++;
+      end
+    end
+    $fclose(handle);
+    if (cases == 0) begin
+      $display("CASES blanking.txt: no cases");
+      errors++;
+    end
+    return errors;
   endfunction
 
   function automatic int check_cases();
diff -ruN a/tb/scan_correlator_tb.sv b/tb/scan_correlator_tb.sv
--- a/tb/scan_correlator_tb.sv	2026-12-22 00:47:37.113415743 +0000
+++ b/tb/scan_correlator_tb.sv	2026-12-22 00:47:37.141392667 +0000
@@ -19,7 +19,9 @@
   localparam logic [7:0] ADDRESS_MISS_COUNT = 8'h28;
   localparam logic [7:0] ADDRESS_ROW_COUNT = 8'h2c;
   localparam logic [7:0] ADDRESS_RESTART_ROWS = 8'h30;
-  localparam logic [31:0] ID_VALUE = 32'h5053_4331;
+  localparam logic [7:0] ADDRESS_BLANK_SECTOR = 8'h34;
+  localparam logic [31:0] ID_VALUE = 32'h5053_4332;
+  localparam logic [31:0] BLANK_SECTOR_FIELDS = 32'h87ff_07ff;
 
   localparam int COPY_ROW = 2032;
   localparam int MOST_OPTIONS = 8;
@@ -272,6 +274,7 @@
   int        in_force_epoch = 0;    // the committed_epoch that in_force was loaded from
   bit        copied_since_cfg_reset = 0;
   int        commit_turn = 0;
+  logic [31:0] blank_sector = 0;
 
   // Staging history, so that a copy that races a write can be matched against every set that
   // the staging registers held around it.
@@ -315,6 +318,7 @@
       ADDRESS_DETECTION:     value = detection_value(staging);
       ADDRESS_MIN_RANGE:     value = {22'd0, staging.min_range};
       ADDRESS_RESTART_ROWS:  value = 32'(restart_rows);
+      ADDRESS_BLANK_SECTOR:  value = blank_sector;
       ADDRESS_CONTROL, ADDRESS_COMMIT_STATUS, ADDRESS_SCAN_COUNT, ADDRESS_ROW_STATUS,
       ADDRESS_MISS_COUNT, ADDRESS_ROW_COUNT:
         return 0;
@@ -355,6 +359,8 @@
         value = merge(32'(restart_rows), data, strobe);
         restart_rows = int'(value[11:0]);
       end
+      ADDRESS_BLANK_SECTOR:
+        blank_sector = merge(blank_sector, data, strobe) & BLANK_SECTOR_FIELDS;
       default: ;
     endcase
     log_staging();
@@ -397,6 +403,7 @@
     committed_epoch++;
     copied_since_cfg_reset = 0;
     commit_turn = 0;
+    blank_sector = 0;
     reads_expected.delete();
     log_staging();
   end
@@ -830,6 +837,271 @@
       end
   endfunction
 
+  // BLANKING SECTOR
+  // The register is followed clk_core cycle by cycle, and each row is judged by the value in the
+  // cycles where its output start can lie. From the port that is the cycle before beat 0 shows,
+  // or any cycle since the row ahead showed its last beat when beat 0 followed a transfer.
+  localparam int DECIDED_CLEAR = 0;
+  localparam int DECIDED_BLANKED = 1;
+  localparam int DECIDED_EITHER = 2;
+  localparam int SEEN_CLEAR = 0;
+  localparam int SEEN_BLANKED = 1;
+  localparam int SEEN_UNTOLD = 2;   // the row had no detection to clear
+
+  typedef struct {
+    longint      first_cycle;
+    logic [31:0] value;
+    bit          unsettled;
+  } sector_value_t;
+
+  typedef struct {
+    longint      cycle;           // clk_core cycle that ends with the clk_cfg edge taking the write
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+  } sector_write_t;
+
+  typedef struct {
+    longint earliest;
+    longint latest;
+    int     azimuth;
+    int     decision;
+  } output_start_t;
+
+  typedef struct {
+    int     azimuth;
+    int     decision;
+    int     seen;
+    int     detections;           // detect bits that the blanking cleared
+    longint start_cycle;
+    longint end_cycle;
+  } row_outcome_t;
+
+  sector_value_t sector_values [$];
+  sector_write_t sector_writes [$];
+  output_start_t output_starts [$];      // every row of the run
+  output_start_t starts_by_row [int];    // by order since the core reset
+  int            blank_pairs [int];      // by order since the core reset, bit 2 * option + blanked
+  row_outcome_t  row_outcomes [$];
+  int            waits_at_row [int];     // cycles a beat of the row waited under conv_valid, by azimuth
+  logic [31:0]   sector_now = 0;
+  longint        sector_cycle = 0;
+  longint        cfg_reset_cycle = -1;  // clk_core cycle in which rst_cfg_n last fell
+
+  int     port_beat = 0;                 // beat at the head of the port
+  int     port_rows = 0;
+  bit     port_head_shown = 0;
+  bit     port_valid_before = 0;
+  longint port_last_shown = -1;          // cycle in which the last beat of the row ahead first showed
+
+  int rows_blanked = 0;
+  int rows_clear = 0;
+  int rows_untold = 0;
+  int rows_free = 0;
+  int rows_free_blanked = 0;
+  int detections_removed = 0;
+
+  function automatic logic [31:0] sector_value(input int first_row, input int last_row, input bit enable);
+    return {enable, 4'd0, 11'(last_row), 5'd0, 11'(first_row)};
+  endfunction
+
+  function automatic bit sector_blanks(input logic [31:0] value, input int azimuth);
+    return blanked(int'(value[10:0]), int'(value[26:16]), int'(value[31]), azimuth);
+  endfunction
+
+  function automatic logic [35:0] without_detects(input logic [35:0] beat);
+    for (int segment = 0; segment < 4; segment++)
+      beat[9 * segment + 8] = 0;
+    return beat;
+  endfunction
+
+  function automatic int decision_at(input longint cycle, input int azimuth);
+    for (int index = sector_values.size() - 1; index >= 0; index--)
+      if (sector_values[index].first_cycle <= cycle) begin
+        if (sector_values[index].unsettled)
+          return DECIDED_EITHER;
+        return sector_blanks(sector_values[index].value, azimuth) ? DECIDED_BLANKED : DECIDED_CLEAR;
+      end
+    return DECIDED_CLEAR;
+  endfunction
+
+  function automatic int window_decision(input longint earliest, input longint latest, input int azimuth);
+    bit can_clear;
+    bit can_blank;
+    int decision;
+
+    can_clear = 0;
+    can_blank = 0;
+    for (longint cycle = earliest; cycle <= latest && !(can_clear && can_blank); cycle++) begin
+      decision = decision_at(cycle, azimuth);
+      can_clear |= decision != DECIDED_BLANKED;
+      can_blank |= decision != DECIDED_CLEAR;
+    end
+    if (can_clear && can_blank)
+      return DECIDED_EITHER;
+    return can_blank ? DECIDED_BLANKED : DECIDED_CLEAR;
+  endfunction
+
+  // Runs first at every clk_core edge, before the output checks. clk_cfg has already risen when
+  // this edge is also a clk_cfg edge.
+  function automatic void track_sector();
+    output_start_t start;
+    sector_write_t write;
+
+    sector_cycle++;
+    if (clk_cfg && rst_cfg_n && cfg_awvalid && cfg_wvalid && cfg_awready && cfg_awaddr == ADDRESS_BLANK_SECTOR) begin
+      write.cycle = sector_cycle;
+      write.old_value = sector_now;
+      write.new_value = merge(sector_now, cfg_wdata, cfg_wstrb) & BLANK_SECTOR_FIELDS;
+      sector_writes.push_back(write);
+      sector_now = write.new_value;
+      sector_values.push_back('{first_cycle: sector_cycle + 1, value: sector_now, unsettled: 0});
+    end
+
+    if (!checking || !rst_core_n)
+      return;
+    if (conv_valid === 1'b1) begin
+      if (!conv_ready)
+        waits_at_row[int'(conv_row)] = waits_at_row.exists(int'(conv_row)) ? waits_at_row[int'(conv_row)] + 1 : 1;
+      if (!port_head_shown) begin
+        port_head_shown = 1;
+        if (port_beat == 255)
+          port_last_shown = sector_cycle;
+        if (port_beat == 0) begin
+          start.latest = sector_cycle - 1;
+          start.earliest = port_valid_before && port_last_shown >= 0 ? port_last_shown : start.latest;
+          start.azimuth = int'(conv_row);
+          start.decision = window_decision(start.earliest, start.latest, start.azimuth);
+          starts_by_row[port_rows] = start;
+          output_starts.push_back(start);
+        end
+      end
+      if (conv_ready === 1'b1) begin
+        port_head_shown = 0;
+        port_beat++;
+        if (port_beat == 256) begin
+          port_beat = 0;
+          port_rows++;
+        end
+      end
+    end
+    port_valid_before = conv_valid === 1'b1;
+  endfunction
+
+  // The register clears on clk_cfg edges, so any value may decide until the second rising edge
+  // after the reset falls.
+  always @(negedge rst_cfg_n) begin
+    longint settled;
+    settled = sector_cycle + (clk_cfg ? 4 : 3);
+    cfg_reset_cycle = sector_cycle + 1;
+    sector_values.push_back('{first_cycle: sector_cycle + 1, value: 32'd0, unsettled: 1});
+    sector_values.push_back('{first_cycle: settled + 1, value: 32'd0, unsettled: 0});
+    sector_now = 0;
+  end
+
+  function automatic int blank_choices(input int decision);
+    int pairs;
+    pairs = 0;
+    for (int option = 0; option < MOST_OPTIONS; option++) begin
+      if (decision != DECIDED_BLANKED)
+        pairs |= 1 << (2 * option);
+      if (decision != DECIDED_CLEAR)
+        pairs |= 1 << (2 * option + 1);
+    end
+    return pairs;
+  endfunction
+
+  function automatic void start_blanking(input int index);
+    if (!starts_by_row.exists(index)) begin
+      fail($sformatf("conv row %0d was taken without its first beat being seen", processed[index].azimuth));
+      blank_pairs[index] = blank_choices(DECIDED_EITHER);
+      return;
+    end
+    if (starts_by_row[index].azimuth != processed[index].azimuth)
+      fail($sformatf("conv row %0d started where row %0d showed its first beat", processed[index].azimuth,
+                     starts_by_row[index].azimuth));
+    blank_pairs[index] = blank_choices(starts_by_row[index].decision);
+  endfunction
+
+  function automatic void finish_blanking(input int index);
+    processed_row_t row;
+    row_outcome_t outcome;
+    bit can_clear;
+    bit can_blank;
+    int option;
+    logic [35:0] beat_value;
+
+    row = processed[index];
+    can_clear = 0;
+    can_blank = 0;
+    option = -1;
+    for (int candidate = 0; candidate < row.options; candidate++)
+      if (row.alive[candidate]) begin
+        can_clear |= blank_pairs[index][2 * candidate];
+        can_blank |= blank_pairs[index][2 * candidate + 1];
+        if (option < 0)
+          option = candidate;
+      end
+
+    outcome.azimuth = row.azimuth;
+    outcome.decision = starts_by_row.exists(index) ? starts_by_row[index].decision : DECIDED_EITHER;
+    outcome.detections = 0;
+    outcome.start_cycle = starts_by_row.exists(index) ? starts_by_row[index].latest : -1;
+    outcome.end_cycle = sector_cycle;
+    if (can_clear && can_blank)
+      outcome.seen = SEEN_UNTOLD;
+    else
+      outcome.seen = can_blank ? SEEN_BLANKED : SEEN_CLEAR;
+    if (outcome.seen == SEEN_BLANKED && option >= 0)
+      for (int beat = 0; beat < 256; beat++) begin
+        beat_value = expected_conv[(index * MOST_OPTIONS + option) * 256 + beat];
+        for (int segment = 0; segment < 4; segment++)
+          outcome.detections += beat_value[9 * segment + 8];
+      end
+    row_outcomes.push_back(outcome);
+
+    if (row.options == 0)
+      return;
+    rows_blanked += outcome.seen == SEEN_BLANKED;
+    rows_clear += outcome.seen == SEEN_CLEAR;
+    rows_untold += outcome.seen == SEEN_UNTOLD;
+    detections_removed += outcome.detections;
+    if (outcome.decision == DECIDED_EITHER) begin
+      rows_free++;
+      rows_free_blanked += outcome.seen == SEEN_BLANKED;
+      note($sformatf("row %0d had its output start while the sector could hold any value, and it was %s", row.azimuth,
+                     outcome_name(outcome.seen)));
+    end
+  endfunction
+
+  function automatic int outcome_of(input int azimuth);
+    for (int index = row_outcomes.size() - 1; index >= 0; index--)
+      if (row_outcomes[index].azimuth == azimuth)
+        return row_outcomes[index].seen;
+    return -1;
+  endfunction
+
+  function automatic string outcome_name(input int seen);
+    case (seen)
+      SEEN_CLEAR:   return "not blanked";
+      SEEN_BLANKED: return "blanked";
+      SEEN_UNTOLD:  return "without detections";
+      default:      return "never seen";
+    endcase
+  endfunction
+
+  function automatic void expect_outcome(input int azimuth, input bit expected, input string reason);
+    int seen;
+    seen = outcome_of(azimuth);
+    if (seen != int'(expected))
+      fail($sformatf("row %0d was %s, expected %s (%s)", azimuth, outcome_name(seen), outcome_name(int'(expected)), reason));
+  endfunction
+
+  task automatic wait_port(input int azimuth, input int beat);
+    do
+      @(posedge clk_core);
+    while (!(conv_valid === 1'b1 && int'(conv_row) == azimuth && port_beat >= beat));
+  endtask
+
   // OUTPUT CHECKS
   int     conv_rows = 0;
   int     conv_beat = 0;
@@ -852,11 +1124,17 @@
     return 0;
   endfunction
 
+  // Every accepted set is tried with and without blanking, as far as the output start allows.
   function automatic void check_conv_beat();
     processed_row_t row;
     int matching;
+    int matched_pairs;
+    int pairs;
     int option;
+    int blank;
     int key;
+    logic [35:0] expected_beat;
+    string where;
     logic [8:0] expected_field;
     logic [8:0] got_field;
     int range;
@@ -864,6 +1142,7 @@
     if (conv_beat == 0) begin
       identify_row(conv_rows, int'(conv_row), "conv");
       conv_row_start = core_cycle;
+      start_blanking(conv_rows);
     end
     row = processed[conv_rows];
     if (int'(conv_row) != row.azimuth)
@@ -871,25 +1150,37 @@
     if (conv_last != (conv_beat == 255))
       fail($sformatf("conv_last %0d at beat %0d of row %0d", conv_last, conv_beat, row.azimuth));
 
+    pairs = blank_pairs[conv_rows];
     matching = 0;
+    matched_pairs = 0;
     for (option = 0; option < row.options; option++) begin
       key = (conv_rows * MOST_OPTIONS + option) * 256 + conv_beat;
-      if (conv_data === expected_conv[key])
-        matching |= 1 << option;
+      for (blank = 0; blank < 2; blank++)
+        if (row.alive[option] && pairs[2 * option + blank]
+            && conv_data === (blank ? without_detects(expected_conv[key]) : expected_conv[key])) begin
+          matching |= 1 << option;
+          matched_pairs |= 1 << (2 * option + blank);
+        end
     end
-    if ((row.alive & matching) != 0) begin
+    if (matching != 0) begin
       row.alive &= matching;
+      blank_pairs[conv_rows] = matched_pairs;
     end else if (row.options > 0) begin
       option = first_alive(row.alive);
+      blank = pairs[2 * option] ? 0 : 1;
       key = (conv_rows * MOST_OPTIONS + option) * 256 + conv_beat;
+      expected_beat = blank ? without_detects(expected_conv[key]) : expected_conv[key];
+      where = "";
+      if (blank)
+        where = " (blanked)";
       for (int segment = 0; segment < 4; segment++) begin
-        expected_field = expected_conv[key][9 * segment +: 9];
+        expected_field = expected_beat[9 * segment +: 9];
         got_field = conv_data[9 * segment +: 9];
         range = 256 * segment + conv_beat;
         if (got_field !== expected_field)
-          fail($sformatf("conv row %0d range %0d: expected detect %0d average %0d, got detect %0d average %0d %s",
-                         row.azimuth, range, expected_field[8], expected_field[7:0], got_field[8], got_field[7:0],
-                         describe_cell(conv_rows, option, range)));
+          fail($sformatf("conv row %0d range %0d%s: expected detect %0d average %0d, got detect %0d average %0d %s",
+                         row.azimuth, range, where, expected_field[8], expected_field[7:0],
+                         got_field[8], got_field[7:0], describe_cell(conv_rows, option, range)));
       end
     end
     processed[conv_rows] = row;
@@ -907,6 +1198,7 @@
       if (miss_count > 64'hffff_ffff)
         miss_count = 64'hffff_ffff;
       settle_options(conv_rows);
+      finish_blanking(conv_rows);
       rows_total++;
       conv_beat = 0;
       conv_rows++;
@@ -962,6 +1254,7 @@
   endfunction
 
   always @(posedge clk_core) begin
+    track_sector();
     if (checking && !rst_core_n && conv_valid)
       fail("conv_valid high during the core reset");
     if (checking && rst_core_n && conv_waiting && (!conv_valid || {conv_data, conv_row, conv_last} !== conv_held))
@@ -993,6 +1286,8 @@
     row_misses.delete();
     expected_conv.delete();
     expected_wb.delete();
+    starts_by_row.delete();
+    blank_pairs.delete();
     sent.delete();
     processed_count = 0;
     conv_rows = 0;
@@ -1001,6 +1296,11 @@
     wb_beat = 0;
     rows_checked = 0;
     conv_waiting = 0;
+    port_beat = 0;
+    port_rows = 0;
+    port_head_shown = 0;
+    port_valid_before = 0;
+    port_last_shown = -1;
     previous_azimuth = -1;
     parity = 0;
     scan_count = 0;
@@ -1009,10 +1309,35 @@
   end
 
   // CONVERTER READY
-  int conv_ready_percent = 100;
+  // A stall holds conv_ready low for some cycles once the given beat of a row is taken. The beat
+  // count is kept here, apart from the checks, so that the stall does not race them.
+  typedef struct {
+    int azimuth;
+    int beat;
+    int cycles;
+  } stall_t;
+
+  int     conv_ready_percent = 100;
+  stall_t conv_stalls [$];
+  int     stall_cycles = 0;
+  int     ready_beat = 0;
 
-  always @(posedge clk_core)
-    conv_ready <= chance(conv_ready_percent);
+  always @(posedge clk_core) begin
+    bit ready;
+    ready = chance(conv_ready_percent);
+    if (!rst_core_n) begin
+      ready_beat = 0;
+    end else if (conv_valid === 1'b1 && conv_ready) begin
+      if (conv_stalls.size() > 0 && int'(conv_row) == conv_stalls[0].azimuth && ready_beat == conv_stalls[0].beat)
+        stall_cycles = conv_stalls.pop_front().cycles;
+      ready_beat = conv_last ? 0 : ready_beat + 1;
+    end
+    if (stall_cycles > 0) begin
+      ready = 0;
+      stall_cycles--;
+    end
+    conv_ready <= ready;
+  end
 
   // REGISTER ACCESS
   task automatic write_register(input logic [7:0] address, input logic [31:0] data,
@@ -1175,6 +1500,7 @@
     settings = RESET_SETTINGS;
     settings.heading = 16'd512;
     write_settings(settings, 1);
+    write_register(ADDRESS_BLANK_SECTOR, sector_value(2040, 3, 1));
 
     polling = 1;
     fork
@@ -1356,7 +1682,7 @@
 
     read_write = '{ADDRESS_TRANSLATION_X, ADDRESS_TRANSLATION_Y, ADDRESS_HEADING, ADDRESS_DETECTION,
                    ADDRESS_MIN_RANGE, ADDRESS_RESTART_ROWS};
-    unmapped = '{8'h34, 8'h38, 8'h40, 8'h80, 8'hfc};
+    unmapped = '{8'h38, 8'h3c, 8'h40, 8'h80, 8'hfc};
     status = '{ADDRESS_COMMIT_STATUS, ADDRESS_SCAN_COUNT, ADDRESS_ROW_STATUS, ADDRESS_MISS_COUNT, ADDRESS_ROW_COUNT};
 
     // read back, compared by the register model
@@ -1534,6 +1860,306 @@
     check_status();
   endtask
 
+  task automatic run_sector(input logic [31:0] value, input int first_azimuth, input int count, input string name);
+    write_register(ADDRESS_BLANK_SECTOR, value);
+    expect_register(ADDRESS_BLANK_SECTOR, value, $sformatf("BLANK_SECTOR for the %s", name));
+    send_rows(first_azimuth, count);
+    wait_quiet();
+    for (int index = 0; index < count; index++)
+      expect_outcome((first_azimuth + index) % 2048, sector_blanks(value, (first_azimuth + index) % 2048), name);
+  endtask
+
+  task automatic expect_waits(input int azimuth, input string place);
+    if (!waits_at_row.exists(azimuth) || waits_at_row[azimuth] == 0)
+      fail($sformatf("no beat of row %0d waited at the %s", azimuth, place));
+  endtask
+
+  task automatic test_blank_sector();
+    start_up();
+
+    // register access
+    expect_register(ADDRESS_BLANK_SECTOR, 32'd0, "BLANK_SECTOR after reset");
+    write_register(ADDRESS_BLANK_SECTOR, 32'hffff_ffff);
+    expect_register(ADDRESS_BLANK_SECTOR, 32'h87ff_07ff, "BLANK_SECTOR after writing ones");
+    write_register(ADDRESS_BLANK_SECTOR, 32'h0000_0000, 4'b0001);
+    expect_register(ADDRESS_BLANK_SECTOR, 32'h87ff_0700, "BLANK_SECTOR after a write of byte 0");
+    write_register(ADDRESS_BLANK_SECTOR, 32'hffff_f5ff, 4'b0010);
+    expect_register(ADDRESS_BLANK_SECTOR, 32'h87ff_0500, "BLANK_SECTOR after a write of byte 1");
+    write_register(ADDRESS_BLANK_SECTOR, 32'hffab_ffff, 4'b0100);
+    expect_register(ADDRESS_BLANK_SECTOR, 32'h87ab_0500, "BLANK_SECTOR after a write of byte 2");
+    write_register(ADDRESS_BLANK_SECTOR, 32'h7bff_ffff, 4'b1000);
+    expect_register(ADDRESS_BLANK_SECTOR, 32'h03ab_0500, "BLANK_SECTOR after a write of byte 3");
+    write_register(ADDRESS_BLANK_SECTOR, 32'hffff_ffff, 4'b0000);
+    expect_register(ADDRESS_BLANK_SECTOR, 32'h03ab_0500, "BLANK_SECTOR after a write without strobes");
+    write_register(ADDRESS_BLANK_SECTOR, 32'h8000_0012, 4'b1001);
+    expect_register(ADDRESS_BLANK_SECTOR, 32'h80ab_0512, "BLANK_SECTOR after a write of bytes 0 and 3");
+    write_register(ADDRESS_BLANK_SECTOR, 32'd0, 4'b1000);
+    expect_register(ADDRESS_BLANK_SECTOR, 32'h00ab_0512, "BLANK_SECTOR after clearing ENABLE alone");
+    write_register(ADDRESS_ID, 32'd0);
+    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
+
+    write_register(ADDRESS_RESTART_ROWS, 32'd4095);
+    write_settings(make_settings(512, -256, 200, 2, 3, 128, 16), 1);
+    send_rows(2031, 2);
+    wait_quiet();
+
+    // sectors
+    run_sector(sector_value(100, 105, 1), 96, 14, "sector inside the scan");
+    run_sector(sector_value(2044, 3, 1), 2040, 16, "sector through row 0");
+    run_sector(sector_value(500, 500, 1), 497, 7, "sector of one row");
+    run_sector(sector_value(1235, 1234, 1), 1229, 12, "sector of every row");
+    run_sector(sector_value(700, 710, 0), 698, 15, "sector set with ENABLE clear");
+
+    // Stalls at both edges of the sector, so that the last beats of the row ahead wait on the port
+    // while the next row's beat 0 fills the buffer's second entry.
+    conv_stalls = '{'{299, 253, 300}, '{299, 254, 400}, '{299, 255, 300}, '{303, 253, 300}, '{303, 254, 400},
+                    '{303, 255, 300}};
+    run_sector(sector_value(300, 303, 1), 297, 10, "sector with stalls at its edges");
+    if (conv_stalls.size() != 0)
+      fail($sformatf("%0d converter stalls never came", conv_stalls.size()));
+    expect_waits(299, "first edge");
+    expect_waits(300, "first edge");
+    expect_waits(303, "last edge");
+    expect_waits(304, "last edge");
+    $display("stalls at the sector edges: rows 299 %0d, 300 %0d, 303 %0d and 304 %0d cycles waiting",
+             waits_at_row[299], waits_at_row[300], waits_at_row[303], waits_at_row[304]);
+
+    if (rows_blanked == 0 || detections_removed == 0)
+      fail("no blanked row showed a detection removed");
+    check_status();
+  endtask
+
+  // BLANK_SECTOR is written back to back while rows leave with conv_ready high, so that writes
+  // land on every cycle around the output starts. Each step flips the blanking of every row.
+  task automatic test_blank_timing();
+    logic [31:0] steps [8];
+    logic [3:0]  strobes [8];
+    bit          writing;
+    int          offsets [7];
+    int          step;
+    int          write_index;
+    output_start_t start;
+    string       text;
+
+    steps = '{32'h8100_0101, 32'h0100_0000, 32'h8100_0000, 32'h0000_0000, 32'h0000_0001, 32'h0002_0000,
+              32'h0000_0000, 32'h0000_0000};
+    strobes = '{4'b1111, 4'b1000, 4'b1000, 4'b0001, 4'b0001, 4'b0100, 4'b0100, 4'b1111};
+    detector_gap_percent = 2;
+    start_up();
+    write_register(ADDRESS_RESTART_ROWS, 32'd4095);
+    write_settings(make_settings(-384, 640, -150, 3, 4, 120, 16), 1);
+    send_rows(2030, 3);
+    wait_quiet();
+
+    writing = 1;
+    fork
+      begin
+        send_rows(1000, 60);
+        while (rows_outstanding() || conv_beat != 0)
+          @(posedge clk_core);
+        writing = 0;
+      end
+      begin
+        step = 0;
+        while (writing) begin
+          @(posedge clk_cfg);
+          axi.write(ADDRESS_BLANK_SECTOR, steps[step], strobes[step]);
+          step = (step + 1) % 8;
+          repeat (pick(0, 2))
+            @(posedge clk_cfg);
+        end
+      end
+    join
+    wait_quiet();
+
+    // offset of the output start from the write, counted over the rows that the write flips
+    foreach (offsets[index])
+      offsets[index] = 0;
+    write_index = 0;
+    foreach (output_starts[index]) begin
+      start = output_starts[index];
+      if (start.earliest != start.latest)
+        continue;
+      while (write_index < sector_writes.size() && sector_writes[write_index].cycle < start.latest - 3)
+        write_index++;
+      for (int later = write_index; later < sector_writes.size() && sector_writes[later].cycle <= start.latest + 3; later++)
+        if (sector_blanks(sector_writes[later].old_value, start.azimuth) != sector_blanks(sector_writes[later].new_value, start.azimuth))
+          offsets[start.latest - sector_writes[later].cycle + 3]++;
+    end
+    text = "";
+    foreach (offsets[index])
+      text = {text, $sformatf(" %0d:%0d", index - 3, offsets[index])};
+    $display("output start minus write cycle, rows flipped by the write:%s", text);
+    $display("%0d writes of BLANK_SECTOR, %0d output starts", sector_writes.size(), output_starts.size());
+    for (int offset = -2; offset <= 2; offset++)
+      if (offsets[offset + 3] == 0)
+        fail($sformatf("no output start came %0d cycles after a write", offset));
+    if (rows_free != 0)
+      fail($sformatf("%0d rows with conv_ready high had no single output start cycle", rows_free));
+    check_status();
+  endtask
+
+  // The next output start is predicted from the last two.
+  task automatic next_start(output longint predicted);
+    int seen;
+    longint previous;
+    seen = output_starts.size();
+    while (output_starts.size() < seen + 2)
+      @(posedge clk_core);
+    previous = output_starts[output_starts.size() - 2].latest;
+    predicted = 2 * output_starts[output_starts.size() - 1].latest - previous;
+  endtask
+
+  // Accesses right after a reset are offered at once, in the clk_cfg cycle in which the reset
+  // ends, so that the first edge after the release can take them.
+  task automatic test_blank_reset();
+    logic [31:0] value;
+    logic [31:0] sector;
+    int stalled_row;
+    int started_row;
+    int waited;
+    int aims [6];
+    longint reset_cycles [$];
+    int cleared_rows [$];
+    int crossing;
+    longint predicted;
+
+    start_up();
+    write_register(ADDRESS_RESTART_ROWS, 32'd4095);
+
+    // configuration reset behind a stalled converter
+    // The port is held with beat 254 of a row showing and beat 255 in the second entry, so the
+    // next row can start in the core while its beat 0 stays out of the buffer. The reset comes
+    // once ROW_STATUS shows that row.
+    write_register(ADDRESS_BLANK_SECTOR, sector_value(1490, 1600, 1));
+    conv_stalls = '{'{1492, 253, 1000000}};
+    fork
+      send_rows(1490, 8);
+      begin
+        wait_port(1492, 254);
+        waited = 0;
+        do begin
+          wait_core_cycles(20);
+          read_register(ADDRESS_ROW_STATUS, value);
+          waited++;
+        end while (!(value[31] && int'(value[10:0]) == 1493) && waited < 100);
+        stalled_row = int'(conv_row);
+        started_row = int'(value[10:0]);
+        if (stalled_row != 1492 || started_row != 1493)
+          fail($sformatf("row %0d at the stalled port and row %0d started, expected rows 1492 and 1493", stalled_row, started_row));
+        pulse_reset(1, 10);
+        sector = sector_value(1494, 1494, 1);
+        fork
+          axi.write(ADDRESS_BLANK_SECTOR, sector);
+          axi.read(ADDRESS_BLANK_SECTOR, value);
+        join
+        expect_register(ADDRESS_BLANK_SECTOR, sector, "BLANK_SECTOR written in the first cycle after the configuration reset");
+        write_register(ADDRESS_RESTART_ROWS, 32'd4095);
+        wait_core_cycles(20);
+        stall_cycles = 0;
+      end
+    join
+    wait_quiet();
+    expect_outcome(1492, 1, "decided before the configuration reset");
+    expect_outcome(1493, 0, "started before the configuration reset and decided after it");
+    expect_outcome(1494, 1, "sector written after the configuration reset");
+    expect_outcome(1495, 0, "sector written after the configuration reset");
+
+    // configuration resets at output starts
+    // Each reset is aimed a little before the predicted output start of a row, so that some
+    // row starts while the register may hold any mix of old and cleared bits. The last one
+    // comes in the middle of a blanked row.
+    aims = '{2, 1, 0, 2, 1, -120};
+    write_register(ADDRESS_BLANK_SECTOR, sector_value(1510, 1509, 1));
+    fork
+      send_rows(1510, 36);
+      foreach (aims[index]) begin
+        next_start(predicted);
+        while (sector_cycle < predicted - aims[index] - 1)
+          @(posedge clk_core);
+        pulse_reset(1, 6);
+        reset_cycles.push_back(cfg_reset_cycle);
+        axi.read(ADDRESS_BLANK_SECTOR, value);
+        if (value !== 32'd0)
+          fail($sformatf("BLANK_SECTOR read 0x%08h in the first cycle after the configuration reset", value));
+        next_start(predicted);
+        cleared_rows.push_back(output_starts[output_starts.size() - 2].azimuth);
+        cleared_rows.push_back(output_starts[output_starts.size() - 1].azimuth);
+        foreach (output_starts[start])
+          if (output_starts[start].latest >= cfg_reset_cycle - 4 && output_starts[start].latest <= cfg_reset_cycle + 4)
+            $display("configuration reset in cycle %0d, output start of row %0d in cycle %0d", cfg_reset_cycle,
+                     output_starts[start].azimuth, output_starts[start].latest);
+        write_register(ADDRESS_BLANK_SECTOR, sector_value(1510, 1509, 1));
+      end
+    join
+    wait_quiet();
+    foreach (cleared_rows[index])
+      expect_outcome(cleared_rows[index], 0, "after a configuration reset, before the sector was written again");
+    crossing = 0;
+    foreach (row_outcomes[index])
+      foreach (reset_cycles[reset])
+        if (row_outcomes[index].start_cycle < reset_cycles[reset] && row_outcomes[index].end_cycle > reset_cycles[reset]) begin
+          crossing++;
+          if (row_outcomes[index].seen != SEEN_BLANKED)
+            fail($sformatf("row %0d was blanked when the configuration reset came, and was %s", row_outcomes[index].azimuth,
+                           outcome_name(row_outcomes[index].seen)));
+        end
+    if (crossing == 0)
+      fail("no blanked row was leaving the port when a configuration reset came");
+    if (rows_free == 0)
+      fail("no output start fell in the cycles after a configuration reset that the sector leaves free");
+    $display("%0d rows had their output start in the free cycles after a configuration reset, %0d of them blanked",
+             rows_free, rows_free_blanked);
+    $display("%0d rows were leaving the port when a configuration reset came, %0d rows after the resets were not blanked",
+             crossing, cleared_rows.size());
+
+    // core resets
+    // A blanked row is cut and the next row is outside the sector. Then a row outside is cut and
+    // the kept sector blanks the next one, and last a sector written just after the reset does.
+    sector = sector_value(1800, 1805, 1);
+    write_register(ADDRESS_BLANK_SECTOR, sector);
+    send_rows(1796, 7);
+    wait_port(1802, 100);
+    #(core_period * 0.37);
+    rst_core_n = 0;
+    wait_core_cycles(4);
+    expect_register(ADDRESS_BLANK_SECTOR, sector, "BLANK_SECTOR during the core reset");
+    #(core_period * 0.29);
+    rst_core_n = 1;
+    axi.read(ADDRESS_BLANK_SECTOR, value);
+    if (value !== sector)
+      fail($sformatf("BLANK_SECTOR read 0x%08h in the first cycle after the core reset, expected 0x%08h", value, sector));
+    send_rows(1810, 3);
+    wait_quiet();
+    expect_outcome(1801, 1, "blanked before the core reset");
+    expect_outcome(1810, 0, "first row after the core reset");
+
+    send_rows(1813, 2);
+    wait_port(1814, 100);
+    pulse_reset(0, 10);
+    send_rows(1803, 3);
+    wait_quiet();
+    expect_outcome(1813, 0, "not blanked before the core reset");
+    expect_outcome(1803, 1, "first row after the core reset");
+    expect_outcome(1805, 1, "kept sector");
+
+    send_rows(1806, 2);
+    wait_port(1807, 100);
+    pulse_reset(0, 10);
+    sector = sector_value(1820, 1822, 1);
+    fork
+      axi.write(ADDRESS_BLANK_SECTOR, sector);
+      axi.read(ADDRESS_BLANK_SECTOR, value);
+    join
+    expect_register(ADDRESS_BLANK_SECTOR, sector, "BLANK_SECTOR written in the first cycle after the core reset");
+    send_rows(1820, 4);
+    wait_quiet();
+    expect_outcome(1806, 0, "not blanked before the core reset");
+    expect_outcome(1820, 1, "first row after the core reset");
+    expect_outcome(1823, 0, "after the sector");
+    check_status();
+  endtask
+
   // RUN
   realtime watchdog_limit = 0;
 
@@ -1564,7 +2190,7 @@
     in_force = '{RESET_SETTINGS};
     log_staging();
 
-    case_errors = check_cases();
+    case_errors = check_cases() + check_blankings();
     if (case_errors != 0) begin
       $display("ERROR: %0d golden cases disagree with the reference", case_errors);
       $display("BENCH FAIL golden cases");
@@ -1740,6 +2366,9 @@
       "slow_output":  test_slow_output();
       "single_port":  test_single_port();
       "late_last_word": test_late_last_word();
+      "blank_sector": test_blank_sector();
+      "blank_timing": test_blank_timing();
+      "blank_reset":  test_blank_reset();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -1591,6 +2220,9 @@
     errors += memory.errors + axi.errors;
     $display("cells correlated %0d (in guards %0d), inside the minimum range %0d, missed %0d",
              cells_correlated, cells_in_guards, cells_inside_minimum, cells_missed);
+    if (sector_writes.size() > 0)
+      $display("blanking: %0d rows blanked with %0d detections removed, %0d rows not blanked, %0d rows without detections",
+               rows_blanked, detections_removed, rows_clear, rows_untold);
     $display("%0d rows and %0d beats checked, %0d fill requests, %0d errors", rows_total, beats_checked,
              memory.requests_taken, errors);
     if (errors == 0)
