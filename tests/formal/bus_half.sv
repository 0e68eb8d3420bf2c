// One half of the station chain on the mutant station module
module rxeq_bus_half #(
  parameter bit EAST = 1'b0
) (
  input  logic             clk_dsp,
  input  logic             root_valid,
  input  logic [3:0]       root_lane,
  input  logic             root_we,
  input  logic [7:0]       root_addr,
  input  logic [31:0]      root_wdata,
  input  logic             root_reset,
  input  logic [15:0]      root_lane_reset,
  output logic             answer,
  output logic             answer_in_reset,
  output logic [31:0]      answer_rdata,
  input  logic [7:0][31:0] tile_rdata,
  output logic [7:0]       tile_rst_n,
  output logic [7:0]       tile_req,
  output logic [7:0]       tile_we,
  output logic [7:0][7:0]  tile_addr,
  output logic [7:0][31:0] tile_wdata
);

  // Position i, i stations out
  logic [7:0] valid;
  logic [7:0][3:0] lane;
  logic [7:0] reset;
  logic [7:0][15:0] lane_reset;
  logic [7:0] station_answer;
  logic [7:0] station_in_reset;
  logic [7:0][31:0] station_rdata;
  logic [7:0] tile_ack;

  assign answer = station_answer[0];
  assign answer_in_reset = station_in_reset[0];
  assign answer_rdata = station_rdata[0];

  for (genvar i = 0; i < 8; i++) begin : g_station
    localparam int LANE = EAST ? 8 + i : 7 - i;

    logic up_valid;
    logic [3:0] up_lane;
    logic up_we;
    logic [7:0] up_addr;
    logic [31:0] up_wdata;
    logic up_reset;
    logic [15:0] up_lane_reset;
    logic outer_answer;
    logic outer_in_reset;
    logic [31:0] outer_rdata;

    // Root side
    if (i == 0) begin : g_root
      assign up_valid = root_valid;
      assign up_lane = root_lane;
      assign up_we = root_we;
      assign up_addr = root_addr;
      assign up_wdata = root_wdata;
      assign up_reset = root_reset;
      assign up_lane_reset = root_lane_reset;
    end else begin : g_inner
      assign up_valid = valid[i-1];
      assign up_lane = lane[i-1];
      assign up_we = tile_we[i-1];
      assign up_addr = tile_addr[i-1];
      assign up_wdata = tile_wdata[i-1];
      assign up_reset = reset[i-1];
      assign up_lane_reset = lane_reset[i-1];
    end

    // Outer end
    if (i == 7) begin : g_end
      assign outer_answer = 1'b0;
      assign outer_in_reset = 1'b0;
      assign outer_rdata = 32'h0;
    end else begin : g_outer
      assign outer_answer = station_answer[i+1];
      assign outer_in_reset = station_in_reset[i+1];
      assign outer_rdata = station_rdata[i+1];
    end

    // Station and tile timing
    rxeq_reg_station_mutant #(
      .LANE(LANE)
    ) u_station (
      .clk_dsp        (clk_dsp),
      .up_valid       (up_valid),
      .up_lane        (up_lane),
      .up_we          (up_we),
      .up_addr        (up_addr),
      .up_wdata       (up_wdata),
      .up_reset       (up_reset),
      .up_lane_reset  (up_lane_reset),
      .up_select_valid(1'b0),
      .up_select_lane (4'd0),
      .valid          (valid[i]),
      .lane           (lane[i]),
      .we             (tile_we[i]),
      .addr           (tile_addr[i]),
      .wdata          (tile_wdata[i]),
      .reset          (reset[i]),
      .lane_reset     (lane_reset[i]),
      .select_valid   (),
      .select_lane    (),
      .outer_answer   (outer_answer),
      .outer_in_reset (outer_in_reset),
      .outer_rdata    (outer_rdata),
      .outer_snoop    (64'h0),
      .answer         (station_answer[i]),
      .answer_in_reset(station_in_reset[i]),
      .answer_rdata   (station_rdata[i]),
      .snoop          (),
      .tile_rst_n     (tile_rst_n[i]),
      .tile_req       (tile_req[i]),
      .tile_ack       (tile_ack[i]),
      .tile_rdata     (tile_rdata[i]),
      .tile_snoop     (64'h0)
    );

    // The tile copies give the access timing only. Read data comes from the
    // top's own tiles through tile_rdata.
    rxeq_tile u_tile (
      .clk_dsp  (clk_dsp),
      .rst_n    (tile_rst_n[i]),
      .adc_data ('0),
      .dec_data (),
      .pi_code  (),
      .reg_req  (tile_req[i]),
      .reg_we   (tile_we[i]),
      .reg_addr (tile_addr[i]),
      .reg_wdata(tile_wdata[i]),
      .reg_ack  (tile_ack[i]),
      .reg_rdata(),
      .snp_data (),
      .scan_en  (1'b0),
      .scan_in  (8'h00),
      .scan_out ()
    );
  end

endmodule
