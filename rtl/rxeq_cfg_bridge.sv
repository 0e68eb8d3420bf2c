// Four-phase bridge of register accesses from clk_mgmt to clk_dsp.
// The management side raises a request with its fields held, the DSP side
// takes them once its synchronizer shows the request and asks the bus root, and
// raises the acknowledge with the answer held. Each side lowers its level only
// after it has seen the other's, so every crossing is a synchronized level or
// data held stable under one.
module rxeq_cfg_bridge (
  // Management side
  input  logic        clk_mgmt,
  input  logic        mgmt_rst_n,
  input  logic        start,
  input  logic        start_we,
  input  logic [4:0]  start_target,
  input  logic [7:0]  start_addr,
  input  logic [31:0] start_wdata,
  input  logic        start_lock,
  input  logic        start_hold,
  input  logic        release_request,
  output logic        acknowledged,
  output logic [31:0] answer_rdata,
  output logic        answer_in_reset,

  // DSP side
  input  logic        clk_dsp,
  input  logic        dsp_reset,
  output logic        bus_valid,
  output logic        bus_we,
  output logic [4:0]  bus_target,
  output logic [7:0]  bus_addr,
  output logic [31:0] bus_wdata,
  output logic        bus_lock,
  output logic        bus_hold,
  input  logic        bus_grant,
  input  logic        bus_answer,
  input  logic [31:0] bus_rdata,
  input  logic        bus_in_reset
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ACK
  } state_t;

  logic request;
  logic held_we;
  logic [4:0] held_target;
  logic [7:0] held_addr;
  logic [31:0] held_wdata;
  logic held_lock;
  logic held_hold;
  logic request_seen;
  logic acknowledge;
  state_t state;

  // Management side: request level and held fields
  always_ff @(posedge clk_mgmt) begin
    if (!mgmt_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (release_request) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk_mgmt) begin
    if (start) begin
      held_we <= start_we;
      held_target <= start_target;
      held_addr <= start_addr;
      held_wdata <= start_wdata;
      held_lock <= start_lock;
      held_hold <= start_hold;
    end
  end

  rxeq_sync u_ack_sync (
    .clk     (clk_mgmt),
    .rst_n   (mgmt_rst_n),
    .async_in(acknowledge),
    .sync_out(acknowledged)
  );

  // DSP side
  rxeq_sync u_request_sync (
    .clk     (clk_dsp),
    .rst_n   (!dsp_reset),
    .async_in(request),
    .sync_out(request_seen)
  );

  always_ff @(posedge clk_dsp) begin
    if (dsp_reset) begin
      state <= IDLE;
      bus_valid <= 1'b0;
      acknowledge <= 1'b0;
      answer_in_reset <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= WAIT;
            bus_valid <= 1'b1;
          end
        end

        WAIT: begin
          if (bus_grant) begin
            bus_valid <= 1'b0;
          end
          if (bus_answer) begin
            state <= ACK;
            acknowledge <= 1'b1;
            answer_in_reset <= bus_in_reset;
          end
        end

        ACK: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Fields are stable while the request is high
  always_ff @(posedge clk_dsp) begin
    if (state == IDLE && request_seen) begin
      bus_we <= held_we;
      bus_target <= held_target;
      bus_addr <= held_addr;
      bus_wdata <= held_wdata;
      bus_lock <= held_lock;
      bus_hold <= held_hold;
    end
    if (state == WAIT && bus_answer) begin
      answer_rdata <= bus_rdata;
    end
  end

endmodule
