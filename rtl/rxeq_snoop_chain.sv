// One stage of the snoop chain, placed with its lane's station
module rxeq_snoop_chain #(
  parameter int LANE = 0
) (
  input  logic        clk_dsp,
  input  logic        up_select_valid,
  input  logic [3:0]  up_select_lane,
  output logic        select_valid,
  output logic [3:0]  select_lane,
  input  logic [63:0] tile_snoop,
  input  logic [63:0] outer_snoop,
  output logic [63:0] snoop
);

  logic selected;

  assign selected = select_valid && select_lane == 4'(LANE);

  always_ff @(posedge clk_dsp) begin
    select_valid <= up_select_valid;
    select_lane <= up_select_lane;
    snoop <= (selected ? tile_snoop : 64'h0) | outer_snoop;
  end

endmodule
