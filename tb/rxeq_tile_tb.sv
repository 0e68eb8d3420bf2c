// Lane tile testbench: replays a case file from tests/cases and checks every registered output
`timescale 1ps/1ps

module rxeq_tile_tb;

  logic         clk_dsp;
  logic         rst_n;
  logic [191:0] adc_data;
  logic [31:0]  dec_data;
  logic [7:0]   pi_code;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [63:0]  snp_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  // Not compared: the routed netlist drives it from the stitched chains
  logic [7:0]   scan_out;

  rxeq_tile dut (
    .clk_dsp   (clk_dsp),
    .rst_n     (rst_n),
    .adc_data  (adc_data),
    .dec_data  (dec_data),
    .pi_code   (pi_code),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .snp_data  (snp_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  localparam int MAX_REPORTS = 40;
  localparam longint WATCHDOG_PS = 64'd100_000_000;

  // Bits of the known field
  localparam int KNOWN_DEC  = 0;
  localparam int KNOWN_PI   = 1;
  localparam int KNOWN_REG  = 2;
  localparam int KNOWN_SNP  = 3;
  localparam int MARKED     = 4;

  string  test_name;
  string  case_path;
  string  line;
  real    period_ns;
  int     half_ps;
  int     fd;
  // Counters start at their declarations. Verilator folded a count set to zero in the
  // initial block and raised in a loop with delays as if the loop had never run.
  int     fields = 0;
  bit     stop = 1'b0;
  int     cycle = 0;
  int     errors = 0;
  int     reports = 0;
  int     marks_open = 0;
  int     latency_max = 0;
  int     latency_min = 1 << 30;
  int     steady_first = 0;
  int     steady_cycles = 0;
  longint steady_bits = 0;
  longint steady_from_ps = 0;
  longint steady_to_ps = 0;

  // One line of the case file
  logic         in_rst_n;
  logic         in_req;
  logic         in_we;
  logic [7:0]   in_addr;
  logic [31:0]  in_wdata;
  logic [191:0] in_adc;
  logic [7:0]   known;
  logic [31:0]  want_dec;
  logic [7:0]   want_pi;
  logic         want_ack;
  logic [31:0]  want_rdata;
  logic [63:0]  want_snp;
  logic [31:0]  mark_dec;

  // Marked words in flight: drive cycle and expected decisions
  int           mark_cycle [$];
  logic [31:0]  mark_pattern [$];

  task automatic mismatch(input string field, input logic [63:0] got, input logic [63:0] want);
    errors++;
    if (reports < MAX_REPORTS) begin
      $display("MISMATCH cycle %0d %s got %h want %h", cycle, field, got, want);
      reports++;
    end
  endtask

  task automatic check_outputs();
    if (known[KNOWN_DEC] && dec_data !== want_dec)
      mismatch("dec_data", 64'(dec_data), 64'(want_dec));
    if (known[KNOWN_PI] && pi_code !== want_pi)
      mismatch("pi_code", 64'(pi_code), 64'(want_pi));
    if (known[KNOWN_REG] && reg_ack !== want_ack)
      mismatch("reg_ack", 64'(reg_ack), 64'(want_ack));
    if (known[KNOWN_REG] && reg_rdata !== want_rdata)
      mismatch("reg_rdata", 64'(reg_rdata), 64'(want_rdata));
    if (known[KNOWN_SNP] && snp_data !== want_snp)
      mismatch("snp_data", snp_data, want_snp);
  endtask

  // Throughput and latency, taken from the pins
  task automatic measure();
    int k;

    if (known[KNOWN_DEC]) begin
      if (steady_cycles == 0) begin
        steady_first = cycle;
        steady_from_ps = $time;
      end
      steady_cycles++;
      steady_bits += 64'($countones(~(dec_data ^ want_dec)));
      steady_to_ps = $time;
    end

    // A word driven at line m is captured at edge m and launched no earlier than edge m + 1
    k = 0;
    while (k < mark_cycle.size()) begin
      if (cycle > mark_cycle[k] + 1 && dec_data === mark_pattern[k]) begin
        if (cycle - mark_cycle[k] > latency_max)
          latency_max = cycle - mark_cycle[k];
        if (cycle - mark_cycle[k] < latency_min)
          latency_min = cycle - mark_cycle[k];
        mark_cycle.delete(k);
        mark_pattern.delete(k);
        marks_open--;
      end else begin
        k++;
      end
    end
  endtask

  task automatic drive_inputs();
    rst_n     = in_rst_n;
    reg_req   = in_req;
    reg_we    = in_we;
    reg_addr  = in_addr;
    reg_wdata = in_wdata;
    adc_data  = in_adc;
    if (known[MARKED]) begin
      mark_cycle.push_back(cycle);
      mark_pattern.push_back(mark_dec);
      marks_open++;
    end
  endtask

  // One line a cycle until the end of the file or a malformed line
  task automatic replay();
    while ($fgets(line, fd) > 0 && !stop) begin
      if (line.len() > 1 && line.substr(0, 0) != "#") begin
        fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h",
                         in_rst_n, in_req, in_we, in_addr, in_wdata, in_adc,
                         known, want_dec, want_pi, want_ack, want_rdata, want_snp, mark_dec);
        if (fields != 13) begin
          $display("bad line after cycle %0d in %s: %s", cycle, case_path, line);
          errors++;
          stop = 1'b1;
        end else begin
          // Outputs as registered by the last edge, then the inputs for the next
          check_outputs();
          measure();
          drive_inputs();

          #(half_ps);
          clk_dsp = 1'b1;
          #(half_ps);
          clk_dsp = 1'b0;
          cycle++;
        end
      end
    end
  endtask

  initial begin
    #(WATCHDOG_PS);
    $display("watchdog: no end after %0d ps", WATCHDOG_PS);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    clk_dsp   = 1'b0;
    rst_n     = 1'b0;
    adc_data  = '0;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    scan_en   = 1'b0;
    scan_in   = '0;
    mark_dec  = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.2412;

    // The clock runs on whole picoseconds, so the period is rounded to an even number
    half_ps = int'(period_ns * 500.0);
    case_path = {"tests/cases/tile_", test_name, ".txt"};
    fd = 0;
    if (half_ps < 1 || (2.0 * half_ps - period_ns * 1000.0) > 0.01 * period_ns * 1000.0
        || (period_ns * 1000.0 - 2.0 * half_ps) > 0.01 * period_ns * 1000.0) begin
      $display("period_ns %f cannot be met on a 1 ps grid", period_ns);
      errors++;
    end else begin
      fd = $fopen(case_path, "r");
      if (fd == 0) begin
        $display("cannot open %s", case_path);
        errors++;
      end
    end

    if (fd != 0) begin
      $display("test %s, case %s, clock %0d ps", test_name, case_path, 2 * half_ps);
      replay();
      $fclose(fd);
    end

    if (cycle == 0) begin
      $display("no cycles in %s", case_path);
      errors++;
    end
    if (marks_open > 0) begin
      $display("%0d marked words never reached dec_data", marks_open);
      errors++;
    end

    $display("cycles %0d, mismatches %0d", cycle, errors);
    if (test_name == "workload") begin
      if (steady_cycles == 0 || latency_max == 0) begin
        $display("workload has no steady window or no marked word");
        errors++;
      end else begin
        $display("steady window from cycle %0d, %0d cycles, %0d decision bits",
                 steady_first, steady_cycles, steady_bits);
        $display("latency from %0d to %0d cycles", latency_min, latency_max);
        $display("FIGURE decisions_per_cycle %0d", steady_bits / steady_cycles);
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE cycles %0d", cycle);
        $display("FIGURE steady_from_ns %0d", steady_from_ps / 1000);
        $display("FIGURE steady_to_ns %0d", steady_to_ps / 1000);
      end
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
