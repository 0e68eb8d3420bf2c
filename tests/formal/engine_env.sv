// Engine quiet time after a DSP reset

// Asserted on the engine's RTL, assumed of a free engine
`ifdef ENGINE_ENV_ASSUME
`define ENGINE_ENV_CHECK assume
`else
`define ENGINE_ENV_CHECK assert
`endif

module rxeq_engine_env
  import rxeq_formal_pkg::*;
(
  input logic clk_dsp,
  input logic active,
  input logic dsp_reset,
  input logic search_valid,
  input logic search_lock
);

  logic [4:0] since = 5'd31;

  always_ff @(posedge clk_dsp) begin
    if (active) begin
      since <= dsp_reset ? 5'd1 : since == 5'd31 ? since : since + 5'd1;
    end
  end

  always_comb begin
    if (active) begin
      engine_quiet: `ENGINE_ENV_CHECK (since > 5'(QUIET_CYCLES) || (!search_valid && !search_lock));
    end
  end

endmodule
