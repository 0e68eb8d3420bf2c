// Mueller-Mueller phase detector and proportional-integral filter (SUM, INT, PI).
// SUM registers half the word's detector sum TD. INT adds TD and the c_pre term to a 20-bit
// saturating integral and a 24-bit wrapping accumulator, both from their old values, on a
// clock that the phase-loop enable, a PHASE write or the reset opens. pi_code follows the
// accumulator's top byte one cycle later, on the free-running clock.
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
  input  logic [5:0]         h1_agreement,
  input  logic [5:0]         c_pre,
  input  logic               loop_enable,
  input  logic [2:0]         kp,
  input  logic [2:0]         ki,
  input  logic [3:0]         cgain,
  input  logic [5:0]         c_target,
  input  logic               phase_write,
  input  logic [7:0]         write_code,
  output logic [7:0]         phase_code,
  output logic [7:0]         pi_code
);

  logic [6:0] detector_half;
  logic [6:0] detector_next;
  logic gated_clk;
  logic [19:0] integral;
  logic [23:0] accumulator;
  logic [19:0] integral_next;
  logic [23:0] accumulator_next;

  // e[n-1] d[n] terms, subtracted from the h1 terms e[n] d[n-1]
  always_comb begin
    logic [5:0] later_agreement;
    later_agreement = count_ones({error[SYMBOLS-2:0], previous_error} ~^ decision);
    detector_next = {1'b0, h1_agreement} - {1'b0, later_agreement};
  end

  // SUM
  always_ff @(posedge clk) begin
    detector_half <= detector_next;
  end

  // Filter input P = TD + cgain (c_pre - c_target)
  always_comb begin
    logic signed [10:0] detector;
    logic signed [6:0] offset;
    logic signed [3:0] gain;
    logic signed [10:0] drive;
    logic signed [20:0] integral_sum;
    logic signed [23:0] proportional;
    logic signed [23:0] integral_share;
    logic signed [20:0] integral_step;
    gain = cgain;
    offset = {c_pre[5], c_pre} - {c_target[5], c_target};
    detector = {{3{detector_half[6]}}, detector_half, 1'b0};
    drive = detector + gain * offset;
    integral_step = 21'(drive) <<< ki;
    integral_sum = {integral[19], integral} + integral_step;
    if (integral_sum[20] == integral_sum[19]) begin
      integral_next = integral_sum[19:0];
    end else begin
      integral_next = {integral_sum[20], {19{~integral_sum[20]}}};
    end
    proportional = 24'(drive) <<< kp;
    integral_share = 24'(signed'(integral[19:8]));
    accumulator_next = accumulator + proportional + integral_share;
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
      accumulator <= {write_code, 16'd0};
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
