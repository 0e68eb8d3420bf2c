// Properties of the search engine against the bus root, from a cycle of DSP
// reset on.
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

  // The engine is quiet after a DSP reset, which the bus checks assume.
  rxeq_engine_env u_env (
    .clk_dsp     (clk_dsp),
    .active      (active),
    .dsp_reset   (dsp_reset),
    .search_valid(search_valid),
    .search_lock (search_lock)
  );

  always_comb begin
    if (seen) begin
      // The lock flag is high exactly while the engine is in its update, from
      // the first read's request to the end. The engine holds the lock from
      // its first read to its last write (interface specification, Lane lock
      // and order of requests).
      flag_with_update: assert (search_lock == in_update);
      // The root's engine lock is free in THRESH. The flag only ever releases
      // that lock, so a flag that rises earlier in THRESH would change nothing.
      lock_free_in_thresh: assert (!in_thresh || !engine_lock);
    end
  end

endmodule

bind rxeq rxeq_engine_props u_engine_props (
  .clk_dsp     (clk_dsp),
  .dsp_reset   (dsp_reset),
  .search_valid(search_valid),
  .search_lock (search_lock),
  .in_thresh   (u_search.state == 4'd4),
  .in_update   (u_search.state >= 4'd5 && u_search.state <= 4'd9),
  .engine_lock (u_bus.engine_lock)
);
