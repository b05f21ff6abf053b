// Detect measurements and result records

module ssb_measure #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               pass_start,
  input  logic               snapshot_request,
  input  logic               beam_start,
  input  logic [2:0]         beam_index,
  input  logic               beam_valid,
  input  logic [7:0]         beam_count,
  input  logic               group_done,
  input  logic               group_dft,
  input  logic               pass_end,
  input  logic [7:0]         pass_mask,
  input  logic               pass_refused,
  input  logic [9:0]         threshold,
  input  logic [5:0]         shift_adjust,
  output logic               tau_valid,
  output logic [5:0]         tau,
  output logic               record_idle,
  output logic               measure_idle,
  output logic               pass_done,
  input  logic [LANES*32-1:0] lane_result_re,
  input  logic [LANES*32-1:0] lane_result_im,
  output logic               bin_write,
  output logic [7:0]         bin_re,
  output logic [7:0]         bin_im,
  output logic               search_start,
  output logic [1:0]         search_nid2,
  output logic               search_take,
  input  logic               search_done,
  input  logic [8:0]         search_nid1,
  input  logic [28:0]        search_metric,
  input  logic [7:0]         acc_write,
  output logic [2:0]         incr_select,
  input  logic [23:0]        incr_value,
  input  logic               stamp_valid,
  input  logic [31:0]        stamp_second,
  input  logic [23:0]        stamp_tick,
  input  logic               stamp_time_valid,
  input  logic               stamp_holdover,
  output logic               result_valid,
  output logic               result_first,
  output logic [31:0]        result_data,
  input  logic               result_ready
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam logic [5:0] DFT_GROUPS = 6'((127 + LANES - 1) / LANES);
  localparam logic [7:0] PAIRS = 8'd192;
  localparam logic [6:0] BINS = 7'd127;
  localparam logic [10:0] SINR_OFFSET = 11'd121;

  typedef enum logic [2:0] {
    FINAL_IDLE,
    FINAL_WAIT,
    FINAL_PEAK,
    FINAL_RSRP,
    FINAL_NOISE,
    FINAL_SINR
  } final_t;

  final_t final_state;

  logic                 stamp_arrived;
  logic                 stamp_owed;

  logic                 beam_active;
  logic [2:0]           working_index;
  logic [7:0]           working_count;
  logic                 working_overlap;
  logic [7:0]           pair_count;
  logic [5:0]           pair_lag;
  logic [1:0]           pair_sequence;
  logic [31:0]          peak_power;
  logic [5:0]           peak_lag;
  logic [1:0]           peak_sequence;
  logic                 is_peak;
  logic                 noise_add_valid;
  logic [31:0]          noise_add;
  logic                 noise_carry_valid;
  logic                 noise_carry;
  logic [11:0]          noise_add_high;
  logic [19:0]          noise_low;
  logic [19:0]          noise_high;
  logic [39:0]          noise;
  logic [6:0]           bin_count;
  logic [5:0]           dft_groups;
  logic                 dft_last_group;

  logic                 result_pending;
  logic [2:0]           held_index;
  logic [7:0]           held_count;
  logic                 held_overlap;
  logic [1:0]           held_nid2;
  logic [9:0]           held_rsrp;
  logic [9:0]           held_sinr;
  logic                 held_detected;
  logic [4:0]           held_shift;

  logic                 reading;
  logic [LANE_BITS-1:0] read_lane;
  logic                 read_im;
  logic                 item_valid;
  logic                 item_im;
  logic                 item_dft;
  logic [31:0]          item_value;

  logic [17:0]          scaled;
  logic [14:0]          magnitude;
  logic                 magnitude_valid;
  logic                 magnitude_im;
  logic [29:0]          square;
  logic                 square_valid;
  logic                 square_im;
  logic [29:0]          square_re;
  logic [31:0]          power;
  logic                 power_valid;

  logic [31:0]          shifted;
  logic [7:0]           saturated;
  logic [7:0]           bin_value;
  logic                 bin_valid;
  logic                 bin_is_im;
  logic [7:0]           bin_held_re;

  logic [39:0]          log_input;
  logic [16:0]          log_coarse;
  logic [9:0]           log_register;
  logic                 metric_logging;
  logic                 metric_ready;
  logic signed [10:0]   sinr_wide;
  logic [9:0]           sinr_next;
  logic signed [6:0]    shift_wide;
  logic [4:0]           shift_next;

  logic                 build_result;
  logic                 build_empty;
  logic                 record_busy;
  logic                 record_end;
  logic [2:0]           record_beam;
  logic [31:0]          record_word1;
  logic [31:0]          record_word2;
  logic [31:0]          record_word3;
  logic                 record_timed;
  logic [2:0]           word;
  logic                 send_ready;
  logic                 load_word;
  logic                 word_last;
  logic [31:0]          word_data;
  logic                 out_last_end;
  logic [9:0]           pci;

  logic                 pipe_enable;
  logic                 pipe_clock;
  logic                 read_clock;
  logic                 item_clock;
  logic                 square_clock;
  logic                 power_clock;
  logic                 beam_clock;
  logic                 pair_enable;
  logic                 pair_clock;
  logic                 noise_enable;
  logic                 noise_clock;
  logic                 log_enable;
  logic                 log_clock;
  logic                 held_enable;
  logic                 held_clock;
  logic                 group_enable;
  logic                 group_clock;
  logic                 bin_enable;
  logic                 bin_clock;
  logic                 record_enable;
  logic                 record_clock;
  logic                 result_clock;

  // Normalize in two steps for L2(v) = 16 e + f, e the leading one and f the next 4 bits
  function automatic logic [16:0] log2_coarse(input logic [39:0] value);
    logic [63:0] normal;
    logic [2:0]  zeros;
    normal = {value, 24'd0};
    zeros[2] = (normal[63:32] == '0);
    normal = zeros[2] ? normal << 32 : normal;
    zeros[1] = (normal[63:48] == '0);
    normal = zeros[1] ? normal << 16 : normal;
    zeros[0] = (normal[63:56] == '0);
    normal = zeros[0] ? normal << 8 : normal;
    return {value != '0, zeros, normal[63:51]};
  endfunction

  function automatic logic [9:0] log2_fine(input logic [16:0] coarse);
    logic [12:0] normal;
    logic [5:0]  zeros;
    normal = coarse[12:0];
    zeros[5:3] = coarse[15:13];
    zeros[2] = (normal[12:9] == '0);
    normal = zeros[2] ? normal << 4 : normal;
    zeros[1] = (normal[12:11] == '0);
    normal = zeros[1] ? normal << 2 : normal;
    zeros[0] = !normal[12];
    normal = zeros[0] ? normal << 1 : normal;
    return coarse[16] ? {6'd39 - zeros, normal[11:8]} : 10'd0;
  endfunction

  // Square by summing each cross product once
  function automatic logic [29:0] square_of(input logic [14:0] value);
    logic [29:0] total;
    total = '0;
    for (int i = 0; i < 15; i++) begin
      total = total + (30'(value[i]) << (2 * i)) + (value[i] ? (30'(value >> (i + 1)) << (2 * i + 2)) : 30'd0);
    end
    return total;
  endfunction

  // Note the time stamp of the pass, and whether the pass still waits for
  // one. A refused pass requests none.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_arrived <= 1'b0;
      stamp_owed    <= 1'b0;
    end else if (pass_start) begin
      stamp_arrived <= 1'b0;
      stamp_owed    <= snapshot_request;
    end else if (stamp_valid) begin
      stamp_arrived <= 1'b1;
      stamp_owed    <= 1'b0;
    end
  end

  // Clock the read and valid stages only while a group is in flight. Every data and component bit on them
  // then holds while its valid bit is low, since nothing reads it then.
  assign pipe_enable = group_done || reading || item_valid || magnitude_valid || square_valid || power_valid;

  ssb_clock_gate u_pipe_gate (
    .clk        (clk),
    .enable     (pipe_enable),
    .test_enable(test_enable),
    .gated_clk  (pipe_clock)
  );

  // Read the lane results of a finished group, one component a cycle
  always_ff @(posedge pipe_clock or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_lane <= '0;
      read_im <= 1'b0;
      item_valid <= 1'b0;
      item_im <= 1'b0;
      item_dft <= 1'b0;
    end else begin
      if (group_done) begin
        reading <= 1'b1;
        read_lane <= '0;
        read_im <= 1'b0;
        item_dft <= group_dft;
      end else if (reading) begin
        read_im <= !read_im;
        if (read_im) begin
          read_lane <= read_lane + 1'b1;
          reading <= (read_lane != LANE_BITS'(LANES - 1));
        end
      end
      item_valid <= reading;
      item_im <= read_im;
    end
  end

  // Load the read word
  ssb_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (reading),
    .test_enable(test_enable),
    .gated_clk  (read_clock)
  );

  always_ff @(posedge read_clock) begin
    item_value <= read_im ? lane_result_im[32*read_lane+:32] : lane_result_re[32*read_lane+:32];
  end

  // Scale and square a PSS component
  assign scaled = item_value[31:14];

  always_ff @(posedge pipe_clock or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_im <= 1'b0;
      square_valid <= 1'b0;
      square_im <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      magnitude_valid <= item_valid && !item_dft;
      magnitude_im <= item_im;
      square_valid <= magnitude_valid;
      square_im <= magnitude_im;
      power_valid <= square_valid && square_im;
    end
  end

  // Gate each stage by the valid bit of its operands
  ssb_clock_gate u_item_gate (
    .clk        (clk),
    .enable     (item_valid),
    .test_enable(test_enable),
    .gated_clk  (item_clock)
  );

  ssb_clock_gate u_square_gate (
    .clk        (clk),
    .enable     (magnitude_valid),
    .test_enable(test_enable),
    .gated_clk  (square_clock)
  );

  ssb_clock_gate u_power_gate (
    .clk        (clk),
    .enable     (square_valid),
    .test_enable(test_enable),
    .gated_clk  (power_clock)
  );

  always_ff @(posedge item_clock) begin
    magnitude <= 15'(scaled[17] ? -scaled : scaled);
  end

  always_ff @(posedge square_clock) begin
    square <= square_of(magnitude);
  end

  always_ff @(posedge power_clock) begin
    if (square_valid && !square_im) begin
      square_re <= square;
    end
    power <= 32'(square_re) + 32'(square);
  end

  // Track the beam in work
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_active <= 1'b0;
      working_overlap <= 1'b0;
      noise_add_valid <= 1'b0;
    end else if (beam_start && beam_valid) begin
      beam_active <= 1'b1;
      working_overlap <= 1'b0;
      noise_add_valid <= 1'b0;
    end else begin
      if (beam_active && acc_write[working_index]) begin
        working_overlap <= 1'b1;
      end
      if (dft_last_group) begin
        beam_active <= 1'b0;
      end
      noise_add_valid <= power_valid && (pair_count != PAIRS);
    end
  end

  // Hold the beam index and count
  ssb_clock_gate u_beam_gate (
    .clk        (clk),
    .enable     (beam_start),
    .test_enable(test_enable),
    .gated_clk  (beam_clock)
  );

  always_ff @(posedge beam_clock or negedge rst_n) begin
    if (!rst_n) begin
      working_index <= '0;
      working_count <= '0;
    end else if (beam_start && beam_valid) begin
      working_index <= beam_index;
      working_count <= beam_count;
    end
  end

  // Find the PSS peak and sum the powers of all pairs
  assign pair_enable = power_valid || beam_start;

  ssb_clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (pair_enable),
    .test_enable(test_enable),
    .gated_clk  (pair_clock)
  );

  always_ff @(posedge pair_clock or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= '0;
      pair_lag <= '0;
      pair_sequence <= '0;
      peak_power <= '0;
      peak_lag <= '0;
      peak_sequence <= '0;
      noise_add <= '0;
    end else if (beam_start && beam_valid) begin
      pair_count <= '0;
      pair_lag <= '0;
      pair_sequence <= '0;
      peak_power <= '0;
      peak_lag <= '0;
      peak_sequence <= '0;
    end else begin
      if (power_valid && (pair_count != PAIRS)) begin
        pair_count <= pair_count + 8'd1;
        if (pair_sequence == 2'd2) begin
          pair_sequence <= '0;
          pair_lag <= pair_lag + 6'd1;
        end else begin
          pair_sequence <= pair_sequence + 2'd1;
        end
        if (is_peak) begin
          peak_power <= power;
          peak_lag <= pair_lag;
          peak_sequence <= pair_sequence;
        end
      end
      noise_add <= is_peak ? peak_power : power;
    end
  end

  // Sum every power but the peak's in two halves, the upper half a cycle later
  assign is_peak = (pair_count == '0) || (power > peak_power);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_carry_valid <= 1'b0;
    end else if (beam_start && beam_valid) begin
      noise_carry_valid <= 1'b0;
    end else begin
      noise_carry_valid <= noise_add_valid;
    end
  end

  assign noise_enable = noise_add_valid || noise_carry_valid || beam_start;

  ssb_clock_gate u_noise_gate (
    .clk        (clk),
    .enable     (noise_enable),
    .test_enable(test_enable),
    .gated_clk  (noise_clock)
  );

  always_ff @(posedge noise_clock or negedge rst_n) begin
    if (!rst_n) begin
      noise_carry <= 1'b0;
      noise_add_high <= '0;
      noise_low <= '0;
      noise_high <= '0;
    end else if (beam_start && beam_valid) begin
      noise_carry <= 1'b0;
      noise_low <= '0;
      noise_high <= '0;
    end else begin
      if (noise_add_valid) begin
        {noise_carry, noise_low} <= 21'(noise_low) + 21'(noise_add[19:0]);
        noise_add_high <= noise_add[31:20];
      end
      if (noise_carry_valid) begin
        noise_high <= noise_high + 20'(noise_add_high) + 20'(noise_carry);
      end
    end
  end

  assign noise = {noise_high, noise_low};

  // Derive the measurements once the last pair is in
  assign log_input = (final_state == FINAL_PEAK) ? noise : (result_pending ? 40'(search_metric) : 40'(peak_power));
  assign sinr_wide = $signed({1'b0, held_rsrp}) - $signed({1'b0, log_register}) + $signed(SINR_OFFSET);
  assign shift_wide = $signed({2'b0, log_register[9:5]}) + $signed({shift_adjust[5], shift_adjust});

  always_comb begin
    if (sinr_wide > 11'sd511) begin
      sinr_next = 10'd511;
    end else if (sinr_wide < -11'sd512) begin
      sinr_next = 10'h200;
    end else begin
      sinr_next = sinr_wide[9:0];
    end
    if (shift_wide < 7'sd0) begin
      shift_next = '0;
    end else if (shift_wide > 7'sd31) begin
      shift_next = 5'd31;
    end else begin
      shift_next = shift_wide[4:0];
    end
  end

  // Clock the logarithm only in the two cycles before a state or the record build reads it
  assign log_enable = (search_done && result_pending) || metric_logging || (final_state == FINAL_WAIT) ||
                      (final_state == FINAL_PEAK) || (final_state == FINAL_RSRP);

  ssb_clock_gate u_log_gate (
    .clk        (clk),
    .enable     (log_enable),
    .test_enable(test_enable),
    .gated_clk  (log_clock)
  );

  always_ff @(posedge log_clock) begin
    log_coarse <= log2_coarse(log_input);
    log_register <= log2_fine(log_coarse);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_state <= FINAL_IDLE;
      tau_valid <= 1'b0;
    end else begin
      tau_valid <= 1'b0;
      case (final_state)
        FINAL_IDLE: begin
          if (power_valid && (pair_count == PAIRS - 8'd1)) begin
            final_state <= FINAL_WAIT;
          end
        end
        FINAL_WAIT: begin
          if (!result_pending && !noise_add_valid && !noise_carry_valid) begin
            final_state <= FINAL_PEAK;
          end
        end
        FINAL_PEAK: begin
          final_state <= FINAL_RSRP;
        end
        FINAL_RSRP: begin
          final_state <= FINAL_NOISE;
        end
        FINAL_NOISE: begin
          final_state <= FINAL_SINR;
        end
        FINAL_SINR: begin
          final_state <= FINAL_IDLE;
          tau_valid <= 1'b1;
        end
        default: begin
          final_state <= FINAL_IDLE;
        end
      endcase
    end
  end

  // Hold the measurements of the beam
  assign held_enable = (final_state == FINAL_RSRP) || (final_state == FINAL_NOISE) || (final_state == FINAL_SINR);

  ssb_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (held_enable),
    .test_enable(test_enable),
    .gated_clk  (held_clock)
  );

  always_ff @(posedge held_clock or negedge rst_n) begin
    if (!rst_n) begin
      tau <= '0;
      held_index <= '0;
      held_count <= '0;
      held_nid2 <= '0;
      held_rsrp <= '0;
      held_sinr <= '0;
      held_detected <= 1'b0;
      held_shift <= '0;
    end else if (final_state == FINAL_RSRP) begin
      held_index <= working_index;
      held_count <= working_count;
      held_nid2 <= peak_sequence;
      held_rsrp <= log_register;
      held_shift <= shift_next;
      tau <= peak_lag;
    end else if (final_state == FINAL_NOISE) begin
      held_sinr <= sinr_next;
    end else if (final_state == FINAL_SINR) begin
      held_detected <= ($signed(held_sinr) >= $signed(threshold));
    end
  end

  // Count the DFT groups and close the beam's overlap window at the last one
  assign dft_last_group = group_done && group_dft && (dft_groups == DFT_GROUPS - 6'd1);

  assign group_enable = group_done || (final_state == FINAL_SINR);

  ssb_clock_gate u_group_gate (
    .clk        (clk),
    .enable     (group_enable),
    .test_enable(test_enable),
    .gated_clk  (group_clock)
  );

  always_ff @(posedge group_clock or negedge rst_n) begin
    if (!rst_n) begin
      dft_groups <= '0;
      held_overlap <= 1'b0;
    end else if (final_state == FINAL_SINR) begin
      dft_groups <= '0;
    end else if (group_done && group_dft) begin
      dft_groups <= dft_groups + 6'd1;
      if (dft_last_group) begin
        held_overlap <= working_overlap || acc_write[working_index];
      end
    end
  end

  // Scale and clamp a DFT component into the bin store
  assign shifted = $signed(item_value) >>> held_shift;

  always_comb begin
    if ($signed(shifted) > 32'sd127) begin
      saturated = 8'd127;
    end else if ($signed(shifted) < -32'sd127) begin
      saturated = 8'h81;
    end else begin
      saturated = shifted[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_is_im <= 1'b0;
      bin_write <= 1'b0;
      search_start <= 1'b0;
      result_pending <= 1'b0;
    end else begin
      bin_valid <= item_valid && item_dft;
      bin_is_im <= item_im;
      bin_write <= bin_valid && bin_is_im && (bin_count != BINS);
      search_start <= (final_state != FINAL_SINR) && bin_valid && bin_is_im && (bin_count == BINS - 7'd1);
      if (dft_last_group) begin
        result_pending <= 1'b1;
      end else if (build_result) begin
        result_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge item_clock) begin
    bin_value <= saturated;
  end

  // Count and pair the bins
  assign bin_enable = bin_valid || (final_state == FINAL_SINR);

  ssb_clock_gate u_bin_gate (
    .clk        (clk),
    .enable     (bin_enable),
    .test_enable(test_enable),
    .gated_clk  (bin_clock)
  );

  always_ff @(posedge bin_clock or negedge rst_n) begin
    if (!rst_n) begin
      bin_count <= '0;
    end else if (final_state == FINAL_SINR) begin
      bin_count <= '0;
    end else if (bin_valid && bin_is_im && (bin_count != BINS)) begin
      bin_count <= bin_count + 7'd1;
    end
  end

  always_ff @(posedge bin_clock) begin
    if (bin_valid && !bin_is_im) begin
      bin_held_re <= bin_value;
    end
    if (bin_valid && bin_is_im) begin
      bin_re <= bin_held_re;
      bin_im <= bin_value;
    end
  end

  assign search_nid2 = held_nid2;

  // Build a result record once the search is done, its metric logged and the slot free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_logging <= 1'b0;
      metric_ready <= 1'b0;
    end else begin
      metric_logging <= search_done && result_pending;
      metric_ready <= metric_logging && search_done && result_pending;
    end
  end

  assign build_result = metric_ready && search_done && result_pending && !record_busy;
  assign build_empty = beam_start && !beam_valid;
  assign search_take = build_result;
  assign pci = 10'({search_nid1, 1'b0}) + 10'(search_nid1) + 10'(held_nid2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_busy <= 1'b0;
    end else if (build_result || build_empty || pass_end) begin
      record_busy <= 1'b1;
    end else if (load_word && word_last) begin
      record_busy <= 1'b0;
    end
  end

  assign record_enable = metric_ready || beam_start || pass_end;

  ssb_clock_gate u_record_gate (
    .clk        (clk),
    .enable     (record_enable),
    .test_enable(test_enable),
    .gated_clk  (record_clock)
  );

  always_ff @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
      record_end <= 1'b0;
      record_beam <= '0;
      record_word1 <= '0;
      record_word2 <= '0;
      record_word3 <= '0;
      record_timed <= 1'b0;
    end else if (build_result) begin
      record_end <= 1'b0;
      record_beam <= held_index;
      record_word1 <= {5'd0, held_overlap, 1'b1, held_detected, 2'd0, tau, 4'd0, held_nid2, pci};
      record_word2 <= {6'd0, held_sinr, 6'd0, held_rsrp};
      record_word3 <= {held_count, 3'd0, held_shift, 6'd0, log_register};
      record_timed <= 1'b1;
    end else if (build_empty) begin
      record_end <= 1'b0;
      record_beam <= beam_index;
      record_word1 <= '0;
      record_word2 <= '0;
      record_word3 <= {beam_count, 24'd0};
      record_timed <= 1'b0;
    end else if (pass_end) begin
      record_end <= 1'b1;
      record_word1 <= {23'd0, pass_refused, pass_mask};
      record_timed <= 1'b0;
    end
  end

  // Send the record as consecutive words, header first. A pass end waits
  // for the pass's own stamp, so that the next pass cannot take it.
  assign send_ready = stamp_arrived || (record_end && !stamp_owed);
  assign load_word = record_busy && send_ready && (!result_valid || result_ready);
  assign word_last = record_end ? (word == 3'd1) : (word == 3'd6);
  assign incr_select = record_beam;

  always_comb begin
    case (word)
      3'd0: word_data = record_end ? 32'hB000_0001 : {4'h8, 1'b0, record_beam, 8'd0, 16'd6};
      3'd1: word_data = record_word1 | {3'd0, stamp_holdover && record_timed, stamp_time_valid && record_timed, 27'd0};
      3'd2: word_data = record_word2;
      3'd3: word_data = record_word3;
      3'd4: word_data = {8'd0, incr_value};
      3'd5: word_data = stamp_second;
      default: word_data = {8'd0, stamp_tick};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      out_last_end <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= result_valid && result_ready && out_last_end;
      if (load_word) begin
        result_valid <= 1'b1;
        out_last_end <= record_end && word_last;
      end else if (result_ready) begin
        result_valid <= 1'b0;
        out_last_end <= 1'b0;
      end
    end
  end

  // Clock the word register only while a record is out
  ssb_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (record_busy),
    .test_enable(test_enable),
    .gated_clk  (result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      result_first <= 1'b0;
      result_data <= '0;
    end else if (load_word) begin
      result_first <= (word == 3'd0);
      result_data <= word_data;
      word <= word_last ? 3'd0 : word + 3'd1;
    end
  end

  assign record_idle = !record_busy;
  assign measure_idle = !record_busy && !beam_active && !result_pending && !result_valid;

endmodule
