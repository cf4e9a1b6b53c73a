// Self-checking testbench of one segment_correlator partition, with the bench in the place of the top.
`timescale 1ns/1ps
module segment_correlator_tb;

  import psc_pkg::*;
  import psc_reference_pkg::*;

  localparam int CELLS = 256;
  localparam int FILL_AHEAD = 15;              // highest fill past the oldest window centre
  localparam int WINDOW_SPAN = 2 * WINDOW_HALF + 1;
  localparam int WATCHDOG_CYCLES = 300000;
  localparam int STALL_CYCLES = 6000;
  localparam int PRINT_LIMIT = 30;
  localparam int RESTART = 3;                  // a row whose window is filled anew
  localparam int FILL_ROW_CYCLES = 100;        // a fill row offered without gaps, at unit-slope mapping

  typedef struct {
    int number;
    int azimuth;
    int tx;
    int ty;
    int heading;
    int cos_v;
    int sin_v;
    int tx_s;
    int ty_s;
    int centre;
    int centre_fill;
    int m_param;
    int n_param;
    int threshold;
    int min_range;
  } row_t;

  typedef struct {
    int row;
    int position;
    int amplitude;
    longint taken;
    longint shown;
  } cell_t;

  typedef struct {
    int rho;
    int mapped_row;
    int cls;
    logic [15:0] data;
    logic detect;
    logic missed;
    logic last;
  } result_t;

  // OPTIONS
  string test_name = "workload";
  int unsigned seed = 1;
  int segment_index = 1;
  real period_ns = 8.695;

  // DUT PORTS
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic [1:0] segment = 2'd1;
  logic cell_valid = 1'b0;
  logic cell_ready;
  logic [7:0] cell_amplitude = '0;
  logic cell_first = 1'b0;
  logic [12:0] row_cos = '0;
  logic [12:0] row_sin = '0;
  logic [19:0] row_tx = '0;
  logic [19:0] row_ty = '0;
  logic [15:0] row_heading = '0;
  logic [10:0] row_centre = '0;
  logic [4:0] row_centre_slot = '0;
  logic [5:0] row_fill_count = '0;
  logic [3:0] param_m = '0;
  logic [3:0] param_n = '0;
  logic [7:0] param_threshold = '0;
  logic [9:0] param_min_range = '0;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [63:0] fill_data = '0;
  logic fill_last = 1'b0;
  logic state_valid;
  logic state_ready = 1'b0;
  logic [15:0] state_data;
  logic state_detect;
  logic state_missed;
  logic state_last;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  segment_correlator dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .segment(segment),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .cell_amplitude(cell_amplitude),
    .cell_first(cell_first),
    .row_cos(row_cos),
    .row_sin(row_sin),
    .row_tx(row_tx),
    .row_ty(row_ty),
    .row_heading(row_heading),
    .row_centre(row_centre),
    .row_centre_slot(row_centre_slot),
    .row_fill_count(row_fill_count),
    .param_m(param_m),
    .param_n(param_n),
    .param_threshold(param_threshold),
    .param_min_range(param_min_range),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .state_valid(state_valid),
    .state_ready(state_ready),
    .state_data(state_data),
    .state_detect(state_detect),
    .state_missed(state_missed),
    .state_last(state_last),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // TRAFFIC SETTINGS
  int rows_limit = 24;
  int cell_gap_percent = 0;
  int fill_gap_percent = 0;
  int fill_pause_percent = 0;
  int ready_low_percent = 0;
  int ready_pause_percent = 0;
  bit scramble = 1'b0;
  int reset_hold = 5;

  // BENCH STATE
  int unsigned random_state = 1;
  longint cycle = 0;
  longint last_progress = 0;
  bit reset_seen = 1'b0;
  bit in_reset = 1'b0;
  int reset_cycles = 0;
  int core_resets = 0;
  bit reset_between_edges = 1'b0;
  bit traffic_done = 1'b0;
  string phase = "reset";
  int errors = 0;
  int printed = 0;

  row_t plan [$];
  row_t active [$];
  row_t last_planned;
  cell_t pending [$];
  int rows_planned = 0;
  int rows_started = 0;
  int rows_total = 0;
  int cell_index = 0;
  longint row_first_taken = 0;

  logic [63:0] window_copy [WINDOW_SLOTS][WINDOW_WORDS];
  int slot_fill [WINDOW_SLOTS];
  logic [63:0] fill_content [WINDOW_WORDS];
  int fill_number = 0;
  int fill_position = 0;
  bit fill_active = 1'b0;
  int fill_pause = 0;
  int ready_pause = 0;
  longint fill_words = 0;
  longint fill_offered = -1;
  int fill_row_cycles_max = 0;
  event fill_row_taken;

  // ROW GENERATOR STATE
  int motion_tx = 0;
  int motion_ty = 0;
  int motion_heading = 0;
  int motion_min_range = 16;
  int scan_rows = 0;
  int scan_number = 0;

  // FIGURES AND COVERAGE
  real throughput = 1000.0;
  int latency_max = 0;
  longint cells_checked = 0;
  int class_count [3] = '{0, 0, 0};
  int jump_count [RESTART + 1] = '{0, 0, 0, 0};   // window centre moves of 0, 1, 2 rows, restarts
  int low_edge_hits = 0;
  int high_edge_hits = 0;
  int ready_pauses = 0;
  int fill_pauses = 0;

  // RANDOM NUMBERS
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [63:0] random_word();
    return {next_random(), next_random()};
  endfunction

  function automatic logic [15:0] random_state_value();
    logic [15:0] value;
    value = 16'(next_random());
    case (random_below(8))
      0: value = '0;
      1: value[15:8] = 8'hFF;
      2: value[15:8] = 8'h00;
      default: ;
    endcase
    return value;
  endfunction

  // ERROR REPORTS
  function automatic void fail(input string message);
    errors++;
    if (printed < PRINT_LIMIT)
      $display("ERROR %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    else if (printed == PRINT_LIMIT)
      $display("ERROR further errors are counted but not printed");
    printed++;
  endfunction

  function automatic void abort(input string message);
    fail(message);
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  // WINDOW CONTENT
  function automatic int fill_order(input int position);
    case (position)
      0: return 2;
      1: return 66;
      2: return 3;
      3: return 67;
      64: return 64;
      65: return 0;
      66: return 65;
      67: return 1;
      default: return position;
    endcase
  endfunction

  function automatic void make_fill_content();
    int low_range;
    for (int word = 0; word < WINDOW_WORDS; word++) begin
      low_range = SEGMENT_RANGES * segment_index - GUARD_RANGES + 4 * word;
      if (low_range < 0 || low_range > RANGES - 1)
        fill_content[word] = '0;
      else
        fill_content[word] = {random_state_value(), random_state_value(),
                              random_state_value(), random_state_value()};
    end
  endfunction

  function automatic bit fill_allowed();
    int oldest;
    if (active.size() > 0)
      oldest = active[0].centre_fill;
    else if (plan.size() > 0)
      oldest = plan[0].centre_fill;
    else
      return 1'b0;
    return fill_number <= oldest + FILL_AHEAD;
  endfunction

  // ROW PLANNING
  function automatic void choose_parameters(ref row_t row);
    if (test_name == "workload") begin
      row.m_param = 2;
      row.n_param = 3;
      row.threshold = 128;
      row.min_range = 16;
    end else begin
      row.m_param = random_range(0, 8);
      row.n_param = random_range(1, 8);
      row.threshold = chance(70) ? random_range(96, 160) : random_below(256);
      row.min_range = chance(80) ? motion_min_range : random_below(RANGES);
    end
  endfunction

  function automatic int choose_min_range();
    case (random_below(10))
      0, 1, 2, 3: return 16;
      4, 5: return 0;
      6, 7: return SEGMENT_RANGES * segment_index + random_below(SEGMENT_RANGES);
      8: return RANGES - 1;
      default: return random_below(64);
    endcase
  endfunction

  function automatic int choose_jump();
    int draw;
    if (test_name == "workload")
      return 1;
    if (test_name == "motion")
      return random_below(3);
    draw = random_below(100);
    if (draw < 10)
      return 0;
    if (draw < 90)
      return 1;
    return 2;
  endfunction

  // Scans of the motion test. In the first four the translation runs along the beam by 8 cells,
  // which puts cells on the segment edges (rho = 256p - 8 and 256p + 263). The next two move
  // cells 11 cells along the beam, past the guards, and the last takes every setting to the end
  // of its range. An azimuth of -1 is drawn at random.
  localparam int SCANS = 8;
  localparam int SCAN_TX [SCANS] = '{2048, 2048, 0, 768, -2048, 2048, 768, 32767};
  localparam int SCAN_TY [SCANS] = '{0, 768, 2048, 2048, -2048, 2048, -768, -32768};
  localparam int SCAN_HEADING [SCANS] = '{77, -691, 0, -691, 77, 300, -300, -32768};
  localparam int SCAN_AZIMUTH [SCANS] = '{0, 1024, 512, 1536, 256, 256, -1, -1};

  function automatic int start_scan();
    int entry;
    entry = scan_number % SCANS;
    motion_tx = SCAN_TX[entry];
    motion_ty = SCAN_TY[entry];
    motion_heading = SCAN_HEADING[entry];
    motion_min_range = choose_min_range();
    scan_number++;
    scan_rows = random_range(4, 6);
    return SCAN_AZIMUTH[entry] < 0 ? random_below(ROWS) : SCAN_AZIMUTH[entry];
  endfunction

  function automatic void plan_row();
    row_t row;
    bit restart;
    int jump;
    int centre;

    restart = rows_planned == 0;
    if (test_name == "motion")
      restart = restart || scan_rows == 0;
    else if (test_name != "workload")
      restart = restart || chance(5);

    if (restart && test_name == "motion") begin
      row.azimuth = start_scan();
    end else if (restart) begin
      row.azimuth = random_below(ROWS);
      if (test_name == "workload") begin
        motion_tx = random_range(-128, 128);
        motion_ty = random_range(-128, 128);
        motion_heading = random_range(-100, 100);
      end else begin
        motion_tx = random_range(-512, 512);
        motion_ty = random_range(-512, 512);
        motion_heading = random_range(-400, 400);
      end
      motion_min_range = choose_min_range();
    end

    if (restart) begin
      jump = RESTART;
      row.centre_fill = rows_planned == 0 ? WINDOW_HALF : last_planned.centre_fill + WINDOW_SPAN;
    end else begin
      if (test_name == "backpressure" && chance(20)) begin
        motion_tx = random_range(-512, 512);
        motion_ty = random_range(-512, 512);
        motion_heading = random_range(-400, 400);
        motion_min_range = choose_min_range();
      end
      jump = choose_jump();
      centre = (last_planned.centre + jump) % ROWS;
      row.azimuth = (centre - ((motion_heading + 128) >>> 8)) & (ROWS - 1);
      row.centre_fill = last_planned.centre_fill + jump;
    end
    jump_count[jump]++;
    if (scan_rows > 0)
      scan_rows--;

    row.number = rows_planned;
    row.tx = motion_tx;
    row.ty = motion_ty;
    row.heading = motion_heading;
    descriptor(row.azimuth, row.tx, row.ty, row.heading,
               row.cos_v, row.sin_v, row.tx_s, row.ty_s, row.centre);
    choose_parameters(row);
    plan.push_back(row);
    last_planned = row;
    rows_planned++;
  endfunction

  function automatic void plan_ahead();
    while (plan.size() < 3 && rows_planned < rows_limit)
      plan_row();
  endfunction

  // REFERENCE RESULT
  // The result is worked out when the state leaves, from the window rows held then. The fill rule
  // keeps every slot of a row steady from its first cell to its last state.
  function automatic result_t reference_result(input row_t row, input int position, input int amplitude);
    result_t result;
    int rho;
    int mapped_row;
    int cls;
    int d;
    int word;
    int lane;
    int slot;
    int fill;
    int states [3];
    int new_state;
    int detect;

    map_cell(segment_index, position, row.cos_v, row.sin_v, row.tx_s, row.ty_s, row.heading,
             row.centre, row.min_range, rho, mapped_row, cls);
    if (cls == CLASS_CORRELATED) begin
      d = wrap(mapped_row - row.centre, 11);
      word = (rho - SEGMENT_RANGES * segment_index + GUARD_RANGES) >> 2;
      lane = rho & 3;
      for (int e = -1; e <= 1; e++) begin
        fill = row.centre_fill + d + e;
        slot = fill % WINDOW_SLOTS;
        if (slot_fill[slot] != fill)
          fail($sformatf("row %0d cell %0d left before fill row %0d was written (slot %0d holds %0d)",
                         row.number, position, fill, slot, slot_fill[slot]));
        states[e + 1] = int'(window_copy[slot][word][16 * lane +: 16]);
      end
      update_cell(amplitude, row.threshold, row.m_param, row.n_param,
                  states[0], states[1], states[2], new_state, detect);
      if (rho == SEGMENT_RANGES * segment_index - GUARD_RANGES)
        low_edge_hits++;
      if (rho == SEGMENT_RANGES * segment_index + SEGMENT_RANGES - 1 + GUARD_RANGES)
        high_edge_hits++;
    end else begin
      passthrough(amplitude, row.threshold, new_state, detect);
    end
    class_count[cls]++;

    result.rho = rho;
    result.mapped_row = mapped_row;
    result.cls = cls;
    result.data = 16'(new_state);
    result.detect = detect[0];
    result.missed = cls == CLASS_MISS;
    result.last = position == CELLS - 1;
    return result;
  endfunction

  // RESET HANDLING
  function automatic void clear_traffic();
    plan.delete();
    active.delete();
    pending.delete();
    rows_planned = 0;
    rows_started = 0;
    cell_index = 0;
    fill_number = 0;
    fill_position = 0;
    fill_active = 1'b0;
    fill_offered = -1;
    fill_pause = 0;
    ready_pause = 0;
    scan_rows = 0;
    traffic_done = 1'b0;
    for (int slot = 0; slot < WINDOW_SLOTS; slot++)
      slot_fill[slot] = -1;
  endfunction

  function automatic void resume_traffic();
    last_progress = cycle;
    plan_ahead();
    drive_fill(1'b1);
    drive_cell(1'b1);
    drive_ready();
  endfunction

  function automatic void reset_cycle();
    if (!in_reset) begin
      in_reset = 1'b1;
      reset_seen = 1'b1;
      reset_cycles = 0;
      clear_traffic();
    end
    reset_cycles++;

    if (cell_ready !== 1'b0 || fill_ready !== 1'b0 || state_valid !== 1'b0 || state_last !== 1'b0)
      fail($sformatf("port active during reset: cell_ready %b fill_ready %b state_valid %b state_last %b",
                     cell_ready, fill_ready, state_valid, state_last));

    if (reset_cycles >= reset_hold) begin
      rst_core_n <= 1'b1;
      in_reset = 1'b0;
      resume_traffic();
    end else begin
      cell_valid <= 1'(next_random());
      cell_first <= 1'(next_random());
      cell_amplitude <= 8'(next_random());
      fill_valid <= 1'(next_random());
      fill_last <= 1'(next_random());
      fill_data <= random_word();
      state_ready <= 1'(next_random());
    end
  endfunction

  // OBSERVERS
  function automatic void observe_state();
    cell_t cell_taken;
    result_t result;
    if (state_valid !== 1'b1)
      return;
    if (pending.size() == 0 || active.size() == 0) begin
      fail($sformatf("state_valid with no cell outstanding (data %h last %b)", state_data, state_last));
      return;
    end

    if (pending[0].shown < 0) begin
      pending[0].shown = cycle;
      if (int'(cycle - pending[0].taken) > latency_max)
        latency_max = int'(cycle - pending[0].taken);
    end
    if (state_ready !== 1'b1)
      return;

    cell_taken = pending.pop_front();
    last_progress = cycle;
    cells_checked++;
    result = reference_result(active[0], cell_taken.position, cell_taken.amplitude);
    if (state_data !== result.data || state_detect !== result.detect
        || state_missed !== result.missed || state_last !== result.last)
      fail({$sformatf("row %0d cell %0d (range %0d, rho %0d, m %0d, class %0d, amplitude %0d): ",
                      cell_taken.row, cell_taken.position, SEGMENT_RANGES * segment_index + cell_taken.position,
                      result.rho, result.mapped_row, result.cls, cell_taken.amplitude),
            $sformatf("expected state %h detect %b missed %b last %b, got %h %b %b %b",
                      result.data, result.detect, result.missed, result.last,
                      state_data, state_detect, state_missed, state_last)});
    if (result.last)
      void'(active.pop_front());
  endfunction

  function automatic void observe_cell();
    cell_t cell_taken;
    real row_throughput;
    if (!(cell_valid && cell_ready === 1'b1))
      return;
    last_progress = cycle;
    if (cell_index == 0) begin
      if (fill_number < plan[0].centre_fill + WINDOW_HALF + 1)
        fail($sformatf("row %0d first cell taken with %0d fill rows written, row_fill_count %0d",
                       plan[0].number, fill_number, (plan[0].centre_fill + WINDOW_HALF + 1) % 64));
      active.push_back(plan[0]);
      row_first_taken = cycle;
      rows_started++;
      rows_total++;
    end
    cell_taken.row = plan[0].number;
    cell_taken.position = cell_index;
    cell_taken.amplitude = int'(cell_amplitude);
    cell_taken.taken = cycle;
    cell_taken.shown = -1;
    pending.push_back(cell_taken);

    if (cell_index == CELLS - 1) begin
      row_throughput = real'(CELLS) / real'(cycle - row_first_taken + 1);
      if (row_throughput < throughput)
        throughput = row_throughput;
      void'(plan.pop_front());
      cell_index = 0;
    end else begin
      cell_index++;
    end
  endfunction

  // The workload keeps state_ready high, offers fill in every cycle and translates by under half
  // a cell, so its mapping has unit slope. A bank holding one of a cell's rows then gets a new
  // word once in four cells, and a cell whose word is already captured reads nothing, which
  // leaves the filled bank free three cycles in four. A row's 68 words take 91 cycles at that
  // rate, and ten more allow for words still buffered from the row before.
  function automatic void check_fill_row();
    int row_cycles;
    row_cycles = int'(cycle - fill_offered + 1);
    if (row_cycles > fill_row_cycles_max)
      fill_row_cycles_max = row_cycles;
    if (test_name == "workload" && row_cycles > FILL_ROW_CYCLES)
      fail($sformatf("fill row %0d took %0d cycles from its first offer, more than %0d", fill_number,
                     row_cycles, FILL_ROW_CYCLES));
  endfunction

  function automatic void observe_fill();
    int slot;
    if (fill_valid && fill_position == 0 && fill_offered < 0)
      fill_offered = cycle;
    if (!(fill_valid && fill_ready === 1'b1))
      return;
    last_progress = cycle;
    slot = fill_number % WINDOW_SLOTS;
    window_copy[slot][fill_order(fill_position)] = fill_data;
    fill_words++;
    if (fill_position == 0)
      slot_fill[slot] = -1;
    if (fill_position == WINDOW_WORDS - 1) begin
      check_fill_row();
      slot_fill[slot] = fill_number;
      fill_number++;
      fill_position = 0;
      fill_active = 1'b0;
      fill_offered = -1;
      -> fill_row_taken;
    end else begin
      fill_position++;
    end
  endfunction

  // DRIVERS
  // Inputs change through nonblocking assignments in functions called from the clocked block,
  // where the simulator defers them as it should. In a task called from an initial block it runs
  // them as blocking ones, so the drivers must stay out of the test sequence.
  function automatic void drive_fill(input bit eager);
    if (!eager && fill_valid && fill_ready !== 1'b1)
      return;

    if (!fill_active && fill_allowed()) begin
      make_fill_content();
      fill_active = 1'b1;
      fill_position = 0;
    end

    if (!eager && fill_pause == 0 && chance(fill_pause_percent)) begin
      fill_pause = random_range(50, 400);
      fill_pauses++;
    end
    if (fill_pause > 0 && !eager)
      fill_pause--;

    if (fill_active && (eager || (fill_pause == 0 && !chance(fill_gap_percent)))) begin
      fill_valid <= 1'b1;
      fill_data <= fill_content[fill_order(fill_position)];
      fill_last <= fill_position == WINDOW_WORDS - 1;
    end else begin
      fill_valid <= 1'b0;
      if (scramble) begin
        fill_data <= random_word();
        fill_last <= 1'(next_random());
      end
    end
  endfunction

  function automatic void drive_descriptor(input row_t row);
    row_cos <= 13'(row.cos_v);
    row_sin <= 13'(row.sin_v);
    row_tx <= 20'(row.tx_s);
    row_ty <= 20'(row.ty_s);
    row_heading <= 16'(row.heading);
    row_centre <= 11'(row.centre);
    row_centre_slot <= 5'(row.centre_fill % WINDOW_SLOTS);
    row_fill_count <= 6'(row.centre_fill + WINDOW_HALF + 1);
    param_m <= 4'(row.m_param);
    param_n <= 4'(row.n_param);
    param_threshold <= 8'(row.threshold);
    param_min_range <= 10'(row.min_range);
  endfunction

  function automatic void scramble_descriptor();
    row_cos <= 13'(next_random());
    row_sin <= 13'(next_random());
    row_tx <= 20'(next_random());
    row_ty <= 20'(next_random());
    row_heading <= 16'(next_random());
    row_centre <= 11'(next_random());
    row_centre_slot <= 5'(next_random());
    row_fill_count <= 6'(next_random());
    param_m <= 4'(next_random());
    param_n <= 4'(next_random());
    param_threshold <= 8'(next_random());
    param_min_range <= 10'(next_random());
  endfunction

  function automatic int amplitude_for(input row_t row);
    if (chance(50))
      return random_below(256);
    return row.threshold + random_range(-3, 3);
  endfunction

  function automatic void drive_cell(input bit eager);
    int amplitude;
    if (!eager && cell_valid && cell_ready !== 1'b1)
      return;

    if (plan.size() > 0 && (eager || !chance(cell_gap_percent))) begin
      amplitude = amplitude_for(plan[0]);
      cell_valid <= 1'b1;
      cell_first <= cell_index == 0;
      cell_amplitude <= 8'(amplitude < 0 ? 0 : (amplitude > 255 ? 255 : amplitude));
      if (cell_index == 0)
        drive_descriptor(plan[0]);
      else if (scramble)
        scramble_descriptor();
    end else begin
      cell_valid <= 1'b0;
      if (scramble) begin
        cell_first <= 1'(next_random());
        cell_amplitude <= 8'(next_random());
        scramble_descriptor();
      end
    end
  endfunction

  function automatic void drive_ready();
    if (ready_pause == 0 && chance(ready_pause_percent)) begin
      ready_pause = random_range(20, 300);
      ready_pauses++;
    end
    if (ready_pause > 0) begin
      ready_pause--;
      state_ready <= 1'b0;
    end else begin
      state_ready <= !chance(ready_low_percent);
    end
  endfunction

  // CYCLE LOOP
  function automatic void run_cycle();
    if ($isunknown({cell_ready, fill_ready, state_valid}))
      fail($sformatf("unknown handshake output: cell_ready %b fill_ready %b state_valid %b",
                     cell_ready, fill_ready, state_valid));

    observe_state();
    observe_cell();
    observe_fill();
    plan_ahead();
    drive_fill(1'b0);
    drive_cell(1'b0);
    drive_ready();

    if (plan.size() == 0 && pending.size() == 0 && rows_planned >= rows_limit)
      traffic_done = 1'b1;
    if (cycle - last_progress > longint'(STALL_CYCLES) && (plan.size() > 0 || pending.size() > 0))
      abort({$sformatf("no transfer for %0d cycles in phase %s: row %0d cell %0d offered, ",
                       STALL_CYCLES, phase, plan.size() > 0 ? plan[0].number : -1, cell_index),
             $sformatf("row_fill_count %0d, fill rows written %0d, %0d results outstanding",
                       plan.size() > 0 ? (plan[0].centre_fill + WINDOW_HALF + 1) % 64 : -1,
                       fill_number, pending.size())});
  endfunction

  // A reset that came and went between two edges is seen only here, at the edge after it.
  always @(posedge clk_core) begin
    cycle++;
    if (rst_core_n !== 1'b1) begin
      reset_cycle();
    end else if (reset_between_edges) begin
      reset_between_edges = 1'b0;
      clear_traffic();
      resume_traffic();
    end else if (reset_seen) begin
      run_cycle();
    end
  end

  // HANDSHAKE RULES
  // A reset between two edges is missed by disable iff, which samples at the edges.
  state_held: assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen)
      state_valid && !state_ready |=> (state_valid
        && $stable({state_data, state_detect, state_missed, state_last})) || $changed(core_resets))
    else $error("state_valid or its payload changed before the transfer");

  // TEST SEQUENCE
  // Reset is asserted between clock edges, as the top's asynchronous assertion would reach it.
  // The release is polled at clock edges, because a wait on rst_core_n straight after the
  // assertion kept the simulator from running the asynchronous resets.
  task automatic pulse_reset(input int hold);
    #(period_ns * 0.3);
    reset_hold = hold;
    rst_core_n = 1'b0;
    core_resets++;
    do
      @(posedge clk_core);
    while (rst_core_n !== 1'b1);
  endtask

  // The reset is asserted and released within one clock cycle, so that no clock edge acts while
  // it is asserted.
  task automatic pulse_reset_between_edges();
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    core_resets++;
    #(period_ns * 0.2);
    if (cell_ready !== 1'b0 || fill_ready !== 1'b0 || state_valid !== 1'b0 || state_last !== 1'b0)
      fail({"port active during a reset between clock edges: ",
            $sformatf("cell_ready %b fill_ready %b state_valid %b state_last %b", cell_ready, fill_ready,
                      state_valid, state_last)});
    #(period_ns * 0.2);
    rst_core_n = 1'b1;
    reset_between_edges = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic void configure();
    case (test_name)
      "workload": begin
        rows_limit = 24;
      end
      "backpressure": begin
        rows_limit = 20;
        cell_gap_percent = 20;
        fill_gap_percent = 25;
        fill_pause_percent = 1;
        ready_low_percent = 30;
        ready_pause_percent = 1;
        scramble = 1'b1;
      end
      "motion": begin
        rows_limit = 40;
        cell_gap_percent = 5;
        fill_gap_percent = 5;
        ready_low_percent = 10;
        scramble = 1'b1;
      end
      "reset": begin
        rows_limit = 1000;
        cell_gap_percent = 10;
        fill_gap_percent = 10;
        ready_low_percent = 25;
        scramble = 1'b1;
      end
      default: abort($sformatf("unknown test %s", test_name));
    endcase
  endfunction

  function automatic void report_coverage();
    $display("COVER classes correlated %0d inside_min_range %0d miss %0d",
             class_count[0], class_count[1], class_count[2]);
    $display("COVER jumps 0:%0d 1:%0d 2:%0d restart:%0d edges low %0d high %0d",
             jump_count[0], jump_count[1], jump_count[2], jump_count[3], low_edge_hits, high_edge_hits);
    if (test_name == "motion") begin
      if (class_count[CLASS_MIN_RANGE] == 0 || class_count[CLASS_MISS] == 0 || class_count[CLASS_CORRELATED] == 0)
        fail("motion test met no cell of some class");
      if (jump_count[0] == 0 || jump_count[1] == 0 || jump_count[2] == 0)
        fail("motion test met no window centre jump of some size");
      if (segment_index > 0 && low_edge_hits == 0)
        fail("motion test met no correlated cell at rho = 256p - 8");
      if (segment_index < 3 && high_edge_hits == 0)
        fail("motion test met no correlated cell at rho = 256p + 263");
    end
    if (test_name == "backpressure" && (ready_pauses == 0 || fill_pauses == 0))
      fail("backpressure test met no long state_ready low or no fill pause");
  endfunction

  // CLOCK AND WATCHDOG
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    wait_cycles(WATCHDOG_CYCLES);
    abort($sformatf("watchdog after %0d cycles in phase %s", WATCHDOG_CYCLES, phase));
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("segment=%d", segment_index));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = seed * 32'h9E3779B9 + 32'h6A09E667;
    if (random_state == 0)
      random_state = 1;
    segment = 2'(segment_index);
    configure();
    $display("TEST %s seed %0d segment %0d period %0.3f ns", test_name, seed, segment_index, period_ns);

    errors += check_cases();
    if (errors != 0)
      abort("reference disagrees with the golden vectors or they are missing");

    // power-on reset
    #(period_ns / 4.0);
    pulse_reset(5);

    if (test_name == "reset") begin
      phase = "first window fill";
      do
        @(posedge clk_core);
      while (fill_words < 700);
      pulse_reset(3);

      phase = "cells and fill in flight";
      do
        @(posedge clk_core);
      while (!(rows_started >= 2 && cell_index >= 40 && fill_active && fill_position > 0
               && pending.size() > 0));
      pulse_reset(5);

      // state_ready is held low so that results wait at the output when the reset comes
      phase = "results held";
      do
        @(posedge clk_core);
      while (!(rows_started >= 1 && cell_index >= 20));
      ready_pause = STALL_CYCLES;
      do
        @(posedge clk_core);
      while (state_valid !== 1'b1);
      wait_cycles(3);
      rows_limit = 5;
      pulse_reset(4);

      // a reset while the output shows a row's last cell
      phase = "row end at the output";
      do
        @(posedge clk_core);
      while (!(state_valid === 1'b1 && state_last === 1'b1));
      pulse_reset(3);

      // Resets between clock edges with cells in flight, one to four cycles after the last word of
      // a fill row was taken, while that word can still wait for its bank
      for (int delay = 1; delay <= 4; delay++) begin
        phase = $sformatf("reset between clock edges, %0d cycles after a fill row", delay);
        do
          @(fill_row_taken);
        while (!(rows_started >= 1 && pending.size() > 0));
        wait_cycles(delay);
        pulse_reset_between_edges();
      end
    end

    phase = "traffic";
    wait (traffic_done);
    phase = "drain";
    wait_cycles(64);

    if (test_name == "workload") begin
      $display("FIGURE throughput %0.4f", throughput);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE cordic_iterations %0d", CORDIC_ITERATIONS);
      if (throughput < 0.8)
        fail($sformatf("throughput %0.4f below 0.8", throughput));
      if (latency_max > CORDIC_ITERATIONS + 9)
        fail($sformatf("latency %0d cycles above %0d", latency_max, CORDIC_ITERATIONS + 9));
    end
    report_coverage();
    $display("SUMMARY rows %0d cells %0d fill words %0d longest fill row %0d cycles errors %0d", rows_total,
             cells_checked, fill_words, fill_row_cycles_max, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
