// RXEQ sizes, derived widths and tile register addresses
package rxeq_pkg;

  // Floating taps per lane, 2 to 6
  localparam int FLOAT_TAPS = 2;

  // Word layout
  localparam int SYMBOLS = 32;
  localparam int SAMPLE_BITS = 6;
  localparam int WORD_BITS = SYMBOLS * SAMPLE_BITS;

  // Floating-tap sum width, from |v - h1| <= 190 + 64 (FLOAT_TAPS + 1)
  localparam int VW = (FLOAT_TAPS > 4) ? 11 : 10;

  // Decision words kept behind the newest one: delays reach 351 UI
  localparam int HISTORY_WORDS = 7;

  // Adapted quantities, in ADAPT bit order: c_pre, c_post, h1, L, then f_k
  localparam int QUANTITIES = 4 + FLOAT_TAPS;
  localparam int INTEGRATOR_BITS = 18;
  localparam int PHASE_LOOP_BIT = 10;

  // Tile register map
  localparam logic [7:0] ADDR_ADAPT = 8'h00;
  localparam logic [7:0] ADDR_STEP = 8'h01;
  localparam logic [7:0] ADDR_FFE = 8'h02;
  localparam logic [7:0] ADDR_DFE = 8'h03;
  localparam logic [7:0] ADDR_PHASE_CTRL = 8'h04;
  localparam logic [7:0] ADDR_PHASE = 8'h05;
  localparam logic [7:0] ADDR_INFO = 8'h06;
  localparam logic [7:0] ADDR_TAP_POS = 8'h10;
  localparam logic [7:0] ADDR_TAP_WT = 8'h18;

  // Ones in a decision-wide word, as a tree of small adders
  function automatic logic [5:0] count_ones(input logic [SYMBOLS-1:0] bits);
    logic [15:0][1:0] pairs;
    logic [7:0][2:0] quads;
    logic [3:0][3:0] octets;
    logic [1:0][4:0] halves;
    for (int i = 0; i < 16; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = {1'b0, octets[2*i]} + {1'b0, octets[2*i+1]};
    end
    return {1'b0, halves[0]} + {1'b0, halves[1]};
  endfunction

endpackage
