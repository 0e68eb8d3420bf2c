// Tile register bank against the access timing of tile_model.sv
module rxeq_tile_access_check
  import rxeq_pkg::*;
(
  input logic                       clk,
  input logic                       rst_n,
  input logic                       scan_en,
  input logic                       reg_req,
  input logic                       reg_we,
  input logic [7:0]                 reg_addr,
  input logic [31:0]                reg_wdata,
  input logic [5:0]                 c_pre,
  input logic [5:0]                 c_post,
  input logic [6:0]                 h1,
  input logic [7:0]                 level,
  input logic [FLOAT_TAPS-1:0][6:0] tap_weight,
  input logic [7:0]                 phase_code
);

  logic bank_ack;
  logic model_ack;
  logic reset_seen = 1'b0;

  // Register bank
  rxeq_tile_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (bank_ack),
    .reg_rdata        (),
    .c_pre            (c_pre),
    .c_post           (c_post),
    .h1               (h1),
    .level            (level),
    .tap_weight       (tap_weight),
    .phase_code       (phase_code),
    .adapt_enable     (),
    .phase_loop_enable(),
    .ffe_step         (),
    .h1_step          (),
    .tap_step         (),
    .level_step       (),
    .kp               (),
    .ki               (),
    .cgain            (),
    .tap_position     (),
    .ffe_write        (),
    .dfe_write        (),
    .phase_write      (),
    .control_write    (),
    .weight_write     (),
    .position_write   (),
    .write_data       ()
  );

  // Access model
  rxeq_tile u_model (
    .clk_dsp  (clk),
    .rst_n    (rst_n),
    .adc_data ('0),
    .dec_data (),
    .pi_code  (),
    .reg_req  (reg_req),
    .reg_we   (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (model_ack),
    .reg_rdata(),
    .snp_data (),
    .scan_en  (scan_en),
    .scan_in  (8'h00),
    .scan_out ()
  );

  // Compare after first reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      ack_as_model: assert (bank_ack == model_ack);
    end
  end

endmodule
