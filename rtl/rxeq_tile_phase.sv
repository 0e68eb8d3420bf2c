// Mueller-Mueller phase detector and proportional-integral filter (SUM, INT, PI).
// TD = 2 (c1 - c2), where c1 counts the h1 products e[n] d[n-1] that are +1 and c2 the terms
// e[n-1] d[n]. SUM registers c2 next to the h1 sum 2 c1 - 32, and INT shifts the rows of P by
// ki and by kp before adding them, in carry-save form, to the 20-bit saturating integral and
// the 24-bit wrapping accumulator. pi_code follows the accumulator one cycle later.
module rxeq_tile_phase
  import rxeq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SYMBOLS-1:0] error,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SYMBOLS-1:0] decision,
  input  logic               previous_error,
  input  logic [6:0]         h1_sum,
  input  logic [5:0]         c_pre,
  input  logic               loop_enable,
  input  logic [2:0]         kp,
  input  logic [2:0]         ki,
  input  logic [3:0]         cgain,
  input  logic               control_write,
  input  logic               phase_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]         phase_code,
  output logic [7:0]         pi_code
);

  logic [5:0] later_count;
  logic [9:0] gain_offset;
  logic [9:0] offset_next;
  logic gated_clk;
  logic [19:0] integral;
  logic [23:0] accumulator;
  logic [19:0] integral_next;
  logic [23:0] accumulator_next;

  // Radix-4 Booth digit {upper, middle, lower} of cgain: one or two times c_pre, inverted when
  // negative. The +1 that an inverted row owes is part of gain_offset.
  function automatic logic [7:0] gain_row(input logic [2:0] digit, input logic [5:0] tap);
    logic one;
    logic two;
    logic [7:0] row;
    one = digit[1] ^ digit[0];
    two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    row = ({8{one}} & {{2{tap[5]}}, tap}) | ({8{two}} & {tap[5], tap, 1'b0});
    return row ^ {8{gain_negative(digit)}};
  endfunction

  function automatic logic gain_negative(input logic [2:0] digit);
    return digit[2] & ~(digit[1] & digit[0]);
  endfunction

  // Carry-save adder: sum in word 0, carry in word 1
  function automatic logic [1:0][23:0] compress(input logic [23:0] a, input logic [23:0] b,
                                                input logic [23:0] c);
    logic [22:0] majority;
    majority = (a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]);
    return {majority, 1'b0, a ^ b ^ c};
  endfunction

  // SUM: c2
  always_ff @(posedge clk) begin
    later_count <= count_ones({error[SYMBOLS-2:0], previous_error} ~^ decision);
  end

  // Constant part of P, set at each PHASE_CTRL write: 2 c1 - 2 c2 = h1_sum + ~(2 c2) + 33,
  // so 33 - cgain c_target, plus the +1s of the inverted Booth rows of cgain
  always_comb begin
    logic signed [3:0] gain;
    logic signed [5:0] target;
    gain = write_data[11:8];
    target = write_data[21:16];
    offset_next = 10'd33 - 10'(gain * target);
    offset_next = offset_next + 10'(gain_negative({write_data[9:8], 1'b0}));
    offset_next = offset_next + {7'd0, gain_negative(write_data[11:9]), 2'b00};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_offset <= 10'd33;
    end else if (control_write) begin
      gain_offset <= offset_next;
    end
  end

  // Filter updates from the rows of P, shifted first
  always_comb begin
    logic [4:0][23:0] term;
    logic [4:0][23:0] integral_row;
    logic [4:0][23:0] proportional_row;
    logic [1:0][23:0] first;
    logic [1:0][23:0] second;
    logic [1:0][23:0] third;
    logic [1:0][23:0] fourth;
    logic [20:0] integral_total;

    term[0] = 24'(signed'(h1_sum));
    term[1] = 24'(signed'(~{1'b0, later_count, 1'b0}));
    term[2] = 24'(signed'(gain_offset));
    term[3] = 24'(signed'(gain_row({cgain[1:0], 1'b0}, c_pre)));
    term[4] = 24'(signed'(gain_row(cgain[3:1], c_pre))) << 2;
    for (int i = 0; i < 5; i++) begin
      integral_row[i] = term[i] << ki;
      proportional_row[i] = term[i] << kp;
    end

    first = compress(24'(signed'(integral)), integral_row[2], integral_row[0]);
    second = compress(integral_row[1], integral_row[3], integral_row[4]);
    third = compress(first[0], first[1], second[0]);
    fourth = compress(third[0], third[1], second[1]);
    integral_total = fourth[0][20:0] + fourth[1][20:0];
    if (integral_total[20] == integral_total[19]) begin
      integral_next = integral_total[19:0];
    end else begin
      integral_next = {integral_total[20], {19{~integral_total[20]}}};
    end

    first = compress(accumulator, 24'(signed'(integral[19:8])), proportional_row[2]);
    second = compress(proportional_row[0], proportional_row[1], proportional_row[3]);
    third = compress(first[0], first[1], second[0]);
    fourth = compress(third[0], third[1], second[1]);
    third = compress(fourth[0], fourth[1], proportional_row[4]);
    accumulator_next = third[0] + third[1];
  end

  // INT
  rxeq_clock_gate u_gate (
    .clk        (clk),
    .enable     (loop_enable | phase_write | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      integral <= '0;
      accumulator <= '0;
    end else if (phase_write) begin
      integral <= '0;
      accumulator <= {write_data[7:0], 16'd0};
    end else begin
      integral <= integral_next;
      accumulator <= accumulator_next;
    end
  end

  assign phase_code = accumulator[23:16];

  // PI
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pi_code <= '0;
    end else begin
      pi_code <= accumulator[23:16];
    end
  end

endmodule
