// Tile register bank and access timing.
// A request is registered at edge R and performed at edge R + 1, where reg_ack rises for one
// cycle with the read data. Writes to the FFE, DFE, tap and PHASE registers load the adapted
// state in its own module through one-cycle write strobes. The bank runs on a clock gate that
// opens around an access and during reset.
module rxeq_tile_regs
  import rxeq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        reg_req,
  input  logic                        reg_we,
  input  logic [7:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,
  input  logic [5:0]                  c_pre,
  input  logic [5:0]                  c_post,
  input  logic [6:0]                  h1,
  input  logic [7:0]                  level,
  input  logic [FLOAT_TAPS-1:0][6:0]  tap_weight,
  input  logic [7:0]                  phase_code,
  output logic [QUANTITIES-1:0]       adapt_enable,
  output logic                        phase_loop_enable,
  output logic [2:0]                  ffe_step,
  output logic [2:0]                  h1_step,
  output logic [2:0]                  tap_step,
  output logic [2:0]                  level_step,
  output logic [2:0]                  kp,
  output logic [2:0]                  ki,
  output logic [3:0]                  cgain,
  output logic [FLOAT_TAPS-1:0][7:0]  tap_position,
  output logic                        ffe_write,
  output logic                        dfe_write,
  output logic                        phase_write,
  output logic                        control_write,
  output logic [FLOAT_TAPS-1:0]       weight_write,
  output logic [FLOAT_TAPS-1:0]       position_write,
  output logic [31:0]                 write_data
);

  logic bank_clk;
  logic request_valid;
  logic request_write;
  logic [7:0] request_addr;
  logic [31:0] request_data;
  logic write_access;
  logic [31:0] read_value;
  logic [5:0] c_target;

  rxeq_clock_gate u_gate (
    .clk        (clk),
    .enable     (reg_req | request_valid | reg_ack | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  // Request fields, qualified by request_valid
  always_ff @(posedge bank_clk) begin
    request_write <= reg_we;
    request_addr <= reg_addr;
    request_data <= reg_wdata;
  end

  // Write strobes at the access edge
  always_comb begin
    write_access = request_valid & request_write;
    ffe_write = write_access & (request_addr == ADDR_FFE);
    dfe_write = write_access & (request_addr == ADDR_DFE);
    phase_write = write_access & (request_addr == ADDR_PHASE);
    control_write = write_access & (request_addr == ADDR_PHASE_CTRL);
    for (int k = 0; k < FLOAT_TAPS; k++) begin
      position_write[k] = write_access & (request_addr == ADDR_TAP_POS + 8'(k));
      weight_write[k] = write_access & (request_addr == ADDR_TAP_WT + 8'(k));
    end
  end

  assign write_data = request_data;

  // Read data
  always_comb begin
    read_value = '0;
    case (request_addr)
      ADDR_ADAPT: begin
        read_value[QUANTITIES-1:0] = adapt_enable;
        read_value[PHASE_LOOP_BIT] = phase_loop_enable;
      end
      ADDR_STEP: read_value[14:0] = {level_step, 1'b0, tap_step, 1'b0, h1_step, 1'b0, ffe_step};
      ADDR_FFE: read_value[13:0] = {c_post, 2'b00, c_pre};
      ADDR_DFE: read_value[15:0] = {level, 1'b0, h1};
      ADDR_PHASE_CTRL: read_value[21:0] = {c_target, 4'd0, cgain, 1'b0, ki, 1'b0, kp};
      ADDR_PHASE: read_value[7:0] = phase_code;
      ADDR_INFO: read_value[3:0] = 4'(FLOAT_TAPS);
      default: begin
        for (int k = 0; k < FLOAT_TAPS; k++) begin
          if (request_addr == ADDR_TAP_POS + 8'(k)) begin
            read_value[7:0] = tap_position[k];
          end
          if (request_addr == ADDR_TAP_WT + 8'(k)) begin
            read_value[6:0] = tap_weight[k];
          end
        end
      end
    endcase
  end

  // Access and bank registers
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      adapt_enable <= '0;
      phase_loop_enable <= 1'b0;
      ffe_step <= '0;
      h1_step <= '0;
      tap_step <= '0;
      level_step <= '0;
      kp <= '0;
      ki <= '0;
      cgain <= '0;
      c_target <= '0;
      tap_position <= '0;
    end else begin
      request_valid <= reg_req;
      reg_ack <= request_valid;
      reg_rdata <= (request_valid & ~request_write) ? read_value : '0;
      if (write_access & (request_addr == ADDR_ADAPT)) begin
        adapt_enable <= request_data[QUANTITIES-1:0];
        phase_loop_enable <= request_data[PHASE_LOOP_BIT];
      end
      if (write_access & (request_addr == ADDR_STEP)) begin
        ffe_step <= request_data[2:0];
        h1_step <= request_data[6:4];
        tap_step <= request_data[10:8];
        level_step <= request_data[14:12];
      end
      if (control_write) begin
        kp <= request_data[2:0];
        ki <= request_data[6:4];
        cgain <= request_data[11:8];
        c_target <= request_data[21:16];
      end
      for (int k = 0; k < FLOAT_TAPS; k++) begin
        if (position_write[k]) begin
          tap_position[k] <= request_data[7:0];
        end
      end
    end
  end

endmodule
