// Self-checking testbench of the scan correlator top level.
`timescale 1ns/1ps

module scan_correlator_tb;

  import psc_reference_pkg::*;

  // REGISTER MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_TRANSLATION_X = 8'h08;
  localparam logic [7:0] ADDRESS_TRANSLATION_Y = 8'h0c;
  localparam logic [7:0] ADDRESS_HEADING = 8'h10;
  localparam logic [7:0] ADDRESS_DETECTION = 8'h14;
  localparam logic [7:0] ADDRESS_MIN_RANGE = 8'h18;
  localparam logic [7:0] ADDRESS_COMMIT_STATUS = 8'h1c;
  localparam logic [7:0] ADDRESS_SCAN_COUNT = 8'h20;
  localparam logic [7:0] ADDRESS_ROW_STATUS = 8'h24;
  localparam logic [7:0] ADDRESS_MISS_COUNT = 8'h28;
  localparam logic [7:0] ADDRESS_ROW_COUNT = 8'h2c;
  localparam logic [7:0] ADDRESS_RESTART_ROWS = 8'h30;
  localparam logic [31:0] ID_VALUE = 32'h5053_4331;

  localparam int COPY_ROW = 2032;
  localparam int MOST_OPTIONS = 8;
  localparam realtime HOLD = 0.1;

  typedef struct packed {
    logic [15:0] tx;
    logic [15:0] ty;
    logic [15:0] heading;
    logic [3:0]  m;
    logic [3:0]  n;
    logic [7:0]  threshold;
    logic [9:0]  min_range;
  } settings_t;

  localparam settings_t RESET_SETTINGS = '{tx: 16'd0, ty: 16'd0, heading: 16'd0, m: 4'd2, n: 4'd3,
                                           threshold: 8'd128, min_range: 10'd16};

  // CLOCKS
  // clk_cfg is toggled in the same step as the rising edge of clk_core, so both domains see
  // one edge and no delta-cycle race appears between them.
  realtime core_period = 8.695;
  logic clk_core = 0;
  logic clk_cfg = 0;
  logic clk_det = 0;
  longint core_cycle = 0;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    forever begin
      #(core_period / 2);
      clk_core = 1;
      clk_cfg = !clk_cfg;
      #(core_period / 2);
      clk_core = 0;
    end
  end

  initial begin
    #3.1;
    forever #6.25 clk_det = !clk_det;
  end

  always @(posedge clk_core)
    core_cycle++;

  // RESETS
  logic rst_core_n = 0;
  logic rst_cfg_n = 0;
  logic rst_det_n = 0;
  bit checking = 0;

  // PORTS
  logic        det_valid = 0;
  logic        det_ready;
  logic [31:0] det_data = 0;
  logic        det_first = 0;
  logic [10:0] det_row = 0;

  logic        cfg_awvalid, cfg_awready;
  logic [7:0]  cfg_awaddr;
  logic [2:0]  cfg_awprot;
  logic        cfg_wvalid, cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_bvalid, cfg_bready;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid, cfg_arready;
  logic [7:0]  cfg_araddr;
  logic [2:0]  cfg_arprot;
  logic        cfg_rvalid, cfg_rready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;

  logic        fill_req_valid, fill_req_ready;
  logic [11:0] fill_req_row;
  logic        fill_valid, fill_ready;
  logic [63:0] fill_data;
  logic [11:0] fill_row;
  logic        fill_last;
  logic        fill_idle;

  logic        wb_valid, wb_ready;
  logic [63:0] wb_data;
  logic [11:0] wb_row;
  logic        wb_first, wb_last;

  logic        conv_valid;
  logic        conv_ready = 0;
  logic [35:0] conv_data;
  logic [10:0] conv_row;
  logic        conv_last;

  logic [23:0] scan_out;

  // DESIGN
  scan_correlator dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .clk_det        (clk_det),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_det_n      (rst_det_n),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_data       (det_data),
    .det_first      (det_first),
    .det_row        (det_row),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_awprot     (cfg_awprot),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_arprot     (cfg_arprot),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_row   (fill_req_row),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fill_row       (fill_row),
    .fill_last      (fill_last),
    .fill_idle      (fill_idle),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_data        (wb_data),
    .wb_row         (wb_row),
    .wb_first       (wb_first),
    .wb_last        (wb_last),
    .conv_valid     (conv_valid),
    .conv_ready     (conv_ready),
    .conv_data      (conv_data),
    .conv_row       (conv_row),
    .conv_last      (conv_last),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (24'd0),
    .scan_out       (scan_out)
  );

  // MODELS
  scan_correlator_memory memory (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_row   (fill_req_row),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fill_row       (fill_row),
    .fill_last      (fill_last),
    .fill_idle      (fill_idle),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_data        (wb_data),
    .wb_row         (wb_row),
    .wb_first       (wb_first),
    .wb_last        (wb_last)
  );

  scan_correlator_axi axi (
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awprot  (cfg_awprot),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arprot  (cfg_arprot),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp)
  );

  // RANDOM NUMBERS AND ERRORS
  int unsigned random_state = 32'h9e37_79b9;
  int errors = 0;
  int notes = 0;
  int most_printed = 30;
  bit verbose = 0;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return int'(random_next() % 100) < percent;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= most_printed)
      $display("ERROR at %0t: %s", $realtime, text);
  endfunction

  function automatic void note(input string text);
    notes++;
    if (notes <= most_printed)
      $display("NOTE at %0t: %s", $realtime, text);
  endfunction

  function automatic int signed16(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int heading_rows(input settings_t settings);
    return (signed16(settings.heading) + 128) >>> 8;
  endfunction

  // REGISTER MODEL
  settings_t staging = RESET_SETTINGS;
  bit        commit_bit = 0;
  int        restart_rows = 0;
  settings_t committed [$];
  settings_t in_force [$];
  int        committed_epoch = 0;   // counts changes of the committed set
  int        in_force_epoch = 0;    // the committed_epoch that in_force was loaded from
  bit        copied_since_cfg_reset = 0;
  int        commit_turn = 0;

  // Staging history, so that a copy that races a write can be matched against every set that
  // the staging registers held around it.
  settings_t history_settings [$];
  bit        history_commit [$];
  realtime   history_time [$];

  function automatic void log_staging();
    history_settings.push_back(staging);
    history_commit.push_back(commit_bit);
    history_time.push_back($realtime);
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++)
      if (strobe[lane])
        old_value[8 * lane +: 8] = data[8 * lane +: 8];
    return old_value;
  endfunction

  function automatic logic [3:0] clamp_m(input logic [3:0] value);
    return value > 8 ? 4'd8 : value;
  endfunction

  function automatic logic [3:0] clamp_n(input logic [3:0] value);
    return value == 0 ? 4'd1 : (value > 8 ? 4'd8 : value);
  endfunction

  function automatic logic [31:0] detection_value(input settings_t settings);
    return {8'd0, settings.threshold, 4'd0, settings.n, 4'd0, settings.m};
  endfunction

  // Value of a register as software reads it, where the bench knows it without the core.
  function automatic bit known_register(input logic [7:0] address, output logic [31:0] value);
    value = 0;
    case (address)
      ADDRESS_ID:            value = ID_VALUE;
      ADDRESS_TRANSLATION_X: value = {16'd0, staging.tx};
      ADDRESS_TRANSLATION_Y: value = {16'd0, staging.ty};
      ADDRESS_HEADING:       value = {16'd0, staging.heading};
      ADDRESS_DETECTION:     value = detection_value(staging);
      ADDRESS_MIN_RANGE:     value = {22'd0, staging.min_range};
      ADDRESS_RESTART_ROWS:  value = 32'(restart_rows);
      ADDRESS_CONTROL, ADDRESS_COMMIT_STATUS, ADDRESS_SCAN_COUNT, ADDRESS_ROW_STATUS,
      ADDRESS_MISS_COUNT, ADDRESS_ROW_COUNT:
        return 0;
      default:               value = 0;
    endcase
    return 1;
  endfunction

  function automatic void apply_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value;
    case (address)
      ADDRESS_CONTROL:
        if (strobe[0] && data[0])
          commit_bit = 1;
      ADDRESS_TRANSLATION_X: begin
        value = merge({16'd0, staging.tx}, data, strobe);
        staging.tx = value[15:0];
      end
      ADDRESS_TRANSLATION_Y: begin
        value = merge({16'd0, staging.ty}, data, strobe);
        staging.ty = value[15:0];
      end
      ADDRESS_HEADING: begin
        value = merge({16'd0, staging.heading}, data, strobe);
        staging.heading = value[15:0];
      end
      ADDRESS_DETECTION: begin
        value = merge(detection_value(staging), data, strobe);
        staging.m = clamp_m(value[3:0]);
        staging.n = clamp_n(value[11:8]);
        staging.threshold = value[23:16];
      end
      ADDRESS_MIN_RANGE: begin
        value = merge({22'd0, staging.min_range}, data, strobe);
        staging.min_range = value[9:0];
      end
      ADDRESS_RESTART_ROWS: begin
        value = merge(32'(restart_rows), data, strobe);
        restart_rows = int'(value[11:0]);
      end
      default: ;
    endcase
    log_staging();
  endfunction

  typedef struct packed {
    logic [7:0]  address;
    logic [31:0] value;
    logic        known;
  } read_expectation_t;

  read_expectation_t reads_expected [$];

  always @(posedge clk_cfg) begin
    read_expectation_t expectation;
    logic [31:0] value;

    if (rst_cfg_n) begin
      if (cfg_rvalid && cfg_rready && reads_expected.size() > 0) begin
        expectation = reads_expected.pop_front();
        if (checking && expectation.known && cfg_rdata !== expectation.value)
          fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h", expectation.address, cfg_rdata, expectation.value));
      end
      if (cfg_arvalid && cfg_arready) begin
        expectation.known = known_register(cfg_araddr, value);
        expectation.address = cfg_araddr;
        expectation.value = value;
        reads_expected.push_back(expectation);
      end
      if (cfg_awvalid && cfg_awready && cfg_wvalid && cfg_wready)
        apply_write(cfg_awaddr, cfg_wdata, cfg_wstrb);
    end
  end

  always @(negedge rst_cfg_n) begin
    staging = RESET_SETTINGS;
    commit_bit = 0;
    restart_rows = 0;
    committed = '{RESET_SETTINGS};
    committed_epoch++;
    copied_since_cfg_reset = 0;
    commit_turn = 0;
    reads_expected.delete();
    log_staging();
  end

  // DETECTOR DRIVER
  int amplitude_high_percent = 40;
  int detector_gap_percent = 0;
  int driver_row = -1;    // azimuth of the row being offered
  int driver_beat = 0;    // beats of it taken so far

  function automatic logic [7:0] random_amplitude();
    if (chance(amplitude_high_percent))
      return 8'(128 + random_next() % 128);
    return 8'(random_next() % 128);
  endfunction

  // The driver changes its signals a little after the clock edge, because Verilator runs a
  // nonblocking assignment in a task called from an initial block as a blocking one.
  task automatic send_beat(input bit first, input int azimuth);
    #(HOLD);
    det_valid = 1;
    det_first = first;
    det_row = first ? 11'(azimuth) : 11'(random_next());
    det_data = {random_amplitude(), random_amplitude(), random_amplitude(), random_amplitude()};
    do
      @(posedge clk_det);
    while (!det_ready);
    #(HOLD);
    det_valid = 0;
  endtask

  // A row of another length than 256 beats tests the port's framing. stop_after leaves a row
  // unfinished, to be cut by a reset.
  task automatic send_row(input int azimuth, input int beats = 256, input int stop_after = -1);
    driver_row = azimuth;
    driver_beat = 0;
    for (int beat = 0; beat < beats; beat++) begin
      if (stop_after >= 0 && beat >= stop_after)
        break;
      if (beat > 0 && chance(detector_gap_percent))
        repeat (pick(1, 4))
          @(posedge clk_det);
      send_beat(beat == 0, azimuth);
      driver_beat = beat + 1;
    end
  endtask

  task automatic send_rows(input int first_azimuth, input int count);
    for (int index = 0; index < count; index++)
      send_row((first_azimuth + index) % 2048);
  endtask

  // DETECTOR PORT MODEL
  typedef struct {
    int      id;
    int      azimuth;
    bit      droppable;
    realtime completed;
  } sent_row_t;

  sent_row_t   sent [$];          // complete rows not yet seen at the output
  logic [31:0] row_beats [int];   // by row id * 256 + beat
  int          next_row_id = 0;
  int          port_row = -1;     // id of the row being written, -1 while beats are dropped
  int          port_azimuth = 0;
  int          port_beats = 0;

  function automatic void complete_port_row();
    sent_row_t entry;
    for (int beat = port_beats; beat < 256; beat++)
      row_beats[port_row * 256 + beat] = 0;
    entry.id = port_row;
    entry.azimuth = port_azimuth;
    entry.droppable = 0;
    entry.completed = $realtime;
    sent.push_back(entry);
    port_row = -1;
  endfunction

  always @(posedge clk_det) begin
    if (rst_det_n && rst_core_n && det_valid && det_ready) begin
      if (det_first) begin
        if (port_row >= 0)
          complete_port_row();
        port_row = next_row_id++;
        port_azimuth = int'(det_row);
        port_beats = 0;
      end
      if (port_row >= 0) begin
        row_beats[port_row * 256 + port_beats] = det_data;
        port_beats++;
        if (port_beats == 256)
          complete_port_row();
      end
    end
  end

  // DETECTOR PORT CHECKS
  // The flush must end within 16 cycles of each clock after the later reset release, so
  // det_ready must be high at the 17th clk_det edge after it at the latest.
  int ready_wait = -1;   // clk_det edges since both resets were released, until det_ready rose

  always @(posedge clk_det) begin
    if (checking && (!rst_det_n || !rst_core_n) && det_ready)
      fail("det_ready high during a reset");
    if (!rst_det_n || !rst_core_n)
      ready_wait = 0;
    else if (ready_wait >= 0) begin
      ready_wait++;
      if (det_ready)
        ready_wait = -1;
      else if (ready_wait == 17 && checking)
        fail("det_ready still low 17 clk_det cycles after the resets were released");
    end
  end

  always @(negedge rst_det_n or negedge rst_core_n)
    port_row = -1;

  always @(negedge rst_det_n)
    foreach (sent[index])
      sent[index].droppable = 1;

  // CORE MODEL
  typedef struct {
    int id;
    int azimuth;
    int memory_row;
    int rows_since_restart;
    int options;
    int alive;
  } processed_row_t;

  processed_row_t processed [int];       // by order since the core reset
  settings_t      row_settings [int];    // by index * MOST_OPTIONS + option
  int             row_misses [int];
  logic [35:0]    expected_conv [int];   // by (index * MOST_OPTIONS + option) * 256 + beat
  logic [63:0]    expected_wb [int];

  int     processed_count = 0;
  int     previous_azimuth = -1;
  int     parity = 0;
  int     rows_since_restart = 0;
  int     scan_count = 0;
  longint miss_count = 0;
  int     last_memory_row = 0;
  bit     row_started = 0;
  int     rows_total = 0;
  int     cells_correlated = 0;
  int     cells_in_guards = 0;
  int     cells_inside_minimum = 0;
  int     cells_missed = 0;
  bit     allowed_rows [int];   // memory rows that a processed row or a successor holds as written

  function automatic int interleaved_word(input int beat);
    return 64 * (beat % 4) + beat / 4;
  endfunction

  function automatic int amplitude_at(input int id, input int range);
    logic [31:0] beat;
    beat = row_beats[id * 256 + range / 4];
    return int'(beat[8 * (range % 4) +: 8]);
  endfunction

  // A prior row that an earlier row is still writing back is taken from that row's expected
  // words, since the block must read it as written.
  function automatic int prior_state(input int index, input int offset, input int window_row, input int rho);
    processed_row_t row;
    int prior_row;
    int word;
    logic [63:0] value;

    row = processed[index];
    if (row.rows_since_restart + offset + window_row < 2048)
      return 0;
    prior_row = (row.memory_row + offset + window_row - 2048) & 4095;
    for (int earlier = index - 1; earlier >= wb_rows; earlier--)
      if (processed.exists(earlier) && processed[earlier].memory_row == prior_row && processed[earlier].options > 0) begin
        word = rho / 4;
        value = expected_wb[(earlier * MOST_OPTIONS + first_alive(processed[earlier].alive)) * 256 + 4 * (word % 64) + word / 64];
        return int'(value[16 * (rho % 4) +: 16]);
      end
    return memory.state_at(prior_row, rho);
  endfunction

  function automatic void expected_cell(input int index, input settings_t settings, input int range,
                                        output int state, output int detect, output int cls,
                                        output int rho, output int mapped, output int priors [3]);
    processed_row_t row;
    int cos_v, sin_v, tx_s, ty_s, c_row;
    int amplitude;
    int offset;
    int d;

    row = processed[index];
    descriptor(row.azimuth, signed16(settings.tx), signed16(settings.ty), signed16(settings.heading),
               cos_v, sin_v, tx_s, ty_s, c_row);
    amplitude = amplitude_at(row.id, range);
    map_cell(range / 256, range % 256, cos_v, sin_v, tx_s, ty_s, signed16(settings.heading), c_row,
             int'(settings.min_range), rho, mapped, cls);
    priors = '{0, 0, 0};
    if (cls == CLASS_CORRELATED) begin
      offset = heading_rows(settings);
      d = ((mapped - c_row) & 2047);
      if (d >= 1024)
        d -= 2048;
      for (int e = -1; e <= 1; e++)
        priors[e + 1] = prior_state(index, offset, d + e, rho);
      update_cell(amplitude, int'(settings.threshold), int'(settings.m), int'(settings.n),
                  priors[0], priors[1], priors[2], state, detect);
    end else begin
      passthrough(amplitude, int'(settings.threshold), state, detect);
    end
  endfunction

  function automatic void compute_row(input int index, input int option);
    settings_t settings;
    int states [1024];
    bit detects [1024];
    int misses;
    int state, detect, cls, rho, mapped;
    int priors [3];
    logic [35:0] beat_value;
    logic [63:0] word_value;
    int word;
    int key;

    settings = row_settings[index * MOST_OPTIONS + option];
    misses = 0;
    for (int range = 0; range < 1024; range++) begin
      expected_cell(index, settings, range, state, detect, cls, rho, mapped, priors);
      states[range] = state;
      detects[range] = detect != 0;
      misses += cls == CLASS_MISS;
      if (option == 0) begin
        cells_correlated += cls == CLASS_CORRELATED;
        cells_in_guards += cls == CLASS_CORRELATED && rho / 256 != range / 256;
        cells_inside_minimum += cls == CLASS_MIN_RANGE;
        cells_missed += cls == CLASS_MISS;
      end
    end
    row_misses[index * MOST_OPTIONS + option] = misses;

    key = (index * MOST_OPTIONS + option) * 256;
    for (int beat = 0; beat < 256; beat++) begin
      for (int segment = 0; segment < 4; segment++)
        beat_value[9 * segment +: 9] = {detects[256 * segment + beat], 8'(states[256 * segment + beat])};
      expected_conv[key + beat] = beat_value;
      word = interleaved_word(beat);
      for (int lane = 0; lane < 4; lane++)
        word_value[16 * lane +: 16] = 16'(states[4 * word + lane]);
      expected_wb[key + beat] = word_value;
    end
  endfunction

  function automatic bit contains(input settings_t options [$], input settings_t settings);
    foreach (options[index])
      if (options[index] == settings)
        return 1;
    return 0;
  endfunction

  // Candidate sets for the copy at row 2032: the staging set before the row could start, and
  // after every write taken until now.
  function automatic void copy_staging(input realtime earliest);
    settings_t options [$];
    bit copy_seen;
    bit no_copy_seen;
    int first;

    copy_seen = 0;
    no_copy_seen = 0;
    first = 0;
    foreach (history_time[index])
      if (history_time[index] < earliest)
        first = index;
    for (int index = first; index < history_time.size(); index++) begin
      if (history_commit[index]) begin
        copy_seen = 1;
        if (!contains(options, history_settings[index]) && options.size() < MOST_OPTIONS)
          options.push_back(history_settings[index]);
      end else begin
        no_copy_seen = 1;
      end
    end
    if (!copy_seen)
      return;
    if (no_copy_seen) begin
      note("COMMIT was written while row 2032 started, so a copy and no copy are both accepted");
      foreach (committed[index])
        if (!contains(options, committed[index]) && options.size() < MOST_OPTIONS)
          options.push_back(committed[index]);
    end
    if (options.size() > 1)
      note($sformatf("the copy at row 2032 raced staging writes; %0d sets are accepted", options.size()));
    committed = options;
    committed_epoch++;
    commit_bit = 0;
    copied_since_cfg_reset = 1;
    commit_turn = (scan_count + 1) & 16'hffff;
    log_staging();
  endfunction

  // A row seen for the first time on either output stream is matched to the oldest row sent
  // with its azimuth, and the core's row sequence is advanced.
  function automatic void identify_row(input int index, input int azimuth, input string stream);
    processed_row_t row;
    sent_row_t entry;
    bit found;
    bit turn;
    bit restart;
    string events;

    if (processed.exists(index)) begin
      if (processed[index].azimuth != azimuth)
        fail($sformatf("%s carries row %0d where row %0d was processed", stream, azimuth, processed[index].azimuth));
      return;
    end

    found = 0;
    while (sent.size() > 0 && !found) begin
      entry = sent.pop_front();
      if (entry.azimuth == azimuth)
        found = 1;
      else if (!entry.droppable)
        fail($sformatf("row %0d was sent complete and never processed (%s went on with row %0d)", entry.azimuth, stream, azimuth));
    end
    if (!found) begin
      fail($sformatf("%s carries row %0d, which was not sent complete", stream, azimuth));
      entry.id = -1;
    end

    turn = previous_azimuth >= 0 && azimuth < previous_azimuth;
    restart = previous_azimuth < 0 || azimuth != (previous_azimuth + 1) % 2048;
    if (turn) begin
      parity ^= 1;
      scan_count++;
    end
    if (restart)
      rows_since_restart = restart_rows;
    else if (rows_since_restart < 4095)
      rows_since_restart++;
    if (restart || turn) begin
      in_force = committed;
      in_force_epoch = committed_epoch;
    end
    if (azimuth == COPY_ROW && found)
      copy_staging(entry.completed);
    previous_azimuth = azimuth;

    row.id = entry.id;
    row.azimuth = azimuth;
    row.memory_row = parity * 2048 + azimuth;
    row.rows_since_restart = rows_since_restart;
    row.options = found ? in_force.size() : 0;
    row.alive = (1 << row.options) - 1;
    processed[index] = row;
    processed_count = index + 1;
    if (verbose) begin
      events = "";
      if (restart)
        events = {events, ", restart"};
      if (turn)
        events = {events, ", turn"};
      $display("row %0d at %0t: memory row %0d, n %0d%s, %0d sets, heading %0d", azimuth, $realtime, row.memory_row,
               rows_since_restart, events, row.options, row.options > 0 ? signed16(in_force[0].heading) : 0);
    end
    if (row.options > 0)
      allow_requests(row);
    last_memory_row = row.memory_row;
    row_started = 1;
    for (int option = 0; option < row.options; option++) begin
      row_settings[index * MOST_OPTIONS + option] = in_force[option];
      compute_row(index, option);
    end
  endfunction

  function automatic string describe_cell(input int index, input int option, input int range);
    int state, detect, cls, rho, mapped;
    int priors [3];
    expected_cell(index, row_settings[index * MOST_OPTIONS + option], range, state, detect, cls, rho, mapped, priors);
    return $sformatf("(amplitude %0d, class %0d, rho %0d, m %0d, priors 0x%04h 0x%04h 0x%04h, memory row %0d, n %0d)",
                     amplitude_at(processed[index].id, range), cls, rho, mapped, priors[0], priors[1], priors[2],
                     processed[index].memory_row, processed[index].rows_since_restart);
  endfunction

  // Fills may run up to four rows ahead of the last row processed, for successors that have not
  // arrived yet, under the set in force or a newly committed one.
  function automatic void allow_requests(input processed_row_t row);
    int offsets [$];
    offsets.push_back(heading_rows(in_force[0]));
    foreach (committed[index])
      offsets.push_back(heading_rows(committed[index]));
    foreach (offsets[index])
      for (int ahead = 0; ahead <= 4; ahead++)
        for (int window_row = -12; window_row <= 12; window_row++)
          if (row.rows_since_restart + ahead + offsets[index] + window_row >= 2048)
            allowed_rows[(row.memory_row + ahead + offsets[index] + window_row - 2048) & 4095] = 1;
  endfunction

  // Narrows the accepted sets once a row has shown which one the core applied.
  function automatic void settle_options(input int index);
    settings_t survivors [$];
    settings_t kept [$];
    processed_row_t row;

    row = processed[index];
    if (row.options < 2)
      return;
    for (int option = 0; option < row.options; option++)
      if (row.alive[option])
        survivors.push_back(row_settings[index * MOST_OPTIONS + option]);
    foreach (in_force[option])
      if (contains(survivors, in_force[option]))
        kept.push_back(in_force[option]);
    if (kept.size() == 0)
      return;
    if (kept.size() < in_force.size())
      note($sformatf("row %0d applied %0d of the %0d accepted sets (tx %0d, ty %0d, heading %0d)", row.azimuth, kept.size(),
                     in_force.size(), signed16(kept[0].tx), signed16(kept[0].ty), signed16(kept[0].heading)));
    if (in_force_epoch == committed_epoch)
      committed = kept;
    in_force = kept;
  endfunction

  function automatic void forget_row(input int index);
    for (int option = 0; option < MOST_OPTIONS; option++)
      for (int beat = 0; beat < 256; beat++) begin
        expected_conv.delete((index * MOST_OPTIONS + option) * 256 + beat);
        expected_wb.delete((index * MOST_OPTIONS + option) * 256 + beat);
      end
  endfunction

  // OUTPUT CHECKS
  int     conv_rows = 0;
  int     conv_beat = 0;
  int     wb_rows = 0;
  int     wb_beat = 0;
  longint conv_row_start = 0;
  real    lowest_throughput = 2.0;
  int     throughput_rows = 0;
  realtime last_output = 0;
  longint beats_checked = 0;
  int     rows_checked = 0;

  typedef struct {
    int     azimuth;
    longint first_cycle;
    int     cycles;
  } span_t;

  span_t  conv_spans [$];   // each row's first converter beat and the cycles to its last

  logic        conv_waiting = 0;
  logic [47:0] conv_held = 0;

  function automatic int first_alive(input int alive);
    for (int option = 0; option < MOST_OPTIONS; option++)
      if (alive[option])
        return option;
    return 0;
  endfunction

  function automatic void check_conv_beat();
    processed_row_t row;
    int matching;
    int option;
    int key;
    logic [8:0] expected_field;
    logic [8:0] got_field;
    int range;

    if (conv_beat == 0) begin
      identify_row(conv_rows, int'(conv_row), "conv");
      conv_row_start = core_cycle;
    end
    row = processed[conv_rows];
    if (int'(conv_row) != row.azimuth)
      fail($sformatf("conv_row %0d in row %0d at beat %0d", conv_row, row.azimuth, conv_beat));
    if (conv_last != (conv_beat == 255))
      fail($sformatf("conv_last %0d at beat %0d of row %0d", conv_last, conv_beat, row.azimuth));

    matching = 0;
    for (option = 0; option < row.options; option++) begin
      key = (conv_rows * MOST_OPTIONS + option) * 256 + conv_beat;
      if (conv_data === expected_conv[key])
        matching |= 1 << option;
    end
    if ((row.alive & matching) != 0) begin
      row.alive &= matching;
    end else if (row.options > 0) begin
      option = first_alive(row.alive);
      key = (conv_rows * MOST_OPTIONS + option) * 256 + conv_beat;
      for (int segment = 0; segment < 4; segment++) begin
        expected_field = expected_conv[key][9 * segment +: 9];
        got_field = conv_data[9 * segment +: 9];
        range = 256 * segment + conv_beat;
        if (got_field !== expected_field)
          fail($sformatf("conv row %0d range %0d: expected detect %0d average %0d, got detect %0d average %0d %s",
                         row.azimuth, range, expected_field[8], expected_field[7:0], got_field[8], got_field[7:0],
                         describe_cell(conv_rows, option, range)));
      end
    end
    processed[conv_rows] = row;
    beats_checked++;

    conv_beat++;
    if (conv_beat == 256) begin
      real throughput;
      throughput = 256.0 / real'(core_cycle - conv_row_start + 1);
      if (throughput < lowest_throughput)
        lowest_throughput = throughput;
      throughput_rows++;
      conv_spans.push_back('{row.azimuth, conv_row_start, int'(core_cycle - conv_row_start + 1)});
      if (row.options > 0)
        miss_count += row_misses[conv_rows * MOST_OPTIONS + first_alive(row.alive)];
      if (miss_count > 64'hffff_ffff)
        miss_count = 64'hffff_ffff;
      settle_options(conv_rows);
      rows_total++;
      conv_beat = 0;
      conv_rows++;
    end
  endfunction

  function automatic void check_wb_word();
    processed_row_t row;
    int matching;
    int option;
    int key;
    int word;
    logic [15:0] expected_state;
    logic [15:0] got_state;
    int range;

    if (wb_beat == 0)
      identify_row(wb_rows, int'(wb_row[10:0]), "writeback");
    row = processed[wb_rows];
    if (int'(wb_row) != row.memory_row)
      fail($sformatf("wb_row %0d in row %0d, expected memory row %0d", wb_row, row.azimuth, row.memory_row));

    matching = 0;
    for (option = 0; option < row.options; option++) begin
      key = (wb_rows * MOST_OPTIONS + option) * 256 + wb_beat;
      if (wb_data === expected_wb[key])
        matching |= 1 << option;
    end
    if ((row.alive & matching) != 0) begin
      row.alive &= matching;
    end else if (row.options > 0) begin
      option = first_alive(row.alive);
      key = (wb_rows * MOST_OPTIONS + option) * 256 + wb_beat;
      word = interleaved_word(wb_beat);
      for (int lane = 0; lane < 4; lane++) begin
        expected_state = expected_wb[key][16 * lane +: 16];
        got_state = wb_data[16 * lane +: 16];
        range = 4 * word + lane;
        if (got_state !== expected_state)
          fail($sformatf("writeback row %0d range %0d: expected history 0x%02h average %0d, got history 0x%02h average %0d %s",
                         row.azimuth, range, expected_state[15:8], expected_state[7:0], got_state[15:8], got_state[7:0],
                         describe_cell(wb_rows, option, range)));
      end
    end
    processed[wb_rows] = row;
    beats_checked++;

    wb_beat++;
    if (wb_beat == 256) begin
      wb_beat = 0;
      wb_rows++;
    end
  endfunction

  always @(posedge clk_core) begin
    if (checking && !rst_core_n && conv_valid)
      fail("conv_valid high during the core reset");
    if (checking && rst_core_n && conv_waiting && (!conv_valid || {conv_data, conv_row, conv_last} !== conv_held))
      fail("conv beat dropped or changed before it was taken");
    conv_waiting = rst_core_n && conv_valid && !conv_ready;
    conv_held = {conv_data, conv_row, conv_last};

    if (rst_core_n && checking) begin
      if (conv_valid && conv_ready) begin
        check_conv_beat();
        last_output = $realtime;
      end
      if (wb_valid && wb_ready) begin
        check_wb_word();
        last_output = $realtime;
      end
      while (rows_checked < conv_rows && rows_checked < wb_rows) begin
        forget_row(rows_checked);
        rows_checked++;
      end
    end
  end

  // CORE RESET
  // The buffered rows and the row in progress are lost. The committed set survives.
  always @(negedge rst_core_n) begin
    processed.delete();
    row_settings.delete();
    row_misses.delete();
    expected_conv.delete();
    expected_wb.delete();
    sent.delete();
    processed_count = 0;
    conv_rows = 0;
    conv_beat = 0;
    wb_rows = 0;
    wb_beat = 0;
    rows_checked = 0;
    conv_waiting = 0;
    previous_azimuth = -1;
    parity = 0;
    scan_count = 0;
    miss_count = 0;
    row_started = 0;
  end

  // CONVERTER READY
  int conv_ready_percent = 100;

  always @(posedge clk_core)
    conv_ready <= chance(conv_ready_percent);

  // REGISTER ACCESS
  task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hf, input int skew = 0);
    @(posedge clk_cfg);
    axi.write(address, data, strobe, skew);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    @(posedge clk_cfg);
    axi.read(address, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  task automatic write_settings(input settings_t settings, input bit commit);
    write_register(ADDRESS_TRANSLATION_X, {16'd0, settings.tx});
    write_register(ADDRESS_TRANSLATION_Y, {16'd0, settings.ty});
    write_register(ADDRESS_HEADING, {16'd0, settings.heading});
    write_register(ADDRESS_DETECTION, detection_value(settings));
    write_register(ADDRESS_MIN_RANGE, {22'd0, settings.min_range});
    if (commit)
      write_register(ADDRESS_CONTROL, 32'd1);
  endtask

  function automatic settings_t make_settings(input int tx, input int ty, input int heading, input int m, input int n,
                                             input int threshold, input int min_range);
    settings_t settings;
    settings.tx = 16'(tx);
    settings.ty = 16'(ty);
    settings.heading = 16'(heading);
    settings.m = 4'(m);
    settings.n = 4'(n);
    settings.threshold = 8'(threshold);
    settings.min_range = 10'(min_range);
    return settings;
  endfunction

  // Status registers that follow the core are compared once the core is quiet.
  task automatic check_status();
    repeat (40)
      @(posedge clk_core);
    expect_register(ADDRESS_SCAN_COUNT, 32'(scan_count & 16'hffff), "SCAN_COUNT");
    expect_register(ADDRESS_ROW_STATUS, row_started ? {1'b1, 19'd0, 12'(last_memory_row)} : 32'd0, "ROW_STATUS");
    expect_register(ADDRESS_MISS_COUNT, 32'(miss_count), "MISS_COUNT");
    expect_register(ADDRESS_ROW_COUNT, 32'(conv_rows), "ROW_COUNT");
    expect_register(ADDRESS_CONTROL, {31'd0, commit_bit}, "CONTROL");
    expect_register(ADDRESS_COMMIT_STATUS, {copied_since_cfg_reset, 15'd0, 16'(commit_turn)}, "COMMIT_STATUS");
  endtask

  // WAITING
  function automatic bit rows_outstanding();
    foreach (sent[index])
      if (!sent[index].droppable)
        return 1;
    return 0;
  endfunction

  task automatic wait_quiet(input realtime limit = 400000.0);
    realtime start;
    start = $realtime;
    forever begin
      @(posedge clk_core);
      if (!rows_outstanding() && conv_beat == 0 && wb_beat == 0 && conv_rows == wb_rows
          && $realtime - last_output > 300 * core_period)
        break;
      if ($realtime - start > limit) begin
        foreach (sent[index])
          if (!sent[index].droppable)
            fail($sformatf("row %0d was sent complete and never processed", sent[index].azimuth));
        if (conv_beat != 0 || wb_beat != 0)
          fail($sformatf("output stopped within a row (conv beat %0d, writeback word %0d)", conv_beat, wb_beat));
        break;
      end
    end
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  task automatic wait_beat(input int azimuth, input int beat);
    while (!(driver_row == azimuth && driver_beat >= beat))
      @(posedge clk_det);
  endtask

  // Assert a reset between clock edges and release it the same way.
  task automatic pulse_reset(input int which, input int core_cycles);
    #(core_period * 0.37);
    case (which)
      0: rst_core_n = 0;
      1: rst_cfg_n = 0;
      default: rst_det_n = 0;
    endcase
    repeat (core_cycles)
      @(posedge clk_core);
    #(core_period * 0.29);
    case (which)
      0: rst_core_n = 1;
      1: rst_cfg_n = 1;
      default: rst_det_n = 1;
    endcase
  endtask

  task automatic start_up();
    #(core_period * 8);
    checking = 1;
    memory.checking = 1;
    axi.checking = 1;
    #(core_period * 2.3);
    rst_cfg_n = 1;
    #(core_period * 2.1);
    rst_core_n = 1;
    #(core_period * 1.7);
    rst_det_n = 1;
    wait_core_cycles(20);
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
  endtask

  // Background reads during traffic. ROW_COUNT may only grow.
  bit polling = 0;
  bit poller_busy = 0;

  task automatic poll_status();
    logic [31:0] value;
    logic [31:0] previous;
    previous = 0;
    poller_busy = 1;
    while (polling) begin
      wait_core_cycles(pick(100, 400));
      read_register(ADDRESS_ROW_COUNT, value);
      if (value < previous)
        fail($sformatf("ROW_COUNT fell from %0d to %0d", previous, value));
      previous = value;
      read_register(ADDRESS_MISS_COUNT, value);
    end
    poller_busy = 0;
  endtask

  task automatic stop_polling();
    polling = 0;
    while (poller_busy)
      @(posedge clk_cfg);
  endtask

  // TESTS
  task automatic test_workload();
    settings_t settings;

    memory.latency_min = 2;
    memory.latency_max = 5;
    start_up();
    write_register(ADDRESS_RESTART_ROWS, 32'd4095);
    settings = RESET_SETTINGS;
    settings.heading = 16'd512;
    write_settings(settings, 1);

    polling = 1;
    fork
      poll_status();
    join_none
    send_rows(2026, 32);
    wait_quiet();
    stop_polling();
    check_status();
    if (throughput_rows == 0)
      fail("no row reached the converter, so the throughput is unknown");
    else
      $display("FIGURE throughput %0.4f", lowest_throughput);
    if (lowest_throughput < 0.8)
      fail($sformatf("throughput %0.4f is below 0.8", lowest_throughput));
  endtask

  task automatic test_backpressure(input int seed);
    memory.request_ready_percent = 60;
    memory.writeback_ready_percent = 50;
    memory.gap_percent = 30;
    memory.gap_max = 6;
    memory.latency_min = 4;
    memory.latency_max = 30;
    axi.ready_percent = 50;
    conv_ready_percent = 60;
    detector_gap_percent = 10;
    start_up();
    write_register(ADDRESS_RESTART_ROWS, 32'd4095);
    if (seed % 2 == 1)
      write_settings(make_settings(384, -512, -128, 3, 5, 151, 24), 1);
    else
      write_settings(make_settings(-256, -6144, 1357, 4, 7, 117, 12), 1);

    polling = 1;
    fork
      poll_status();
    join_none
    send_rows(2030, 24);
    wait_quiet();
    stop_polling();
    check_status();
  endtask

  task automatic test_motion();
    start_up();
    write_register(ADDRESS_RESTART_ROWS, 32'd4095);

    // three and eight cells, 0.3 rows
    write_settings(make_settings(768, 2048, 77, 2, 3, 129, 40), 1);
    send_rows(2030, 5);
    send_rows(0, 5);
    wait_quiet();

    // 8.5 cells inwards, so segment starts map past the lower guards, and exactly -2.5 rows.
    // Around row 1024 every cell is pre-rotated with y at zero, and the half row puts m on a
    // rounding edge that only the direction of the first CORDIC step decides.
    write_settings(make_settings(-2176, 0, -640, 3, 4, 111, 5), 1);
    send_rows(2031, 3);
    send_rows(0, 4);
    send_rows(1023, 3);
    wait_quiet();

    // three and eight cells again, with a window that is only partly written. Row 2032 is a
    // restart too, so it runs with the set from before its own copy.
    write_register(ADDRESS_RESTART_ROWS, 32'd2040);
    write_settings(make_settings(-768, 2048, -77, 2, 5, 97, 16), 1);
    send_rows(2032, 2);
    send_rows(10, 4);
    wait_quiet();
    check_status();
  endtask

  task automatic test_det_reset();
    memory.requests_forbidden = 1;
    start_up();
    write_settings(make_settings(0, 0, 768, 3, 4, 101, 16), 1);
    send_rows(2028, 6);

    // a reset alone in the middle of a row, then the row again at once
    send_row(2034, 256, 100);
    wait_core_cycles(5);
    pulse_reset(2, 12);
    send_row(2034);

    // the detector goes on through the reset, so the rest of its row is dropped
    fork
      send_row(2035);
      begin
        wait_beat(2035, 120);
        pulse_reset(2, 15);
      end
    join

    // short and long rows
    send_row(2036);
    send_row(2037, 200);
    send_row(2038);
    send_row(2039, 300);
    send_row(2040);

    // complete rows waiting behind a stalled converter are dropped
    wait_quiet();
    conv_ready_percent = 0;
    send_row(2041);
    send_row(2042);
    wait_core_cycles(600);
    pulse_reset(2, 10);
    wait_core_cycles(30);
    conv_ready_percent = 100;
    send_row(2044);
    send_row(2045);
    send_rows(5, 2);
    wait_quiet();
    check_status();
  endtask

  task automatic test_core_reset();
    memory.writeback_ready_percent = 50;
    memory.gap_percent = 40;
    memory.gap_max = 4;
    memory.latency_min = 10;
    memory.latency_max = 40;
    start_up();
    write_register(ADDRESS_RESTART_ROWS, 32'd4095);
    write_settings(make_settings(512, 0, 307, 2, 3, 141, 16), 1);

    // both memory streams are mid-row when the core reset comes, after the turn
    fork
      send_rows(2031, 26);
    join_none
    while (!(conv_rows >= 18 && memory.response_started && memory.writeback_busy)
           && !(conv_rows >= 23 && memory.writeback_busy))
      @(posedge clk_core);
    #(core_period * 0.37);
    rst_core_n = 0;
    wait_core_cycles(12);
    memory.writeback_ready_percent = 100;
    memory.request_ready_percent = 100;
    conv_ready_percent = 100;
    wait_core_cycles(3);
    if (!memory.draining)
      note("no fill response was outstanding at the core reset, so the drain was not tested");
    #(core_period * 0.29);
    rst_core_n = 1;
    wait_beat(8, 256);
    wait_quiet();
    if (memory.draining)
      fail("the fill responses from before the core reset were never drained");

    // with RESTART_ROWS at zero every prior is zero state and nothing is requested
    write_register(ADDRESS_RESTART_ROWS, 32'd0);
    memory.writeback_ready_percent = 40;
    fork
      send_rows(20, 5);
    join_none
    while (!(conv_rows >= 2 && memory.writeback_busy) && conv_rows < 4)
      @(posedge clk_core);
    #(core_period * 0.41);
    rst_core_n = 0;
    memory.requests_forbidden = 1;
    wait_core_cycles(10);
    #(core_period * 0.29);
    rst_core_n = 1;
    wait_beat(24, 256);
    memory.writeback_ready_percent = 100;
    send_rows(30, 4);
    wait_quiet();
    if (memory.draining)
      fail("the fill responses from before the second core reset were never drained");
    check_status();
  endtask

  task automatic register_checks();
    logic [31:0] value;
    logic [7:0] read_write [6];
    logic [7:0] unmapped [5];
    logic [7:0] status [5];

    read_write = '{ADDRESS_TRANSLATION_X, ADDRESS_TRANSLATION_Y, ADDRESS_HEADING, ADDRESS_DETECTION,
                   ADDRESS_MIN_RANGE, ADDRESS_RESTART_ROWS};
    unmapped = '{8'h34, 8'h38, 8'h40, 8'h80, 8'hfc};
    status = '{ADDRESS_COMMIT_STATUS, ADDRESS_SCAN_COUNT, ADDRESS_ROW_STATUS, ADDRESS_MISS_COUNT, ADDRESS_ROW_COUNT};

    // read back, compared by the register model
    for (int round = 0; round < 2; round++)
      foreach (read_write[index]) begin
        write_register(read_write[index], random_next());
        read_register(read_write[index], value);
      end

    // clamping of M and N
    write_register(ADDRESS_DETECTION, 32'h0080_000c);
    expect_register(ADDRESS_DETECTION, 32'h0080_0108, "DETECTION after M 12 and N 0");
    write_register(ADDRESS_DETECTION, 32'h0040_0f09);
    expect_register(ADDRESS_DETECTION, 32'h0040_0808, "DETECTION after M 9 and N 15");
    write_register(ADDRESS_DETECTION, 32'h0010_0100);
    expect_register(ADDRESS_DETECTION, 32'h0010_0100, "DETECTION after M 0 and N 1");

    // byte strobes
    write_register(ADDRESS_DETECTION, 32'hffff_ffff, 4'b0100);
    expect_register(ADDRESS_DETECTION, 32'h00ff_0100, "DETECTION after a write of byte 2");
    write_register(ADDRESS_DETECTION, 32'h0000_0a00, 4'b0010);
    expect_register(ADDRESS_DETECTION, 32'h00ff_0800, "DETECTION after a write of byte 1");
    write_register(ADDRESS_HEADING, 32'h1234_5678, 4'b0001);
    read_register(ADDRESS_HEADING, value);
    write_register(ADDRESS_RESTART_ROWS, 32'h0000_0fff, 4'b0010);
    read_register(ADDRESS_RESTART_ROWS, value);
    write_register(ADDRESS_MIN_RANGE, 32'hffff_ffff, 4'b1100);
    read_register(ADDRESS_MIN_RANGE, value);

    // unmapped and read-only addresses ignore writes
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 32'hffff_ffff);
      expect_register(unmapped[index], 32'd0, $sformatf("unmapped address 0x%02h", unmapped[index]));
    end
    write_register(ADDRESS_ID, 32'd0);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    foreach (status[index]) begin
      write_register(status[index], 32'hffff_ffff);
      expect_register(status[index], 32'd0, $sformatf("status register 0x%02h after a write", status[index]));
    end

    // COMMIT is set by a one and kept through a zero
    expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL after reset");
    write_register(ADDRESS_CONTROL, 32'd0);
    expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL after writing 0");
    write_register(ADDRESS_CONTROL, 32'd1, 4'b1110);
    expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL after a write without byte 0");
    write_register(ADDRESS_CONTROL, 32'd1);
    expect_register(ADDRESS_CONTROL, 32'd1, "CONTROL after writing 1");
    write_register(ADDRESS_CONTROL, 32'hffff_fffe);
    expect_register(ADDRESS_CONTROL, 32'd1, "CONTROL after writing 0 with the other bits set");

    // address and data offered apart
    write_register(ADDRESS_TRANSLATION_X, random_next(), 4'hf, 3);
    read_register(ADDRESS_TRANSLATION_X, value);
    write_register(ADDRESS_TRANSLATION_Y, random_next(), 4'hf, -3);
    read_register(ADDRESS_TRANSLATION_Y, value);

    // read and write of one register in one cycle return the old value
    for (int attempt = 0; attempt < 8; attempt++) begin
      @(posedge clk_cfg);
      fork
        begin
          repeat (attempt % 4)
            @(posedge clk_cfg);
          axi.write(ADDRESS_MIN_RANGE, random_next());
        end
        begin
          repeat (attempt / 4 + (attempt % 2))
            @(posedge clk_cfg);
          axi.read(ADDRESS_MIN_RANGE, value);
        end
      join
      if (axi.read_cycle == axi.write_cycle)
        break;
      if (attempt == 7)
        note("the read and the write of MIN_RANGE were never taken in one cycle");
    end
  endtask

  task automatic test_cfg_reset();
    logic [31:0] value;
    settings_t second;

    memory.requests_forbidden = 1;
    start_up();
    register_checks();
    write_register(ADDRESS_RESTART_ROWS, 32'd0);
    write_settings(make_settings(256, 0, 384, 2, 4, 121, 20), 1);
    send_rows(2028, 4);

    // staging writes straddle the copy at row 2032
    second = make_settings(-300, 700, -200, 4, 6, 91, 30);
    fork
      send_row(2032);
      begin
        wait_beat(2032, 250);
        @(posedge clk_cfg);
        axi.write(ADDRESS_TRANSLATION_X, {16'd0, second.tx});
        axi.write(ADDRESS_TRANSLATION_Y, {16'd0, second.ty});
        axi.write(ADDRESS_HEADING, {16'd0, second.heading});
        axi.write(ADDRESS_DETECTION, detection_value(second));
        axi.write(ADDRESS_MIN_RANGE, {22'd0, second.min_range});
      end
    join
    send_rows(2033, 3);
    send_rows(0, 4);

    // configuration reset in row 4, while a write waits for its response
    fork
      send_rows(4, 6);
      begin
        wait_beat(4, 100);
        @(posedge clk_cfg);
        fork
          axi.write(ADDRESS_HEADING, 32'h0000_0100, 4'hf, 0, 1);
        join_none
        wait_core_cycles(12);
        pulse_reset(1, 10);
        @(posedge clk_cfg);
        fork
          axi.read(ADDRESS_ID, value);
          axi.write(ADDRESS_TRANSLATION_X, 32'h0000_0123);
        join
        if (value !== ID_VALUE)
          fail($sformatf("ID read in the first cycle after the configuration reset returned 0x%08h", value));
      end
    join

    // the set in force holds until the turn, and the reset values apply from it
    send_rows(3, 2);
    wait_quiet();
    read_register(ADDRESS_TRANSLATION_X, value);
    read_register(ADDRESS_TRANSLATION_Y, value);
    read_register(ADDRESS_HEADING, value);
    read_register(ADDRESS_DETECTION, value);
    read_register(ADDRESS_MIN_RANGE, value);
    read_register(ADDRESS_RESTART_ROWS, value);
    check_status();
  endtask

  task automatic test_heading_back();
    start_up();
    write_register(ADDRESS_RESTART_ROWS, 32'd4095);

    // 8.6 and 24 cells, so segment ends reach the upper guards and slow cells miss the window
    write_settings(make_settings(2202, 6144, -768, 2, 3, 133, 16), 1);
    send_rows(2030, 22);

    // A jump back to row 2 is a turn, and its window holds rows 0 to 5 of this turn. A slow
    // writeback of rows 4 and 5 checks that they are requested only after they were written.
    memory.writeback_ready_percent = 4;
    send_rows(4, 2);
    send_rows(2, 2);
    send_row(3);
    wait_core_cycles(4000);
    memory.writeback_ready_percent = 100;
    wait_quiet();
    check_status();
  endtask

  task automatic test_slow_output();
    start_up();
    write_register(ADDRESS_RESTART_ROWS, 32'd4095);

    // A sixteenth of a cell across the beams of rows 296 to 311 sweeps the first cells of segment 0
    // over most of the window within a few cells, so that consecutive cells read different words
    // of one bank. The slow outputs keep the partitions stalled while those reads are in flight.
    write_settings(make_settings(-13, 10, 77, 2, 3, 128, 0), 1);
    send_rows(2031, 2);
    conv_ready_percent = 25;
    memory.writeback_ready_percent = 40;
    send_rows(296, 16);
    wait_quiet();
    check_status();
  endtask

  // MEMORY PORT WATCH
  // A fill word waits only for the partitions' banks. A partition takes a 68-word fill row within
  // 100 cycles of its first offer, and a stalled output stops the reads that would delay it, so
  // no word may wait longer at the port, whatever the outputs do. Writeback also waits out the
  // controller's own pauses of at most 180 cycles. The runs between pauses are longer than the
  // fill limit, so one fill wait cannot join two pauses, and 20 cycles cover the registered ready.
  localparam int FILL_WAIT_LIMIT = 100;
  localparam int WRITEBACK_PAUSE_MAX = 180;
  localparam int WRITEBACK_WAIT_LIMIT = WRITEBACK_PAUSE_MAX + FILL_WAIT_LIMIT + 20;

  bit watching = 0;
  bit ports_stalled = 0;
  int fill_wait = 0;
  int writeback_wait = 0;
  int longest_fill_wait = 0;
  int longest_writeback_wait = 0;

  always @(posedge clk_core) begin
    fill_wait = rst_core_n && fill_valid && !fill_ready ? fill_wait + 1 : 0;
    writeback_wait = rst_core_n && wb_valid && !wb_ready ? writeback_wait + 1 : 0;
    if (watching && !ports_stalled) begin
      if (fill_wait > longest_fill_wait)
        longest_fill_wait = fill_wait;
      if (writeback_wait > longest_writeback_wait)
        longest_writeback_wait = writeback_wait;
      if (fill_wait > FILL_WAIT_LIMIT || writeback_wait > WRITEBACK_WAIT_LIMIT) begin
        ports_stalled = 1;
        fail($sformatf("memory ports stalled: fill word of row %0d waiting %0d cycles, writeback word of row %0d waiting %0d cycles (fill_ready %0d, wb_ready %0d, conv_ready %0d, det_ready %0d)",
                       fill_row, fill_wait, wb_row, writeback_wait, fill_ready, wb_ready, conv_ready, det_ready));
      end
    end
  end

  // CONTROLLER PAUSES
  bit pausing = 0;

  task automatic pause_writeback();
    while (pausing) begin
      wait_core_cycles(pick(FILL_WAIT_LIMIT + 10, FILL_WAIT_LIMIT + 50));
      memory.writeback_ready_percent = 0;
      wait_core_cycles(pick(60, WRITEBACK_PAUSE_MAX));
      memory.writeback_ready_percent = 100;
    end
  endtask

  task automatic pause_converter();
    while (pausing) begin
      wait_core_cycles(pick(300, 900));
      conv_ready_percent = 0;
      wait_core_cycles(pick(60, 180));
      conv_ready_percent = 100;
    end
  endtask

  // The controller answers at once and takes no writeback word while its fill word waits. Row
  // 2032 copies the translated set, and row 300 restarts under it.
  task automatic test_single_port();
    settings_t settings;
    int rows;

    memory.latency_min = 0;
    memory.latency_max = 0;
    memory.single_port = 1;
    rows = 24;
    void'($value$plusargs("rows=%d", rows));
    start_up();
    write_register(ADDRESS_RESTART_ROWS, 32'd4095);
    settings = make_settings((chance(50) ? 1 : -1) * pick(2048, 4096), (chance(50) ? 1 : -1) * pick(2048, 4096), 0,
                             2, 3, 128, pick(0, 15));
    write_settings(settings, 1);
    $display("translation %0d %0d, min_range %0d, %0d rows from row 300", signed16(settings.tx),
             signed16(settings.ty), settings.min_range, rows);

    watching = 1;
    pausing = 1;
    fork
      pause_writeback();
      pause_converter();
    join_none
    fork
      begin
        send_row(2032);
        send_rows(300, rows);
        wait_quiet();
      end
      wait (ports_stalled);
    join_any
    disable fork;
    pausing = 0;
    memory.writeback_ready_percent = 100;
    conv_ready_percent = 100;
    $display("longest waits: fill word %0d cycles, writeback word %0d cycles", longest_fill_wait, longest_writeback_wait);
    if (!ports_stalled)
      check_status();
  endtask

  // Every response pauses before its last word, so the four partitions receive the last words of
  // a window at different times. The row must still leave at 0.8.
  localparam int SPAN_LIMIT = 320;

  task automatic test_late_last_word();
    int bursty_rows;
    int waiting_rows;
    int spacing;
    int detector_row_cycles;   // 256 beats of clk_det, 368 cycles at 115 MHz

    memory.latency_min = 0;
    memory.latency_max = 0;
    memory.last_word_pause = 40;
    start_up();
    write_register(ADDRESS_RESTART_ROWS, 32'd4095);

    // row 300 waits for its whole window
    send_row(2032);
    send_row(300);
    send_row(301);
    wait_quiet();

    // bursty fill, slower than the detector, so that successors wait for their window
    memory.last_word_pause = 0;
    memory.burst_max = 33;
    memory.burst_gap_max = 60;
    bursty_rows = 16;
    void'($value$plusargs("rows=%d", bursty_rows));
    send_rows(302, bursty_rows);
    wait_quiet();

    // spans
    detector_row_cycles = int'(256 * 12.5 / core_period);
    waiting_rows = 0;
    foreach (conv_spans[index]) begin
      spacing = index > 0 ? int'(conv_spans[index].first_cycle - conv_spans[index - 1].first_cycle) : 0;
      $display("row %0d: 256 converter beats in %0d cycles, %0d cycles after the row before", conv_spans[index].azimuth,
               conv_spans[index].cycles, spacing);
      if (conv_spans[index].cycles > SPAN_LIMIT)
        fail($sformatf("row %0d took %0d cycles for its 256 converter beats, more than %0d", conv_spans[index].azimuth,
                       conv_spans[index].cycles, SPAN_LIMIT));
      if (index >= 3 && spacing > detector_row_cycles + 32)
        waiting_rows++;
    end
    if (conv_spans.size() != 3 + bursty_rows)
      fail($sformatf("%0d rows reached the converter, expected %0d", conv_spans.size(), 3 + bursty_rows));
    $display("%0d of %0d rows with bursty fill waited for their window", waiting_rows, bursty_rows);
    if (waiting_rows < bursty_rows / 2)
      fail("too few rows with bursty fill waited for their window");
    check_status();
  endtask

  // RUN
  realtime watchdog_limit = 0;

  realtime test_start = 0;   // the watchdog counts from the start of each test

  initial begin
    wait (watchdog_limit > 0);
    while ($realtime < test_start + watchdog_limit)
      #(test_start + watchdog_limit - $realtime);
    $display("ERROR at %0t: watchdog, the run did not finish", $realtime);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // TEST LIST
  typedef string names_t [$];

  function automatic names_t split_names(input string list);
    names_t names;
    int first;
    first = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        names.push_back(list.substr(first, index - 1));
        first = index + 1;
      end
    return names;
  endfunction

  // The random states as seeded at time zero, restored for every later test of the run, so that
  // each test draws the numbers it would draw alone.
  int unsigned seeded_random = 0;
  int unsigned seeded_memory_random = 0;
  int unsigned seeded_image = 0;
  int unsigned seeded_axi_random = 0;
  int          axi_ready_percent = 0;

  initial begin
    string test_list;
    names_t tests;
    int seed;
    int case_errors;
    int run_errors;

    test_list = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("printed=%d", most_printed));
    verbose = $test$plusargs("verbose");
    tests = split_names(test_list);
    random_state = random_state ^ (32'(seed) * 32'h85eb_ca6b);
    memory.random_state = memory.random_state ^ (32'(seed) * 32'hc2b2_ae35);
    memory.image_seed = memory.image_seed ^ 32'(seed);
    axi.random_state = axi.random_state ^ (32'(seed) * 32'h27d4_eb2f);
    seeded_random = random_state;
    seeded_memory_random = memory.random_state;
    seeded_image = memory.image_seed;
    seeded_axi_random = axi.random_state;
    axi_ready_percent = axi.ready_percent;
    committed = '{RESET_SETTINGS};
    in_force = '{RESET_SETTINGS};
    log_staging();

    case_errors = check_cases();
    if (case_errors != 0) begin
      $display("ERROR: %0d golden cases disagree with the reference", case_errors);
      $display("BENCH FAIL golden cases");
      $finish;
    end

    watchdog_limit = 1200000.0;
    run_errors = 0;
    foreach (tests[index]) begin
      // processes that the test before left running are stopped first
      if (index > 0) begin
        disable fork;
        restart();
      end
      run_test(tests[index], seed);
      run_errors += errors;
    end
    if (run_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", run_errors);
    $finish;
  end

  // ONE TEST
  task automatic run_test(input string test_name, input int seed);
    test_start = $realtime;
    $display("test %s, seed %0d", test_name, seed);
    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure(seed);
      "motion":       test_motion();
      "det_reset":    test_det_reset();
      "core_reset":   test_core_reset();
      "cfg_reset":    test_cfg_reset();
      "heading_back": test_heading_back();
      "slow_output":  test_slow_output();
      "single_port":  test_single_port();
      "late_last_word": test_late_last_word();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    foreach (memory.requested_rows[index])
      if (!allowed_rows.exists(memory.requested_rows[index]))
        fail($sformatf("fill request for memory row %0d, which no processed row holds as written", memory.requested_rows[index]));
    errors += memory.errors + axi.errors;
    $display("cells correlated %0d (in guards %0d), inside the minimum range %0d, missed %0d",
             cells_correlated, cells_in_guards, cells_inside_minimum, cells_missed);
    $display("%0d rows and %0d beats checked, %0d fill requests, %0d errors", rows_total, beats_checked,
             memory.requests_taken, errors);
    if (errors == 0)
      $display("test %s passed", test_name);
    else
      $display("test %s failed", test_name);
  endtask

  // NEXT TEST
  // A later test of the run starts from the state of time zero. The clocks run on, so the bench is
  // set up at a falling clk_core edge ahead of a rising clk_cfg edge, as at time zero, and the test's
  // start_up() then releases the resets at the same clk_core and clk_cfg phases. clk_det keeps the
  // phase it has.
  task automatic restart();
    checking = 0;
    memory.checking = 0;
    axi.checking = 0;
    #(core_period * 0.37);
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_det_n = 0;
    det_valid = 0;
    det_data = 0;
    det_first = 0;
    det_row = 0;
    do
      @(negedge clk_core);
    while (clk_cfg);

    // random numbers and errors
    random_state = seeded_random;
    errors = 0;
    notes = 0;

    // register model
    staging = RESET_SETTINGS;
    commit_bit = 0;
    restart_rows = 0;
    committed = '{RESET_SETTINGS};
    in_force = '{RESET_SETTINGS};
    committed_epoch = 0;
    in_force_epoch = 0;
    copied_since_cfg_reset = 0;
    commit_turn = 0;
    history_settings.delete();
    history_commit.delete();
    history_time.delete();
    reads_expected.delete();

    // detector driver and port model
    amplitude_high_percent = 40;
    detector_gap_percent = 0;
    driver_row = -1;
    driver_beat = 0;
    sent.delete();
    row_beats.delete();
    next_row_id = 0;
    port_row = -1;
    port_azimuth = 0;
    port_beats = 0;
    ready_wait = -1;

    // core model
    processed.delete();
    row_settings.delete();
    row_misses.delete();
    expected_conv.delete();
    expected_wb.delete();
    processed_count = 0;
    previous_azimuth = -1;
    parity = 0;
    rows_since_restart = 0;
    scan_count = 0;
    miss_count = 0;
    last_memory_row = 0;
    row_started = 0;
    rows_total = 0;
    cells_correlated = 0;
    cells_in_guards = 0;
    cells_inside_minimum = 0;
    cells_missed = 0;
    allowed_rows.delete();

    // output checks
    conv_rows = 0;
    conv_beat = 0;
    wb_rows = 0;
    wb_beat = 0;
    conv_row_start = 0;
    lowest_throughput = 2.0;
    throughput_rows = 0;
    last_output = $realtime;
    beats_checked = 0;
    rows_checked = 0;
    conv_spans.delete();
    conv_waiting = 0;
    conv_held = 0;
    conv_ready_percent = 100;

    // background tasks and port watch
    polling = 0;
    poller_busy = 0;
    watching = 0;
    ports_stalled = 0;
    fill_wait = 0;
    writeback_wait = 0;
    longest_fill_wait = 0;
    longest_writeback_wait = 0;
    pausing = 0;

    // models
    memory.set_up();
    memory.random_state = seeded_memory_random;
    memory.image_seed = seeded_image;
    axi.random_state = seeded_axi_random;
    axi.ready_percent = axi_ready_percent;
    axi.errors = 0;
    axi.write_cycle = 0;
    axi.read_cycle = 0;
    axi.cfg_awvalid = 0;
    axi.cfg_wvalid = 0;
    axi.cfg_bready = 0;
    axi.cfg_arvalid = 0;
    axi.cfg_rready = 0;

    log_staging();
  endtask

endmodule
