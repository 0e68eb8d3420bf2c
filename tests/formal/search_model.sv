// Search engine as a free requester on the register bus
module rxeq_search
  import rxeq_pkg::*;
(
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        clk_dsp,
  input  logic        dsp_reset,
  input  logic        scan_en,
  input  logic [15:0] lane_reset,
  input  logic        search_enable,
  input  logic [15:0] lane_mask,
  input  logic [23:0] search_config,
  input  logic [63:0] west_snoop,
  input  logic [63:0] east_snoop,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        bus_valid,
  output logic        bus_we,
  output logic [7:0]  bus_addr,
  output logic [31:0] bus_wdata,
  output logic        bus_lock,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        bus_grant,
  input  logic        bus_answer,
  input  logic [7:0]  bus_rdata,
  input  logic        bus_in_reset,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        select_valid,
  output logic [3:0]  select_lane,
  output logic [23:0] status
);

  // Outputs are free registers rather than undriven nets, because yosys gives
  // each reader of an undriven net its own free value.
  logic [71:0] outputs_next;

  always_ff @(posedge clk_dsp) begin
    {bus_valid, bus_we, bus_addr, bus_wdata, bus_lock, select_valid, select_lane, status}
        <= outputs_next;
  end

endmodule
