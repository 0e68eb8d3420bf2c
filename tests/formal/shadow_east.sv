// East half of the bus against survivor 99
module rxeq_shadow_east (
  input logic             clk_dsp,
  input logic             dsp_reset,
  input logic             root_valid,
  input logic [3:0]       root_lane,
  input logic             root_we,
  input logic [7:0]       root_addr,
  input logic [31:0]      root_wdata,
  input logic             root_reset,
  input logic [15:0]      root_lane_reset,
  input logic             east_answer,
  input logic             east_in_reset,
  input logic [31:0]      east_rdata,
  input logic [7:0][31:0] tile_rdata,
  input logic [7:0]       tile_rst_n,
  input logic [7:0]       tile_req,
  input logic [7:0]       tile_we,
  input logic [7:0][7:0]  tile_addr,
  input logic [7:0][31:0] tile_wdata
);

  logic             copy_answer;
  logic             copy_in_reset;
  logic [31:0]      copy_rdata;
  logic [7:0]       copy_tile_rst_n;
  logic [7:0]       copy_tile_req;
  logic [7:0]       copy_tile_we;
  logic [7:0][7:0]  copy_tile_addr;
  logic [7:0][31:0] copy_tile_wdata;

  // Mutant east half on the same root
  rxeq_bus_half #(
    .EAST(1'b1)
  ) u_east (
    .clk_dsp        (clk_dsp),
    .root_valid     (root_valid),
    .root_lane      (root_lane),
    .root_we        (root_we),
    .root_addr      (root_addr),
    .root_wdata     (root_wdata),
    .root_reset     (root_reset),
    .root_lane_reset(root_lane_reset),
    .answer         (copy_answer),
    .answer_in_reset(copy_in_reset),
    .answer_rdata   (copy_rdata),
    .tile_rdata     (tile_rdata),
    .tile_rst_n     (copy_tile_rst_n),
    .tile_req       (copy_tile_req),
    .tile_we        (copy_tile_we),
    .tile_addr      (copy_tile_addr),
    .tile_wdata     (copy_tile_wdata)
  );

  // Registers without a reset can start different in the two copies, so the
  // comparison starts once the first DSP reset has flushed them.
  logic reset_seen = 1'b0;
  logic reset_left = 1'b0;
  logic armed;

  always_ff @(posedge clk_dsp) begin
    if (dsp_reset) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !dsp_reset) begin
      reset_left <= 1'b1;
    end
  end

  assign armed = reset_seen && (reset_left || !dsp_reset);

  // Answers to the root and tile resets
  always_comb begin
    if (armed) begin
      answer_agrees: assert (east_answer == copy_answer && east_in_reset == copy_in_reset);
      rdata_agrees: assert (!east_answer || east_rdata == copy_rdata);
      tile_reset_agrees: assert (tile_rst_n == copy_tile_rst_n);
    end
  end

  // Requests the tiles take
  for (genvar i = 0; i < 8; i++) begin : g_tile
    logic taken;
    logic copy_taken;

    assign taken = tile_req[i] && tile_rst_n[i];
    assign copy_taken = copy_tile_req[i] && copy_tile_rst_n[i];

    always_comb begin
      if (armed) begin
        tile_request_agrees: assert (taken == copy_taken);
        tile_fields_agree: assert (!taken || (tile_we[i] == copy_tile_we[i]
                                              && tile_addr[i] == copy_tile_addr[i]
                                              && tile_wdata[i] == copy_tile_wdata[i]));
      end
    end
  end

endmodule

// Tiles 8 to 15 in position order
bind rxeq rxeq_shadow_east u_shadow (
  .clk_dsp        (clk_dsp),
  .dsp_reset      (dsp_reset),
  .root_valid     (root_valid),
  .root_lane      (root_lane),
  .root_we        (root_we),
  .root_addr      (root_addr),
  .root_wdata     (root_wdata),
  .root_reset     (root_reset),
  .root_lane_reset(root_lane_reset),
  .east_answer    (station_answer[8]),
  .east_in_reset  (station_in_reset[8]),
  .east_rdata     (station_rdata[8]),
  .tile_rdata     (tile_rdata[15:8]),
  .tile_rst_n     (tile_rst_n[15:8]),
  .tile_req       (tile_req[15:8]),
  .tile_we        (station_we[15:8]),
  .tile_addr      (station_addr[15:8]),
  .tile_wdata     (station_wdata[15:8])
);
