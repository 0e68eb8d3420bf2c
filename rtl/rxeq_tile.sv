// RXEQ lane tile
module rxeq_tile
  import rxeq_pkg::*;
(
  input  logic         clk_dsp,
  input  logic         rst_n,
  input  logic [WORD_BITS-1:0] adc_data,
  output logic [31:0]  dec_data,
  output logic [7:0]   pi_code,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic [63:0]  snp_data,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Datapath, by stage
  logic [SYMBOLS-1:0] ffe_sign;
  logic [SYMBOLS-1:0][8:0] ffe_out;
  logic [FLOAT_TAPS-1:0][SYMBOLS-1:0] presel_older;
  logic [FLOAT_TAPS-1:0] presel_newest_enable;
  logic [FLOAT_TAPS-1:0][4:0] presel_newest_shift;
  logic [SYMBOLS-1:0][VW-1:0] flt_out;
  logic [FLOAT_TAPS-1:0][SYMBOLS-1:0] flt_select;
  logic [SYMBOLS-1:0][8:0] spec_z_plus;
  logic [SYMBOLS-1:0][8:0] spec_z_minus;
  logic [SYMBOLS-1:0] spec_if_low;
  logic [SYMBOLS-1:0] spec_if_high;
  logic [SYMBOLS-1:0] res_decision;
  logic [SYMBOLS-1:0][8:0] res_slicer_in;
  logic [SYMBOLS-1:0] err_error;
  logic [SYMBOLS-1:0] err_decision;
  logic err_previous_error;
  logic err_previous_decision;

  // Taps and controls
  logic [5:0] c_pre;
  logic [5:0] c_post;
  logic [6:0] h1;
  logic [7:0] level;
  logic [FLOAT_TAPS-1:0][6:0] tap_weight;
  logic [FLOAT_TAPS-1:0][7:0] tap_position;
  logic [6:0] h1_sum;
  logic [7:0] phase_code;
  logic [QUANTITIES-1:0] adapt_enable;
  logic phase_loop_enable;
  logic [2:0] ffe_step;
  logic [2:0] h1_step;
  logic [2:0] tap_step;
  logic [2:0] level_step;
  logic [2:0] kp;
  logic [2:0] ki;
  logic [3:0] cgain;
  logic ffe_write;
  logic dfe_write;
  logic phase_write;
  logic control_write;
  logic [FLOAT_TAPS-1:0] weight_write;
  logic [FLOAT_TAPS-1:0] position_write;
  logic [31:0] write_data;

  rxeq_tile_ffe u_ffe (
    .clk        (clk_dsp),
    .adc_data   (adc_data),
    .c_pre      (c_pre),
    .c_post     (c_post),
    .sample_sign(ffe_sign),
    .ffe_out    (ffe_out)
  );

  rxeq_tile_history u_history (
    .clk          (clk_dsp),
    .decision     (res_decision),
    .tap_position (tap_position),
    .older_select (presel_older),
    .newest_enable(presel_newest_enable),
    .newest_shift (presel_newest_shift)
  );

  rxeq_tile_sum u_sum (
    .clk          (clk_dsp),
    .ffe_out      (ffe_out),
    .decision     (res_decision),
    .older_select (presel_older),
    .newest_enable(presel_newest_enable),
    .newest_shift (presel_newest_shift),
    .tap_weight   (tap_weight),
    .float_out    (flt_out),
    .tap_select   (flt_select)
  );

  rxeq_tile_slicer u_slicer (
    .clk             (clk_dsp),
    .float_out       (flt_out),
    .h1              (h1),
    .z_plus          (spec_z_plus),
    .z_minus         (spec_z_minus),
    .decision_if_low (spec_if_low),
    .decision_if_high(spec_if_high)
  );

  rxeq_tile_resolve u_resolve (
    .clk             (clk_dsp),
    .decision_if_low (spec_if_low),
    .decision_if_high(spec_if_high),
    .z_plus          (spec_z_plus),
    .z_minus         (spec_z_minus),
    .decision        (res_decision),
    .slicer_in       (res_slicer_in)
  );

  assign dec_data = res_decision;

  rxeq_tile_error u_error (
    .clk              (clk_dsp),
    .decision         (res_decision),
    .slicer_in        (res_slicer_in),
    .level            (level),
    .error            (err_error),
    .error_decision   (err_decision),
    .previous_error   (err_previous_error),
    .previous_decision(err_previous_decision)
  );

  assign snp_data = {err_error, err_decision};

  rxeq_tile_adapt u_adapt (
    .clk              (clk_dsp),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .sample_sign      (ffe_sign),
    .tap_select       (flt_select),
    .error            (err_error),
    .decision         (err_decision),
    .previous_decision(err_previous_decision),
    .adapt_enable     (adapt_enable),
    .ffe_step         (ffe_step),
    .h1_step          (h1_step),
    .tap_step         (tap_step),
    .level_step       (level_step),
    .ffe_write        (ffe_write),
    .dfe_write        (dfe_write),
    .weight_write     (weight_write),
    .position_write   (position_write),
    .write_data       (write_data),
    .c_pre            (c_pre),
    .c_post           (c_post),
    .h1               (h1),
    .level            (level),
    .tap_weight       (tap_weight),
    .h1_sum           (h1_sum)
  );

  rxeq_tile_phase u_phase (
    .clk           (clk_dsp),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .error         (err_error),
    .decision      (err_decision),
    .previous_error(err_previous_error),
    .h1_sum        (h1_sum),
    .c_pre         (c_pre),
    .loop_enable   (phase_loop_enable),
    .kp            (kp),
    .ki            (ki),
    .cgain         (cgain),
    .control_write (control_write),
    .phase_write   (phase_write),
    .write_data    (write_data),
    .phase_code    (phase_code),
    .pi_code       (pi_code)
  );

  rxeq_tile_regs u_regs (
    .clk              (clk_dsp),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .c_pre            (c_pre),
    .c_post           (c_post),
    .h1               (h1),
    .level            (level),
    .tap_weight       (tap_weight),
    .phase_code       (phase_code),
    .adapt_enable     (adapt_enable),
    .phase_loop_enable(phase_loop_enable),
    .ffe_step         (ffe_step),
    .h1_step          (h1_step),
    .tap_step         (tap_step),
    .level_step       (level_step),
    .kp               (kp),
    .ki               (ki),
    .cgain            (cgain),
    .tap_position     (tap_position),
    .ffe_write        (ffe_write),
    .dfe_write        (dfe_write),
    .phase_write      (phase_write),
    .control_write    (control_write),
    .weight_write     (weight_write),
    .position_write   (position_write),
    .write_data       (write_data)
  );

endmodule
