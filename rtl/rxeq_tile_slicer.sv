// Speculative tap-1 slicers and decision prefix (SPEC).
// Every symbol is sliced on v - h1 (previous decision +1) and on v + h1 (previous decision -1),
// which makes it a map from the decision before it to its own. A five-level Sklansky prefix
// composes these maps along the word, so each symbol gets its decision for both values of the
// previous word's last decision, and RES only has to choose.
module rxeq_tile_slicer
  import rxeq_pkg::*;
(
  input  logic                      clk,
  input  logic [SYMBOLS-1:0][VW-1:0] float_out,
  input  logic [6:0]                h1,
  output logic [SYMBOLS-1:0][8:0]   z_plus,
  output logic [SYMBOLS-1:0][8:0]   z_minus,
  output logic [SYMBOLS-1:0]        decision_if_low,
  output logic [SYMBOLS-1:0]        decision_if_high
);

  logic [SYMBOLS-1:0][8:0] z_plus_next;
  logic [SYMBOLS-1:0][8:0] z_minus_next;
  logic [SYMBOLS-1:0] map_low;
  logic [SYMBOLS-1:0] map_high;
  logic [SYMBOLS-1:0] prefix_low;
  logic [SYMBOLS-1:0] prefix_high;

  // Saturate a VW-bit sum to 9 bits
  function automatic logic [8:0] saturate(input logic [VW-1:0] value);
    if (value[VW-1:8] == {(VW-8){value[VW-1]}}) begin
      return value[8:0];
    end
    return {value[VW-1], {8{~value[VW-1]}}};
  endfunction

  // Both slicers; v -+ h1 never overflows VW bits
  always_comb begin
    logic [VW-1:0] tap;
    logic [VW-1:0] plus_sum;
    logic [VW-1:0] minus_sum;
    tap = {{(VW-7){h1[6]}}, h1};
    for (int s = 0; s < SYMBOLS; s++) begin
      plus_sum = float_out[s] - tap;
      minus_sum = float_out[s] + tap;
      z_plus_next[s] = saturate(plus_sum);
      z_minus_next[s] = saturate(minus_sum);
      map_high[s] = ~plus_sum[VW-1];
      map_low[s] = ~minus_sum[VW-1];
    end
  end

  // Prefix of the decision maps
  always_comb begin
    logic [SYMBOLS-1:0] low;
    logic [SYMBOLS-1:0] high;
    logic [4:0] j;
    low = map_low;
    high = map_high;
    for (int level = 0; level < 5; level++) begin
      for (int s = 0; s < SYMBOLS; s++) begin
        if (s[level]) begin
          j = 5'((s & ~((1 << level) - 1)) - 1);
          {low[s], high[s]} = {low[j] ? high[s] : low[s], high[j] ? high[s] : low[s]};
        end
      end
    end
    prefix_low = low;
    prefix_high = high;
  end

  always_ff @(posedge clk) begin
    z_plus <= z_plus_next;
    z_minus <= z_minus_next;
    decision_if_low <= prefix_low;
    decision_if_high <= prefix_high;
  end

endmodule
