// Memory-controller model holding both scan images, for the top-level testbench.
`timescale 1ns/1ps

module scan_correlator_memory (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        fill_req_valid,
  output logic        fill_req_ready,
  input  logic [11:0] fill_req_row,

  output logic        fill_valid,
  input  logic        fill_ready,
  output logic [63:0] fill_data,
  output logic [11:0] fill_row,
  output logic        fill_last,
  output logic        fill_idle,

  input  logic        wb_valid,
  output logic        wb_ready,
  input  logic [63:0] wb_data,
  input  logic [11:0] wb_row,
  input  logic        wb_first,
  input  logic        wb_last
);

  // SETTINGS
  int unsigned random_state = 32'h2545_f491;
  int unsigned image_seed = 32'h6a09_e667;
  int request_ready_percent = 100;
  int writeback_ready_percent = 100;
  int gap_percent = 0;
  int gap_max = 3;
  int latency_min = 2;
  int latency_max = 6;
  int last_word_pause = 0;    // idle cycles before the last word of every response
  int burst_max = 0;          // words in a run of bursty fill, 0 for none
  int burst_gap_max = 0;
  bit single_port = 0;        // no writeback word taken while an offered fill word waits
  bit requests_forbidden = 0;
  bit checking = 0;

  // STATUS
  int errors = 0;
  int requests_taken = 0;
  int requested_rows [$];
  int words_sent = 0;
  bit response_started = 0;   // the oldest response has delivered some of its words
  bit writeback_busy = 0;     // a writeback row has begun and not ended
  bit draining = 0;           // responses to requests from before the last core reset are outstanding

  // IMAGES
  logic [63:0] written [int];

  function automatic logic [63:0] initial_word(input int row, input int word);
    logic [63:0] value;
    value = {32'(row), 32'(word)} ^ {image_seed, ~image_seed};
    value = value ^ (value >> 33);
    value = value * 64'hff51_afd7_ed55_8ccd;
    value = value ^ (value >> 33);
    value = value * 64'hc4ce_b9fe_1a85_ec53;
    value = value ^ (value >> 33);
    return value;
  endfunction

  function automatic logic [63:0] word_at(input int row, input int word);
    int key;
    key = (row & 4095) * 256 + (word & 255);
    if (written.exists(key))
      return written[key];
    return initial_word(row & 4095, word & 255);
  endfunction

  function automatic int state_at(input int row, input int range);
    logic [63:0] word;
    word = word_at(row, range >> 2);
    return int'(word[16 * (range & 3) +: 16]);
  endfunction

  function automatic int interleaved_word(input int beat);
    return 64 * (beat % 4) + beat / 4;
  endfunction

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
    if (errors <= 20)
      $display("ERROR memory at %0t: %s", $realtime, text);
  endfunction

  // FILL RESPONSES
  // A response carries the row as it stood when the request was taken. Writeback words taken
  // later must not reach it, so a block that requests a row before its writeback is taken reads
  // stale states.
  int          pending_rows [$];
  logic [63:0] response_words [$];
  int          old_responses = 0;
  int          fill_beat = 0;
  int          delay = 0;
  int          burst_left = 0;
  logic        writeback_draw = 0;

  // A controller with one memory port serves one stream at a time, so it refuses writeback in
  // every cycle in which its fill word is offered and not taken.
  assign wb_ready = writeback_draw && !(single_port && fill_valid && !fill_ready);

  initial begin
    fill_req_ready = 0;
    fill_valid = 0;
    fill_data = 0;
    fill_row = 0;
    fill_last = 0;
    fill_idle = 1;
  end

  always @(posedge clk_core) begin
    bit taken;
    bit present;

    // word taken
    taken = fill_valid && fill_ready;
    if (taken) begin
      void'(response_words.pop_front());
      words_sent++;
      fill_beat++;
      if (fill_last) begin
        void'(pending_rows.pop_front());
        fill_beat = 0;
        response_started = 0;
        if (old_responses > 0)
          old_responses--;
        delay = pick(latency_min, latency_max);
      end else if (fill_beat == 255 && last_word_pause > 0) begin
        delay = last_word_pause;
      end else if (burst_max > 0) begin
        if (burst_left > 0)
          burst_left--;
        if (burst_left == 0) begin
          delay = pick(1, burst_gap_max);
          burst_left = pick(1, burst_max);
        end
      end else begin
        delay = chance(gap_percent) ? pick(1, gap_max) : 0;
      end
    end
    draining = old_responses > 0;

    // request taken
    if (fill_req_valid && fill_req_ready) begin
      if (checking) begin
        if (pending_rows.size() >= 2)
          fail($sformatf("request for row %0d taken with two responses outstanding", fill_req_row));
        if (draining)
          fail($sformatf("request for row %0d taken before the responses from before the core reset were drained", fill_req_row));
        if (requests_forbidden)
          fail($sformatf("request for row %0d, which is taken as zero state", fill_req_row));
      end
      if (pending_rows.size() == 0)
        delay = pick(latency_min, latency_max);
      pending_rows.push_back(int'(fill_req_row));
      for (int beat = 0; beat < 256; beat++)
        response_words.push_back(word_at(int'(fill_req_row), interleaved_word(beat)));
      requested_rows.push_back(int'(fill_req_row));
      requests_taken++;
    end

    // next word
    present = 0;
    if (fill_valid && !taken) begin
      present = 1;
    end else if (pending_rows.size() > 0) begin
      if (delay > 0)
        delay--;
      else
        present = 1;
    end
    if (present && !(fill_valid && !taken)) begin
      fill_data <= response_words[0];
      fill_row <= 12'(pending_rows[0]);
      fill_last <= fill_beat == 255;
      response_started = 1;
    end
    fill_valid <= present;
    fill_idle <= pending_rows.size() == 0;

    fill_req_ready <= chance(request_ready_percent);
    writeback_draw <= chance(writeback_ready_percent);
  end

  // REQUEST STREAM
  logic        request_waiting = 0;
  logic [11:0] request_row_held = 0;

  always @(posedge clk_core) begin
    if (checking && rst_core_n) begin
      if (request_waiting && !fill_req_valid)
        fail("fill_req_valid fell before the request was taken");
      if (request_waiting && fill_req_valid && fill_req_row != request_row_held)
        fail($sformatf("fill_req_row changed from %0d to %0d while waiting", request_row_held, fill_req_row));
    end
    if (checking && !rst_core_n) begin
      if (fill_req_valid)
        fail("fill_req_valid high during the core reset");
      if (fill_ready)
        fail("fill_ready high during the core reset");
      if (wb_valid)
        fail("wb_valid high during the core reset");
    end
    request_waiting = rst_core_n && fill_req_valid && !fill_req_ready;
    request_row_held = fill_req_row;
  end

  // WRITEBACK
  int          wb_beat = 0;
  int          wb_current_row = 0;
  logic        wb_waiting = 0;
  logic [63:0] wb_data_held = 0;
  logic [11:0] wb_row_held = 0;
  logic [1:0]  wb_flags_held = 0;

  always @(posedge clk_core) begin
    if (checking && rst_core_n) begin
      if (wb_waiting && !wb_valid)
        fail("wb_valid fell before the word was taken");
      if (wb_waiting && wb_valid && (wb_data != wb_data_held || wb_row != wb_row_held || {wb_first, wb_last} != wb_flags_held))
        fail("wb payload changed while waiting");
    end

    if (rst_core_n && wb_valid && wb_ready) begin
      if (checking) begin
        if (wb_beat == 0 && !wb_first)
          fail($sformatf("writeback row %0d starts without wb_first", wb_row));
        if (wb_beat != 0 && wb_first)
          fail($sformatf("wb_first at word %0d of row %0d", wb_beat, wb_current_row));
        if (wb_beat != 0 && wb_row != 12'(wb_current_row))
          fail($sformatf("wb_row changed from %0d to %0d at word %0d", wb_current_row, wb_row, wb_beat));
        if (wb_last != (wb_beat == 255))
          fail($sformatf("wb_last is %0d at word %0d of row %0d", wb_last, wb_beat, wb_row));
      end
      if (wb_beat == 0)
        wb_current_row = int'(wb_row);
      written[wb_current_row * 256 + interleaved_word(wb_beat)] = wb_data;
      wb_beat = (wb_beat + 1) % 256;
      writeback_busy = wb_beat != 0;
    end

    wb_waiting = rst_core_n && wb_valid && !wb_ready;
    wb_data_held = wb_data;
    wb_row_held = wb_row;
    wb_flags_held = {wb_first, wb_last};
  end

  // CORE RESET
  // The controller itself is not reset. Responses already accepted keep coming, and a cut
  // writeback row is allowed.
  always @(negedge rst_core_n) begin
    old_responses = pending_rows.size();
    draining = old_responses > 0;
    wb_beat = 0;
    writeback_busy = 0;
    wb_waiting = 0;
    request_waiting = 0;
  end

  // SET-UP
  // A later test of the run gets a new controller, with the core reset asserted. The random states
  // are the testbench's to restore.
  function automatic void set_up();
    request_ready_percent = 100;
    writeback_ready_percent = 100;
    gap_percent = 0;
    gap_max = 3;
    latency_min = 2;
    latency_max = 6;
    last_word_pause = 0;
    burst_max = 0;
    burst_gap_max = 0;
    single_port = 0;
    requests_forbidden = 0;
    checking = 0;

    errors = 0;
    requests_taken = 0;
    requested_rows.delete();
    words_sent = 0;
    response_started = 0;
    writeback_busy = 0;
    draining = 0;
    written.delete();

    pending_rows.delete();
    response_words.delete();
    old_responses = 0;
    fill_beat = 0;
    delay = 0;
    burst_left = 0;
    writeback_draw = 0;
    fill_req_ready = 0;
    fill_valid = 0;
    fill_data = 0;
    fill_row = 0;
    fill_last = 0;
    fill_idle = 1;

    request_waiting = 0;
    request_row_held = 0;
    wb_beat = 0;
    wb_current_row = 0;
    wb_waiting = 0;
    wb_data_held = 0;
    wb_row_held = 0;
    wb_flags_held = 0;
  endfunction

endmodule
