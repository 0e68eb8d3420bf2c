// Search engine against the bus root
module rxeq_engine_props (
  input logic clk_dsp,
  input logic dsp_reset,
  input logic search_valid,
  input logic search_lock,
  input logic in_thresh,
  input logic in_update,
  input logic engine_lock
);

  logic seen = 1'b0;
  logic active;

  assign active = seen || dsp_reset;

  always_ff @(posedge clk_dsp) begin
    if (dsp_reset) begin
      seen <= 1'b1;
    end
  end

  // Quiet time for the bus checks
  rxeq_engine_env u_env (
    .clk_dsp     (clk_dsp),
    .active      (active),
    .dsp_reset   (dsp_reset),
    .search_valid(search_valid),
    .search_lock (search_lock)
  );

  always_comb begin
    if (seen) begin
      // Flag during update (interface specification, Lane lock and order of
      // requests)
      flag_with_update: assert (search_lock == in_update);

      // The flag only ever releases the root's engine lock. With that lock
      // free in THRESH, a flag that rises early in THRESH changes nothing.
      lock_free_in_thresh: assert (!in_thresh || !engine_lock);
    end
  end

endmodule

// THRESH is 4, READ to WRITE are 5 to 9
bind rxeq rxeq_engine_props u_engine_props (
  .clk_dsp     (clk_dsp),
  .dsp_reset   (dsp_reset),
  .search_valid(search_valid),
  .search_lock (search_lock),
  .in_thresh   (u_search.state == 4'd4),
  .in_update   (u_search.state >= 4'd5 && u_search.state <= 4'd9),
  .engine_lock (u_bus.engine_lock)
);
