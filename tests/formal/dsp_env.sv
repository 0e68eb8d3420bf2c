// What the register bus sees of the management side and the resets, from the
// first cycle of a DSP reset on. The crossing check asserts it on both clocks,
// from the clocks, rst_n and request stream of rxeq_check.sv. The bus checks
// assume it. Both use this one module, so that they read the same counters.
`ifdef DSP_ENV_ASSUME
`define DSP_ENV_CHECK assume
`else
`define DSP_ENV_CHECK assert
`endif

module rxeq_dsp_env
  import rxeq_formal_pkg::*;
(
  input logic        clk_dsp,
  input logic        active,
  input logic        dsp_reset,
  input logic [15:0] lane_reset,
  input logic        bridge_idle,
  input logic        bridge_waiting,
  input logic        bridge_valid,
  input logic [4:0]  bridge_target
);

  // since counts clk_dsp cycles from the last cycle of DSP reset, and run
  // counts the length of the reset so far. Both saturate, and both count only
  // while active is high.
  logic [4:0] since = 5'd31;
  logic [4:0] run = 5'd0;
  logic reset_before = 1'b0;

  always_ff @(posedge clk_dsp) begin
    if (active) begin
      since <= dsp_reset ? 5'd1 : since == 5'd31 ? since : since + 5'd1;
      run <= !dsp_reset ? 5'd0 : run == 5'd31 ? run : run + 5'd1;
      reset_before <= dsp_reset;
    end
  end

  always_comb begin
    if (active) begin
      // Every lane is in reset with the DSP domain.
      lane_reset_with_domain: `DSP_ENV_CHECK (!dsp_reset || lane_reset == 16'hFFFF);
      // A DSP reset lasts RESET_CYCLES at least.
      reset_length: `DSP_ENV_CHECK (dsp_reset || !reset_before || run >= 5'(RESET_CYCLES));
      // The bridge asks for nothing in the QUIET_CYCLES after a DSP reset.
      bridge_quiet: `DSP_ENV_CHECK (since > 5'(QUIET_CYCLES) || (bridge_idle && !bridge_valid));
      // An access of the bridge goes to a lane or the DSP top registers. It
      // finds its lane out of reset unless the whole domain is in reset.
      target_in_range: `DSP_ENV_CHECK (!bridge_waiting || bridge_target <= 5'd16);
      lane_clear_in_access: `DSP_ENV_CHECK (!bridge_waiting || bridge_target >= 5'd16
                                            || lane_reset[bridge_target[3:0]] == dsp_reset);
    end
  end

endmodule
