// Error slicer (ERR): e = (z - d L >= 0), registered with the word's decisions as the snoop word
module rxeq_tile_error
  import rxeq_pkg::*;
(
  input  logic                    clk,
  input  logic [SYMBOLS-1:0]      decision,
  input  logic [SYMBOLS-1:0][8:0] slicer_in,
  input  logic [7:0]              level,
  output logic [SYMBOLS-1:0]      error,
  output logic [SYMBOLS-1:0]      error_decision,
  output logic                    previous_error,
  output logic                    previous_decision
);

  logic [SYMBOLS-1:0] error_next;

  // A decision of +1 subtracts the level: invert it and carry in below the LSB
  always_comb begin
    logic [9:0] flipped;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [10:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    for (int s = 0; s < SYMBOLS; s++) begin
      flipped = {{2{level[7]}}, level} ^ {10{decision[s]}};
      difference = {slicer_in[s][8], slicer_in[s], decision[s]} + {flipped, decision[s]};
      error_next[s] = ~difference[10];
    end
  end

  always_ff @(posedge clk) begin
    error <= error_next;
    error_decision <= decision;
    previous_error <= error[SYMBOLS-1];
    previous_decision <= error_decision[SYMBOLS-1];
  end

endmodule
