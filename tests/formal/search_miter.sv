// Search engine against a mutant copy
module rxeq_search_miter (
  input logic        clk_dsp,
  input logic        dsp_reset,
  input logic        scan_en,
  input logic [15:0] lane_reset,
  input logic        search_enable,
  input logic [15:0] lane_mask,
  input logic [23:0] search_config,
  input logic [63:0] west_snoop,
  input logic [63:0] east_snoop,
  input logic        bus_grant,
  input logic        bus_answer,
  input logic [7:0]  bus_rdata,
  input logic        bus_in_reset
);

  logic [71:0] outputs;
  logic [71:0] mutant_outputs;

  // Engine and mutant
  rxeq_search u_search (
    .clk_dsp      (clk_dsp),
    .dsp_reset    (dsp_reset),
    .scan_en      (scan_en),
    .lane_reset   (lane_reset),
    .search_enable(search_enable),
    .lane_mask    (lane_mask),
    .search_config(search_config),
    .west_snoop   (west_snoop),
    .east_snoop   (east_snoop),
    .bus_valid    (outputs[0]),
    .bus_we       (outputs[1]),
    .bus_addr     (outputs[9:2]),
    .bus_wdata    (outputs[41:10]),
    .bus_lock     (outputs[42]),
    .bus_grant    (bus_grant),
    .bus_answer   (bus_answer),
    .bus_rdata    (bus_rdata),
    .bus_in_reset (bus_in_reset),
    .select_valid (outputs[43]),
    .select_lane  (outputs[47:44]),
    .status       (outputs[71:48])
  );

  rxeq_search_mutant u_mutant (
    .clk_dsp      (clk_dsp),
    .dsp_reset    (dsp_reset),
    .scan_en      (scan_en),
    .lane_reset   (lane_reset),
    .search_enable(search_enable),
    .lane_mask    (lane_mask),
    .search_config(search_config),
    .west_snoop   (west_snoop),
    .east_snoop   (east_snoop),
    .bus_valid    (mutant_outputs[0]),
    .bus_we       (mutant_outputs[1]),
    .bus_addr     (mutant_outputs[9:2]),
    .bus_wdata    (mutant_outputs[41:10]),
    .bus_lock     (mutant_outputs[42]),
    .bus_grant    (bus_grant),
    .bus_answer   (bus_answer),
    .bus_rdata    (bus_rdata),
    .bus_in_reset (bus_in_reset),
    .select_valid (mutant_outputs[43]),
    .select_lane  (mutant_outputs[47:44]),
    .status       (mutant_outputs[71:48])
  );

  `define SAME(name) (u_search.name == u_mutant.name)

  // Register comparison
  logic first = 1'b1;
  logic others_same;
  logic accumulators_same;
  logic index_may_differ;

  always_ff @(posedge clk_dsp) begin
    first <= 1'b0;
  end

  always_comb begin
    accumulators_same = 1'b1;
    for (int i = 0; i < 32; i++) begin
      accumulators_same &= `SAME(accumulator[i]);
    end
  end

  assign others_same = accumulators_same
      && `SAME(snoop_in) && `SAME(history) && `SAME(errors) && `SAME(errors_window)
      && `SAME(window) && `SAME(window_first) && `SAME(window_group) && `SAME(agreements)
      && `SAME(agreements_first) && `SAME(agreements_group) && `SAME(shifted)
      && `SAME(product) && `SAME(energy_m) && `SAME(multiplicand) && `SAME(sweep_sum)
      && `SAME(kept_m) && `SAME(kept_energy) && `SAME(kept_delay) && `SAME(threshold)
      && `SAME(qualifies) && `SAME(state) && `SAME(next_lane) && `SAME(lane)
      && `SAME(select_valid) && `SAME(sweeps) && `SAME(moves) && `SAME(bus_valid)
      && `SAME(bus_lock) && `SAME(outstanding) && `SAME(window_valid)
      && `SAME(agreements_valid) && `SAME(energy_valid_a) && `SAME(energy_valid_b)
      && `SAME(energy_valid_c) && `SAME(count) && `SAME(count_in_energy_window)
      && `SAME(pass_index) && `SAME(window_exponent) && `SAME(energy_shift) && `SAME(ratio)
      && `SAME(scale) && `SAME(moved) && `SAME(read_index) && `SAME(bus_we)
      && `SAME(bus_addr) && `SAME(bus_wdata) && `SAME(tap_position) && `SAME(tap_weight)
      && `SAME(candidate) && `SAME(tap);

  // The fill_start mutant loads count_less_two with 31 instead of 30 when it
  // selects a lane, so the copies may differ in it in SCAN, FILL and DROP (0,
  // 1 and 10). The delays behind it may differ while their valid bits are
  // clear. Holding every other register equal makes the comparison inductive.
  assign index_may_differ = u_search.state == 4'd0 || u_search.state == 4'd1
                            || u_search.state == 4'd10;

  always_comb begin
    // Same start, any state
    if (first) begin
      same_start: assume (others_same && `SAME(count_less_two) && `SAME(delay_a)
                          && `SAME(delay_b) && `SAME(delay_c)
                          && u_search.candidate < 3'(rxeq_pkg::FLOAT_TAPS));
    end else begin
      // Outputs and registers
      outputs_agree: assert (outputs == mutant_outputs);
      registers_agree: assert (others_same);

      // Index and delays
      index_agrees: assert (index_may_differ || `SAME(count_less_two));
      delay_a_agrees: assert (!u_search.energy_valid_a || `SAME(delay_a));
      delay_b_agrees: assert (!u_search.energy_valid_b || `SAME(delay_b));
      delay_c_agrees: assert (!u_search.energy_valid_c || `SAME(delay_c));

      // A candidate past the kept list reads an undefined value, which the
      // solver may pick differently in the two copies. The engine never tests
      // such a candidate (MULT and TEST are 7 and 8), and the start state has
      // none.
      candidate_in_range: assert (!(u_search.state == 4'd7 || u_search.state == 4'd8)
                                  || u_search.candidate < 3'(rxeq_pkg::FLOAT_TAPS));
    end
  end

endmodule
