// Answers and resets of the bus root and stations
module rxeq_bus_props (
  input logic              clk_dsp,
  input logic              dsp_reset,
  input logic [15:0]       lane_reset,
  input logic              bridge_in_reset,
  input logic              root_busy,
  input logic              root_local,
  input logic              lane_answer,
  input logic [15:0]       station_reset,
  input logic [15:0]       tile_rst_n
);

  // Hops from the root
  function automatic int hops(input int lane);
    return lane < 8 ? 8 - lane : lane - 7;
  endfunction

  // History
  logic first = 1'b1;
  logic reset_before = 1'b1;
  logic [3:0] age = 4'd0;
  logic [9:1] dsp_reset_past;

  always_ff @(posedge clk_dsp) begin
    first <= 1'b0;
    reset_before <= dsp_reset;
    age <= age == 4'd15 ? age : age + 4'd1;
    dsp_reset_past <= {dsp_reset_past[8:1], dsp_reset};
  end

  always_comb begin
    if (!first) begin
      // The quiet task of endpoint.sby assumes this.
      bridge_never_in_reset: assert (!bridge_in_reset);
    end
    if (!reset_before && age >= 4'd10) begin
      // Granted accesses only (interface specification, Register bus and stations)
      answer_with_access: assert (!lane_answer || (root_busy && !root_local));
    end
  end

  // Resets follow by hops (interface specification, Reset distribution)
  // The root adds one register after the DSP and lane reset registers, so the
  // delay is H + 1.
  for (genvar l = 0; l < 16; l++) begin : g_lane
    localparam int H = hops(l);
    logic [H+1:1] lane_reset_past;

    always_ff @(posedge clk_dsp) begin
      lane_reset_past <= {lane_reset_past[H:1], lane_reset[l]};
    end

    always_comb begin
      if (age > 4'(H + 1)) begin
        station_reset_follows: assert (station_reset[l] == dsp_reset_past[H+1]);
        tile_reset_follows: assert (tile_rst_n[l] == !lane_reset_past[H+1]);
      end
    end
  end

endmodule

bind rxeq rxeq_bus_props u_bus_props (
  .clk_dsp        (clk_dsp),
  .dsp_reset      (dsp_reset),
  .lane_reset     (lane_reset),
  .bridge_in_reset(u_bridge.answer_in_reset),
  .root_busy      (u_bus.busy),
  .root_local     (u_bus.local_access),
  .lane_answer    (station_answer[7] || station_answer[8]),
  .station_reset  (station_reset),
  .tile_rst_n     (tile_rst_n)
);
