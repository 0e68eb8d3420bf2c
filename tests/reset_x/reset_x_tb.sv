// Four-state reset check: no control output may be unknown once reset has been applied
`timescale 1ps/1ps

module reset_x_tile_tb;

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

  localparam int HALF_PS = 621;

  string  case_path;
  string  key;
  string  text;
  integer fd;
  integer value;
  integer reset_cycles;
  integer watch_cycles;
  integer unknown;
  integer acks;
  integer cycle;

  initial begin
    clk_dsp   = 1'b0;
    rst_n     = 1'b1;
    adc_data  = '0;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    scan_en   = 1'b0;
    scan_in   = '0;
    reset_cycles = -1;
    watch_cycles = -1;
    unknown = 0;
    acks = 0;

    if (!$value$plusargs("case=%s", case_path)) begin
      $display("reset_x tile: FAIL (no +case)");
      $finish;
    end
    fd = $fopen(case_path, "r");
    if (fd == 0) begin
      $display("reset_x tile: FAIL (cannot open %0s)", case_path);
      $finish;
    end
    while ($fgets(text, fd) > 0) begin
      if ($sscanf(text, "%s %d", key, value) == 2) begin
        if (key == "reset_cycles")
          reset_cycles = value;
        else if (key == "watch_cycles")
          watch_cycles = value;
      end
    end
    $fclose(fd);
    if (reset_cycles < 0 || watch_cycles < 1) begin
      $display("reset_x tile: FAIL (%0s lacks reset_cycles or watch_cycles)", case_path);
      $finish;
    end

    // Reset from an unknown state
    if (reset_cycles > 0)
      rst_n = 1'b0;
    repeat (reset_cycles) begin
      #(HALF_PS) clk_dsp = 1'b1;
      #(HALF_PS) clk_dsp = 1'b0;
    end
    rst_n = 1'b1;

    // Watch reg_ack, and the read data of two reset registers: ADAPT in the first cycle after
    // reset, where a bank that never clocked its reset would show, and DFE
    for (cycle = 0; cycle < watch_cycles; cycle++) begin
      reg_req  = (cycle == 0 || cycle == 5);
      reg_we   = 1'b0;
      reg_addr = (cycle == 5) ? 8'h03 : 8'h00;
      #(HALF_PS) clk_dsp = 1'b1;
      #(HALF_PS) clk_dsp = 1'b0;
      if ($isunknown(reg_ack) || (reg_ack === 1'b1 && $isunknown(reg_rdata))) begin
        if (unknown < 5)
          $display("reg_ack %b reg_rdata %h in cycle %0d after reset", reg_ack, reg_rdata, cycle);
        unknown++;
      end else if (reg_ack) begin
        acks++;
      end
    end

    if (unknown == 0 && acks == 2)
      $display("reset_x tile: PASS");
    else
      $display("reset_x tile: FAIL (%0d unknown, %0d of 2 answers)", unknown, acks);
    $finish;
  end

endmodule


module reset_x_top_tb;

  logic           clk_dsp;
  logic           clk_mgmt;
  logic           rst_n;
  logic [3071:0]  adc_data;
  logic [511:0]   dec_data;
  logic [127:0]   pi_code;
  logic [31:0]    cfg_in_data;
  logic           cfg_in_valid;
  logic           cfg_in_last;
  logic           cfg_in_ready;
  logic [31:0]    cfg_out_data;
  logic           cfg_out_valid;
  logic           cfg_out_last;
  logic           cfg_out_ready;
  logic           scan_en;
  logic [7:0]     scan_in;
  logic [7:0]     scan_out;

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

  localparam int DSP_HALF_PS  = 621;
  localparam int MGMT_HALF_PS = 2500;

  string  case_path;
  string  key;
  string  text;
  integer fd;
  integer value;
  integer reset_cycles;
  integer watch_cycles;
  integer unknown;
  integer responses;
  integer cycle;
  integer sent;

  // Two reads after reset: the management registers, then lane 0's first four registers
  // through the bridge
  logic [31:0] request [0:1];

  // Rising edges of clk_dsp fall on even and those of clk_mgmt on odd picoseconds
  initial begin
    clk_dsp = 1'b0;
    #(DSP_HALF_PS + 1);
    clk_dsp = 1'b1;
    forever #(DSP_HALF_PS) clk_dsp = ~clk_dsp;
  end

  initial begin
    clk_mgmt = 1'b0;
    #(1);
    forever #(MGMT_HALF_PS) clk_mgmt = ~clk_mgmt;
  end

  task automatic check_controls();
    // One $isunknown a signal: Icarus 13 reports a concatenation of known bits as unknown
    if ($isunknown(cfg_in_ready) || $isunknown(cfg_out_valid) || $isunknown(cfg_out_last)
        || (cfg_out_valid === 1'b1 && $isunknown(cfg_out_data))) begin
      if (unknown < 5)
        $display("cfg_in_ready %b cfg_out_valid %b cfg_out_last %b cfg_out_data %h in cycle %0d after reset",
                 cfg_in_ready, cfg_out_valid, cfg_out_last, cfg_out_data, cycle);
      unknown++;
    end
  endtask

  initial begin
    rst_n         = 1'b1;
    adc_data      = '0;
    cfg_in_data   = '0;
    cfg_in_valid  = 1'b0;
    cfg_in_last   = 1'b0;
    cfg_out_ready = 1'b1;
    scan_en       = 1'b0;
    scan_in       = '0;
    reset_cycles = -1;
    watch_cycles = -1;
    unknown = 0;
    responses = 0;
    sent = 0;
    request[0] = {4'd2, 7'd0, 5'd17, 8'h00, 8'd2};
    request[1] = {4'd2, 7'd0, 5'd0, 8'h00, 8'd4};

    if (!$value$plusargs("case=%s", case_path)) begin
      $display("reset_x top: FAIL (no +case)");
      $finish;
    end
    fd = $fopen(case_path, "r");
    if (fd == 0) begin
      $display("reset_x top: FAIL (cannot open %0s)", case_path);
      $finish;
    end
    while ($fgets(text, fd) > 0) begin
      if ($sscanf(text, "%s %d", key, value) == 2) begin
        if (key == "reset_cycles")
          reset_cycles = value;
        else if (key == "watch_cycles")
          watch_cycles = value;
      end
    end
    $fclose(fd);
    if (reset_cycles < 0 || watch_cycles < 1) begin
      $display("reset_x top: FAIL (%0s lacks reset_cycles or watch_cycles)", case_path);
      $finish;
    end

    // Reset from an unknown state, timed in clk_mgmt cycles
    @(negedge clk_mgmt);
    if (reset_cycles > 0)
      rst_n = 1'b0;
    repeat (reset_cycles) @(negedge clk_mgmt);
    rst_n = 1'b1;

    // Watch the stream controls, sending each read as soon as it is taken. Outputs come from
    // flops, so what stands at a falling edge is what the next rising edge sees.
    for (cycle = 0; cycle < watch_cycles; cycle++) begin
      check_controls();
      cfg_in_valid = (sent < 2);
      cfg_in_last  = (sent < 2);
      cfg_in_data  = request[sent % 2];
      if (cfg_in_valid && cfg_in_ready === 1'b1)
        sent++;
      if (cfg_out_valid === 1'b1 && cfg_out_last === 1'b1)
        responses++;
      @(negedge clk_mgmt);
    end

    if (unknown == 0 && responses == 2)
      $display("reset_x top: PASS");
    else
      $display("reset_x top: FAIL (%0d unknown, %0d of 2 responses)", unknown, responses);
    $finish;
  end

endmodule
