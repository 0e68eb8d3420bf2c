// Figures shared by the crossing and engine checks, which prove them, and the
// bus checks, which assume them. The bus protocol check assumes less, with
// lower figures. The bad cases of the shadow checks set them lower to show
// that the checks depend on them.
`ifndef QUIET
`define QUIET 8
`endif
`ifndef RESET_LENGTH
`define RESET_LENGTH 12
`endif

package rxeq_formal_pkg;

  // Neither requester raises an access in this many clk_dsp cycles after a
  // DSP reset.
  localparam int QUIET_CYCLES = `QUIET;

  // A DSP reset lasts at least this many clk_dsp cycles.
  localparam int RESET_CYCLES = `RESET_LENGTH;

endpackage
