// Shared sizes and number formats of the correlation processor.
package otdr_pkg;

  // CORRELATOR SIZING
  localparam int LANES = 24;                                   // lanes per bank, 24 to 40
  localparam int BANKS = 4;
  localparam int CODE_LENGTH = 2048;
  localparam int LAGS_PER_PASS = BANKS * LANES;
  localparam int PASSES = (CODE_LENGTH + LAGS_PER_PASS - 1) / LAGS_PER_PASS;

  // NUMBER FORMATS
  localparam int SAMPLE_WIDTH = 10;
  localparam int PATTERN_WIDTH = 8;
  localparam int COEF_WIDTH = 16;
  localparam int TAPS = 16;
  localparam int CLEAN_WIDTH = 12;
  localparam int AVG_WIDTH = 24;
  localparam int TERM_WIDTH = 26;
  localparam int ACC_WIDTH = 36;
  localparam int BIN_WIDTH = 32;

  // SAMPLE TIMING
  localparam int SAMPLE_SPACING = 8;                           // clk cycles between samples, at least

  // BANK LATENCIES
  localparam int BANK_RESULT_LATENCY = 5;                      // bc_last in to lane 0 result on res_data
  localparam int BANK_SHIFT_LATENCY = 3;                       // res_shift in to next lane on res_data
  localparam int CANCELLER_LATENCY = 8;                        // sample_valid in to clean_valid out

  // DATAPATH LATENCIES
  localparam int BIST_FLAG_LATENCY = 5;                        // bist read command in to its fail flag out
  localparam int AVG_STREAM_LATENCY = 4;                       // stream_read in to the averages out
  localparam int CODE_STREAM_LATENCY = 8;                      // code_start in to the first chips out
  localparam int BCAST_LATENCY = 3;                            // broadcast inputs to every bank's ports
  localparam int TRACE_READ_LATENCY = 4;                       // accumulator read in to acc_rdata

endpackage
