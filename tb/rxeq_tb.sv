// RXEQ top testbench: replays a two-clock case file from tests/cases and checks every output
`timescale 1ps/1ps

module rxeq_tb;

  localparam int LANES = 16;

  logic                 clk_dsp;
  logic                 clk_mgmt;
  logic                 rst_n;
  logic [LANES*192-1:0] adc_data;
  logic [LANES*32-1:0]  dec_data;
  logic [LANES*8-1:0]   pi_code;
  logic [31:0]          cfg_in_data;
  logic                 cfg_in_valid;
  logic                 cfg_in_last;
  logic                 cfg_in_ready;
  logic [31:0]          cfg_out_data;
  logic                 cfg_out_valid;
  logic                 cfg_out_last;
  logic                 cfg_out_ready;
  logic                 scan_en;
  logic [7:0]           scan_in;
  // Not compared: the routed netlist drives it from the stitched chains
  logic [7:0]           scan_out;

  rxeq dut (
    .clk_dsp       (clk_dsp),
    .clk_mgmt      (clk_mgmt),
    .rst_n         (rst_n),
    .adc_data      (adc_data),
    .dec_data      (dec_data),
    .pi_code       (pi_code),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_last   (cfg_in_last),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_last  (cfg_out_last),
    .cfg_out_ready (cfg_out_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  localparam int MAX_REPORTS = 40;
  localparam longint WATCHDOG_PS = 64'd200_000_000;

  // Bits of the management known field
  localparam int KNOWN_IN_READY  = 0;
  localparam int KNOWN_OUT_VALID = 1;
  localparam int KNOWN_OUT_DATA  = 2;
  localparam int KNOWN_OUT_LAST  = 3;

  // Counters start at their declarations. Verilator folded a count set to zero in the
  // initial block and raised in a loop with delays as if the loop had never run.
  string  test_name;
  string  case_path;
  string  line;
  string  kind;
  real    period_ns;
  int     fd;
  int     fields = 0;
  bit     stop = 1'b0;
  int     errors = 0;
  int     reports = 0;
  int     dsp_cycles = 0;
  int     mgmt_cycles = 0;
  int     marks_open = 0;
  int     latency_max = 0;
  int     latency_min = 1 << 30;
  int     steady_first = 0;
  int     steady_cycles = 0;
  longint steady_bits = 0;
  longint steady_from_ps = 0;
  longint steady_to_ps = 0;
  int     words_in = 0;
  int     words_out = 0;

  // Timeline: periods and first rising edges, in picoseconds
  longint dsp_period = 0;
  longint dsp_first = 0;
  longint mgmt_period = 0;
  longint mgmt_first = 0;

  // One DSP line: reset level at the edge, and each lane's input and expected outputs
  string                lane_token [LANES];
  logic [191:0]         lane_adc [LANES];
  logic [31:0]          lane_dec [LANES];
  logic [7:0]           lane_pi [LANES];
  logic                 field_rst;
  logic [15:0]          field_dec_known;
  logic [15:0]          field_pi_known;
  logic [3:0]           field_lane;
  logic [31:0]          field_mark;
  logic [15:0]          next_mark_lanes = '0;
  logic [LANES*32-1:0]  next_mark_dec = '0;

  logic                 d_rst [$];
  logic [LANES*192-1:0] d_adc [$];
  logic [15:0]          d_dec_known [$];
  logic [15:0]          d_pi_known [$];
  logic [LANES*32-1:0]  d_dec [$];
  logic [LANES*8-1:0]   d_pi [$];
  logic [15:0]          d_mark_lanes [$];
  logic [LANES*32-1:0]  d_mark_dec [$];

  // One management line: inputs, then expected outputs where known
  logic                 field_m_rst;
  logic                 field_in_valid;
  logic [31:0]          field_in_data;
  logic                 field_in_last;
  logic                 field_out_ready;
  logic [3:0]           field_m_known;
  logic                 field_in_ready;
  logic                 field_out_valid;
  logic [31:0]          field_out_data;
  logic                 field_out_last;

  logic                 m_rst [$];
  logic                 m_in_valid [$];
  logic [31:0]          m_in_data [$];
  logic                 m_in_last [$];
  logic                 m_out_ready [$];
  logic [3:0]           m_known [$];
  logic                 m_in_ready [$];
  logic                 m_out_valid [$];
  logic [31:0]          m_out_data [$];
  logic                 m_out_last [$];

  // Marked words in flight
  int                   mark_cycle [$];
  int                   mark_lane [$];
  logic [31:0]          mark_pattern [$];

  task automatic mismatch(input string domain, input int cycle, input string field,
                          input logic [63:0] got, input logic [63:0] want);
    errors++;
    if (reports < MAX_REPORTS) begin
      $display("MISMATCH %s cycle %0d %s got %h want %h", domain, cycle, field, got, want);
      reports++;
    end
  endtask

  task automatic wait_until(input longint when);
    if (when > $time)
      #(when - $time);
  endtask

  // Case file

  task automatic read_case();
    logic [LANES*192-1:0] adc;
    logic [LANES*32-1:0]  dec;
    logic [LANES*8-1:0]   pi;

    while ($fgets(line, fd) > 0 && !stop) begin
      if (line.len() > 1 && line.substr(0, 0) != "#") begin
        kind = line.substr(0, 0);
        if (kind == "T") begin
          fields = $sscanf(line, "T %d %d %d %d", dsp_period, dsp_first, mgmt_period, mgmt_first);
          if (fields != 4) begin
            $display("bad timeline in %s: %s", case_path, line);
            stop = 1'b1;
          end
        end else if (kind == "K") begin
          fields = $sscanf(line, "K %h %h", field_lane, field_mark);
          if (fields != 2) begin
            $display("bad mark line in %s: %s", case_path, line);
            stop = 1'b1;
          end else begin
            next_mark_lanes[field_lane] = 1'b1;
            next_mark_dec[field_lane*32 +: 32] = field_mark;
          end
        end else if (kind == "D") begin
          fields = $sscanf(line, "D %h %h %h %s %s %s %s %s %s %s %s %s %s %s %s %s %s %s %s",
                           field_rst, field_dec_known, field_pi_known,
                           lane_token[0], lane_token[1], lane_token[2], lane_token[3],
                           lane_token[4], lane_token[5], lane_token[6], lane_token[7],
                           lane_token[8], lane_token[9], lane_token[10], lane_token[11],
                           lane_token[12], lane_token[13], lane_token[14], lane_token[15]);
          if (fields != 19) begin
            $display("bad DSP line %0d in %s: %s", d_rst.size(), case_path, line);
            stop = 1'b1;
          end

          // A lane token is adc,dec,pi in hex, or = for the values of the line before
          for (int lane = 0; lane < LANES && !stop; lane++) begin
            if (lane_token[lane] != "=") begin
              if ($sscanf(lane_token[lane], "%h,%h,%h", lane_adc[lane], lane_dec[lane],
                          lane_pi[lane]) != 3) begin
                $display("bad lane %0d on DSP line %0d in %s", lane, d_rst.size(), case_path);
                stop = 1'b1;
              end
            end else if (d_rst.size() == 0) begin
              $display("the first DSP line in %s repeats lane %0d", case_path, lane);
              stop = 1'b1;
            end
            adc[lane*192 +: 192] = lane_adc[lane];
            dec[lane*32 +: 32] = lane_dec[lane];
            pi[lane*8 +: 8] = lane_pi[lane];
          end

          if (!stop) begin
            d_rst.push_back(field_rst);
              d_adc.push_back(adc);
            d_dec_known.push_back(field_dec_known);
            d_pi_known.push_back(field_pi_known);
            d_dec.push_back(dec);
            d_pi.push_back(pi);
            d_mark_lanes.push_back(next_mark_lanes);
            d_mark_dec.push_back(next_mark_dec);
            next_mark_lanes = '0;
            next_mark_dec = '0;
          end
        end else if (kind == "M") begin
          fields = $sscanf(line, "M %h %h %h %h %h %h %h %h %h %h",
                           field_m_rst, field_in_valid, field_in_data, field_in_last, field_out_ready,
                           field_m_known, field_in_ready, field_out_valid, field_out_data,
                           field_out_last);
          if (fields != 10) begin
            $display("bad management line %0d in %s: %s", m_rst.size(), case_path, line);
            stop = 1'b1;
          end else begin
            m_rst.push_back(field_m_rst);
            m_in_valid.push_back(field_in_valid);
            m_in_data.push_back(field_in_data);
            m_in_last.push_back(field_in_last);
            m_out_ready.push_back(field_out_ready);
            m_known.push_back(field_m_known);
            m_in_ready.push_back(field_in_ready);
            m_out_valid.push_back(field_out_valid);
            m_out_data.push_back(field_out_data);
            m_out_last.push_back(field_out_last);
          end
        end else begin
          $display("unknown line in %s: %s", case_path, line);
          stop = 1'b1;
        end
      end
    end
  endtask

  // DSP domain: rising edges at dsp_first + j dsp_period, inputs driven half a period before

  task automatic check_dsp(input int j);
    for (int lane = 0; lane < LANES; lane++) begin
      if (d_dec_known[j][lane] && dec_data[lane*32 +: 32] !== d_dec[j][lane*32 +: 32])
        mismatch("dsp", j, $sformatf("dec_data lane %0d", lane),
                 64'(dec_data[lane*32 +: 32]), 64'(d_dec[j][lane*32 +: 32]));
      if (d_pi_known[j][lane] && pi_code[lane*8 +: 8] !== d_pi[j][lane*8 +: 8])
        mismatch("dsp", j, $sformatf("pi_code lane %0d", lane),
                 64'(pi_code[lane*8 +: 8]), 64'(d_pi[j][lane*8 +: 8]));
    end
  endtask

  // Throughput over the cycles where every lane's decisions are known, and latency of marked
  // words, both taken from the pins
  task automatic measure_dsp(input int j);
    int k;

    if (d_dec_known[j] == 16'hFFFF) begin
      if (steady_cycles == 0) begin
        steady_first = j;
        steady_from_ps = $time;
      end
      steady_cycles++;
      steady_bits += 64'($countones(~(dec_data ^ d_dec[j])));
      steady_to_ps = $time;
    end

    k = 0;
    while (k < mark_cycle.size()) begin
      if (j > mark_cycle[k] + 1 && dec_data[mark_lane[k]*32 +: 32] === mark_pattern[k]) begin
        if (j - mark_cycle[k] > latency_max)
          latency_max = j - mark_cycle[k];
        if (j - mark_cycle[k] < latency_min)
          latency_min = j - mark_cycle[k];
        mark_cycle.delete(k);
        mark_lane.delete(k);
        mark_pattern.delete(k);
        marks_open--;
      end else begin
        k++;
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (d_mark_lanes[j][lane]) begin
        mark_cycle.push_back(j);
        mark_lane.push_back(lane);
        mark_pattern.push_back(d_mark_dec[j][lane*32 +: 32]);
        marks_open++;
      end
    end
  endtask

  task automatic run_dsp();
    for (int j = 0; j < d_rst.size(); j++) begin
      wait_until(dsp_first + j * dsp_period - dsp_period / 2);
      clk_dsp = 1'b0;
      check_dsp(j);
      measure_dsp(j);
      adc_data = d_adc[j];

      wait_until(dsp_first + j * dsp_period);
      clk_dsp = 1'b1;
      if (rst_n !== d_rst[j]) begin
        $display("timeline error: rst_n is %b at DSP edge %0d, the case has %b", rst_n, j, d_rst[j]);
        errors++;
      end
      dsp_cycles++;
    end
    #(dsp_period / 2);
    clk_dsp = 1'b0;
  endtask

  // Management domain, the same way

  task automatic check_mgmt(input int k);
    if (m_known[k][KNOWN_IN_READY] && cfg_in_ready !== m_in_ready[k])
      mismatch("mgmt", k, "cfg_in_ready", 64'(cfg_in_ready), 64'(m_in_ready[k]));
    if (m_known[k][KNOWN_OUT_VALID] && cfg_out_valid !== m_out_valid[k])
      mismatch("mgmt", k, "cfg_out_valid", 64'(cfg_out_valid), 64'(m_out_valid[k]));
    if (m_known[k][KNOWN_OUT_DATA] && cfg_out_data !== m_out_data[k])
      mismatch("mgmt", k, "cfg_out_data", 64'(cfg_out_data), 64'(m_out_data[k]));
    if (m_known[k][KNOWN_OUT_LAST] && cfg_out_last !== m_out_last[k])
      mismatch("mgmt", k, "cfg_out_last", 64'(cfg_out_last), 64'(m_out_last[k]));
  endtask

  task automatic run_mgmt();
    for (int k = 0; k < m_rst.size(); k++) begin
      wait_until(mgmt_first + k * mgmt_period - mgmt_period / 2);
      clk_mgmt = 1'b0;
      check_mgmt(k);
      if (m_in_valid[k] && cfg_in_ready === 1'b1)
        words_in++;
      if (cfg_out_valid === 1'b1 && m_out_ready[k])
        words_out++;
      rst_n = m_rst[k];
      cfg_in_valid = m_in_valid[k];
      cfg_in_data = m_in_data[k];
      cfg_in_last = m_in_last[k];
      cfg_out_ready = m_out_ready[k];

      wait_until(mgmt_first + k * mgmt_period);
      clk_mgmt = 1'b1;
      mgmt_cycles++;
    end
    #(mgmt_period / 2);
    clk_mgmt = 1'b0;
  endtask

  initial begin
    #(WATCHDOG_PS);
    $display("watchdog: no end after %0d ps", WATCHDOG_PS);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    clk_dsp       = 1'b0;
    clk_mgmt      = 1'b0;
    rst_n         = 1'b0;
    adc_data      = '0;
    cfg_in_data   = '0;
    cfg_in_valid  = 1'b0;
    cfg_in_last   = 1'b0;
    cfg_out_ready = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.2412;

    case_path = {"tests/cases/rxeq_", test_name, ".txt"};
    fd = $fopen(case_path, "r");
    if (fd == 0) begin
      $display("cannot open %s", case_path);
      errors++;
    end else begin
      read_case();
      $fclose(fd);
    end

    // The case fixes the timeline, so it must agree with the period that the run asks for
    if (errors == 0 && !stop) begin
      if (dsp_period == 0 || mgmt_period == 0 || d_rst.size() == 0 || m_rst.size() == 0) begin
        $display("%s has no timeline or no cycles", case_path);
        errors++;
      end else if (real'(dsp_period) > 1010.0 * period_ns || real'(dsp_period) < 990.0 * period_ns) begin
        $display("the case's clk_dsp period of %0d ps is not within 1%% of period_ns %f",
                 dsp_period, period_ns);
        errors++;
      end else if (dsp_first < dsp_period / 2 || mgmt_first < mgmt_period / 2) begin
        $display("the case's first edges come before the first half period");
        errors++;
      end
    end
    if (stop)
      errors++;

    if (errors == 0) begin
      $display("test %s, case %s, clk_dsp %0d ps, clk_mgmt %0d ps, %0d and %0d cycles",
               test_name, case_path, dsp_period, mgmt_period, d_rst.size(), m_rst.size());
      rst_n = m_rst[0];
      fork
        run_dsp();
        run_mgmt();
      join
    end

    if (marks_open > 0) begin
      $display("%0d marked words never reached dec_data", marks_open);
      errors++;
    end
    $display("DSP cycles %0d, management cycles %0d, stream words %0d in and %0d out, mismatches %0d",
             dsp_cycles, mgmt_cycles, words_in, words_out, errors);

    if (test_name == "workload") begin
      if (steady_cycles == 0 || latency_max == 0) begin
        $display("workload has no steady window or no marked word");
        errors++;
      end else begin
        $display("steady window from DSP cycle %0d, %0d cycles, %0d decision bits",
                 steady_first, steady_cycles, steady_bits);
        $display("latency from %0d to %0d cycles", latency_min, latency_max);
        $display("FIGURE decisions_per_cycle %0d", steady_bits / steady_cycles);
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE cycles %0d", dsp_cycles);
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
