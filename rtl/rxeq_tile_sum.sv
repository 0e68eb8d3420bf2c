// Floating-tap sum (FLT): v = u - sum over k of d[n - p_k] f_k for the 32 symbols of a word.
// Each tap's select is the PRESEL word merged with the newest decision word shifted by q_k mod 32.
// A decision of +1 inverts the weight and owes a +1, which rides in the free low bit of the next
// carry vector. The T + 1 terms meet in a carry-save chain and one carry-propagate add.
module rxeq_tile_sum
  import rxeq_pkg::*;
(
  input  logic                                 clk,
  input  logic [SYMBOLS-1:0][8:0]              ffe_out,
  input  logic [SYMBOLS-1:0]                   decision,
  input  logic [FLOAT_TAPS-1:0][SYMBOLS-1:0]   older_select,
  input  logic [FLOAT_TAPS-1:0]                newest_enable,
  input  logic [FLOAT_TAPS-1:0][4:0]           newest_shift,
  input  logic [FLOAT_TAPS-1:0][6:0]           tap_weight,
  output logic [SYMBOLS-1:0][VW-1:0]           float_out,
  output logic [FLOAT_TAPS-1:0][SYMBOLS-1:0]   tap_select
);

  logic [FLOAT_TAPS-1:0][SYMBOLS-1:0] select;
  logic [FLOAT_TAPS-1:0][VW-1:0] weight;
  logic [SYMBOLS-1:0][VW-1:0] float_next;

  // Tap selects and weights
  always_comb begin
    for (int k = 0; k < FLOAT_TAPS; k++) begin
      select[k] = older_select[k] | ({SYMBOLS{newest_enable[k]}} & (decision << newest_shift[k]));
      weight[k] = {{(VW-7){tap_weight[k][6]}}, tap_weight[k]};
    end
  end

  // Carry-save sum per symbol
  always_comb begin
    logic [VW-1:0] partial_sum;
    logic [VW-1:0] partial_carry;
    logic [VW-1:0] term;
    logic [VW-2:0] majority;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [VW:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    for (int s = 0; s < SYMBOLS; s++) begin
      partial_sum = {{(VW-9){ffe_out[s][8]}}, ffe_out[s]};
      partial_carry = weight[0] ^ {VW{select[0][s]}};
      for (int k = 1; k < FLOAT_TAPS; k++) begin
        term = weight[k] ^ {VW{select[k][s]}};
        majority = (partial_sum[VW-2:0] & partial_carry[VW-2:0]) |
                   (partial_sum[VW-2:0] & term[VW-2:0]) |
                   (partial_carry[VW-2:0] & term[VW-2:0]);
        partial_sum = partial_sum ^ partial_carry ^ term;
        partial_carry = {majority, select[k-1][s]};
      end
      // Last tap's +1 enters through an extra low bit
      total = {partial_sum, select[FLOAT_TAPS-1][s]} + {partial_carry, select[FLOAT_TAPS-1][s]};
      float_next[s] = total[VW:1];
    end
  end

  always_ff @(posedge clk) begin
    float_out <= float_next;
    tap_select <= select;
  end

endmodule
