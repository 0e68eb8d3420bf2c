// Shadow registers of count in the search engine
module rxeq_search_props (
  input logic        clk_dsp,
  input logic        dsp_reset,
  input logic        in_energy,
  input logic [16:0] count,
  input logic        count_in_energy_window,
  input logic [4:0]  count_less_two,
  input logic        reading,
  input logic [4:0]  energy_index
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk_dsp) begin
    if (dsp_reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      // Registers against count
      window_register: assert (count_in_energy_window == (count >= 17'd2 && count <= 17'd33));
      index_register: assert (count_less_two == 5'(count - 17'd2));

      // Selects as read from count
      reading_as_before: assert (reading == (in_energy && count >= 17'd2 && count <= 17'd33));
      index_as_before: assert (energy_index == 5'(count - 17'd2));
    end
  end

endmodule

bind rxeq_search rxeq_search_props u_props (
  .clk_dsp               (clk_dsp),
  .dsp_reset             (dsp_reset),
  .in_energy             (state == ENERGY),
  .count                 (count),
  .count_in_energy_window(count_in_energy_window),
  .count_less_two        (count_less_two),
  .reading               (reading),
  .energy_index          (energy_index)
);
