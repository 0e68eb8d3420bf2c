// Kit clock gate, which its Liberty gives only as a state table
module ICG_CELL (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);
  logic enable;

  always_latch begin
    if (!CLK) enable = ENA | SE;
  end

  assign GCLK = CLK & enable;
endmodule
