// Properties of the resets and the bridge across the clocks, which the
// register bus relies on.
module rxeq_crossing_props (
  input logic        clk_dsp,
  input logic        clk_mgmt,
  input logic        rst_n,
  input logic        mgmt_rst_n,
  input logic        dsp_reset,
  input logic [15:0] lane_reset,
  input logic        bridge_idle,
  input logic        bridge_waiting,
  input logic        bridge_valid,
  input logic [4:0]  bridge_target
);

  // A domain counts as reset once its synchronizer has taken rst_n low from
  // the port at every edge through to the register that acts on it, because
  // its stages hold any value after power-up. That takes three clk_dsp edges,
  // for two stages and the DSP reset register, and two clk_mgmt edges. The
  // DSP-side environment holds from the cycle after that third edge on, once
  // the next edge has reset every register of the domain. The checks that
  // assume it start from any state in a cycle of DSP reset.
  logic [1:0] dsp_low = 2'd0;
  logic arming;
  logic armed = 1'b0;
  logic armed_late = 1'b0;
  logic mgmt_low = 1'b0;
  logic mgmt_reset_seen = 1'b0;

  assign arming = dsp_low == 2'd3;

  always_ff @(posedge clk_dsp) begin
    dsp_low <= rst_n ? 2'd0 : dsp_low == 2'd3 ? dsp_low : dsp_low + 2'd1;
    if (arming) begin
      armed <= 1'b1;
    end
    if (armed) begin
      armed_late <= 1'b1;
    end
  end

  always_ff @(posedge clk_mgmt) begin
    mgmt_low <= !rst_n;
    if (mgmt_low && !rst_n) begin
      mgmt_reset_seen <= 1'b1;
    end
  end

  // The management side leaves its first reset only after the DSP domain has
  // been reset, so the DSP side's lemmas cover every access. The bus check's
  // lemmas hold from one edge after its first cycle, and that first cycle is
  // the first one with armed high here.
  always_comb begin
    dsp_reset_first: assert (!mgmt_reset_seen || !mgmt_rst_n || armed_late);
  end

  rxeq_dsp_env u_env (
    .clk_dsp       (clk_dsp),
    .active        (armed),
    .dsp_reset     (dsp_reset),
    .lane_reset    (lane_reset),
    .bridge_idle   (bridge_idle),
    .bridge_waiting(bridge_waiting),
    .bridge_valid  (bridge_valid),
    .bridge_target (bridge_target)
  );

endmodule

bind rxeq rxeq_crossing_props u_crossing_props (
  .clk_dsp         (clk_dsp),
  .clk_mgmt        (clk_mgmt),
  .rst_n           (rst_n),
  .mgmt_rst_n      (mgmt_rst_n),
  .dsp_reset       (dsp_reset),
  .lane_reset      (lane_reset),
  .bridge_idle     (u_bridge.state == 2'd0),
  .bridge_waiting  (u_bridge.state == 2'd1),
  .bridge_valid    (bridge_valid),
  .bridge_target   (bridge_target)
);
