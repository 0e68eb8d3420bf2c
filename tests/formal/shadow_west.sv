// West half of the bus against survivor 90
module rxeq_shadow_west (
  input logic             clk_dsp,
  input logic             dsp_reset,
  input logic [15:0]      lane_reset,
  input logic             bridge_valid,
  input logic             bridge_we,
  input logic [4:0]       bridge_target,
  input logic [7:0]       bridge_addr,
  input logic [31:0]      bridge_wdata,
  input logic             bridge_lock,
  input logic             bridge_hold,
  input logic             bridge_grant,
  input logic             bridge_answer,
  input logic             bridge_waiting,
  input logic             search_valid,
  input logic             search_we,
  input logic [7:0]       search_addr,
  input logic [31:0]      search_wdata,
  input logic [3:0]       search_lane,
  input logic             search_lock,
  input logic [23:0]      search_status,
  input logic             search_grant,
  input logic             search_answer,
  input logic [31:0]      answer_rdata,
  input logic             answer_in_reset,
  input logic             search_enable,
  input logic [15:0]      lane_mask,
  input logic [23:0]      search_config,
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

  logic             copy_bridge_grant;
  logic             copy_bridge_answer;
  logic             copy_search_grant;
  logic             copy_search_answer;
  logic [31:0]      copy_answer_rdata;
  logic             copy_answer_in_reset;
  logic             copy_search_enable;
  logic [15:0]      copy_lane_mask;
  logic [23:0]      copy_search_config;
  logic             copy_root_valid;
  logic [3:0]       copy_root_lane;
  logic             copy_root_we;
  logic [7:0]       copy_root_addr;
  logic [31:0]      copy_root_wdata;
  logic             copy_root_reset;
  logic [15:0]      copy_root_lane_reset;
  logic             copy_west_answer;
  logic             copy_west_in_reset;
  logic [31:0]      copy_west_rdata;
  logic [7:0]       copy_tile_rst_n;
  logic [7:0]       copy_tile_req;
  logic [7:0]       copy_tile_we;
  logic [7:0][7:0]  copy_tile_addr;
  logic [7:0][31:0] copy_tile_wdata;

  // The copy's root takes the east answers from the top's own station 8. That
  // is sound only while both roots drive the stations alike, which root_agrees
  // and root_fields_agree assert below.
  rxeq_reg_bus u_root (
    .clk_dsp           (clk_dsp),
    .dsp_reset         (dsp_reset),
    .lane_reset        (lane_reset),
    .bridge_valid      (bridge_valid),
    .bridge_we         (bridge_we),
    .bridge_target     (bridge_target),
    .bridge_addr       (bridge_addr),
    .bridge_wdata      (bridge_wdata),
    .bridge_lock       (bridge_lock),
    .bridge_hold       (bridge_hold),
    .bridge_grant      (copy_bridge_grant),
    .bridge_answer     (copy_bridge_answer),
    .search_valid      (search_valid),
    .search_we         (search_we),
    .search_addr       (search_addr),
    .search_wdata      (search_wdata),
    .search_lane       (search_lane),
    .search_lock       (search_lock),
    .search_status     (search_status),
    .search_grant      (copy_search_grant),
    .search_answer     (copy_search_answer),
    .answer_rdata      (copy_answer_rdata),
    .answer_in_reset   (copy_answer_in_reset),
    .search_enable     (copy_search_enable),
    .lane_mask         (copy_lane_mask),
    .search_config     (copy_search_config),
    .station_valid     (copy_root_valid),
    .station_lane      (copy_root_lane),
    .station_we        (copy_root_we),
    .station_addr      (copy_root_addr),
    .station_wdata     (copy_root_wdata),
    .station_reset     (copy_root_reset),
    .station_lane_reset(copy_root_lane_reset),
    .west_answer       (copy_west_answer),
    .west_in_reset     (copy_west_in_reset),
    .west_rdata        (copy_west_rdata),
    .east_answer       (east_answer),
    .east_in_reset     (east_in_reset),
    .east_rdata        (east_rdata)
  );

  // Mutant west half
  rxeq_bus_half #(
    .EAST(1'b0)
  ) u_west (
    .clk_dsp        (clk_dsp),
    .root_valid     (copy_root_valid),
    .root_lane      (copy_root_lane),
    .root_we        (copy_root_we),
    .root_addr      (copy_root_addr),
    .root_wdata     (copy_root_wdata),
    .root_reset     (copy_root_reset),
    .root_lane_reset(copy_root_lane_reset),
    .answer         (copy_west_answer),
    .answer_in_reset(copy_west_in_reset),
    .answer_rdata   (copy_west_rdata),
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

  // Values the requesters take
  // The bridge reads grant, answer and data only while it waits, and the
  // engine reads data only with an answer.
  logic bridge_reads;
  logic search_reads;

  assign bridge_reads = bridge_waiting && (bridge_answer || copy_bridge_answer);
  assign search_reads = search_answer || copy_search_answer;

  always_comb begin
    if (armed) begin
      bridge_grant_agrees: assert (!bridge_waiting || bridge_grant == copy_bridge_grant);
      bridge_answer_agrees: assert (!bridge_waiting || bridge_answer == copy_bridge_answer);
      search_grant_agrees: assert (search_grant == copy_search_grant);
      search_answer_agrees: assert (search_answer == copy_search_answer);
      answer_agrees: assert (!(bridge_reads || search_reads)
                             || (answer_rdata == copy_answer_rdata
                                 && answer_in_reset == copy_answer_in_reset));
      registers_agree: assert (search_enable == copy_search_enable && lane_mask == copy_lane_mask
                               && search_config == copy_search_config);

      // Root outputs to the east half
      root_agrees: assert (root_valid == copy_root_valid && root_reset == copy_root_reset
                           && root_lane_reset == copy_root_lane_reset);
      root_fields_agree: assert (!root_valid || (root_lane == copy_root_lane && root_we == copy_root_we
                                                 && root_addr == copy_root_addr
                                                 && root_wdata == copy_root_wdata));

      // West tile resets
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

// Tiles 7 to 0 in position order
bind rxeq rxeq_shadow_west u_shadow (
  .clk_dsp        (clk_dsp),
  .dsp_reset      (dsp_reset),
  .lane_reset     (lane_reset),
  .bridge_valid   (bridge_valid),
  .bridge_we      (bridge_we),
  .bridge_target  (bridge_target),
  .bridge_addr    (bridge_addr),
  .bridge_wdata   (bridge_wdata),
  .bridge_lock    (bridge_lock),
  .bridge_hold    (bridge_hold),
  .bridge_grant   (bridge_grant),
  .bridge_answer  (bridge_answer),
  .bridge_waiting (u_bridge.state == 2'd1),
  .search_valid   (search_valid),
  .search_we      (search_we),
  .search_addr    (search_addr),
  .search_wdata   (search_wdata),
  .search_lane    (select_lane),
  .search_lock    (search_lock),
  .search_status  (search_status),
  .search_grant   (search_grant),
  .search_answer  (search_answer),
  .answer_rdata   (bus_rdata),
  .answer_in_reset(bus_in_reset),
  .search_enable  (search_enable),
  .lane_mask      (lane_mask),
  .search_config  (search_config),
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
  .tile_rdata     ({tile_rdata[0], tile_rdata[1], tile_rdata[2], tile_rdata[3],
                    tile_rdata[4], tile_rdata[5], tile_rdata[6], tile_rdata[7]}),
  .tile_rst_n     ({tile_rst_n[0], tile_rst_n[1], tile_rst_n[2], tile_rst_n[3],
                    tile_rst_n[4], tile_rst_n[5], tile_rst_n[6], tile_rst_n[7]}),
  .tile_req       ({tile_req[0], tile_req[1], tile_req[2], tile_req[3],
                    tile_req[4], tile_req[5], tile_req[6], tile_req[7]}),
  .tile_we        ({station_we[0], station_we[1], station_we[2], station_we[3],
                    station_we[4], station_we[5], station_we[6], station_we[7]}),
  .tile_addr      ({station_addr[0], station_addr[1], station_addr[2], station_addr[3],
                    station_addr[4], station_addr[5], station_addr[6], station_addr[7]}),
  .tile_wdata     ({station_wdata[0], station_wdata[1], station_wdata[2], station_wdata[3],
                    station_wdata[4], station_wdata[5], station_wdata[6], station_wdata[7]})
);
