// Shared sizes and constants of the polar scan correlator.
package psc_pkg;

  // SIZING
  localparam int CORDIC_ITERATIONS = 16;

  // SCAN GEOMETRY
  localparam int ROWS = 2048;
  localparam int RANGES = 1024;
  localparam int SEGMENT_RANGES = 256;
  localparam int WINDOW_SLOTS = 28;
  localparam int WINDOW_WORDS = 68;
  localparam int WINDOW_HALF = 12;   // window rows each side of the centre
  localparam int GUARD_RANGES = 8;

  // FIXED-POINT FORMATS
  localparam int XY_WIDTH = 24;      // x and y, 12 fraction bits
  localparam int XY_FRACTION = 12;
  localparam int ANGLE_WIDTH = 21;   // units of 1/1024 row, one turn
  localparam int ANGLE_FRACTION = 10;
  localparam int TRIG_WIDTH = 13;    // row_cos, row_sin
  localparam int TRANSLATION_WIDTH = 20;

  // GAIN CONSTANTS
  // Both equal round(2^16 / K) and round(2^16 / (K * K_16)) for every iteration count from 12 to 16.
  localparam int GAIN_TRANSLATION = 39797;
  localparam int GAIN_ROTATION = 24167;

  // ARCTANGENT TABLE
  localparam int ATAN_ENTRIES = 18;
  localparam logic [ANGLE_WIDTH-1:0] ATAN [ATAN_ENTRIES] = '{
    21'd262144, 21'd154753, 21'd81767, 21'd41506, 21'd20834, 21'd10427,
    21'd5215, 21'd2608, 21'd1304, 21'd652, 21'd326, 21'd163,
    21'd81, 21'd41, 21'd20, 21'd10, 21'd5, 21'd3
  };

  // PARTITION
  localparam int SEGMENT_BANKS = 4;
  localparam int BANK_ADDRESS_WIDTH = 9;
  localparam int BANK_WORD_WIDTH = 64;
  localparam int CELL_STATE_WIDTH = 16;
  localparam int WINDOW_INDEX_WIDTH = 7;     // window word 0 to 67
  localparam int WINDOW_SLOT_WIDTH = 5;      // window slot 0 to 27
  localparam int SEGMENT_FILL_COUNT_WIDTH = 6;
  localparam int CELL_INFO_WIDTH = 11;       // tag, last, inside minimum range, amplitude
  localparam int SEGMENT_BUFFER_ADDRESS_WIDTH = 2;
  localparam int STATE_BUFFER_STORAGE = 3;

endpackage
