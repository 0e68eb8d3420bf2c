// Sign-sign LMS of c_pre, c_post, h1, L and the floating taps (SUM, INT).
// Sample signs and tap selects are delayed to meet their word's errors at ERR. SUM registers,
// for each quantity, the word's sum of 32 sign products, and INT adds it, shifted by the step,
// to an 18-bit saturating integrator whose top bits are the tap. Each integrator has its own
// clock gate, opened by its adapt enable, a register write or the reset.
module rxeq_tile_adapt
  import rxeq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [SYMBOLS-1:0]                   sample_sign,
  input  logic [FLOAT_TAPS-1:0][SYMBOLS-1:0]   tap_select,
  input  logic [SYMBOLS-1:0]                   error,
  input  logic [SYMBOLS-1:0]                   decision,
  input  logic                                 previous_decision,
  input  logic [QUANTITIES-1:0]                adapt_enable,
  input  logic [2:0]                           ffe_step,
  input  logic [2:0]                           h1_step,
  input  logic [2:0]                           tap_step,
  input  logic [2:0]                           level_step,
  input  logic                                 ffe_write,
  input  logic                                 dfe_write,
  input  logic [FLOAT_TAPS-1:0]                weight_write,
  input  logic [FLOAT_TAPS-1:0]                position_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                          write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]                           c_pre,
  output logic [5:0]                           c_post,
  output logic [6:0]                           h1,
  output logic [7:0]                           level,
  output logic [FLOAT_TAPS-1:0][6:0]           tap_weight,
  output logic [6:0]                           h1_sum
);

  localparam logic [INTEGRATOR_BITS-1:0] LEVEL_RESET = 18'd64 << 10;

  logic [4:0][SYMBOLS-1:0] sign_delay;
  logic sign_before;
  logic [2:0][FLOAT_TAPS-1:0][SYMBOLS-1:0] select_delay;
  logic [QUANTITIES-1:0][5:0] agreement;
  logic [QUANTITIES-1:0][6:0] word_sum;
  logic [QUANTITIES-1:0][6:0] sign_sum;
  logic [QUANTITIES-1:0][2:0] step;
  logic [QUANTITIES-1:0] load;
  logic [QUANTITIES-1:0][INTEGRATOR_BITS-1:0] load_value;
  logic [QUANTITIES-1:0][INTEGRATOR_BITS-1:0] reset_value;
  logic [QUANTITIES-1:0][INTEGRATOR_BITS-1:0] stepped;
  logic [QUANTITIES-1:0][INTEGRATOR_BITS-1:0] integrator;

  // Signs from FFE-A and selects from FLT, aligned with ERR
  always_ff @(posedge clk) begin
    sign_delay <= {sign_delay[3:0], sample_sign};
    sign_before <= sign_delay[4][SYMBOLS-1];
    select_delay <= {select_delay[1:0], tap_select};
  end

  // Sign products that are +1, per quantity
  always_comb begin
    logic [SYMBOLS-1:0] sign_next;
    logic [SYMBOLS-1:0] sign_previous;
    logic [SYMBOLS-1:0] decision_previous;
    sign_next = {sign_delay[3][0], sign_delay[4][SYMBOLS-1:1]};
    sign_previous = {sign_delay[4][SYMBOLS-2:0], sign_before};
    decision_previous = {decision[SYMBOLS-2:0], previous_decision};
    agreement[0] = count_ones(error ^ sign_next);
    agreement[1] = count_ones(error ^ sign_previous);
    agreement[2] = count_ones(error ~^ decision_previous);
    agreement[3] = count_ones(error ~^ decision);
    for (int k = 0; k < FLOAT_TAPS; k++) begin
      agreement[4+k] = count_ones(error ~^ select_delay[2][k]);
    end
    for (int i = 0; i < QUANTITIES; i++) begin
      word_sum[i] = {agreement[i], 1'b0} - 7'd32;
    end
  end

  // SUM
  always_ff @(posedge clk) begin
    sign_sum <= word_sum;
  end

  assign h1_sum = sign_sum[2];

  // Steps, register loads and reset values
  always_comb begin
    step[0] = ffe_step;
    step[1] = ffe_step;
    step[2] = h1_step;
    step[3] = level_step;
    load[0] = ffe_write;
    load[1] = ffe_write;
    load[2] = dfe_write;
    load[3] = dfe_write;
    load_value[0] = {write_data[5:0], 12'd0};
    load_value[1] = {write_data[13:8], 12'd0};
    load_value[2] = {write_data[6:0], 11'd0};
    load_value[3] = {write_data[15:8], 10'd0};
    reset_value = '0;
    reset_value[3] = LEVEL_RESET;
    for (int k = 0; k < FLOAT_TAPS; k++) begin
      step[4+k] = tap_step;
      load[4+k] = weight_write[k] | position_write[k];
      load_value[4+k] = position_write[k] ? '0 : {write_data[6:0], 11'd0};
    end
  end

  // Integrator update, saturated to 18 bits
  always_comb begin
    logic [INTEGRATOR_BITS:0] increment;
    logic [INTEGRATOR_BITS:0] total;
    for (int i = 0; i < QUANTITIES; i++) begin
      increment = {{(INTEGRATOR_BITS-6){sign_sum[i][6]}}, sign_sum[i]} << step[i];
      total = {integrator[i][INTEGRATOR_BITS-1], integrator[i]} + increment;
      if (total[INTEGRATOR_BITS] == total[INTEGRATOR_BITS-1]) begin
        stepped[i] = total[INTEGRATOR_BITS-1:0];
      end else begin
        stepped[i] = {total[INTEGRATOR_BITS], {(INTEGRATOR_BITS-1){~total[INTEGRATOR_BITS]}}};
      end
    end
  end

  // INT
  for (genvar i = 0; i < QUANTITIES; i++) begin : g_integrator
    logic gated_clk;
    logic [INTEGRATOR_BITS-1:0] value;

    rxeq_clock_gate u_gate (
      .clk        (clk),
      .enable     (adapt_enable[i] | load[i] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= reset_value[i];
      end else if (load[i]) begin
        value <= load_value[i];
      end else begin
        value <= stepped[i];
      end
    end

    assign integrator[i] = value;
  end

  // Taps
  assign c_pre = integrator[0][17:12];
  assign c_post = integrator[1][17:12];
  assign h1 = integrator[2][17:11];
  assign level = integrator[3][17:10];
  always_comb begin
    for (int k = 0; k < FLOAT_TAPS; k++) begin
      tap_weight[k] = integrator[4+k][17:11];
    end
  end

endmodule
