// Register-bus station of one lane.
// The station passes each access and the reset bits one stage further from the
// bus root, gives its own tile the access and its reset, and returns a fixed
// three cycles later either the tile's answer or "in reset". It is reset only
// with the DSP domain, so an access to a lane in reset is always answered.
module rxeq_reg_station #(
  parameter int LANE = 0
) (
  input  logic        clk_dsp,

  // From the station nearer the root
  input  logic        up_valid,
  input  logic [3:0]  up_lane,
  input  logic        up_we,
  input  logic [7:0]  up_addr,
  input  logic [31:0] up_wdata,
  input  logic        up_reset,
  input  logic [15:0] up_lane_reset,
  input  logic        up_select_valid,
  input  logic [3:0]  up_select_lane,

  // To the station further out
  output logic        valid,
  output logic [3:0]  lane,
  output logic        we,
  output logic [7:0]  addr,
  output logic [31:0] wdata,
  output logic        reset,
  output logic [15:0] lane_reset,
  output logic        select_valid,
  output logic [3:0]  select_lane,

  // Answers and snoop words, from further out and towards the root
  input  logic        outer_answer,
  input  logic        outer_in_reset,
  input  logic [31:0] outer_rdata,
  input  logic [63:0] outer_snoop,
  output logic        answer,
  output logic        answer_in_reset,
  output logic [31:0] answer_rdata,
  output logic [63:0] snoop,

  // Tile
  output logic        tile_rst_n,
  output logic        tile_req,
  input  logic        tile_ack,
  input  logic [31:0] tile_rdata,
  input  logic [63:0] tile_snoop
);

  logic own;
  logic own_in_reset;
  logic [2:0] pending;
  logic [2:0] pending_in_reset;
  logic tile_answers;

  assign own = up_valid && up_lane == 4'(LANE);
  assign own_in_reset = up_lane_reset[LANE];
  assign tile_answers = pending[2] && !pending_in_reset[2] && tile_ack;

  // Reset bits travel with the accesses
  always_ff @(posedge clk_dsp) begin
    reset <= up_reset;
    lane_reset <= up_lane_reset;
    tile_rst_n <= !own_in_reset;
  end

  always_ff @(posedge clk_dsp) begin
    if (up_reset) begin
      valid <= 1'b0;
      tile_req <= 1'b0;
      pending <= '0;
      pending_in_reset <= '0;
      answer <= 1'b0;
      answer_in_reset <= 1'b0;
    end else begin
      valid <= up_valid && !own;
      tile_req <= own && !own_in_reset;
      pending <= {pending[1:0], own};
      pending_in_reset <= {pending_in_reset[1:0], own && own_in_reset};
      answer <= pending[2] || outer_answer;
      answer_in_reset <= (pending[2] && (pending_in_reset[2] || !tile_ack)) || outer_in_reset;
    end
  end

  // Access fields, also the tile's reg_we, reg_addr and reg_wdata
  always_ff @(posedge clk_dsp) begin
    if (up_valid) begin
      lane <= up_lane;
      we <= up_we;
      addr <= up_addr;
      wdata <= up_wdata;
    end
    answer_rdata <= (tile_answers ? tile_rdata : 32'h0) | outer_rdata;
  end

  rxeq_snoop_chain #(
    .LANE(LANE)
  ) u_snoop (
    .clk_dsp        (clk_dsp),
    .up_select_valid(up_select_valid),
    .up_select_lane (up_select_lane),
    .select_valid   (select_valid),
    .select_lane    (select_lane),
    .tile_snoop     (tile_snoop),
    .outer_snoop    (outer_snoop),
    .snoop          (snoop)
  );

endmodule
