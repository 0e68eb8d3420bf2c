// Scan shift through every chain, checked against the traced lengths and inversions
module scan_tb;
  `include "chains.svh"

  localparam int PATTERN_BITS = 96;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic pattern [PATTERN_BITS];
  int longest;
  int mismatches [CHAINS];
  int first_miss [CHAINS];
  int checked [CHAINS];
  int index;
  int failed;

  `include "dut.svh"

  // Shift clock, 10 ns on every clock pin
  always #5 clock = ~clock;

  initial begin
    // Walking one, then alternating bits, a run of ones and pairs
    for (int i = 0; i < PATTERN_BITS; i++) begin
      if (i < 32) pattern[i] = (i == 16);
      else if (i < 64) pattern[i] = i[0];
      else if (i < 80) pattern[i] = 1'b1;
      else pattern[i] = i[1];
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      mismatches[chain] = 0;
      first_miss[chain] = -1;
      checked[chain] = 0;
    end

    // Bit c enters at cycle c and must leave at cycle c + LENGTH. The output
    // is read 8 ns after the edge, once the lockup latches are open.
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(posedge clock);
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[cycle] : 1'b0;
      end
      #6;
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle - LENGTH[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[index] ^ INVERTS[chain])) begin
            if (mismatches[chain] == 0) first_miss[chain] = index;
            mismatches[chain]++;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && checked[chain] == PATTERN_BITS) begin
        $display("chain %0d: %0d bits out after %0d cycles: PASS", chain, PATTERN_BITS, LENGTH[chain]);
      end else begin
        $display("chain %0d: %0d of %0d bits wrong after %0d cycles, first at bit %0d: FAIL",
                 chain, mismatches[chain] + PATTERN_BITS - checked[chain], PATTERN_BITS, LENGTH[chain],
                 first_miss[chain]);
        failed++;
      end
    end
    $display("scan: %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end
endmodule
