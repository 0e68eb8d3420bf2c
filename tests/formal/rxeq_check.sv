// Control top on both clocks

// Shortest rst_n, lowered by short_reset
`ifndef RST_EDGES
`define RST_EDGES 4
`endif
`ifndef RST_STEPS
`define RST_STEPS 32
`endif

module rxeq_check (
  input logic        rst_n,
  input logic [31:0] cfg_in_data,
  input logic        cfg_in_valid,
  input logic        cfg_in_last,
  input logic        cfg_out_ready,
  input logic        mgmt_late
);

  // Clocks (RXEQ specification, Clocks, and interface specification, Crossings)
  // clk_dsp (1.2412 ns) toggles at every step and rises at every odd step. A
  // clk_mgmt (5.0 ns) edge falls on an even step 8 or 10 steps after the one
  // before, so each clk_mgmt cycle holds four or five clk_dsp edges in any
  // order the solver picks. The real clocks give 4.03 on average, and even and
  // odd steps keep the clocks from ever sharing an edge.
  reg clk_dsp = 1'b0;
  reg [3:0] mgmt_steps = 4'd2;
  wire clk_mgmt = (mgmt_steps == 4'd8 && !mgmt_late) || mgmt_steps == 4'd10;

  always @($global_clock) begin
    clk_dsp <= !clk_dsp;
    mgmt_steps <= clk_mgmt ? 4'd1 : mgmt_steps + 4'd1;
  end

  // Reset (interface specification, Reset distribution)
  // rst_n is asynchronous and stays low for 20 ns at least, four clk_mgmt
  // cycles. That is 32.2 steps of 0.6206 ns, so a pulse lasts 32 steps and
  // spans four clk_mgmt edges. Its high time is free, and it may start high
  // because nothing is claimed before the first reset.
  reg rst_before = 1'b1;
  reg [2:0] low_edges = 3'd0;
  reg [5:0] low_steps = 6'd0;
  wire [2:0] low_edges_now = low_edges + 3'(clk_mgmt && !rst_before && low_edges != 3'd7);

  always @($global_clock) begin
    rst_before <= rst_n;
    low_edges <= rst_n ? 3'd0 : low_edges_now;
    low_steps <= rst_n ? 6'd0 : low_steps == 6'd63 ? low_steps : low_steps + 6'd1;
  end

  always @* begin
    if (rst_n && !rst_before) assume (low_edges_now >= 3'(`RST_EDGES) && low_steps >= 6'(`RST_STEPS));
  end

  // Stream inputs free (interface specification, Top ports)
  // Only clk_mgmt registers take the stream inputs, each from its value before
  // the edge. Leaving them free at every step therefore allows what inputs
  // held stable between clk_mgmt edges allow, and no more.

  // Functional mode, scan_en low (RXEQ specification, Modes)
  rxeq dut (
    .clk_dsp      (clk_dsp),
    .clk_mgmt     (clk_mgmt),
    .rst_n        (rst_n),
    .adc_data     ('0),
    .dec_data     (),
    .pi_code      (),
    .cfg_in_data  (cfg_in_data),
    .cfg_in_valid (cfg_in_valid),
    .cfg_in_last  (cfg_in_last),
    .cfg_in_ready (),
    .cfg_out_data (),
    .cfg_out_valid(),
    .cfg_out_last (),
    .cfg_out_ready(cfg_out_ready),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     ()
  );

endmodule
