// RXEQ: sixteen lane tiles in a row, lane 0 at the west, over the control strip
module rxeq
  import rxeq_pkg::*;
(
  input  logic          clk_dsp,
  input  logic          clk_mgmt,
  input  logic          rst_n,
  input  logic [16*WORD_BITS-1:0] adc_data,
  output logic [511:0]  dec_data,
  output logic [127:0]  pi_code,
  input  logic [31:0]   cfg_in_data,
  input  logic          cfg_in_valid,
  input  logic          cfg_in_last,
  output logic          cfg_in_ready,
  output logic [31:0]   cfg_out_data,
  output logic          cfg_out_valid,
  output logic          cfg_out_last,
  input  logic          cfg_out_ready,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // Resets
  logic mgmt_rst_n;
  logic dsp_reset;
  logic [15:0] lane_reset;
  logic dsp_soft_reset;
  logic [15:0] lane_soft_reset;

  // Endpoint to bridge
  logic start;
  logic start_we;
  logic [4:0] start_target;
  logic [7:0] start_addr;
  logic [31:0] start_wdata;
  logic start_lock;
  logic start_hold;
  logic release_request;
  logic acknowledged;
  logic [31:0] answer_rdata;
  logic answer_in_reset;

  // Bridge to bus root
  logic bridge_valid;
  logic bridge_we;
  logic [4:0] bridge_target;
  logic [7:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic bridge_lock;
  logic bridge_hold;
  logic bridge_grant;
  logic bridge_answer;
  logic [31:0] bus_rdata;
  logic bus_in_reset;

  // Search engine and its registers
  logic search_valid;
  logic search_we;
  logic [7:0] search_addr;
  logic [31:0] search_wdata;
  logic search_lock;
  logic search_grant;
  logic search_answer;
  logic search_enable;
  logic [15:0] lane_mask;
  logic [23:0] search_config;
  logic [23:0] search_status;
  logic select_valid;
  logic [3:0] select_lane;

  // Bus root to stations 7 and 8
  logic root_valid;
  logic [3:0] root_lane;
  logic root_we;
  logic [7:0] root_addr;
  logic [31:0] root_wdata;
  logic root_reset;
  logic [15:0] root_lane_reset;

  // Station outputs, one element a lane. The stations at either end drive
  // nothing further out, so their forward outputs are left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] station_valid;
  logic [15:0][3:0] station_lane;
  logic [15:0] station_reset;
  logic [15:0][15:0] station_lane_reset;
  logic [15:0] station_select_valid;
  logic [15:0][3:0] station_select_lane;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] station_we;
  logic [15:0][7:0] station_addr;
  logic [15:0][31:0] station_wdata;
  logic [15:0] station_answer;
  logic [15:0] station_in_reset;
  logic [15:0][31:0] station_rdata;
  logic [15:0][63:0] station_snoop;

  // Tile register and snoop ports
  logic [15:0] tile_rst_n;
  logic [15:0] tile_req;
  logic [15:0] tile_ack;
  logic [15:0][31:0] tile_rdata;
  logic [15:0][63:0] tile_snoop;

  // Scan through the tiles, west to east, stitched after placement
  logic [16:0][7:0] chain;

  assign chain[0] = scan_in;
  assign scan_out = chain[16];

  rxeq_reset u_reset (
    .clk_mgmt       (clk_mgmt),
    .clk_dsp        (clk_dsp),
    .rst_n          (rst_n),
    .dsp_soft_reset (dsp_soft_reset),
    .lane_soft_reset(lane_soft_reset),
    .mgmt_rst_n     (mgmt_rst_n),
    .dsp_reset      (dsp_reset),
    .lane_reset     (lane_reset)
  );

  rxeq_cfg_endpoint u_endpoint (
    .clk_mgmt           (clk_mgmt),
    .rst_n              (mgmt_rst_n),
    .cfg_in_data        (cfg_in_data),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_last        (cfg_in_last),
    .cfg_in_ready       (cfg_in_ready),
    .cfg_out_data       (cfg_out_data),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_last       (cfg_out_last),
    .cfg_out_ready      (cfg_out_ready),
    .bridge_start       (start),
    .bridge_we          (start_we),
    .bridge_target      (start_target),
    .bridge_addr        (start_addr),
    .bridge_wdata       (start_wdata),
    .bridge_lock        (start_lock),
    .bridge_hold        (start_hold),
    .bridge_release     (release_request),
    .bridge_acknowledged(acknowledged),
    .bridge_rdata       (answer_rdata),
    .bridge_in_reset    (answer_in_reset),
    .dsp_soft_reset     (dsp_soft_reset),
    .lane_soft_reset    (lane_soft_reset)
  );

  rxeq_cfg_bridge u_bridge (
    .clk_mgmt       (clk_mgmt),
    .mgmt_rst_n     (mgmt_rst_n),
    .start          (start),
    .start_we       (start_we),
    .start_target   (start_target),
    .start_addr     (start_addr),
    .start_wdata    (start_wdata),
    .start_lock     (start_lock),
    .start_hold     (start_hold),
    .release_request(release_request),
    .acknowledged   (acknowledged),
    .answer_rdata   (answer_rdata),
    .answer_in_reset(answer_in_reset),
    .clk_dsp        (clk_dsp),
    .dsp_reset      (dsp_reset),
    .bus_valid      (bridge_valid),
    .bus_we         (bridge_we),
    .bus_target     (bridge_target),
    .bus_addr       (bridge_addr),
    .bus_wdata      (bridge_wdata),
    .bus_lock       (bridge_lock),
    .bus_hold       (bridge_hold),
    .bus_grant      (bridge_grant),
    .bus_answer     (bridge_answer),
    .bus_rdata      (bus_rdata),
    .bus_in_reset   (bus_in_reset)
  );

  rxeq_reg_bus u_bus (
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
    .bridge_grant      (bridge_grant),
    .bridge_answer     (bridge_answer),
    .search_valid      (search_valid),
    .search_we         (search_we),
    .search_addr       (search_addr),
    .search_wdata      (search_wdata),
    .search_lane       (select_lane),
    .search_lock       (search_lock),
    .search_status     (search_status),
    .search_grant      (search_grant),
    .search_answer     (search_answer),
    .answer_rdata      (bus_rdata),
    .answer_in_reset   (bus_in_reset),
    .search_enable     (search_enable),
    .lane_mask         (lane_mask),
    .search_config     (search_config),
    .station_valid     (root_valid),
    .station_lane      (root_lane),
    .station_we        (root_we),
    .station_addr      (root_addr),
    .station_wdata     (root_wdata),
    .station_reset     (root_reset),
    .station_lane_reset(root_lane_reset),
    .west_answer       (station_answer[7]),
    .west_in_reset     (station_in_reset[7]),
    .west_rdata        (station_rdata[7]),
    .east_answer       (station_answer[8]),
    .east_in_reset     (station_in_reset[8]),
    .east_rdata        (station_rdata[8])
  );

  rxeq_search u_search (
    .clk_dsp      (clk_dsp),
    .dsp_reset    (dsp_reset),
    .scan_en      (scan_en),
    .lane_reset   (lane_reset),
    .search_enable(search_enable),
    .lane_mask    (lane_mask),
    .search_config(search_config),
    .west_snoop   (station_snoop[7]),
    .east_snoop   (station_snoop[8]),
    .bus_valid    (search_valid),
    .bus_we       (search_we),
    .bus_addr     (search_addr),
    .bus_wdata    (search_wdata),
    .bus_lock     (search_lock),
    .bus_grant    (search_grant),
    .bus_answer   (search_answer),
    .bus_rdata    (bus_rdata[7:0]),
    .bus_in_reset (bus_in_reset),
    .select_valid (select_valid),
    .select_lane  (select_lane),
    .status       (search_status)
  );

  // Stations under their tiles: 7 to 0 westwards and 8 to 15 eastwards of the root
  rxeq_reg_station #(
    .LANE(0)
  ) u_station_0 (
    .clk_dsp        (clk_dsp),
    .up_valid       (station_valid[1]),
    .up_lane        (station_lane[1]),
    .up_we          (station_we[1]),
    .up_addr        (station_addr[1]),
    .up_wdata       (station_wdata[1]),
    .up_reset       (station_reset[1]),
    .up_lane_reset  (station_lane_reset[1]),
    .up_select_valid(station_select_valid[1]),
    .up_select_lane (station_select_lane[1]),
    .valid          (station_valid[0]),
    .lane           (station_lane[0]),
    .we             (station_we[0]),
    .addr           (station_addr[0]),
    .wdata          (station_wdata[0]),
    .reset          (station_reset[0]),
    .lane_reset     (station_lane_reset[0]),
    .select_valid   (station_select_valid[0]),
    .select_lane    (station_select_lane[0]),
    .outer_answer   (1'b0),
    .outer_in_reset (1'b0),
    .outer_rdata    (32'h0),
    .outer_snoop    (64'h0),
    .answer         (station_answer[0]),
    .answer_in_reset(station_in_reset[0]),
    .answer_rdata   (station_rdata[0]),
    .snoop          (station_snoop[0]),
    .tile_rst_n     (tile_rst_n[0]),
    .tile_req       (tile_req[0]),
    .tile_ack       (tile_ack[0]),
    .tile_rdata     (tile_rdata[0]),
    .tile_snoop     (tile_snoop[0])
  );

  rxeq_reg_station #(
    .LANE(1)
  ) u_station_1 (
    .clk_dsp        (clk_dsp),
    .up_valid       (station_valid[2]),
    .up_lane        (station_lane[2]),
    .up_we          (station_we[2]),
    .up_addr        (station_addr[2]),
    .up_wdata       (station_wdata[2]),
    .up_reset       (station_reset[2]),
    .up_lane_reset  (station_lane_reset[2]),
    .up_select_valid(station_select_valid[2]),
    .up_select_lane (station_select_lane[2]),
    .valid          (station_valid[1]),
    .lane           (station_lane[1]),
    .we             (station_we[1]),
    .addr           (station_addr[1]),
    .wdata          (station_wdata[1]),
    .reset          (station_reset[1]),
    .lane_reset     (station_lane_reset[1]),
    .select_valid   (station_select_valid[1]),
    .select_lane    (station_select_lane[1]),
    .outer_answer   (station_answer[0]),
    .outer_in_reset (station_in_reset[0]),
    .outer_rdata    (station_rdata[0]),
    .outer_snoop    (station_snoop[0]),
    .answer         (station_answer[1]),
    .answer_in_reset(station_in_reset[1]),
    .answer_rdata   (station_rdata[1]),
    .snoop          (station_snoop[1]),
    .tile_rst_n     (tile_rst_n[1]),
    .tile_req       (tile_req[1]),
    .tile_ack       (tile_ack[1]),
    .tile_rdata     (tile_rdata[1]),
    .tile_snoop     (tile_snoop[1])
  );

  rxeq_reg_station #(
    .LANE(2)
  ) u_station_2 (
    .clk_dsp        (clk_dsp),
    .up_valid       (station_valid[3]),
    .up_lane        (station_lane[3]),
    .up_we          (station_we[3]),
    .up_addr        (station_addr[3]),
    .up_wdata       (station_wdata[3]),
    .up_reset       (station_reset[3]),
    .up_lane_reset  (station_lane_reset[3]),
    .up_select_valid(station_select_valid[3]),
    .up_select_lane (station_select_lane[3]),
    .valid          (station_valid[2]),
    .lane           (station_lane[2]),
    .we             (station_we[2]),
    .addr           (station_addr[2]),
    .wdata          (station_wdata[2]),
    .reset          (station_reset[2]),
    .lane_reset     (station_lane_reset[2]),
    .select_valid   (station_select_valid[2]),
    .select_lane    (station_select_lane[2]),
    .outer_answer   (station_answer[1]),
    .outer_in_reset (station_in_reset[1]),
    .outer_rdata    (station_rdata[1]),
    .outer_snoop    (station_snoop[1]),
    .answer         (station_answer[2]),
    .answer_in_reset(station_in_reset[2]),
    .answer_rdata   (station_rdata[2]),
    .snoop          (station_snoop[2]),
    .tile_rst_n     (tile_rst_n[2]),
    .tile_req       (tile_req[2]),
    .tile_ack       (tile_ack[2]),
    .tile_rdata     (tile_rdata[2]),
    .tile_snoop     (tile_snoop[2])
  );

  rxeq_reg_station #(
    .LANE(3)
  ) u_station_3 (
    .clk_dsp        (clk_dsp),
    .up_valid       (station_valid[4]),
    .up_lane        (station_lane[4]),
    .up_we          (station_we[4]),
    .up_addr        (station_addr[4]),
    .up_wdata       (station_wdata[4]),
    .up_reset       (station_reset[4]),
    .up_lane_reset  (station_lane_reset[4]),
    .up_select_valid(station_select_valid[4]),
    .up_select_lane (station_select_lane[4]),
    .valid          (station_valid[3]),
    .lane           (station_lane[3]),
    .we             (station_we[3]),
    .addr           (station_addr[3]),
    .wdata          (station_wdata[3]),
    .reset          (station_reset[3]),
    .lane_reset     (station_lane_reset[3]),
    .select_valid   (station_select_valid[3]),
    .select_lane    (station_select_lane[3]),
    .outer_answer   (station_answer[2]),
    .outer_in_reset (station_in_reset[2]),
    .outer_rdata    (station_rdata[2]),
    .outer_snoop    (station_snoop[2]),
    .answer         (station_answer[3]),
    .answer_in_reset(station_in_reset[3]),
    .answer_rdata   (station_rdata[3]),
    .snoop          (station_snoop[3]),
    .tile_rst_n     (tile_rst_n[3]),
    .tile_req       (tile_req[3]),
    .tile_ack       (tile_ack[3]),
    .tile_rdata     (tile_rdata[3]),
    .tile_snoop     (tile_snoop[3])
  );

  rxeq_reg_station #(
    .LANE(4)
  ) u_station_4 (
    .clk_dsp        (clk_dsp),
    .up_valid       (station_valid[5]),
    .up_lane        (station_lane[5]),
    .up_we          (station_we[5]),
    .up_addr        (station_addr[5]),
    .up_wdata       (station_wdata[5]),
    .up_reset       (station_reset[5]),
    .up_lane_reset  (station_lane_reset[5]),
    .up_select_valid(station_select_valid[5]),
    .up_select_lane (station_select_lane[5]),
    .valid          (station_valid[4]),
    .lane           (station_lane[4]),
    .we             (station_we[4]),
    .addr           (station_addr[4]),
    .wdata          (station_wdata[4]),
    .reset          (station_reset[4]),
    .lane_reset     (station_lane_reset[4]),
    .select_valid   (station_select_valid[4]),
    .select_lane    (station_select_lane[4]),
    .outer_answer   (station_answer[3]),
    .outer_in_reset (station_in_reset[3]),
    .outer_rdata    (station_rdata[3]),
    .outer_snoop    (station_snoop[3]),
    .answer         (station_answer[4]),
    .answer_in_reset(station_in_reset[4]),
    .answer_rdata   (station_rdata[4]),
    .snoop          (station_snoop[4]),
    .tile_rst_n     (tile_rst_n[4]),
    .tile_req       (tile_req[4]),
    .tile_ack       (tile_ack[4]),
    .tile_rdata     (tile_rdata[4]),
    .tile_snoop     (tile_snoop[4])
  );

  rxeq_reg_station #(
    .LANE(5)
  ) u_station_5 (
    .clk_dsp        (clk_dsp),
    .up_valid       (station_valid[6]),
    .up_lane        (station_lane[6]),
    .up_we          (station_we[6]),
    .up_addr        (station_addr[6]),
    .up_wdata       (station_wdata[6]),
    .up_reset       (station_reset[6]),
    .up_lane_reset  (station_lane_reset[6]),
    .up_select_valid(station_select_valid[6]),
    .up_select_lane (station_select_lane[6]),
    .valid          (station_valid[5]),
    .lane           (station_lane[5]),
    .we             (station_we[5]),
    .addr           (station_addr[5]),
    .wdata          (station_wdata[5]),
    .reset          (station_reset[5]),
    .lane_reset     (station_lane_reset[5]),
    .select_valid   (station_select_valid[5]),
    .select_lane    (station_select_lane[5]),
    .outer_answer   (station_answer[4]),
    .outer_in_reset (station_in_reset[4]),
    .outer_rdata    (station_rdata[4]),
    .outer_snoop    (station_snoop[4]),
    .answer         (station_answer[5]),
    .answer_in_reset(station_in_reset[5]),
    .answer_rdata   (station_rdata[5]),
    .snoop          (station_snoop[5]),
    .tile_rst_n     (tile_rst_n[5]),
    .tile_req       (tile_req[5]),
    .tile_ack       (tile_ack[5]),
    .tile_rdata     (tile_rdata[5]),
    .tile_snoop     (tile_snoop[5])
  );

  rxeq_reg_station #(
    .LANE(6)
  ) u_station_6 (
    .clk_dsp        (clk_dsp),
    .up_valid       (station_valid[7]),
    .up_lane        (station_lane[7]),
    .up_we          (station_we[7]),
    .up_addr        (station_addr[7]),
    .up_wdata       (station_wdata[7]),
    .up_reset       (station_reset[7]),
    .up_lane_reset  (station_lane_reset[7]),
    .up_select_valid(station_select_valid[7]),
    .up_select_lane (station_select_lane[7]),
    .valid          (station_valid[6]),
    .lane           (station_lane[6]),
    .we             (station_we[6]),
    .addr           (station_addr[6]),
    .wdata          (station_wdata[6]),
    .reset          (station_reset[6]),
    .lane_reset     (station_lane_reset[6]),
    .select_valid   (station_select_valid[6]),
    .select_lane    (station_select_lane[6]),
    .outer_answer   (station_answer[5]),
    .outer_in_reset (station_in_reset[5]),
    .outer_rdata    (station_rdata[5]),
    .outer_snoop    (station_snoop[5]),
    .answer         (station_answer[6]),
    .answer_in_reset(station_in_reset[6]),
    .answer_rdata   (station_rdata[6]),
    .snoop          (station_snoop[6]),
    .tile_rst_n     (tile_rst_n[6]),
    .tile_req       (tile_req[6]),
    .tile_ack       (tile_ack[6]),
    .tile_rdata     (tile_rdata[6]),
    .tile_snoop     (tile_snoop[6])
  );

  rxeq_reg_station #(
    .LANE(7)
  ) u_station_7 (
    .clk_dsp        (clk_dsp),
    .up_valid       (root_valid),
    .up_lane        (root_lane),
    .up_we          (root_we),
    .up_addr        (root_addr),
    .up_wdata       (root_wdata),
    .up_reset       (root_reset),
    .up_lane_reset  (root_lane_reset),
    .up_select_valid(select_valid),
    .up_select_lane (select_lane),
    .valid          (station_valid[7]),
    .lane           (station_lane[7]),
    .we             (station_we[7]),
    .addr           (station_addr[7]),
    .wdata          (station_wdata[7]),
    .reset          (station_reset[7]),
    .lane_reset     (station_lane_reset[7]),
    .select_valid   (station_select_valid[7]),
    .select_lane    (station_select_lane[7]),
    .outer_answer   (station_answer[6]),
    .outer_in_reset (station_in_reset[6]),
    .outer_rdata    (station_rdata[6]),
    .outer_snoop    (station_snoop[6]),
    .answer         (station_answer[7]),
    .answer_in_reset(station_in_reset[7]),
    .answer_rdata   (station_rdata[7]),
    .snoop          (station_snoop[7]),
    .tile_rst_n     (tile_rst_n[7]),
    .tile_req       (tile_req[7]),
    .tile_ack       (tile_ack[7]),
    .tile_rdata     (tile_rdata[7]),
    .tile_snoop     (tile_snoop[7])
  );

  rxeq_reg_station #(
    .LANE(8)
  ) u_station_8 (
    .clk_dsp        (clk_dsp),
    .up_valid       (root_valid),
    .up_lane        (root_lane),
    .up_we          (root_we),
    .up_addr        (root_addr),
    .up_wdata       (root_wdata),
    .up_reset       (root_reset),
    .up_lane_reset  (root_lane_reset),
    .up_select_valid(select_valid),
    .up_select_lane (select_lane),
    .valid          (station_valid[8]),
    .lane           (station_lane[8]),
    .we             (station_we[8]),
    .addr           (station_addr[8]),
    .wdata          (station_wdata[8]),
    .reset          (station_reset[8]),
    .lane_reset     (station_lane_reset[8]),
    .select_valid   (station_select_valid[8]),
    .select_lane    (station_select_lane[8]),
    .outer_answer   (station_answer[9]),
    .outer_in_reset (station_in_reset[9]),
    .outer_rdata    (station_rdata[9]),
    .outer_snoop    (station_snoop[9]),
    .answer         (station_answer[8]),
    .answer_in_reset(station_in_reset[8]),
    .answer_rdata   (station_rdata[8]),
    .snoop          (station_snoop[8]),
    .tile_rst_n     (tile_rst_n[8]),
    .tile_req       (tile_req[8]),
    .tile_ack       (tile_ack[8]),
    .tile_rdata     (tile_rdata[8]),
    .tile_snoop     (tile_snoop[8])
  );

  rxeq_reg_station #(
    .LANE(9)
  ) u_station_9 (
    .clk_dsp        (clk_dsp),
    .up_valid       (station_valid[8]),
    .up_lane        (station_lane[8]),
    .up_we          (station_we[8]),
    .up_addr        (station_addr[8]),
    .up_wdata       (station_wdata[8]),
    .up_reset       (station_reset[8]),
    .up_lane_reset  (station_lane_reset[8]),
    .up_select_valid(station_select_valid[8]),
    .up_select_lane (station_select_lane[8]),
    .valid          (station_valid[9]),
    .lane           (station_lane[9]),
    .we             (station_we[9]),
    .addr           (station_addr[9]),
    .wdata          (station_wdata[9]),
    .reset          (station_reset[9]),
    .lane_reset     (station_lane_reset[9]),
    .select_valid   (station_select_valid[9]),
    .select_lane    (station_select_lane[9]),
    .outer_answer   (station_answer[10]),
    .outer_in_reset (station_in_reset[10]),
    .outer_rdata    (station_rdata[10]),
    .outer_snoop    (station_snoop[10]),
    .answer         (station_answer[9]),
    .answer_in_reset(station_in_reset[9]),
    .answer_rdata   (station_rdata[9]),
    .snoop          (station_snoop[9]),
    .tile_rst_n     (tile_rst_n[9]),
    .tile_req       (tile_req[9]),
    .tile_ack       (tile_ack[9]),
    .tile_rdata     (tile_rdata[9]),
    .tile_snoop     (tile_snoop[9])
  );

  rxeq_reg_station #(
    .LANE(10)
  ) u_station_10 (
    .clk_dsp        (clk_dsp),
    .up_valid       (station_valid[9]),
    .up_lane        (station_lane[9]),
    .up_we          (station_we[9]),
    .up_addr        (station_addr[9]),
    .up_wdata       (station_wdata[9]),
    .up_reset       (station_reset[9]),
    .up_lane_reset  (station_lane_reset[9]),
    .up_select_valid(station_select_valid[9]),
    .up_select_lane (station_select_lane[9]),
    .valid          (station_valid[10]),
    .lane           (station_lane[10]),
    .we             (station_we[10]),
    .addr           (station_addr[10]),
    .wdata          (station_wdata[10]),
    .reset          (station_reset[10]),
    .lane_reset     (station_lane_reset[10]),
    .select_valid   (station_select_valid[10]),
    .select_lane    (station_select_lane[10]),
    .outer_answer   (station_answer[11]),
    .outer_in_reset (station_in_reset[11]),
    .outer_rdata    (station_rdata[11]),
    .outer_snoop    (station_snoop[11]),
    .answer         (station_answer[10]),
    .answer_in_reset(station_in_reset[10]),
    .answer_rdata   (station_rdata[10]),
    .snoop          (station_snoop[10]),
    .tile_rst_n     (tile_rst_n[10]),
    .tile_req       (tile_req[10]),
    .tile_ack       (tile_ack[10]),
    .tile_rdata     (tile_rdata[10]),
    .tile_snoop     (tile_snoop[10])
  );

  rxeq_reg_station #(
    .LANE(11)
  ) u_station_11 (
    .clk_dsp        (clk_dsp),
    .up_valid       (station_valid[10]),
    .up_lane        (station_lane[10]),
    .up_we          (station_we[10]),
    .up_addr        (station_addr[10]),
    .up_wdata       (station_wdata[10]),
    .up_reset       (station_reset[10]),
    .up_lane_reset  (station_lane_reset[10]),
    .up_select_valid(station_select_valid[10]),
    .up_select_lane (station_select_lane[10]),
    .valid          (station_valid[11]),
    .lane           (station_lane[11]),
    .we             (station_we[11]),
    .addr           (station_addr[11]),
    .wdata          (station_wdata[11]),
    .reset          (station_reset[11]),
    .lane_reset     (station_lane_reset[11]),
    .select_valid   (station_select_valid[11]),
    .select_lane    (station_select_lane[11]),
    .outer_answer   (station_answer[12]),
    .outer_in_reset (station_in_reset[12]),
    .outer_rdata    (station_rdata[12]),
    .outer_snoop    (station_snoop[12]),
    .answer         (station_answer[11]),
    .answer_in_reset(station_in_reset[11]),
    .answer_rdata   (station_rdata[11]),
    .snoop          (station_snoop[11]),
    .tile_rst_n     (tile_rst_n[11]),
    .tile_req       (tile_req[11]),
    .tile_ack       (tile_ack[11]),
    .tile_rdata     (tile_rdata[11]),
    .tile_snoop     (tile_snoop[11])
  );

  rxeq_reg_station #(
    .LANE(12)
  ) u_station_12 (
    .clk_dsp        (clk_dsp),
    .up_valid       (station_valid[11]),
    .up_lane        (station_lane[11]),
    .up_we          (station_we[11]),
    .up_addr        (station_addr[11]),
    .up_wdata       (station_wdata[11]),
    .up_reset       (station_reset[11]),
    .up_lane_reset  (station_lane_reset[11]),
    .up_select_valid(station_select_valid[11]),
    .up_select_lane (station_select_lane[11]),
    .valid          (station_valid[12]),
    .lane           (station_lane[12]),
    .we             (station_we[12]),
    .addr           (station_addr[12]),
    .wdata          (station_wdata[12]),
    .reset          (station_reset[12]),
    .lane_reset     (station_lane_reset[12]),
    .select_valid   (station_select_valid[12]),
    .select_lane    (station_select_lane[12]),
    .outer_answer   (station_answer[13]),
    .outer_in_reset (station_in_reset[13]),
    .outer_rdata    (station_rdata[13]),
    .outer_snoop    (station_snoop[13]),
    .answer         (station_answer[12]),
    .answer_in_reset(station_in_reset[12]),
    .answer_rdata   (station_rdata[12]),
    .snoop          (station_snoop[12]),
    .tile_rst_n     (tile_rst_n[12]),
    .tile_req       (tile_req[12]),
    .tile_ack       (tile_ack[12]),
    .tile_rdata     (tile_rdata[12]),
    .tile_snoop     (tile_snoop[12])
  );

  rxeq_reg_station #(
    .LANE(13)
  ) u_station_13 (
    .clk_dsp        (clk_dsp),
    .up_valid       (station_valid[12]),
    .up_lane        (station_lane[12]),
    .up_we          (station_we[12]),
    .up_addr        (station_addr[12]),
    .up_wdata       (station_wdata[12]),
    .up_reset       (station_reset[12]),
    .up_lane_reset  (station_lane_reset[12]),
    .up_select_valid(station_select_valid[12]),
    .up_select_lane (station_select_lane[12]),
    .valid          (station_valid[13]),
    .lane           (station_lane[13]),
    .we             (station_we[13]),
    .addr           (station_addr[13]),
    .wdata          (station_wdata[13]),
    .reset          (station_reset[13]),
    .lane_reset     (station_lane_reset[13]),
    .select_valid   (station_select_valid[13]),
    .select_lane    (station_select_lane[13]),
    .outer_answer   (station_answer[14]),
    .outer_in_reset (station_in_reset[14]),
    .outer_rdata    (station_rdata[14]),
    .outer_snoop    (station_snoop[14]),
    .answer         (station_answer[13]),
    .answer_in_reset(station_in_reset[13]),
    .answer_rdata   (station_rdata[13]),
    .snoop          (station_snoop[13]),
    .tile_rst_n     (tile_rst_n[13]),
    .tile_req       (tile_req[13]),
    .tile_ack       (tile_ack[13]),
    .tile_rdata     (tile_rdata[13]),
    .tile_snoop     (tile_snoop[13])
  );

  rxeq_reg_station #(
    .LANE(14)
  ) u_station_14 (
    .clk_dsp        (clk_dsp),
    .up_valid       (station_valid[13]),
    .up_lane        (station_lane[13]),
    .up_we          (station_we[13]),
    .up_addr        (station_addr[13]),
    .up_wdata       (station_wdata[13]),
    .up_reset       (station_reset[13]),
    .up_lane_reset  (station_lane_reset[13]),
    .up_select_valid(station_select_valid[13]),
    .up_select_lane (station_select_lane[13]),
    .valid          (station_valid[14]),
    .lane           (station_lane[14]),
    .we             (station_we[14]),
    .addr           (station_addr[14]),
    .wdata          (station_wdata[14]),
    .reset          (station_reset[14]),
    .lane_reset     (station_lane_reset[14]),
    .select_valid   (station_select_valid[14]),
    .select_lane    (station_select_lane[14]),
    .outer_answer   (station_answer[15]),
    .outer_in_reset (station_in_reset[15]),
    .outer_rdata    (station_rdata[15]),
    .outer_snoop    (station_snoop[15]),
    .answer         (station_answer[14]),
    .answer_in_reset(station_in_reset[14]),
    .answer_rdata   (station_rdata[14]),
    .snoop          (station_snoop[14]),
    .tile_rst_n     (tile_rst_n[14]),
    .tile_req       (tile_req[14]),
    .tile_ack       (tile_ack[14]),
    .tile_rdata     (tile_rdata[14]),
    .tile_snoop     (tile_snoop[14])
  );

  rxeq_reg_station #(
    .LANE(15)
  ) u_station_15 (
    .clk_dsp        (clk_dsp),
    .up_valid       (station_valid[14]),
    .up_lane        (station_lane[14]),
    .up_we          (station_we[14]),
    .up_addr        (station_addr[14]),
    .up_wdata       (station_wdata[14]),
    .up_reset       (station_reset[14]),
    .up_lane_reset  (station_lane_reset[14]),
    .up_select_valid(station_select_valid[14]),
    .up_select_lane (station_select_lane[14]),
    .valid          (station_valid[15]),
    .lane           (station_lane[15]),
    .we             (station_we[15]),
    .addr           (station_addr[15]),
    .wdata          (station_wdata[15]),
    .reset          (station_reset[15]),
    .lane_reset     (station_lane_reset[15]),
    .select_valid   (station_select_valid[15]),
    .select_lane    (station_select_lane[15]),
    .outer_answer   (1'b0),
    .outer_in_reset (1'b0),
    .outer_rdata    (32'h0),
    .outer_snoop    (64'h0),
    .answer         (station_answer[15]),
    .answer_in_reset(station_in_reset[15]),
    .answer_rdata   (station_rdata[15]),
    .snoop          (station_snoop[15]),
    .tile_rst_n     (tile_rst_n[15]),
    .tile_req       (tile_req[15]),
    .tile_ack       (tile_ack[15]),
    .tile_rdata     (tile_rdata[15]),
    .tile_snoop     (tile_snoop[15])
  );

  // Lane tiles, west to east
  rxeq_tile u_tile_0 (
    .clk_dsp  (clk_dsp),
    .rst_n    (tile_rst_n[0]),
    .adc_data (adc_data[0*WORD_BITS +: WORD_BITS]),
    .dec_data (dec_data[31:0]),
    .pi_code  (pi_code[7:0]),
    .reg_req  (tile_req[0]),
    .reg_we   (station_we[0]),
    .reg_addr (station_addr[0]),
    .reg_wdata(station_wdata[0]),
    .reg_ack  (tile_ack[0]),
    .reg_rdata(tile_rdata[0]),
    .snp_data (tile_snoop[0]),
    .scan_en  (scan_en),
    .scan_in  (chain[0]),
    .scan_out (chain[1])
  );

  rxeq_tile u_tile_1 (
    .clk_dsp  (clk_dsp),
    .rst_n    (tile_rst_n[1]),
    .adc_data (adc_data[1*WORD_BITS +: WORD_BITS]),
    .dec_data (dec_data[63:32]),
    .pi_code  (pi_code[15:8]),
    .reg_req  (tile_req[1]),
    .reg_we   (station_we[1]),
    .reg_addr (station_addr[1]),
    .reg_wdata(station_wdata[1]),
    .reg_ack  (tile_ack[1]),
    .reg_rdata(tile_rdata[1]),
    .snp_data (tile_snoop[1]),
    .scan_en  (scan_en),
    .scan_in  (chain[1]),
    .scan_out (chain[2])
  );

  rxeq_tile u_tile_2 (
    .clk_dsp  (clk_dsp),
    .rst_n    (tile_rst_n[2]),
    .adc_data (adc_data[2*WORD_BITS +: WORD_BITS]),
    .dec_data (dec_data[95:64]),
    .pi_code  (pi_code[23:16]),
    .reg_req  (tile_req[2]),
    .reg_we   (station_we[2]),
    .reg_addr (station_addr[2]),
    .reg_wdata(station_wdata[2]),
    .reg_ack  (tile_ack[2]),
    .reg_rdata(tile_rdata[2]),
    .snp_data (tile_snoop[2]),
    .scan_en  (scan_en),
    .scan_in  (chain[2]),
    .scan_out (chain[3])
  );

  rxeq_tile u_tile_3 (
    .clk_dsp  (clk_dsp),
    .rst_n    (tile_rst_n[3]),
    .adc_data (adc_data[3*WORD_BITS +: WORD_BITS]),
    .dec_data (dec_data[127:96]),
    .pi_code  (pi_code[31:24]),
    .reg_req  (tile_req[3]),
    .reg_we   (station_we[3]),
    .reg_addr (station_addr[3]),
    .reg_wdata(station_wdata[3]),
    .reg_ack  (tile_ack[3]),
    .reg_rdata(tile_rdata[3]),
    .snp_data (tile_snoop[3]),
    .scan_en  (scan_en),
    .scan_in  (chain[3]),
    .scan_out (chain[4])
  );

  rxeq_tile u_tile_4 (
    .clk_dsp  (clk_dsp),
    .rst_n    (tile_rst_n[4]),
    .adc_data (adc_data[4*WORD_BITS +: WORD_BITS]),
    .dec_data (dec_data[159:128]),
    .pi_code  (pi_code[39:32]),
    .reg_req  (tile_req[4]),
    .reg_we   (station_we[4]),
    .reg_addr (station_addr[4]),
    .reg_wdata(station_wdata[4]),
    .reg_ack  (tile_ack[4]),
    .reg_rdata(tile_rdata[4]),
    .snp_data (tile_snoop[4]),
    .scan_en  (scan_en),
    .scan_in  (chain[4]),
    .scan_out (chain[5])
  );

  rxeq_tile u_tile_5 (
    .clk_dsp  (clk_dsp),
    .rst_n    (tile_rst_n[5]),
    .adc_data (adc_data[5*WORD_BITS +: WORD_BITS]),
    .dec_data (dec_data[191:160]),
    .pi_code  (pi_code[47:40]),
    .reg_req  (tile_req[5]),
    .reg_we   (station_we[5]),
    .reg_addr (station_addr[5]),
    .reg_wdata(station_wdata[5]),
    .reg_ack  (tile_ack[5]),
    .reg_rdata(tile_rdata[5]),
    .snp_data (tile_snoop[5]),
    .scan_en  (scan_en),
    .scan_in  (chain[5]),
    .scan_out (chain[6])
  );

  rxeq_tile u_tile_6 (
    .clk_dsp  (clk_dsp),
    .rst_n    (tile_rst_n[6]),
    .adc_data (adc_data[6*WORD_BITS +: WORD_BITS]),
    .dec_data (dec_data[223:192]),
    .pi_code  (pi_code[55:48]),
    .reg_req  (tile_req[6]),
    .reg_we   (station_we[6]),
    .reg_addr (station_addr[6]),
    .reg_wdata(station_wdata[6]),
    .reg_ack  (tile_ack[6]),
    .reg_rdata(tile_rdata[6]),
    .snp_data (tile_snoop[6]),
    .scan_en  (scan_en),
    .scan_in  (chain[6]),
    .scan_out (chain[7])
  );

  rxeq_tile u_tile_7 (
    .clk_dsp  (clk_dsp),
    .rst_n    (tile_rst_n[7]),
    .adc_data (adc_data[7*WORD_BITS +: WORD_BITS]),
    .dec_data (dec_data[255:224]),
    .pi_code  (pi_code[63:56]),
    .reg_req  (tile_req[7]),
    .reg_we   (station_we[7]),
    .reg_addr (station_addr[7]),
    .reg_wdata(station_wdata[7]),
    .reg_ack  (tile_ack[7]),
    .reg_rdata(tile_rdata[7]),
    .snp_data (tile_snoop[7]),
    .scan_en  (scan_en),
    .scan_in  (chain[7]),
    .scan_out (chain[8])
  );

  rxeq_tile u_tile_8 (
    .clk_dsp  (clk_dsp),
    .rst_n    (tile_rst_n[8]),
    .adc_data (adc_data[8*WORD_BITS +: WORD_BITS]),
    .dec_data (dec_data[287:256]),
    .pi_code  (pi_code[71:64]),
    .reg_req  (tile_req[8]),
    .reg_we   (station_we[8]),
    .reg_addr (station_addr[8]),
    .reg_wdata(station_wdata[8]),
    .reg_ack  (tile_ack[8]),
    .reg_rdata(tile_rdata[8]),
    .snp_data (tile_snoop[8]),
    .scan_en  (scan_en),
    .scan_in  (chain[8]),
    .scan_out (chain[9])
  );

  rxeq_tile u_tile_9 (
    .clk_dsp  (clk_dsp),
    .rst_n    (tile_rst_n[9]),
    .adc_data (adc_data[9*WORD_BITS +: WORD_BITS]),
    .dec_data (dec_data[319:288]),
    .pi_code  (pi_code[79:72]),
    .reg_req  (tile_req[9]),
    .reg_we   (station_we[9]),
    .reg_addr (station_addr[9]),
    .reg_wdata(station_wdata[9]),
    .reg_ack  (tile_ack[9]),
    .reg_rdata(tile_rdata[9]),
    .snp_data (tile_snoop[9]),
    .scan_en  (scan_en),
    .scan_in  (chain[9]),
    .scan_out (chain[10])
  );

  rxeq_tile u_tile_10 (
    .clk_dsp  (clk_dsp),
    .rst_n    (tile_rst_n[10]),
    .adc_data (adc_data[10*WORD_BITS +: WORD_BITS]),
    .dec_data (dec_data[351:320]),
    .pi_code  (pi_code[87:80]),
    .reg_req  (tile_req[10]),
    .reg_we   (station_we[10]),
    .reg_addr (station_addr[10]),
    .reg_wdata(station_wdata[10]),
    .reg_ack  (tile_ack[10]),
    .reg_rdata(tile_rdata[10]),
    .snp_data (tile_snoop[10]),
    .scan_en  (scan_en),
    .scan_in  (chain[10]),
    .scan_out (chain[11])
  );

  rxeq_tile u_tile_11 (
    .clk_dsp  (clk_dsp),
    .rst_n    (tile_rst_n[11]),
    .adc_data (adc_data[11*WORD_BITS +: WORD_BITS]),
    .dec_data (dec_data[383:352]),
    .pi_code  (pi_code[95:88]),
    .reg_req  (tile_req[11]),
    .reg_we   (station_we[11]),
    .reg_addr (station_addr[11]),
    .reg_wdata(station_wdata[11]),
    .reg_ack  (tile_ack[11]),
    .reg_rdata(tile_rdata[11]),
    .snp_data (tile_snoop[11]),
    .scan_en  (scan_en),
    .scan_in  (chain[11]),
    .scan_out (chain[12])
  );

  rxeq_tile u_tile_12 (
    .clk_dsp  (clk_dsp),
    .rst_n    (tile_rst_n[12]),
    .adc_data (adc_data[12*WORD_BITS +: WORD_BITS]),
    .dec_data (dec_data[415:384]),
    .pi_code  (pi_code[103:96]),
    .reg_req  (tile_req[12]),
    .reg_we   (station_we[12]),
    .reg_addr (station_addr[12]),
    .reg_wdata(station_wdata[12]),
    .reg_ack  (tile_ack[12]),
    .reg_rdata(tile_rdata[12]),
    .snp_data (tile_snoop[12]),
    .scan_en  (scan_en),
    .scan_in  (chain[12]),
    .scan_out (chain[13])
  );

  rxeq_tile u_tile_13 (
    .clk_dsp  (clk_dsp),
    .rst_n    (tile_rst_n[13]),
    .adc_data (adc_data[13*WORD_BITS +: WORD_BITS]),
    .dec_data (dec_data[447:416]),
    .pi_code  (pi_code[111:104]),
    .reg_req  (tile_req[13]),
    .reg_we   (station_we[13]),
    .reg_addr (station_addr[13]),
    .reg_wdata(station_wdata[13]),
    .reg_ack  (tile_ack[13]),
    .reg_rdata(tile_rdata[13]),
    .snp_data (tile_snoop[13]),
    .scan_en  (scan_en),
    .scan_in  (chain[13]),
    .scan_out (chain[14])
  );

  rxeq_tile u_tile_14 (
    .clk_dsp  (clk_dsp),
    .rst_n    (tile_rst_n[14]),
    .adc_data (adc_data[14*WORD_BITS +: WORD_BITS]),
    .dec_data (dec_data[479:448]),
    .pi_code  (pi_code[119:112]),
    .reg_req  (tile_req[14]),
    .reg_we   (station_we[14]),
    .reg_addr (station_addr[14]),
    .reg_wdata(station_wdata[14]),
    .reg_ack  (tile_ack[14]),
    .reg_rdata(tile_rdata[14]),
    .snp_data (tile_snoop[14]),
    .scan_en  (scan_en),
    .scan_in  (chain[14]),
    .scan_out (chain[15])
  );

  rxeq_tile u_tile_15 (
    .clk_dsp  (clk_dsp),
    .rst_n    (tile_rst_n[15]),
    .adc_data (adc_data[15*WORD_BITS +: WORD_BITS]),
    .dec_data (dec_data[511:480]),
    .pi_code  (pi_code[127:120]),
    .reg_req  (tile_req[15]),
    .reg_we   (station_we[15]),
    .reg_addr (station_addr[15]),
    .reg_wdata(station_wdata[15]),
    .reg_ack  (tile_ack[15]),
    .reg_rdata(tile_rdata[15]),
    .snp_data (tile_snoop[15]),
    .scan_en  (scan_en),
    .scan_in  (chain[15]),
    .scan_out (chain[16])
  );

endmodule
