// The control top on both clocks. The solver drives the stream inputs and
// rst_n within the limits given below.

// Shortest rst_n pulse, in clk_mgmt edges and in steps. The short_reset task
// of crossing.sby lowers both.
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

  // clk_dsp runs at 1.2412 ns and clk_mgmt at 5.0 ns. The clocks are
  // asynchronous and never share an edge (RXEQ specification, Clocks, and
  // interface specification, Crossings). clk_dsp toggles at every step, so it
  // rises at every odd step. A clk_mgmt edge falls on an even step, 8 or 10
  // steps after the one before. That puts four or five clk_dsp edges in a
  // clk_mgmt cycle, in any order the solver picks. The real clocks give 4.03
  // on average.
  reg clk_dsp = 1'b0;
  reg [3:0] mgmt_steps = 4'd2;
  wire clk_mgmt = (mgmt_steps == 4'd8 && !mgmt_late) || mgmt_steps == 4'd10;

  always @($global_clock) begin
    clk_dsp <= !clk_dsp;
    mgmt_steps <= clk_mgmt ? 4'd1 : mgmt_steps + 4'd1;
  end

  // rst_n is asynchronous and may change at any step. It stays low for at
  // least four clk_mgmt cycles, 20 ns (interface specification, Reset
  // distribution). That is 32.2 steps of 0.6206 ns on the exact clk_dsp, so a
  // low pulse lasts 32 steps at least and spans four clk_mgmt edges. rst_n may
  // start high, since nothing is claimed before the first reset. The high
  // time between pulses is free.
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

  // The request and response stream inputs belong to the clk_mgmt domain
  // (interface specification, Top ports). Only clk_mgmt registers take them,
  // each from the value before its edge. Leaving them free at every step
  // therefore allows exactly what stable inputs with any value at each edge
  // allow.

  // scan_en is held at 0 for functional mode (RXEQ specification, Modes).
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
