// Configuration endpoint and management registers.
// It takes one request packet at a time, checks its header, and makes each
// register access as soon as the word that needs it is taken, through the
// bridge for the DSP targets. Read data waits in a sixteen-word buffer, since
// the response header carries a status that the last access can still change.
module rxeq_cfg_endpoint (
  input  logic        clk_mgmt,
  input  logic        rst_n,

  // Streams
  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_valid,
  input  logic        cfg_in_last,
  output logic        cfg_in_ready,
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_valid,
  output logic        cfg_out_last,
  input  logic        cfg_out_ready,

  // Bridge
  output logic        bridge_start,
  output logic        bridge_we,
  output logic [4:0]  bridge_target,
  output logic [7:0]  bridge_addr,
  output logic [31:0] bridge_wdata,
  output logic        bridge_lock,
  output logic        bridge_hold,
  output logic        bridge_release,
  input  logic        bridge_acknowledged,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_in_reset,

  // Management registers
  output logic        dsp_soft_reset,
  output logic [15:0] lane_soft_reset
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [4:0] TARGET_TOP = 5'd16;
  localparam logic [4:0] TARGET_MGMT = 5'd17;
  localparam logic [2:0] DONE = 3'd0;
  localparam logic [2:0] BAD_OPCODE = 3'd1;
  localparam logic [2:0] BAD_TARGET = 3'd2;
  localparam logic [2:0] BAD_LENGTH = 3'd3;
  localparam logic [2:0] IN_RESET = 3'd4;

  typedef enum logic [2:0] {
    HEAD,
    WDATA,
    ACCESS,
    MREAD,
    DRAIN,
    LOAD,
    RESP
  } state_t;

  state_t state;
  logic take;
  logic [3:0] opcode;
  logic [4:0] target;
  logic [7:0] base;
  logic [7:0] count;
  logic [2:0] status;
  logic [3:0] index;
  logic [4:0] words;
  logic lock;
  logic access_last;
  logic acknowledge_seen;
  logic access_in_reset;
  logic [31:0] buffer [16];

  // Header fields as they arrive
  logic [3:0] head_opcode;
  logic [4:0] head_target;
  logic [7:0] head_base;
  logic [7:0] head_count;
  logic head_in_reset;
  logic head_lock;
  logic [2:0] head_status;

  // Step signals
  logic take_header;
  logic take_data;
  logic mgmt_target;
  logic last_data;
  logic [4:0] words_next;
  logic length_bad;
  logic capture;
  logic complete;
  logic read_more;
  logic [7:0] data_addr;
  logic [31:0] mgmt_read;
  logic [2:0] status_after_access;

  assign take = cfg_in_valid && cfg_in_ready;
  assign take_header = state == HEAD && take;
  assign take_data = state == WDATA && take;
  assign mgmt_target = target == TARGET_MGMT;
  assign last_data = index == 4'(count - 8'd1);
  assign words_next = words == 5'd31 ? words : words + 5'd1;
  assign length_bad = opcode == OP_WRITE && 8'(words_next) != count;
  assign capture = state == ACCESS && !acknowledge_seen && bridge_acknowledged;
  assign complete = state == ACCESS && acknowledge_seen && !bridge_acknowledged;
  assign read_more = complete && opcode == OP_READ && !access_in_reset && !last_data;
  assign data_addr = base + 8'(index);
  assign status_after_access = access_in_reset ? merge(status, IN_RESET) : status;

  // Header decode
  assign head_opcode = cfg_in_data[31:28];
  assign head_target = cfg_in_data[20:16];
  assign head_base = cfg_in_data[15:8];
  assign head_count = cfg_in_data[7:0];
  assign head_lock = head_target < TARGET_TOP
                     && (8'(head_base - 8'h10) < 8'd16 || 8'(8'h10 - head_base) < head_count);

  always_comb begin
    if (head_target < TARGET_TOP) begin
      head_in_reset = dsp_soft_reset || lane_soft_reset[head_target[3:0]];
    end else if (head_target == TARGET_TOP) begin
      head_in_reset = dsp_soft_reset;
    end else begin
      head_in_reset = 1'b0;
    end
  end

  always_comb begin
    if (head_opcode != OP_WRITE && head_opcode != OP_READ) begin
      head_status = BAD_OPCODE;
    end else if (head_target > TARGET_MGMT) begin
      head_status = BAD_TARGET;
    end else if (head_count == 8'd0 || head_count > 8'd16
                 || (head_opcode == OP_READ && !cfg_in_last)
                 || (head_opcode == OP_WRITE && cfg_in_last)) begin
      head_status = BAD_LENGTH;
    end else if (head_in_reset) begin
      head_status = IN_RESET;
    end else begin
      head_status = DONE;
    end
  end

  // The table's first status wins, done standing for none yet
  function automatic logic [2:0] merge(input logic [2:0] current, input logic [2:0] found);
    if (current == DONE || found < current) begin
      return found;
    end
    return current;
  endfunction

  always_comb begin
    case (data_addr)
      8'h00: mgmt_read = {31'h0, dsp_soft_reset};
      8'h01: mgmt_read = {16'h0, lane_soft_reset};
      default: mgmt_read = 32'h0;
    endcase
  end

  // Bridge requests: the first read at its header, each write at its word and
  // each further read when the previous access completes
  always_comb begin
    bridge_start = 1'b0;
    bridge_we = 1'b0;
    bridge_target = target;
    bridge_addr = data_addr;
    bridge_wdata = cfg_in_data;
    bridge_lock = lock;
    bridge_hold = 1'b0;
    if (take_header && head_status == DONE && head_opcode == OP_READ && head_target != TARGET_MGMT) begin
      bridge_start = 1'b1;
      bridge_target = head_target;
      bridge_addr = head_base;
      bridge_lock = head_lock;
      bridge_hold = head_lock && head_count > 8'd1;
    end else if (take_data && !mgmt_target) begin
      bridge_start = 1'b1;
      bridge_we = 1'b1;
      bridge_hold = lock && !cfg_in_last && !last_data;
    end else if (read_more) begin
      bridge_start = 1'b1;
      bridge_addr = data_addr + 8'd1;
      bridge_hold = lock && 8'(index) + 8'd2 < count;
    end
  end

  assign bridge_release = capture;

  // Packet sequencer
  always_ff @(posedge clk_mgmt) begin
    if (!rst_n) begin
      state <= HEAD;
      cfg_in_ready <= 1'b0;
      cfg_out_valid <= 1'b0;
      cfg_out_data <= '0;
      cfg_out_last <= 1'b0;
      status <= DONE;
      index <= '0;
      words <= '0;
      acknowledge_seen <= 1'b0;
      access_in_reset <= 1'b0;
      dsp_soft_reset <= 1'b0;
      lane_soft_reset <= '0;
    end else begin
      case (state)
        HEAD: begin
          if (!take) begin
            cfg_in_ready <= 1'b1;
          end else begin
            status <= head_status;
            index <= '0;
            words <= '0;
            if (head_status != DONE) begin
              state <= cfg_in_last ? LOAD : DRAIN;
              cfg_in_ready <= !cfg_in_last;
            end else if (head_opcode == OP_WRITE) begin
              state <= WDATA;
            end else if (head_target == TARGET_MGMT) begin
              state <= MREAD;
              cfg_in_ready <= 1'b0;
            end else begin
              state <= ACCESS;
              cfg_in_ready <= 1'b0;
            end
          end
        end

        WDATA: begin
          if (take) begin
            words <= words_next;
            if (mgmt_target) begin
              if (data_addr == 8'h00) begin
                dsp_soft_reset <= cfg_in_data[0];
              end
              if (data_addr == 8'h01) begin
                lane_soft_reset <= cfg_in_data[15:0];
              end
              if (cfg_in_last) begin
                status <= length_bad ? merge(status, BAD_LENGTH) : status;
                state <= LOAD;
                cfg_in_ready <= 1'b0;
              end else if (last_data) begin
                status <= merge(status, BAD_LENGTH);
                state <= DRAIN;
              end else begin
                index <= index + 4'd1;
              end
            end else begin
              state <= ACCESS;
              cfg_in_ready <= 1'b0;
            end
          end
        end

        ACCESS: begin
          if (capture) begin
            acknowledge_seen <= 1'b1;
            access_in_reset <= bridge_in_reset;
          end else if (complete) begin
            acknowledge_seen <= 1'b0;
            if (opcode == OP_WRITE) begin
              if (access_last) begin
                status <= 8'(words) != count ? merge(status_after_access, BAD_LENGTH) : status_after_access;
                state <= LOAD;
              end else if (access_in_reset) begin
                status <= merge(status, IN_RESET);
                state <= DRAIN;
                cfg_in_ready <= 1'b1;
              end else if (last_data) begin
                status <= merge(status, BAD_LENGTH);
                state <= DRAIN;
                cfg_in_ready <= 1'b1;
              end else begin
                index <= index + 4'd1;
                state <= WDATA;
                cfg_in_ready <= 1'b1;
              end
            end else if (access_in_reset) begin
              status <= merge(status, IN_RESET);
              state <= LOAD;
            end else if (last_data) begin
              state <= LOAD;
            end else begin
              index <= index + 4'd1;
            end
          end
        end

        MREAD: begin
          if (last_data) begin
            state <= LOAD;
          end else begin
            index <= index + 4'd1;
          end
        end

        DRAIN: begin
          if (take) begin
            words <= words_next;
            if (cfg_in_last) begin
              status <= length_bad ? merge(status, BAD_LENGTH) : status;
              state <= LOAD;
              cfg_in_ready <= 1'b0;
            end
          end
        end

        LOAD: begin
          state <= RESP;
          index <= '0;
          cfg_out_valid <= 1'b1;
          cfg_out_data <= {opcode, 1'b0, status, 3'b000, target, base, count};
          cfg_out_last <= !(opcode == OP_READ && status == DONE);
        end

        RESP: begin
          if (cfg_out_ready) begin
            if (cfg_out_last) begin
              state <= HEAD;
              cfg_out_valid <= 1'b0;
              cfg_out_last <= 1'b0;
              cfg_in_ready <= 1'b1;
            end else begin
              index <= index + 4'd1;
              cfg_out_data <= buffer[index];
              cfg_out_last <= last_data;
            end
          end
        end

        default: begin
          state <= HEAD;
        end
      endcase
    end
  end

  // Packet fields and read data
  always_ff @(posedge clk_mgmt) begin
    if (take_header) begin
      opcode <= head_opcode;
      target <= head_target;
      base <= head_base;
      count <= head_count;
      lock <= head_lock;
    end
    if (take_data) begin
      access_last <= cfg_in_last;
    end
    if (capture) begin
      buffer[index] <= bridge_rdata;
    end
    if (state == MREAD) begin
      buffer[index] <= mgmt_read;
    end
  end

endmodule
