// Register bus root, lane lock and DSP top registers.
// The root grants one access at a time, the bridge ahead of the search engine,
// and passes a lane access to stations 7 and 8 together with the reset bits.
// It keeps the lane lock of a software packet and of the engine's update, and
// answers the DSP top registers itself one cycle after the grant.
module rxeq_reg_bus (
  input  logic        clk_dsp,
  input  logic        dsp_reset,
  input  logic [15:0] lane_reset,

  // Bridge
  input  logic        bridge_valid,
  input  logic        bridge_we,
  input  logic [4:0]  bridge_target,
  input  logic [7:0]  bridge_addr,
  input  logic [31:0] bridge_wdata,
  input  logic        bridge_lock,
  input  logic        bridge_hold,
  output logic        bridge_grant,
  output logic        bridge_answer,

  // Search engine
  input  logic        search_valid,
  input  logic        search_we,
  input  logic [7:0]  search_addr,
  input  logic [31:0] search_wdata,
  input  logic [3:0]  search_lane,
  input  logic        search_lock,
  input  logic [23:0] search_status,
  output logic        search_grant,
  output logic        search_answer,

  // Answer to either requester
  output logic [31:0] answer_rdata,
  output logic        answer_in_reset,

  // DSP top registers
  output logic        search_enable,
  output logic [15:0] lane_mask,
  output logic [23:0] search_config,

  // Towards stations 7 and 8
  output logic        station_valid,
  output logic [3:0]  station_lane,
  output logic        station_we,
  output logic [7:0]  station_addr,
  output logic [31:0] station_wdata,
  output logic        station_reset,
  output logic [15:0] station_lane_reset,
  input  logic        west_answer,
  input  logic        west_in_reset,
  input  logic [31:0] west_rdata,
  input  logic        east_answer,
  input  logic        east_in_reset,
  input  logic [31:0] east_rdata
);

  localparam logic [4:0] TARGET_TOP = 5'd16;
  localparam logic [7:0] SEARCH_CTRL = 8'h00;
  localparam logic [7:0] SEARCH_CFG = 8'h01;
  localparam logic [7:0] SEARCH_STATUS = 8'h02;

  logic busy;
  logic owner_search;
  logic local_access;
  logic access_lock;
  logic access_hold;
  logic software_lock;
  logic [3:0] software_lane;
  logic engine_lock;
  logic lane_answer;
  logic lane_in_reset;
  logic software_release;
  logic [31:0] top_read;

  // Grant, the bridge first unless the engine holds its lane
  assign bridge_grant = !busy && bridge_valid
                        && !(bridge_lock && bridge_target < TARGET_TOP && engine_lock
                             && search_lane == bridge_target[3:0]);
  assign search_grant = !busy && !bridge_grant && search_valid
                        && !(software_lock && software_lane == search_lane);

  assign lane_answer = west_answer || east_answer;
  assign lane_in_reset = west_in_reset || east_in_reset;
  assign software_release = lane_answer && !owner_search && access_lock
                            && (!access_hold || lane_in_reset);

  always_comb begin
    case (station_addr)
      SEARCH_CTRL: top_read = {lane_mask, 15'h0000, search_enable};
      SEARCH_CFG: top_read = {8'h00, search_config};
      SEARCH_STATUS: top_read = {8'h00, search_status};
      default: top_read = 32'h0;
    endcase
  end

  always_ff @(posedge clk_dsp) begin
    if (dsp_reset) begin
      busy <= 1'b0;
      owner_search <= 1'b0;
      local_access <= 1'b0;
      station_valid <= 1'b0;
      bridge_answer <= 1'b0;
      search_answer <= 1'b0;
      answer_in_reset <= 1'b0;
      software_lock <= 1'b0;
      engine_lock <= 1'b0;
      search_enable <= 1'b0;
      lane_mask <= '0;
      search_config <= '0;
    end else begin
      // Answer of the open access
      bridge_answer <= local_access || (lane_answer && !owner_search);
      search_answer <= lane_answer && owner_search;
      if (local_access) begin
        busy <= 1'b0;
        answer_in_reset <= 1'b0;
        if (station_we && station_addr == SEARCH_CTRL) begin
          search_enable <= station_wdata[0];
          lane_mask <= station_wdata[31:16];
        end
        if (station_we && station_addr == SEARCH_CFG) begin
          search_config <= station_wdata[23:0];
        end
      end else if (lane_answer) begin
        busy <= 1'b0;
        answer_in_reset <= lane_in_reset;
      end

      // Grant
      local_access <= bridge_grant && bridge_target == TARGET_TOP;
      station_valid <= (bridge_grant && bridge_target != TARGET_TOP) || search_grant;
      if (bridge_grant || search_grant) begin
        busy <= 1'b1;
        owner_search <= search_grant;
      end

      // Lane locks
      if (bridge_grant && bridge_lock && bridge_target != TARGET_TOP) begin
        software_lock <= 1'b1;
      end else if (software_release || lane_reset[software_lane]) begin
        software_lock <= 1'b0;
      end
      if (search_grant) begin
        engine_lock <= 1'b1;
      end else if (!search_lock || lane_reset[search_lane]) begin
        engine_lock <= 1'b0;
      end
    end
  end

  // Access fields, answer data and the reset bits for the stations
  always_ff @(posedge clk_dsp) begin
    station_reset <= dsp_reset;
    station_lane_reset <= lane_reset;
    if (bridge_grant) begin
      station_lane <= bridge_target[3:0];
      station_we <= bridge_we;
      station_addr <= bridge_addr;
      station_wdata <= bridge_wdata;
      access_lock <= bridge_lock;
      access_hold <= bridge_hold;
    end else if (search_grant) begin
      station_lane <= search_lane;
      station_we <= search_we;
      station_addr <= search_addr;
      station_wdata <= search_wdata;
      access_lock <= 1'b1;
      access_hold <= 1'b1;
    end
    if (bridge_grant && bridge_lock && bridge_target != TARGET_TOP) begin
      software_lane <= bridge_target[3:0];
    end
    if (local_access) begin
      answer_rdata <= station_we ? 32'h0 : top_read;
    end else if (lane_answer) begin
      answer_rdata <= west_rdata | east_rdata;
    end
  end

endmodule
