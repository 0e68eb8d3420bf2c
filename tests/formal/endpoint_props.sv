// Configuration endpoint after an in-reset answer
module rxeq_endpoint_props (
  input logic       clk_mgmt,
  input logic       rst_n,
  input logic       mgmt_rst_n,
  input logic       bridge_in_reset,
  input logic       access_in_reset,
  input logic       capture,
  input logic       take_header,
  input logic       bridge_start,
  input logic       load,
  input logic [2:0] status
);

  // Status codes
  localparam logic [2:0] BAD_LENGTH = 3'd3;
  localparam logic [2:0] IN_RESET = 3'd4;

  // Synchronizer stages hold any value after power-up, so the domain counts as
  // reset only after rst_n has been low at two edges. The endpoint's registers
  // take their reset values one edge later (reset_taken).
  logic low_before = 1'b0;
  logic seen = 1'b0;
  logic reset_taken = 1'b0;
  logic found_in_reset = 1'b0;

  always_ff @(posedge clk_mgmt) begin
    low_before <= !rst_n;
    if (low_before && !rst_n) begin
      seen <= 1'b1;
    end
    if (seen) begin
      reset_taken <= 1'b1;
    end
    if (!mgmt_rst_n || take_header) begin
      found_in_reset <= 1'b0;
    end else if (capture && bridge_in_reset) begin
      found_in_reset <= 1'b1;
    end
  end

  always_comb begin
    // In-reset answer ends packet (interface specification, Configuration packets)
    // A start that takes the next header, or one in a reset cycle that the
    // bridge drops, is no access of this packet. Bad length is accepted too,
    // because it comes before target in reset in the table of statuses.
    if (reset_taken) begin
      no_access_after_in_reset: assert (!found_in_reset || !bridge_start || take_header || !mgmt_rst_n);
      status_after_in_reset: assert (!(load && found_in_reset) || status == BAD_LENGTH || status == IN_RESET);
    end

    // Quiet bridge
    // bus_props.sv proves this assumption on the DSP side, and crossing_props.sv
    // orders it after the first DSP reset. ENDPOINT_LOUD drops it for the bad
    // case.
`ifdef ENDPOINT_QUIET
`ifndef ENDPOINT_LOUD
    if (seen && mgmt_rst_n) begin
      bridge_never_in_reset: assume (!bridge_in_reset);
    end
`endif
    if (reset_taken) begin
      no_access_in_reset: assert (!access_in_reset);
    end
`endif
  end

endmodule

// LOAD is state 5
bind rxeq rxeq_endpoint_props u_endpoint_props (
  .clk_mgmt       (clk_mgmt),
  .rst_n          (rst_n),
  .mgmt_rst_n     (mgmt_rst_n),
  .bridge_in_reset(u_bridge.answer_in_reset),
  .access_in_reset(u_endpoint.access_in_reset),
  .capture        (u_endpoint.capture),
  .take_header    (u_endpoint.take_header),
  .bridge_start   (u_endpoint.bridge_start),
  .load           (u_endpoint.state == 3'd5),
  .status         (u_endpoint.status)
);
