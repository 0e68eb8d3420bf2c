// Tap-1 resolution (RES): the previous word's last decision picks every symbol's decision from
// its two speculative ones, closing the tap-1 loop in one cycle. The decision preceding each symbol
// also picks which slicer input goes on to the error slicer.
module rxeq_tile_resolve
  import rxeq_pkg::*;
(
  input  logic                    clk,
  input  logic [SYMBOLS-1:0]      decision_if_low,
  input  logic [SYMBOLS-1:0]      decision_if_high,
  input  logic [SYMBOLS-1:0][8:0] z_plus,
  input  logic [SYMBOLS-1:0][8:0] z_minus,
  output logic [SYMBOLS-1:0]      decision,
  output logic [SYMBOLS-1:0][8:0] slicer_in
);

  logic [SYMBOLS-1:0] resolved;
  logic [SYMBOLS-1:0] preceding;
  logic [SYMBOLS-1:0][8:0] slicer_next;

  always_comb begin
    resolved = decision[SYMBOLS-1] ? decision_if_high : decision_if_low;
    preceding = {resolved[SYMBOLS-2:0], decision[SYMBOLS-1]};
    for (int s = 0; s < SYMBOLS; s++) begin
      slicer_next[s] = preceding[s] ? z_plus[s] : z_minus[s];
    end
  end

  always_ff @(posedge clk) begin
    decision <= resolved;
    slicer_in <= slicer_next;
  end

endmodule
