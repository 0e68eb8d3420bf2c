// Control top on both clocks, with the stream inputs and rst_n left to the
// solver within what the specification allows of them
// Shortest rst_n pulse, in clk_mgmt edges and in steps; the bad case of
// run.sh lowers both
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

  // Clocks (RXEQ specification, Clocks; interface specification, Crossings):
  // clk_dsp at 1.2412 ns and clk_mgmt at 5.0 ns, asynchronous, never sharing
  // an edge. clk_dsp toggles at every step, so it rises at every odd step. A
  // clk_mgmt edge falls on an even step, 8 or 10 steps after the one before,
  // which puts four or five clk_dsp edges in a clk_mgmt cycle (5.0 ns against
  // 1.2412 ns, 4.03 on average) in any order the solver picks.
  reg clk_dsp = 1'b0;
  reg [3:0] mgmt_steps = 4'd2;
  wire clk_mgmt = (mgmt_steps == 4'd8 && !mgmt_late) || mgmt_steps == 4'd10;

  always @($global_clock) begin
    clk_dsp <= !clk_dsp;
    mgmt_steps <= clk_mgmt ? 4'd1 : mgmt_steps + 4'd1;
  end

  // rst_n (interface specification, Reset distribution): asynchronous, at any
  // step, and low for at least four clk_mgmt cycles, 20 ns. That is 32.2 steps
  // of 0.6206 ns on the exact clk_dsp, so a low pulse lasts 32 steps at least
  // and spans four clk_mgmt edges. rst_n may start high: nothing is claimed
  // before the first reset, and the high time between pulses is free.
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

  // Request and response streams (interface specification, Top ports): inputs
  // of the clk_mgmt domain. Only clk_mgmt registers take them, each from the
  // value before its edge, so leaving them free at every step allows exactly
  // what stable inputs with any value at each edge allow.

  // Functional mode (RXEQ specification, Modes): scan_en at 0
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
