// Decision history and the older-word part of each floating-tap select (PRESEL).
// Symbol s of word w reads decision 256 + s - q_k of the 288-bit window that ends with word
// w-3, found by shifting the window left by q_k, whole words first so that little of the
// shifter survives. Word w-3 does not exist yet at this stage, so its bits are zero here and
// the sum stage fills them in from the newest decision word, shifted by q_k mod 32.
module rxeq_tile_history
  import rxeq_pkg::*;
(
  input  logic                                 clk,
  input  logic [SYMBOLS-1:0]                   decision,
  input  logic [FLOAT_TAPS-1:0][7:0]           tap_position,
  output logic [FLOAT_TAPS-1:0][SYMBOLS-1:0]   older_select,
  output logic [FLOAT_TAPS-1:0]                newest_enable,
  output logic [FLOAT_TAPS-1:0][4:0]           newest_shift
);

  localparam int SPAN = (HISTORY_WORDS + 2) * SYMBOLS;

  logic [HISTORY_WORDS-1:0][SYMBOLS-1:0] history;
  logic [FLOAT_TAPS-1:0][SYMBOLS-1:0] window;

  // Older decision words, oldest in word 0
  always_ff @(posedge clk) begin
    history <= {decision, history[HISTORY_WORDS-1:1]};
  end

  // Window shift by q, largest step first
  always_comb begin
    logic [SPAN-1:0] shifted;
    for (int k = 0; k < FLOAT_TAPS; k++) begin
      shifted = {{SYMBOLS{1'b0}}, decision, history};
      for (int step = 7; step >= 0; step--) begin
        if (tap_position[k][step]) begin
          shifted = shifted << (1 << step);
        end
      end
      window[k] = shifted[SPAN-1 -: SYMBOLS];
    end
  end

  // PRESEL registers
  always_ff @(posedge clk) begin
    for (int k = 0; k < FLOAT_TAPS; k++) begin
      older_select[k] <= window[k];
      newest_enable[k] <= (tap_position[k][7:5] == 3'd0);
      newest_shift[k] <= tap_position[k][4:0];
    end
  end

endmodule
