// Bank reads for the cells and bank writes for the window fill.
module segment_scheduler
  import psc_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          test_mode,
  input  logic                                          advance,
  input  logic [SEGMENT_BANKS-1:0]                      bank_advance,   // copies of advance for the bank commands

  input  logic                                          in_valid,
  input  logic                                          in_tag,
  input  logic                                          in_last,
  input  logic [7:0]                                    in_amplitude,
  input  logic                                          in_correlated,
  input  logic                                          in_missed,
  input  logic [WINDOW_INDEX_WIDTH-1:0]                 in_word,
  input  logic [1:0]                                    in_lane,
  input  logic [WINDOW_SLOT_WIDTH-1:0]                  in_slot,

  input  logic                                          fill_word_valid,
  input  logic [BANK_WORD_WIDTH-1:0]                    fill_word_data,
  input  logic                                          fill_word_last,
  output logic                                          fill_word_pop,
  output logic [SEGMENT_FILL_COUNT_WIDTH-1:0]           rows_written,

  output logic [SEGMENT_BANKS-1:0]                      bank_read,
  output logic [SEGMENT_BANKS-1:0]                      bank_write,
  output logic [SEGMENT_BANKS*BANK_ADDRESS_WIDTH-1:0]   bank_address,
  output logic [BANK_WORD_WIDTH-1:0]                    bank_write_data,
  output logic [SEGMENT_BANKS-1:0]                      bank_capture,

  output logic                                          out_valid,
  output logic                                          out_tag,
  output logic                                          out_last,
  output logic [7:0]                                    out_amplitude,
  output logic                                          out_correlated,
  output logic                                          out_missed,
  output logic [1:0]                                    out_lane,
  output logic [1:0]                                    out_bank
);

  // SLOTS OF THE THREE ROWS
  // Slot s holds words (s div 4) * 68 onwards of bank s mod 4. Slots m-1, m and m+1 fall in three
  // different banks, and only m-1 in bank 3 or m+1 in bank 0 moves to the next group of 68 words.
  logic [2:0] centre_row;
  logic [2:0] row_before;
  logic [2:0] row_after;

  assign centre_row = in_slot[WINDOW_SLOT_WIDTH-1:2];
  assign row_before = centre_row == 3'd0 ? 3'(WINDOW_SLOTS / SEGMENT_BANKS - 1) : centre_row - 1'b1;
  assign row_after = centre_row == 3'(WINDOW_SLOTS / SEGMENT_BANKS - 1) ? 3'd0 : centre_row + 1'b1;

  // TAGS AND READ REQUESTS
  logic [BANK_ADDRESS_WIDTH-1:0] read_address [SEGMENT_BANKS];
  logic [SEGMENT_BANKS-1:0]      read_needed;
  logic [BANK_ADDRESS_WIDTH-1:0] tag_address [SEGMENT_BANKS];
  logic [SEGMENT_BANKS-1:0]      tag_valid;
  logic                          fill_valid;
  logic [BANK_WORD_WIDTH-1:0]    fill_data;
  logic                          fill_last;
  logic [1:0]                    fill_bank;
  logic [BANK_ADDRESS_WIDTH-1:0] fill_address;

  for (genvar bank = 0; bank < SEGMENT_BANKS; bank++) begin : g_request
    logic [1:0] relation;
    logic [2:0] slot_row;
    logic       used;

    assign relation = 2'(bank) - in_slot[1:0];
    assign used = relation != 2'd2;

    always_comb begin
      if (bank == SEGMENT_BANKS - 1 && in_slot[1:0] == 2'd0) begin
        slot_row = row_before;
      end else if (bank == 0 && in_slot[1:0] == 2'(SEGMENT_BANKS - 1)) begin
        slot_row = row_after;
      end else begin
        slot_row = centre_row;
      end
    end

    assign read_address[bank] = BANK_ADDRESS_WIDTH'(slot_row) * BANK_ADDRESS_WIDTH'(WINDOW_WORDS)
                              + BANK_ADDRESS_WIDTH'(in_word);
    assign read_needed[bank] = in_valid & in_correlated & used
                             & ~(tag_valid[bank] & tag_address[bank] == read_address[bank]);

    // A fill write drops a tag that names its address, because the ring reuses slots.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_valid[bank] <= 1'b0;
      end else if (advance && read_needed[bank]) begin
        tag_valid[bank] <= 1'b1;
      end else if (bank_write[bank] && tag_address[bank] == fill_address) begin
        tag_valid[bank] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (advance && read_needed[bank]) begin
        tag_address[bank] <= read_address[bank];
      end
    end
  end

  // REQUEST STAGE
  logic                          request_valid;
  logic                          request_tag;
  logic                          request_last;
  logic [7:0]                    request_amplitude;
  logic                          request_correlated;
  logic                          request_missed;
  logic [1:0]                    request_lane;
  logic [1:0]                    request_bank;
  logic [SEGMENT_BANKS-1:0]      request_read;
  logic [BANK_ADDRESS_WIDTH-1:0] request_address [SEGMENT_BANKS];
  logic                          clk_request;

  clock_gate u_request_gate (
    .clk      (clk),
    .enable   (advance & in_valid),
    .test_mode(test_mode),
    .clk_gated(clk_request)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (advance) begin
      request_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_request) begin
    request_tag <= in_tag;
    request_last <= in_last;
    request_amplitude <= in_amplitude;
    request_correlated <= in_correlated;
    request_missed <= in_missed;
    request_lane <= in_lane;
    request_bank <= in_slot[1:0];
    request_read <= read_needed;
    request_address <= read_address;
  end

  // SRAM STAGE
  logic                     sram_valid;
  logic                     sram_tag;
  logic                     sram_last;
  logic [7:0]               sram_amplitude;
  logic                     sram_correlated;
  logic                     sram_missed;
  logic [1:0]               sram_lane;
  logic [1:0]               sram_bank;
  logic [SEGMENT_BANKS-1:0] sram_read;
  logic                     clk_sram;

  clock_gate u_sram_gate (
    .clk      (clk),
    .enable   (advance & request_valid),
    .test_mode(test_mode),
    .clk_gated(clk_sram)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
    end else if (advance) begin
      sram_valid <= request_valid;
    end
  end

  always_ff @(posedge clk_sram) begin
    sram_tag <= request_tag;
    sram_last <= request_last;
    sram_amplitude <= request_amplitude;
    sram_correlated <= request_correlated;
    sram_missed <= request_missed;
    sram_lane <= request_lane;
    sram_bank <= request_bank;
    sram_read <= request_read;
  end

  // CAPTURE STAGE
  logic clk_capture;

  clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (advance & sram_valid),
    .test_mode(test_mode),
    .clk_gated(clk_capture)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= sram_valid;
    end
  end

  always_ff @(posedge clk_capture) begin
    out_tag <= sram_tag;
    out_last <= sram_last;
    out_amplitude <= sram_amplitude;
    out_correlated <= sram_correlated;
    out_missed <= sram_missed;
    out_lane <= sram_lane;
    out_bank <= sram_bank;
  end

  // BANK ACCESS
  // A read goes to the bank when its cell leaves the request stage. A fill word takes any bank
  // cycle that no read takes, stalled cycles included, so the fill never waits for the pipeline.
  // A write with A_REN low leaves A_DOUT as the last read put it, so a stalled read is still
  // there for its capture.
  // The bank inputs are registered on the falling edge and have half a cycle from here. Each bank
  // therefore decides alone from its own copy of advance, without a select on fill_bank.
  logic [SEGMENT_BANKS-1:0] read_now;
  logic                     write_now;

  for (genvar bank = 0; bank < SEGMENT_BANKS; bank++) begin : g_bank
    assign read_now[bank] = bank_advance[bank] & request_valid & request_read[bank];
    assign bank_read[bank] = read_now[bank];
    assign bank_write[bank] = fill_valid & (fill_bank == 2'(bank)) & ~read_now[bank];
    assign bank_address[bank*BANK_ADDRESS_WIDTH +: BANK_ADDRESS_WIDTH] =
      read_now[bank] ? request_address[bank] : fill_address;
    assign bank_capture[bank] = advance & sram_valid & sram_read[bank];
  end

  assign write_now = |bank_write;

  assign bank_write_data = fill_data;

  // FILL ORDER
  // A fill row arrives as window words 2, 66, 3, 67, 4 to 64, 0, 65, 1.
  logic [WINDOW_INDEX_WIDTH-1:0] fill_position;
  logic [WINDOW_INDEX_WIDTH-1:0] fill_index;
  logic [WINDOW_SLOT_WIDTH-1:0]  fill_slot;

  always_comb begin
    case (fill_position)
      7'd0:    fill_index = 7'd2;
      7'd1:    fill_index = 7'd66;
      7'd2:    fill_index = 7'd3;
      7'd3:    fill_index = 7'd67;
      7'd65:   fill_index = 7'd0;
      7'd66:   fill_index = 7'd65;
      7'd67:   fill_index = 7'd1;
      default: fill_index = fill_position;
    endcase
  end

  // FILL WORD REGISTER
  logic load_fill;
  logic clk_fill;

  assign load_fill = fill_word_valid & (~fill_valid | write_now);
  assign fill_word_pop = load_fill;

  clock_gate u_fill_gate (
    .clk      (clk),
    .enable   (load_fill),
    .test_mode(test_mode),
    .clk_gated(clk_fill)
  );

  always_ff @(posedge clk_fill) begin
    fill_data <= fill_word_data;
    fill_last <= fill_word_last;
    fill_bank <= fill_slot[1:0];
    fill_address <= BANK_ADDRESS_WIDTH'(fill_slot[WINDOW_SLOT_WIDTH-1:2]) * BANK_ADDRESS_WIDTH'(WINDOW_WORDS)
                  + BANK_ADDRESS_WIDTH'(fill_index);
  end

  // FILL RING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_position <= '0;
      fill_slot <= '0;
      rows_written <= '0;
    end else begin
      fill_valid <= load_fill | (fill_valid & ~write_now);
      if (load_fill) begin
        if (fill_word_last) begin
          fill_position <= '0;
          fill_slot <= fill_slot == WINDOW_SLOT_WIDTH'(WINDOW_SLOTS - 1) ? '0 : fill_slot + 1'b1;
        end else begin
          fill_position <= fill_position + 1'b1;
        end
      end
      if (write_now && fill_last) begin
        rows_written <= rows_written + 1'b1;
      end
    end
  end

endmodule
