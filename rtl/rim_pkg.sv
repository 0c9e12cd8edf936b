// Shared sizes and latencies of the interference canceller.
package rim_pkg;

  // SIZE
  // Modules take the chirp depth in samples as their parameter MAX_CHIRP,
  // and every memory size and index width follows from it.
  localparam int NUM_SLOPES = 3;
  localparam int CHIRP_DEPTH = 512;         // rim_top, rim_channel
  localparam int LONG_CHIRP_DEPTH = 1024;   // rim_top_long, rim_channel_long
  localparam int MIN_CHIRP = 64;

  // SCHEDULE, in sample periods
  localparam int FWD_DELAY = 40;      // D: fill to forward-filter read
  localparam int FWD_WRITE = 3;       // f: forward read to store write
  localparam int SMOOTH_WRITE = 4;    // s: smoother read to line-buffer write

  // ENGINE LATENCIES, in cycles
  localparam int HP_LATENCY = 4;
  localparam int DET_MAX_LATENCY = 10;

  // COEFFICIENTS
  localparam int ONE = 16384;         // 1.0 with 14 fraction bits

endpackage
