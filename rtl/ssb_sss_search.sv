// SSS identity search

module ssb_sss_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        bin_write,
  input  logic [7:0]  bin_re,
  input  logic [7:0]  bin_im,
  input  logic        search_start,
  input  logic [1:0]  search_nid2,
  input  logic        search_take,
  output logic        search_done,
  output logic [8:0]  search_nid1,
  output logic [28:0] search_metric,
  output logic        search_idle
);

  localparam int BINS = 127;
  localparam int CANDIDATES = 16;
  localparam int STAGGER = 2;
  localparam int LAST_START = STAGGER * (CANDIDATES - 1);
  localparam logic [4:0] LAST_ROUND = 5'd21;

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    DRAIN,
    DONE
  } state_t;

  state_t state;

  logic        store_clk;
  logic        store_enable;
  logic [15:0] store [BINS];
  logic [15:0] store_input;

  logic [1:0]  nid2;
  logic [6:0]  phase;
  logic [4:0]  round;
  logic [2:0]  round_in_block;
  logic [1:0]  block;
  logic        round_end;
  logic        search_last;

  logic [6:0]  x0_state;
  logic [6:0]  x1_current;
  logic [6:0]  x1_previous;
  logic [LAST_START:1] x0_delay;
  logic [LAST_START:0] x0_tap;
  logic [15:1] x1_current_delay;
  logic [15:1] x1_previous_delay;
  logic        pipeline_busy;

  logic [14:0] sum_re [CANDIDATES];
  logic [14:0] sum_im [CANDIDATES];

  logic        capture_valid;
  logic        capture_second;
  logic [8:0]  capture_nid1;
  logic [14:0] capture_re;
  logic [14:0] capture_im;
  logic        magnitude_valid;
  logic        magnitude_second;
  logic [13:0] magnitude;
  logic        square_valid;
  logic        square_second;
  logic [27:0] square_value;
  logic [27:0] square_re;
  logic        capture_window;
  logic [8:0]  square_nid1;
  logic [8:0]  value_nid1;
  logic        metric_valid;
  logic [8:0]  metric_nid1;
  logic [28:0] metric;

  logic        search_clk;
  logic        search_enable;
  logic        metric_clk;
  logic        metric_enable;

  // Return x0 from offset 15 block + 5 N_ID2, seven bits, x0 of the offset in bit 0
  function automatic logic [6:0] x0_table(input logic [1:0] block_index, input logic [1:0] group_nid2);
    logic [6:0] value;
    case ({block_index, group_nid2})
      4'b0000: value = 7'b0000001;
      4'b0001: value = 7'b0100100;
      4'b0010: value = 7'b1011001;
      4'b0100: value = 7'b1110010;
      4'b0101: value = 7'b1110111;
      4'b0110: value = 7'b1000011;
      4'b1000: value = 7'b1111110;
      4'b1001: value = 7'b1000111;
      4'b1010: value = 7'b1101110;
      default: value = 7'b0000001;
    endcase
    return value;
  endfunction

  // Return x1 from offset 16 r for r = 0 to 6
  function automatic logic [6:0] x1_table(input logic [2:0] round_index);
    logic [6:0] value;
    case (round_index)
      3'd0: value = 7'b0000001;
      3'd1: value = 7'b0101000;
      3'd2: value = 7'b1101000;
      3'd3: value = 7'b1111100;
      3'd4: value = 7'b1001000;
      3'd5: value = 7'b1110110;
      default: value = 7'b1010010;
    endcase
    return value;
  endfunction

  // Square by summing each cross product once, x^2 = sum x_i 4^i + sum over i < j of x_i x_j 2^(i+j+1)
  function automatic logic [27:0] square(input logic [13:0] value);
    logic [27:0] total;
    total = '0;
    for (int i = 0; i < 14; i++) begin
      total = total + (28'(value[i]) << (2 * i)) + (value[i] ? (28'(value >> (i + 1)) << (2 * i + 2)) : 28'd0);
    end
    return total;
  endfunction

  // Step the sequences: x0(i + 7) = x0(i + 4) + x0(i), x1(i + 7) = x1(i + 1) + x1(i)
  function automatic logic [6:0] x0_step(input logic [6:0] value);
    return {value[4] ^ value[0], value[6:1]};
  endfunction

  function automatic logic [6:0] x1_step(input logic [6:0] value);
    return {value[1] ^ value[0], value[6:1]};
  endfunction

  // Track the search
  assign round_end = (phase == 7'(BINS - 1));
  assign search_last = (round == LAST_ROUND) && (phase == 7'(LAST_START));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (search_start) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (search_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!pipeline_busy) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (search_take) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign search_idle = (state == IDLE);
  assign search_done = (state == DONE);

  // Gate the round counters and sequences outside a search
  assign search_enable = search_start || (state == SEARCH);

  ssb_clock_gate u_search_gate (
    .clk        (clk),
    .enable     (search_enable),
    .test_enable(test_enable),
    .gated_clk  (search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      nid2 <= '0;
      phase <= '0;
      round <= '0;
      round_in_block <= '0;
      block <= '0;
    end else if (state == IDLE) begin
      if (search_start) begin
        nid2 <= search_nid2;
        phase <= '0;
        round <= '0;
        round_in_block <= '0;
        block <= '0;
      end
    end else if ((state == SEARCH) && !search_last) begin
      if (round_end) begin
        phase <= '0;
        round <= round + 5'd1;
        if (round_in_block == 3'd6) begin
          round_in_block <= '0;
          block <= block + 2'd1;
        end else begin
          round_in_block <= round_in_block + 3'd1;
        end
      end else begin
        phase <= phase + 7'd1;
      end
    end
  end

  // Generate x0 and x1 for the current round and x1 for the round before
  always_ff @(posedge search_clk) begin
    if (search_start && (state == IDLE)) begin
      x0_state <= x0_table(2'd0, search_nid2);
      x1_current <= x1_table(3'd0);
    end else if (state == SEARCH) begin
      if (round_end && (round_in_block == 3'd6)) begin
        x0_state <= x0_table(block + 2'd1, nid2);
      end else begin
        x0_state <= x0_step(x0_state);
      end
      if (round_end) begin
        x1_current <= x1_table((round_in_block == 3'd6) ? 3'd0 : round_in_block + 3'd1);
      end else begin
        x1_current <= x1_step(x1_current);
      end
      x1_previous <= round_end ? x1_step(x1_current) : x1_step(x1_previous);
      x0_delay <= {x0_delay[LAST_START-1:1], x0_state[0]};
      x1_current_delay <= {x1_current_delay[14:1], x1_current[0]};
      x1_previous_delay <= {x1_previous_delay[14:1], x1_previous[0]};
    end
  end

  assign x0_tap = {x0_delay, x0_state[0]};


  // Gate the bin store while it neither fills nor turns
  assign store_enable = bin_write || (state == SEARCH);

  ssb_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (store_enable),
    .test_enable(test_enable),
    .gated_clk  (store_clk)
  );

  // Shift bins in at the tail, then turn the ring once per round
  assign store_input = (state == SEARCH) ? store[0] : {bin_re, bin_im};

  always_ff @(posedge store_clk) begin
    for (int j = 0; j < BINS - 1; j++) begin
      store[j] <= store[j+1];
    end
    store[BINS-1] <= store_input;
  end

  // Accumulate each candidate, candidate i running 2i cycles behind candidate 0. Candidate i
  // then needs x0 from 2i cycles back and x1 from i cycles back, of its own round.
  for (genvar i = 0; i < CANDIDATES; i++) begin : g_candidate
    logic [15:0] bin;
    logic        x1_bit;
    logic        negative;
    logic        start;
    logic [14:0] term_re;
    logic [14:0] term_im;

    assign bin = store[(BINS - STAGGER * i) % BINS];
    if (i == 0) begin : g_lead
      assign x1_bit = x1_current[0];
    end else begin : g_trail
      assign x1_bit = ((phase >= 7'(i)) && (phase < 7'(STAGGER * i))) ? x1_previous_delay[i] : x1_current_delay[i];
    end
    assign negative = x0_tap[STAGGER*i] ^ x1_bit;
    assign start = (phase == 7'(STAGGER * i));
    assign term_re = 15'($signed(bin[15:8])) ^ {15{negative}};
    assign term_im = 15'($signed(bin[7:0])) ^ {15{negative}};

    always_ff @(posedge store_clk) begin
      sum_re[i] <= (start ? 15'd0 : sum_re[i]) + term_re + 15'(negative);
      sum_im[i] <= (start ? 15'd0 : sum_im[i]) + term_im + 15'(negative);
    end
  end

  // Capture each candidate as its round ends, then square its two parts in turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_second <= 1'b0;
      magnitude_valid <= 1'b0;
      magnitude_second <= 1'b0;
      square_valid <= 1'b0;
      square_second <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      capture_valid <= capture_window && (round != 5'd0);
      capture_second <= capture_valid;
      magnitude_valid <= capture_valid || capture_second;
      magnitude_second <= capture_second;
      square_valid <= magnitude_valid;
      square_second <= magnitude_second;
      metric_valid <= square_valid && square_second;
    end
  end

  assign capture_window = (state == SEARCH) && (phase <= 7'(LAST_START)) && !phase[0];
  assign pipeline_busy = capture_valid || capture_second || magnitude_valid || square_valid || metric_valid;

  // Gate the metric pipeline while it holds no candidate. Between candidates
  // the operands hold stale values, which only the valid flags qualify.
  assign metric_enable = search_start || capture_window || pipeline_busy;

  ssb_clock_gate u_metric_gate (
    .clk        (clk),
    .enable     (metric_enable),
    .test_enable(test_enable),
    .gated_clk  (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    if (capture_window) begin
      capture_re <= sum_re[phase[4:1]];
      capture_im <= sum_im[phase[4:1]];
      capture_nid1 <= {round - 5'd1, phase[4:1]};
    end
    if (capture_second) begin
      magnitude <= 14'(capture_im[14] ? -capture_im : capture_im);
    end else begin
      magnitude <= 14'(capture_re[14] ? -capture_re : capture_re);
    end
    square_value <= square(magnitude);
    if (!square_second) begin
      square_re <= square_value;
    end
    square_nid1 <= capture_nid1;
    value_nid1 <= square_nid1;
    metric <= 29'(square_re) + 29'(square_value);
    metric_nid1 <= value_nid1;
  end

  // Keep the largest metric, the lowest N_ID1 on a tie
  always_ff @(posedge metric_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_metric <= '0;
      search_nid1 <= '0;
    end else if (search_start && (state == IDLE)) begin
      search_metric <= '0;
      search_nid1 <= '0;
    end else if (metric_valid && (metric > search_metric)) begin
      search_metric <= metric;
      search_nid1 <= metric_nid1;
    end
  end

endmodule
