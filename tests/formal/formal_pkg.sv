// Environment figures, proved by the crossing and engine checks

// Defaults, lowered by some bus tasks
`ifndef QUIET
`define QUIET 8
`endif
`ifndef RESET_LENGTH
`define RESET_LENGTH 12
`endif

package rxeq_formal_pkg;

  // Quiet cycles after DSP reset
  localparam int QUIET_CYCLES = `QUIET;

  // Shortest DSP reset
  localparam int RESET_CYCLES = `RESET_LENGTH;

endpackage
