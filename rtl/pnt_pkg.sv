// Shared constants

package pnt_pkg;

  // Basis functions and their word layout
  parameter int K = 6;
  parameter int BW = 64 / K;

  // Unique word: bit k set means b[k] = -1
  parameter logic [63:0] UW_BITS = 64'hDAC3_3278_B2D7_8D01;

  // Scan chains: seven on clk, one on pclk
  parameter int SCAN_CHAINS = 8;

  // Number formats
  parameter int SYM_W = 12;
  parameter int ANGLE_W = 16;
  parameter int PHASE_W = 26;
  parameter int ERR_W = 12;
  parameter int COEF_W = 16;

  // Buffers and schedule
  parameter int BUFFERS = 6;
  parameter int WORDS = 256;
  parameter int TAIL_DEADLINE = 304;
  parameter int PROJ_DEADLINE = 1280;

  // Modes
  typedef enum logic [1:0] {
    MODE_IDLE = 2'd0,
    MODE_PASS1 = 2'd1,
    MODE_FULL = 2'd2
  } mode_t;

  // Detector pipeline depth, beat_valid to err_valid
  parameter int DET_LATENCY = 4;

endpackage
