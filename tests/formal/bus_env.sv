// Environment of the bus root and stations
module rxeq_bus_env (
  input logic clk_dsp,
  input logic dsp_reset
);

  logic [3:0] age = 4'd0;

  always_ff @(posedge clk_dsp) begin
    age <= age == 4'd15 ? age : age + 4'd1;
  end

  // The checks start from any state in a cycle of DSP reset, one edge after
  // the reset took hold. That first reset lasts 12 cycles at least from there,
  // as every reset does in the crossing check. Tasks with a shorter
  // RESET_CYCLES keep it whole so that only later resets are short.
  always_comb begin
    first_reset: assume (age >= 4'd12 || dsp_reset);
  end

endmodule

bind rxeq rxeq_bus_env u_bus_env (
  .clk_dsp  (clk_dsp),
  .dsp_reset(dsp_reset)
);

// Crossing check's environment
bind rxeq rxeq_dsp_env u_dsp_env (
  .clk_dsp       (clk_dsp),
  .active        (1'b1),
  .dsp_reset     (dsp_reset),
  .lane_reset    (lane_reset),
  .bridge_idle   (u_bridge.state == 2'd0),
  .bridge_waiting(u_bridge.state == 2'd1),
  .bridge_valid  (bridge_valid),
  .bridge_target (bridge_target)
);

// Engine check's environment
bind rxeq rxeq_engine_env u_engine_env (
  .clk_dsp     (clk_dsp),
  .active      (1'b1),
  .dsp_reset   (dsp_reset),
  .search_valid(search_valid),
  .search_lock (search_lock)
);
