// DSP-side environment of the register bus

// The crossing check asserts these properties and the bus checks assume them.
// Both bind this one module so that the proved and the assumed forms match.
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

  // Saturating reset counters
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
      // Resets
      lane_reset_with_domain: `DSP_ENV_CHECK (!dsp_reset || lane_reset == 16'hFFFF);
      reset_length: `DSP_ENV_CHECK (dsp_reset || !reset_before || run >= 5'(RESET_CYCLES));

      // Bridge requests
      bridge_quiet: `DSP_ENV_CHECK (since > 5'(QUIET_CYCLES) || (bridge_idle && !bridge_valid));
      target_in_range: `DSP_ENV_CHECK (!bridge_waiting || bridge_target <= 5'd16);
      lane_clear_in_access: `DSP_ENV_CHECK (!bridge_waiting || bridge_target >= 5'd16
                                            || lane_reset[bridge_target[3:0]] == dsp_reset);
    end
  end

endmodule
