// Shared widths and timeline offsets of the canceller
package im2c_pkg;

  // formats
  localparam int SAMPLE_WIDTH = 16;
  localparam int TAP_WIDTH = 24;
  localparam int ACC_WIDTH = 48;
  localparam int BASE_WIDTH = 64;
  localparam int TAG_WIDTH = 10;
  localparam int PHASE_WIDTH = 32;
  localparam int NUM_DELAYS = 4;
  localparam int NUM_TAPS = 12;
  localparam int TAP_INDEX_WIDTH = 4;

  // sample strobe, ticks in 1/768 of a cycle
  localparam int TICK_STEP = 768;
  localparam int TICK_PERIOD = 3125;
  localparam int VALID_SPACING = 4;
  localparam int SUBSTITUTE_SPACING = 3;

  // timeline in core cycles: P at the TX ports, S the strobe
  localparam int STROBE_OFFSET = 3;
  localparam int BASE_OFFSET = 7;
  localparam int RESERVED_OFFSET = 8;
  localparam int RESERVED_CYCLES = 3;
  localparam int EST_OFFSET = 17;

  // background product issued in cycle t is in the accumulator from t + BG_LATENCY
  localparam int BG_LATENCY = 5;

  // the array reads the active taps of strobe S from S + RESERVED_OFFSET on
  localparam int SWAP_DELAY = RESERVED_OFFSET - 1;

endpackage
