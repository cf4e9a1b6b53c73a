// New state of a cell from its three prior states, or from its amplitude alone when uncorrelated.
module segment_update
  import psc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_mode,
  input  logic                                    advance,

  input  logic                                    in_valid,
  input  logic                                    in_last,
  input  logic [7:0]                              in_amplitude,
  input  logic                                    in_correlated,
  input  logic                                    in_missed,
  input  logic [1:0]                              in_lane,
  input  logic [1:0]                              in_bank,
  input  logic                                    in_tag,
  input  logic [SEGMENT_BANKS*BANK_WORD_WIDTH-1:0] bank_data,
  input  logic [3:0]                              row_n,

  output logic                                    result_tag,
  input  logic [3:0]                              result_m,
  input  logic [3:0]                              result_n,
  input  logic [7:0]                              result_threshold,

  output logic                                    out_write,
  output logic [CELL_STATE_WIDTH-1:0]             out_state,
  output logic                                    out_detect,
  output logic                                    out_missed,
  output logic                                    out_last
);

  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  // PRIOR STATES
  // Index 0 is row m - 1, 1 is row m and 2 is row m + 1, in banks one apart.
  logic [7:0] history [3];
  logic [7:0] average [3];
  logic [3:0] count [3];
  logic [7:0] prior_mask;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_prior_mask
    assign prior_mask[bit_index] = 4'(bit_index + 1) < row_n;
  end

  for (genvar row = 0; row < 3; row++) begin : g_prior
    logic [1:0]                 bank;
    logic [BANK_WORD_WIDTH-1:0] word;
    logic [CELL_STATE_WIDTH-1:0] state;

    assign bank = in_bank + 2'(row) - 2'd1;
    assign word = bank_data[bank*BANK_WORD_WIDTH +: BANK_WORD_WIDTH];
    assign state = word[in_lane*CELL_STATE_WIDTH +: CELL_STATE_WIDTH];
    assign history[row] = state[15:8];
    assign average[row] = state[7:0];
    assign count[row] = ones(history[row] & prior_mask);
  end

  // HISTORY SELECTION
  // The largest count of recent hits wins, and ties go to the centre, then m - 1, then m + 1.
  // Bit 7 shifts out of the new history, so only bits [6:0] are kept.
  logic [6:0] selected_history;

  always_comb begin
    if (count[1] >= count[0] && count[1] >= count[2]) begin
      selected_history = history[1][6:0];
    end else if (count[0] >= count[2]) begin
      selected_history = history[0][6:0];
    end else begin
      selected_history = history[2][6:0];
    end
  end

  // AVERAGE MAXIMUM
  logic [7:0] larger_side;
  logic [7:0] largest_average;

  assign larger_side = average[0] >= average[2] ? average[0] : average[2];
  assign largest_average = average[1] >= larger_side ? average[1] : larger_side;

  // SELECTION STAGE
  logic       select_valid;
  logic       select_last;
  logic [7:0] select_amplitude;
  logic       select_correlated;
  logic       select_missed;
  logic [6:0] select_history;
  logic [7:0] select_average;
  logic       clk_select;

  clock_gate u_gate (
    .clk      (clk),
    .enable   (advance & in_valid),
    .test_mode(test_mode),
    .clk_gated(clk_select)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (advance) begin
      select_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_select) begin
    result_tag <= in_tag;
    select_last <= in_last;
    select_amplitude <= in_amplitude;
    select_correlated <= in_correlated;
    select_missed <= in_missed;
    select_history <= selected_history;
    select_average <= largest_average;
  end

  // NEW STATE
  logic       hit;
  logic [7:0] new_history;
  logic [7:0] detect_mask;
  logic [7:0] new_average;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_detect_mask
    assign detect_mask[bit_index] = 4'(bit_index) < result_n;
  end

  assign hit = select_amplitude >= result_threshold;
  assign new_history = {select_history[6:0], hit};
  assign new_average = 8'(({1'b0, select_average, 1'b0} + {2'b00, select_average} + {2'b00, select_amplitude} + 10'd2) >> 2);

  // Uncorrelated cells pass their hit and amplitude through.
  assign out_write = advance & select_valid;
  assign out_state = select_correlated ? {new_history, new_average} : {7'b0, hit, select_amplitude};
  assign out_detect = select_correlated ? ones(new_history & detect_mask) >= result_m : hit;
  assign out_missed = select_missed;
  assign out_last = select_last;

endmodule
