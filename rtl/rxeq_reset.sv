// Reset synchronizers of both domains and the DSP-domain reset registers
module rxeq_reset (
  input  logic        clk_mgmt,
  input  logic        clk_dsp,
  input  logic        rst_n,
  input  logic        dsp_soft_reset,
  input  logic [15:0] lane_soft_reset,
  output logic        mgmt_rst_n,
  output logic        dsp_reset,
  output logic [15:0] lane_reset
);

  logic dsp_rst_n;
  logic [16:0] soft_reset;

  rxeq_sync u_mgmt_sync (
    .clk     (clk_mgmt),
    .rst_n   (1'b1),
    .async_in(rst_n),
    .sync_out(mgmt_rst_n)
  );

  rxeq_sync u_dsp_sync (
    .clk     (clk_dsp),
    .rst_n   (1'b1),
    .async_in(rst_n),
    .sync_out(dsp_rst_n)
  );

  // Soft reset bits, held clear while rst_n is in force
  rxeq_sync #(
    .WIDTH(17)
  ) u_soft_sync (
    .clk     (clk_dsp),
    .rst_n   (dsp_rst_n),
    .async_in({lane_soft_reset, dsp_soft_reset}),
    .sync_out(soft_reset)
  );

  always_ff @(posedge clk_dsp) begin
    dsp_reset <= !dsp_rst_n || soft_reset[0];
    lane_reset <= {16{!dsp_rst_n || soft_reset[0]}} | soft_reset[16:1];
  end

endmodule
