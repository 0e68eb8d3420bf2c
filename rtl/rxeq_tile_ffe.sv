// Input registers and three-tap FFE (IN, HOLD, FFE-A, FFE-B).
// A word is held for one cycle so that its last symbol can see sample 0 of the next word, and
// the last sample of the previous word is kept for symbol 0. Since u = (32 x[n] + c_pre x[n+1]
// + c_post x[n-1]) >>> 4, FFE-A reduces the main tap and two radix-8 Booth rows per cursor
// product, picked from tap multiples that all symbols share, to a carry-save pair. FFE-B adds
// the pair's upper bits with the carry out of the four that the shift drops.
module rxeq_tile_ffe
  import rxeq_pkg::*;
(
  input  logic                                  clk,
  input  logic [SYMBOLS-1:0][SAMPLE_BITS-1:0]   adc_data,
  input  logic [5:0]                            c_pre,
  input  logic [5:0]                            c_post,
  output logic [SYMBOLS-1:0]                    sample_sign,
  output logic [SYMBOLS-1:0][8:0]               ffe_out
);

  logic [SYMBOLS-1:0][SAMPLE_BITS-1:0] word_in;
  logic [SYMBOLS-1:0][SAMPLE_BITS-1:0] word_hold;
  logic [SAMPLE_BITS-1:0] last_sample;
  logic [4:1][8:0] pre_multiple;
  logic [4:1][8:0] post_multiple;
  logic [SYMBOLS-1:0][8:0] sum_next;
  logic [SYMBOLS-1:0][8:0] carry_next;
  logic [SYMBOLS-1:0] low_carry_next;
  logic [SYMBOLS-1:0][8:0] partial_sum;
  logic [SYMBOLS-1:0][8:0] partial_carry;
  logic [SYMBOLS-1:0] low_carry;
  logic [SYMBOLS-1:0][8:0] ffe_next;

  // A negative digit owes +1 to its row
  function automatic logic booth_negative(input logic [3:0] digit);
    return digit[3] & ~(&digit[2:0]);
  endfunction

  // One Booth row: multiple 0 to 4 of the tap, inverted for a negative digit. With the digit's
  // bits inverted when it is negative, its magnitude is 2 mid + low + previous.
  function automatic logic [8:0] booth_row(input logic [3:0] digit, input logic [4:1][8:0] multiple);
    logic middle;
    logic low;
    logic previous;
    logic [4:1] pick;
    logic [8:0] row;
    middle = digit[2] ^ digit[3];
    low = digit[1] ^ digit[3];
    previous = digit[0] ^ digit[3];
    pick[1] = ~middle & (low ^ previous);
    pick[2] = (~middle & low & previous) | (middle & ~low & ~previous);
    pick[3] = middle & (low ^ previous);
    pick[4] = middle & low & previous;
    row = '0;
    for (int m = 1; m <= 4; m++) begin
      row = row | ({9{pick[m]}} & multiple[m]);
    end
    return row ^ {9{booth_negative(digit)}};
  endfunction

  // IN and HOLD
  always_ff @(posedge clk) begin
    word_in <= adc_data;
    word_hold <= word_in;
    last_sample <= word_hold[SYMBOLS-1];
  end

  // Tap multiples, shared by all symbols
  always_comb begin
    pre_multiple[1] = {{3{c_pre[5]}}, c_pre};
    pre_multiple[2] = {{2{c_pre[5]}}, c_pre, 1'b0};
    pre_multiple[3] = pre_multiple[1] + pre_multiple[2];
    pre_multiple[4] = {c_pre[5], c_pre, 2'b00};
    post_multiple[1] = {{3{c_post[5]}}, c_post};
    post_multiple[2] = {{2{c_post[5]}}, c_post, 1'b0};
    post_multiple[3] = post_multiple[1] + post_multiple[2];
    post_multiple[4] = {c_post[5], c_post, 2'b00};
  end

  // Rows of 32 x[n] + c_pre x[n+1] + c_post x[n-1] and their carry-save sum
  always_comb begin
    logic [SAMPLE_BITS-1:0] later;
    logic [SAMPLE_BITS-1:0] earlier;
    logic [3:0][3:0] digit;
    logic [3:0] negative;
    logic [8:0] pre_low;
    logic [8:0] pre_high;
    logic [8:0] post_low;
    logic [8:0] post_high;
    logic [4:0][12:0] row;
    logic [12:0] sum;
    logic [12:0] carry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [12:0] majority;
    logic [4:0] low;
    /* verilator lint_on UNUSEDSIGNAL */
    for (int s = 0; s < SYMBOLS; s++) begin
      later = (s == SYMBOLS - 1) ? word_in[0] : word_hold[(s+1)%SYMBOLS];
      earlier = (s == 0) ? last_sample : word_hold[(s+SYMBOLS-1)%SYMBOLS];
      digit[0] = {later[2:0], 1'b0};
      digit[1] = later[5:2];
      digit[2] = {earlier[2:0], 1'b0};
      digit[3] = earlier[5:2];
      for (int i = 0; i < 4; i++) begin
        negative[i] = booth_negative(digit[i]);
      end

      // Each row's sign bit is inverted instead of extended, which owes a constant of
      // -(2^8 + 2^8 + 2^11 + 2^11 + 2^10) = 2^11 + 2^9 mod 2^13, carried in row 0. The +1s
      // of negative rows sit in free low bits, the upper digits' +8 as 8 + (4 + 4).
      pre_low = booth_row(digit[0], pre_multiple);
      pre_high = booth_row(digit[1], pre_multiple);
      post_low = booth_row(digit[2], post_multiple);
      post_high = booth_row(digit[3], post_multiple);
      row[0] = {4'b0101, ~pre_low[8], pre_low[7:0]};
      row[1] = {4'b0000, ~post_low[8], post_low[7:0]};
      row[2] = {2'b00, ~word_hold[s][5], word_hold[s][4:0], 1'b0, negative[1], 3'b000};
      row[3] = {1'b0, ~pre_high[8], pre_high[7:0], negative[3], 1'b0, negative[0]};
      row[4] = {1'b0, ~post_high[8], post_high[7:0], negative[3], 1'b0, negative[2]};

      sum = row[0];
      carry = row[1];
      for (int i = 2; i < 5; i++) begin
        majority = (sum & carry) | (sum & row[i]) | (carry & row[i]);
        sum = sum ^ carry ^ row[i];
        carry = {majority[11:0], 1'b0};
      end

      low = {1'b0, sum[3:0]} + {1'b0, carry[3:0]};
      sum_next[s] = sum[12:4];
      carry_next[s] = carry[12:4];
      low_carry_next[s] = low[4];
    end
  end

  // FFE-A
  always_ff @(posedge clk) begin
    partial_sum <= sum_next;
    partial_carry <= carry_next;
    low_carry <= low_carry_next;
    for (int s = 0; s < SYMBOLS; s++) begin
      sample_sign[s] <= ~word_hold[s][SAMPLE_BITS-1];
    end
  end

  // Carry-propagate add, with the low carry entering below the LSB
  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    for (int s = 0; s < SYMBOLS; s++) begin
      total = {partial_sum[s], low_carry[s]} + {partial_carry[s], low_carry[s]};
      ffe_next[s] = total[9:1];
    end
  end

  // FFE-B
  always_ff @(posedge clk) begin
    ffe_out <= ffe_next;
  end

endmodule
