// Tile register access timing (interface specification, Tile register access)
module rxeq_tile
  import rxeq_pkg::*;
(
  input  logic                 clk_dsp,
  input  logic                 rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WORD_BITS-1:0] adc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]          dec_data,
  output logic [7:0]           pi_code,
  input  logic                 reg_req,
  input  logic                 reg_we,
  input  logic [7:0]           reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  output logic [63:0]          snp_data,
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  logic request_valid;
  logic [135:0] free_next;

  assign scan_out = '0;

  // Free datapath outputs
  always_ff @(posedge clk_dsp) begin
    {reg_rdata, dec_data, pi_code, snp_data} <= free_next;
  end

  // Access timing, proved against the bank by tile_access.sby
  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request_valid <= reg_req;
      reg_ack <= request_valid;
    end
  end

endmodule
