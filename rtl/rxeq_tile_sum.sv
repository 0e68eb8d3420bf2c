// Floating-tap sum (FLT): v = u - sum over k of d[n - p_k] f_k for the 32 symbols of a word.
// Each tap's select is the PRESEL word merged with the newest decision word shifted by q_k mod 32.
// Taps go in pairs: the four signed sums of a pair are formed once for the word, and each
// symbol picks one with its two selects. The picks and u meet in a carry-save chain and one
// carry-propagate add.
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

  localparam int PAIRS = (FLOAT_TAPS + 1) / 2;

  logic [2*PAIRS-1:0][SYMBOLS-1:0] select;
  logic [PAIRS-1:0][3:0][8:0] pair_sum;
  logic [SYMBOLS-1:0][VW-1:0] float_next;

  // Tap selects; an odd tap count leaves the last pair's upper select at 0
  always_comb begin
    select = '0;
    for (int k = 0; k < FLOAT_TAPS; k++) begin
      select[k] = older_select[k] | ({SYMBOLS{newest_enable[k]}} & (decision << newest_shift[k]));
    end
  end

  // Pair sums: entry {d_upper, d_lower} holds the pair's share of v
  always_comb begin
    logic [8:0] lower;
    logic [8:0] upper;
    for (int p = 0; p < PAIRS; p++) begin
      lower = {{2{tap_weight[2*p][6]}}, tap_weight[2*p]};
      upper = '0;
      if (2 * p + 1 < FLOAT_TAPS) begin
        upper = {{2{tap_weight[2*p+1][6]}}, tap_weight[2*p+1]};
      end
      pair_sum[p][0] = lower + upper;
      pair_sum[p][1] = upper - lower;
      pair_sum[p][2] = lower - upper;
      pair_sum[p][3] = 9'd0 - lower - upper;
    end
  end

  // Picks and u in carry-save form, then one add
  always_comb begin
    logic [VW-1:0] partial_sum;
    logic [VW-1:0] partial_carry;
    logic [VW-1:0] term;
    logic [VW-2:0] majority;
    for (int s = 0; s < SYMBOLS; s++) begin
      partial_sum = {{(VW-9){ffe_out[s][8]}}, ffe_out[s]};
      partial_carry = '0;
      for (int p = 0; p < PAIRS; p++) begin
        term = VW'(signed'(pair_sum[p][{select[2*p+1][s], select[2*p][s]}]));
        if (p == 0) begin
          partial_carry = term;
        end else begin
          majority = (partial_sum[VW-2:0] & partial_carry[VW-2:0]) |
                     (partial_sum[VW-2:0] & term[VW-2:0]) |
                     (partial_carry[VW-2:0] & term[VW-2:0]);
          partial_sum = partial_sum ^ partial_carry ^ term;
          partial_carry = {majority, 1'b0};
        end
      end
      float_next[s] = partial_sum + partial_carry;
    end
  end

  always_ff @(posedge clk) begin
    float_out <= float_next;
    tap_select <= select[FLOAT_TAPS-1:0];
  end

endmodule
