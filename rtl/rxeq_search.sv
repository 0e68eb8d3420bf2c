// Reflection search engine.
// It sweeps one lane at a time: after the history fills, each of eight passes
// correlates the lane's error signs with its decisions at 32 delays over 2^k
// words, taking every fourth word and eight delays a cycle. One shared
// multiplier then squares the 32 results into the sweep sum and a sorted list of
// the strongest FLOAT_TAPS delays. After the last pass the engine takes the lane
// lock, reads the tap registers over the bus and moves the taps that the
// threshold and scale tests allow.
module rxeq_search
  import rxeq_pkg::*;
(
  input  logic        clk_dsp,
  input  logic        dsp_reset,
  input  logic        scan_en,
  input  logic [15:0] lane_reset,
  input  logic        search_enable,
  input  logic [15:0] lane_mask,
  input  logic [23:0] search_config,
  input  logic [63:0] west_snoop,
  input  logic [63:0] east_snoop,
  output logic        bus_valid,
  output logic        bus_we,
  output logic [7:0]  bus_addr,
  output logic [31:0] bus_wdata,
  output logic        bus_lock,
  input  logic        bus_grant,
  input  logic        bus_answer,
  input  logic [7:0]  bus_rdata,
  input  logic        bus_in_reset,
  output logic        select_valid,
  output logic [3:0]  select_lane,
  output logic [23:0] status
);

  localparam int T = FLOAT_TAPS;
  localparam int FILL_CYCLES = 32;
  localparam int ENERGY_CYCLES = 37;
  localparam int THRESH_CYCLES = 5;
  localparam int ACC_BITS = 22;
  localparam int TAP_BITS = T > 4 ? 3 : T > 2 ? 2 : 1;

  typedef enum logic [3:0] {
    SCAN,
    FILL,
    PASS,
    ENERGY,
    THRESH,
    READ,
    PICK,
    MULT,
    TEST,
    WRITE,
    DROP
  } state_t;

  state_t state;
  logic clk_engine;
  logic gate_enable;

  // Lane choice and sweep settings
  logic [3:0] next_lane;
  logic [3:0] lane;
  logic [3:0] window_exponent;
  logic [3:0] energy_shift;
  logic [7:0] ratio;
  logic [7:0] scale;
  logic [16:0] count;
  logic count_in_energy_window;
  logic [4:0] count_less_two;
  logic [2:0] pass_index;
  logic [7:0] sweeps;
  logic [7:0] moves;

  // Correlation pipeline
  logic [63:0] snoop_in;
  logic [11:0][31:0] history;
  logic [31:0] errors;
  logic [31:0] errors_window;
  logic [63:0] window;
  logic window_valid;
  logic window_first;
  logic [1:0] window_group;
  logic [7:0][5:0] agreements;
  logic agreements_valid;
  logic agreements_first;
  logic [1:0] agreements_group;
  logic [1:0] read_group;
  logic [4:0] energy_index;
  logic signed [ACC_BITS-1:0] accumulator [32];
  logic signed [ACC_BITS-1:0] operand [8];
  logic signed [ACC_BITS-1:0] sum [8];

  // Energies, threshold and kept list
  logic reading;
  logic energy_valid_a;
  logic energy_valid_b;
  logic energy_valid_c;
  logic [4:0] delay_a;
  logic [4:0] delay_b;
  logic [4:0] delay_c;
  logic signed [ACC_BITS-1:0] shifted;
  logic [ACC_BITS-1:0] magnitude;
  logic [7:0] multiplicand;
  logic [7:0] multiplier;
  logic [15:0] product;
  logic [7:0] energy_m;
  logic [23:0] sweep_sum;
  logic [19:0] threshold;
  logic [T-1:0][7:0] kept_m;
  logic [T-1:0][15:0] kept_energy;
  logic [T-1:0][7:0] kept_delay;
  logic [T-1:0] kept_place;
  logic [T-1:0] qualifies;

  // Update
  logic outstanding;
  logic [3:0] read_index;
  logic [3:0] read_next;
  logic [T-1:0][7:0] tap_position;
  logic [T-1:0][6:0] tap_weight;
  logic [T-1:0] moved;
  logic [2:0] candidate;
  logic [TAP_BITS-1:0] tap;
  logic [T-1:0] stays;
  logic [T-1:0] remaining;
  logic [T-1:0] free;
  logic pick_found;
  logic pick_any;
  logic [2:0] pick_candidate;
  logic [TAP_BITS-1:0] pick_tap;
  logic [6:0] pick_magnitude;
  logic [6:0] chosen_magnitude;
  logic lane_in_reset;
  logic drop;
  logic drop_waits;
  logic finish;
  logic pick_none;

  // Clock gate: closed only while idle with the search disabled
  assign gate_enable = dsp_reset || search_enable || state != SCAN;

  rxeq_clock_gate u_gate (
    .clk        (clk_dsp),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_engine)
  );

  assign select_lane = lane;
  assign status = {moves, sweeps, lane, 3'b000, state != SCAN};

  // History and window. A word is taken every fourth cycle, and its window
  // moves by eight delays in each of the three cycles after.
  always_ff @(posedge clk_engine) begin
    snoop_in <= west_snoop | east_snoop;
    history <= {history[10:0], snoop_in[31:0]};
    errors <= snoop_in[63:32];
    if (count[1:0] == 2'd0) begin
      errors_window <= errors;
      window <= {history[3 + pass_index], history[4 + pass_index]};
    end else begin
      window <= window << 8;
    end
    window_first <= count < 17'd4;
    window_group <= count[1:0];
  end

  // Agreements of error and decision at eight delays
  always_ff @(posedge clk_engine) begin
    for (int i = 0; i < 8; i++) begin
      agreements[i] <= count_ones(~(errors_window ^ window[32 - i +: 32]));
    end
    agreements_first <= window_first;
    agreements_group <= window_group;
  end

  // Accumulators, eight at a time. The energy stage reads them through the
  // same operand multiplexers once the pass is over. Its window and index are
  // registers kept in step with count, so that the operand selects do not wait
  // for a 17-bit compare and subtract.
  assign reading = state == ENERGY && count_in_energy_window;
  assign energy_index = count_less_two;
  assign read_group = reading ? energy_index[4:3] : agreements_group;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      operand[i] = accumulator[8 * read_group + i];
      sum[i] = (agreements_first ? ACC_BITS'(0) : operand[i]) + ACC_BITS'(2 * agreements[i]) - ACC_BITS'(32);
    end
  end

  always_ff @(posedge clk_engine) begin
    if (agreements_valid) begin
      for (int i = 0; i < 8; i++) begin
        accumulator[8 * agreements_group + i] <= sum[i];
      end
    end
  end

  // Energy pipeline: shift, magnitude, square, then sum and kept list
  assign magnitude = shifted[ACC_BITS-1] ? ACC_BITS'(-shifted) : ACC_BITS'(shifted);

  always_comb begin
    if (state == THRESH) begin
      multiplier = ratio;
    end else if (state == MULT) begin
      multiplier = scale;
    end else begin
      multiplier = multiplicand;
    end
  end

  always_ff @(posedge clk_engine) begin
    if (reading) begin
      shifted <= operand[energy_index[2:0]] >>> energy_shift;
    end
    delay_a <= energy_index;
    delay_b <= delay_a;
    delay_c <= delay_b;
    product <= multiplicand * multiplier;
    energy_m <= multiplicand;
    if (state == THRESH && count == 17'd0) begin
      multiplicand <= sweep_sum[15:8];
    end else if (state == THRESH && count == 17'd1) begin
      multiplicand <= sweep_sum[23:16];
    end else if (state == PICK && pick_found) begin
      multiplicand <= kept_m[pick_candidate];
    end else if (magnitude > ACC_BITS'(255)) begin
      multiplicand <= 8'd255;
    end else begin
      multiplicand <= magnitude[7:0];
    end
  end

  // Sorted kept list: a candidate enters above the first weaker entry
  always_comb begin
    for (int i = 0; i < T; i++) begin
      kept_place[i] = energy_m > kept_m[i];
    end
  end

  always_ff @(posedge clk_engine) begin
    if (state == SCAN) begin
      sweep_sum <= '0;
      kept_m <= '0;
      kept_energy <= '0;
      kept_delay <= '0;
    end else if (energy_valid_c) begin
      sweep_sum <= sweep_sum + 24'(product);
      if (kept_place[0]) begin
        kept_m[0] <= energy_m;
        kept_energy[0] <= product;
        kept_delay[0] <= {pass_index, delay_c};
      end
      for (int i = 1; i < T; i++) begin
        if (kept_place[i] && kept_place[i-1]) begin
          kept_m[i] <= kept_m[i-1];
          kept_energy[i] <= kept_energy[i-1];
          kept_delay[i] <= kept_delay[i-1];
        end else if (kept_place[i]) begin
          kept_m[i] <= energy_m;
          kept_energy[i] <= product;
          kept_delay[i] <= {pass_index, delay_c};
        end
      end
    end
  end

  // Threshold: (mean * ratio) >> 4 from two byte products
  always_ff @(posedge clk_engine) begin
    if (state == THRESH && count == 17'd2) begin
      threshold <= 20'(product);
    end else if (state == THRESH && count == 17'd3) begin
      threshold <= 20'((24'(threshold) + {product, 8'h00}) >> 4);
    end
    if (state == THRESH && count == 17'(THRESH_CYCLES - 1)) begin
      for (int i = 0; i < T; i++) begin
        qualifies[i] <= 20'(kept_energy[i]) > threshold;
      end
    end
  end

  // Tap choice: stays, remaining candidates and the free tap of least weight
  always_comb begin
    for (int k = 0; k < T; k++) begin
      stays[k] = 1'b0;
      for (int i = 0; i < T; i++) begin
        if (qualifies[i] && kept_delay[i] == tap_position[k]) begin
          stays[k] = 1'b1;
        end
      end
      free[k] = !stays[k] && !moved[k];
    end
    for (int i = 0; i < T; i++) begin
      remaining[i] = qualifies[i] && 3'(i) >= candidate;
      for (int k = 0; k < T; k++) begin
        if (tap_position[k] == kept_delay[i]) begin
          remaining[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    pick_candidate = '0;
    for (int i = T - 1; i >= 0; i--) begin
      if (remaining[i]) begin
        pick_candidate = 3'(i);
      end
    end
    pick_tap = '0;
    pick_magnitude = '0;
    pick_any = 1'b0;
    for (int k = 0; k < T; k++) begin
      if (free[k] && (!pick_any || weight_magnitude(tap_weight[k]) < pick_magnitude)) begin
        pick_tap = TAP_BITS'(k);
        pick_magnitude = weight_magnitude(tap_weight[k]);
        pick_any = 1'b1;
      end
    end
    pick_found = |remaining && |free;
  end

  assign chosen_magnitude = weight_magnitude(tap_weight[tap]);

  function automatic logic [6:0] weight_magnitude(input logic [6:0] weight);
    return weight[6] ? 7'(-weight) : weight;
  endfunction

  // Drops and the end of an update
  assign lane_in_reset = lane_reset[lane];
  assign drop = state != SCAN && state != DROP && (lane_in_reset || (bus_answer && bus_in_reset));
  assign drop_waits = bus_grant || (outstanding && !bus_answer);
  assign pick_none = state == PICK && !pick_found;
  assign finish = pick_none || (state == TEST && !(product[15:4] > 12'(chosen_magnitude)));
  assign read_next = read_index + 4'd1;

  // Sequencer
  always_ff @(posedge clk_engine) begin
    if (dsp_reset) begin
      state <= SCAN;
      next_lane <= '0;
      lane <= '0;
      select_valid <= 1'b0;
      sweeps <= '0;
      moves <= '0;
      bus_valid <= 1'b0;
      bus_lock <= 1'b0;
      outstanding <= 1'b0;
      window_valid <= 1'b0;
      agreements_valid <= 1'b0;
      energy_valid_a <= 1'b0;
      energy_valid_b <= 1'b0;
      energy_valid_c <= 1'b0;
      count <= '0;
      count_in_energy_window <= 1'b0;
      count_less_two <= 5'd30;
      pass_index <= '0;
    end else begin
      window_valid <= state == PASS;
      agreements_valid <= window_valid;
      energy_valid_a <= reading;
      energy_valid_b <= energy_valid_a;
      energy_valid_c <= energy_valid_b;

      if (drop) begin
        bus_valid <= 1'b0;
        bus_lock <= 1'b0;
        select_valid <= 1'b0;
        if (drop_waits) begin
          state <= DROP;
          outstanding <= 1'b1;
        end else begin
          state <= SCAN;
          outstanding <= 1'b0;
          next_lane <= lane + 4'd1;
        end
      end else if (finish) begin
        state <= SCAN;
        bus_valid <= 1'b0;
        bus_lock <= 1'b0;
        select_valid <= 1'b0;
        next_lane <= lane + 4'd1;
        sweeps <= sweeps + 8'd1;
      end else begin
        case (state)
          SCAN: begin
            if (!search_enable) begin
              state <= SCAN;
            end else if (lane_mask[next_lane] && !lane_reset[next_lane]) begin
              state <= FILL;
              lane <= next_lane;
              select_valid <= 1'b1;
              count <= '0;
              count_in_energy_window <= 1'b0;
              count_less_two <= 5'd30;
              pass_index <= '0;
            end else begin
              next_lane <= next_lane + 4'd1;
            end
          end

          FILL: begin
            if (count == 17'(FILL_CYCLES - 1)) begin
              state <= PASS;
              count <= '0;
              count_in_energy_window <= 1'b0;
              count_less_two <= 5'd30;
            end else begin
              count <= count + 17'd1;
              count_in_energy_window <= count >= 17'd1 && count <= 17'd32;
              count_less_two <= count_less_two + 5'd1;
            end
          end

          PASS: begin
            if (count == (17'd4 << window_exponent) - 17'd1) begin
              state <= ENERGY;
              count <= '0;
              count_in_energy_window <= 1'b0;
              count_less_two <= 5'd30;
            end else begin
              count <= count + 17'd1;
              count_in_energy_window <= count >= 17'd1 && count <= 17'd32;
              count_less_two <= count_less_two + 5'd1;
            end
          end

          ENERGY: begin
            if (count == 17'(ENERGY_CYCLES - 1)) begin
              state <= pass_index == 3'd7 ? THRESH : PASS;
              count <= '0;
              count_in_energy_window <= 1'b0;
              count_less_two <= 5'd30;
              pass_index <= pass_index + 3'd1;
            end else begin
              count <= count + 17'd1;
              count_in_energy_window <= count >= 17'd1 && count <= 17'd32;
              count_less_two <= count_less_two + 5'd1;
            end
          end

          THRESH: begin
            if (count == 17'(THRESH_CYCLES - 1)) begin
              state <= READ;
              count <= '0;
              count_in_energy_window <= 1'b0;
              count_less_two <= 5'd30;
              bus_valid <= 1'b1;
              bus_lock <= 1'b1;
            end else begin
              count <= count + 17'd1;
              count_in_energy_window <= count >= 17'd1 && count <= 17'd32;
              count_less_two <= count_less_two + 5'd1;
            end
          end

          READ: begin
            if (bus_grant) begin
              bus_valid <= 1'b0;
              outstanding <= 1'b1;
            end
            if (bus_answer) begin
              outstanding <= 1'b0;
              if (read_index == 4'(2 * T - 1)) begin
                state <= PICK;
              end else begin
                bus_valid <= 1'b1;
              end
            end
          end

          PICK: begin
            state <= MULT;
          end

          MULT: begin
            state <= TEST;
          end

          TEST: begin
            state <= WRITE;
            bus_valid <= 1'b1;
          end

          WRITE: begin
            if (bus_grant) begin
              bus_valid <= 1'b0;
              outstanding <= 1'b1;
            end
            if (bus_answer) begin
              outstanding <= 1'b0;
              moves <= moves + 8'd1;
              state <= PICK;
            end
          end

          DROP: begin
            if (bus_answer) begin
              state <= SCAN;
              outstanding <= 1'b0;
              next_lane <= lane + 4'd1;
            end
          end

          default: begin
            state <= SCAN;
          end
        endcase
      end
    end
  end

  // Sweep settings, access fields and read values
  always_ff @(posedge clk_engine) begin
    if (state == SCAN) begin
      window_exponent <= search_config[3:0];
      energy_shift <= search_config[7:4];
      ratio <= search_config[15:8];
      scale <= search_config[23:16];
      moved <= '0;
    end

    if (state == THRESH) begin
      read_index <= '0;
      bus_we <= 1'b0;
      bus_addr <= ADDR_TAP_POS;
      bus_wdata <= '0;
    end

    if (state == READ && bus_answer) begin
      read_index <= read_next;
      if (read_index < 4'(T)) begin
        tap_position[TAP_BITS'(read_index)] <= bus_rdata[7:0];
      end else begin
        tap_weight[TAP_BITS'(read_index - 4'(T))] <= bus_rdata[6:0];
      end
      if (read_next < 4'(T)) begin
        bus_addr <= ADDR_TAP_POS + 8'(read_next);
      end else begin
        bus_addr <= ADDR_TAP_WT + 8'(read_next - 4'(T));
      end
      candidate <= '0;
    end

    if (state == PICK && pick_found) begin
      candidate <= pick_candidate;
      tap <= pick_tap;
    end

    if (state == TEST) begin
      bus_we <= 1'b1;
      bus_addr <= ADDR_TAP_POS + 8'(tap);
      bus_wdata <= {24'h000000, kept_delay[candidate]};
    end

    if (state == WRITE && bus_answer) begin
      moved[tap] <= 1'b1;
      candidate <= candidate + 3'd1;
    end
  end

endmodule
