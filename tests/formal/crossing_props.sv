// Resets and bridge across the clocks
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

  // Synchronizer stages hold any value after power-up, so a domain counts as
  // reset only once rst_n has been low at every stage and at the register that
  // acts on it. That is three clk_dsp edges (two stages and the DSP reset
  // register) and two clk_mgmt edges. armed rises at the next clk_dsp edge,
  // which resets every register of the domain.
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

  // The bus checks start in the first cycle with armed high, and their lemmas
  // hold one edge later. The management side must not leave its first reset
  // before then, so that those lemmas cover every access.
  always_comb begin
    dsp_reset_first: assert (!mgmt_reset_seen || !mgmt_rst_n || armed_late);
  end

  // Environment of the bus checks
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

// Bridge IDLE is 0, WAIT is 1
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
