// Detect pass scheduler

module ssb_correlator #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_enable,
  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [7:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_grant,
  output logic [31:0]        reg_rdata,
  input  logic               ref_write,
  input  logic [7:0]         ref_addr,
  input  logic [31:0]        ref_wdata,
  output logic [7:0]         cor_read,
  output logic [8:0]         cor_addr,
  input  logic [7:0]         acc_read,
  input  logic [7:0]         acc_write,
  input  logic [255:0]       beam_rdata,
  input  logic [7:0]         valid_flags,
  input  logic [63:0]        ssb_count,
  output logic               reference_loaded,
  output logic               pass_running,
  output logic [15:0]        refused_count,
  output logic               snapshot_request,
  output logic               lane_enable,
  output logic               lane_step,
  output logic               lane_first,
  output logic               lane_last,
  output logic               lane_dft,
  output logic [7:0]         lane_bin_base,
  output logic [31:0]        lane_sample,
  output logic [LANES*10-1:0] lane_reference,
  output logic               pass_start,
  output logic               beam_start,
  output logic [2:0]         beam_index,
  output logic               beam_valid,
  output logic [7:0]         beam_count,
  output logic               group_done,
  output logic               group_dft,
  output logic               pass_end,
  output logic [7:0]         pass_mask,
  output logic               pass_refused,
  output logic [9:0]         threshold,
  output logic [5:0]         shift_adjust,
  input  logic               tau_valid,
  input  logic [5:0]         tau,
  input  logic               record_idle,
  input  logic               measure_idle,
  input  logic               pass_done,
  input  logic               search_idle
);

  localparam int PSS_GROUPS = (192 + LANES - 1) / LANES;
  localparam int DFT_GROUPS = (127 + LANES - 1) / LANES;

  // Bin 0 is frequency -64, which is 192 modulo 256
  localparam logic [7:0] FIRST_BIN = 8'd192;

  // Lag and sequence carried from one PSS group to the next
  localparam logic [1:0] LAG_STEP_0 = 2'((0 + LANES) / 3);
  localparam logic [1:0] LAG_STEP_1 = 2'((1 + LANES) / 3);
  localparam logic [1:0] LAG_STEP_2 = 2'((2 + LANES) / 3);
  localparam logic [1:0] SEQUENCE_NEXT_0 = 2'((0 + LANES) % 3);
  localparam logic [1:0] SEQUENCE_NEXT_1 = 2'((1 + LANES) % 3);
  localparam logic [1:0] SEQUENCE_NEXT_2 = 2'((2 + LANES) % 3);

  typedef enum logic [2:0] {
    IDLE,
    BEAM,
    PSS,
    TAU,
    DFT,
    NEXT,
    FINISH,
    CLOSE
  } state_t;

  state_t state;

  logic        load_open;
  logic [7:0]  mask;
  logic        refused;
  logic [2:0]  beam;
  logic        tau_ready;

  logic        idle;
  logic        unused_wdata;
  logic        pipeline_busy;
  logic        grant_open;
  logic        grant_close;
  logic        grant_detect;
  logic        beam_selected;
  logic        start_valid_beam;
  logic        start_empty_beam;

  logic        slot_active;
  logic        slot_sample;
  logic        slot_preload;
  logic        slot_dft;
  logic [7:0]  slot_index;
  logic [7:0]  slot_address;
  logic [5:0]  group;
  logic [5:0]  lag_base;
  logic [1:0]  sequence_base;
  logic [7:0]  bin_base;
  logic        lost;
  logic        advance;
  logic        slot_last;
  logic        group_last;
  logic [1:0]  lag_step;
  logic [1:0]  sequence_next;

  logic        ref_enable;
  logic        ref_write_request;
  logic [31:0] ref_write_data;
  logic [31:0] ref_rdata;
  logic [29:0] ref_word;
  logic [29:0] ref_delay_1;
  logic [29:0] ref_delay_2;
  logic        unused_rdata;

  logic        step_1;
  logic        shift_1;
  logic        first_1;
  logic        last_1;
  logic        dft_1;
  logic [1:0]  sequence_1;
  logic [7:0]  bin_1;
  logic [2:0]  beam_1;
  logic        step_2;
  logic        shift_2;
  logic        first_2;
  logic        last_2;
  logic        dft_2;
  logic [1:0]  sequence_2;
  logic [7:0]  bin_2;
  logic [2:0]  beam_2;
  logic [2:0]  beam_3;
  logic        done_4;
  logic        done_5;
  logic        dft_4;
  logic        dft_5;

  logic        dft_start;
  logic        stage_last;

  logic        register_clk;
  logic        register_enable;
  logic        event_clk;
  logic        event_enable;
  logic        slot_clk;
  logic        slot_enable;
  logic        write_clk;
  logic        write_enable;
  logic        tag_clk;
  logic        tag_enable;
  logic        reference_clk;
  logic        reference_enable;

  // Grant register accesses
  assign idle = (state == IDLE) && !load_open;
  assign grant_open = reg_req && reg_write && (reg_addr == 8'h80) && (state == IDLE);
  assign grant_close = reg_req && reg_write && (reg_addr == 8'h81);
  assign grant_detect = reg_req && reg_write && (reg_addr == 8'h82) && idle;

  always_comb begin
    case (reg_addr)
      8'h80: reg_grant = reg_req && (state == IDLE);
      8'h81: reg_grant = reg_req;
      default: reg_grant = reg_req && idle;
    endcase
  end

  always_comb begin
    case (reg_addr)
      8'h00: reg_rdata = {26'd0, shift_adjust};
      8'h01: reg_rdata = {31'd0, reference_loaded};
      8'h02: reg_rdata = {22'd0, threshold};
      default: reg_rdata = '0;
    endcase
  end

  // Registers take only the low bits of the payload word
  assign unused_wdata = ^reg_wdata[31:10];

  // Gate the registers written by commands
  assign register_enable = reg_req && reg_write;

  ssb_clock_gate u_register_gate (
    .clk        (clk),
    .enable     (register_enable),
    .test_enable(test_enable),
    .gated_clk  (register_clk)
  );

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      // +10 keeps every bin of a settled buffer within the store for a full-scale 5-bit reference
      shift_adjust <= 6'd10;
      threshold <= 10'd53;
    end else if (reg_req && reg_write && idle) begin
      if (reg_addr == 8'h00) begin
        shift_adjust <= reg_wdata[5:0];
      end
      if (reg_addr == 8'h02) begin
        threshold <= reg_wdata[9:0];
      end
    end
  end

  // Open and close reference loads
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_open <= 1'b0;
      reference_loaded <= 1'b0;
    end else if (grant_open) begin
      load_open <= 1'b1;
      reference_loaded <= 1'b0;
    end else if (grant_close && load_open) begin
      load_open <= 1'b0;
      reference_loaded <= reg_wdata[0];
    end
  end

  // Count refused passes
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_count <= '0;
    end else if (grant_detect && !reference_loaded && (refused_count != 16'hffff)) begin
      refused_count <= refused_count + 16'd1;
    end
  end

  // Take the pass mask with the detect command
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
      refused <= 1'b0;
      pass_mask <= '0;
      pass_refused <= 1'b0;
    end else if (grant_detect) begin
      mask <= reg_wdata[7:0];
      refused <= !reference_loaded;
      pass_mask <= reg_wdata[7:0];
      pass_refused <= !reference_loaded;
    end
  end

  // Sequence the beams of a pass
  assign beam_selected = mask[beam];
  assign start_valid_beam = (state == BEAM) && beam_selected && valid_flags[beam] && record_idle;
  assign start_empty_beam = (state == BEAM) && beam_selected && !valid_flags[beam] && measure_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      beam <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (grant_detect) begin
            beam <= '0;
            if (reference_loaded) begin
              state <= BEAM;
            end else begin
              state <= FINISH;
            end
          end
        end
        BEAM: begin
          if (start_valid_beam) begin
            state <= PSS;
          end else if (start_empty_beam || !beam_selected) begin
            state <= NEXT;
          end
        end
        PSS: begin
          if (advance && slot_last && group_last) begin
            state <= TAU;
          end
        end
        TAU: begin
          if (tau_ready && search_idle) begin
            state <= DFT;
          end
        end
        DFT: begin
          if (advance && slot_last && group_last) begin
            state <= NEXT;
          end
        end
        NEXT: begin
          if (!pipeline_busy) begin
            beam <= beam + 3'd1;
            if (beam == 3'd7) begin
              state <= FINISH;
            end else begin
              state <= BEAM;
            end
          end
        end
        FINISH: begin
          if (measure_idle) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          if (pass_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign pass_running = (state != IDLE);

  // Let the last group of a beam reach the measurement unit before the next beam starts
  assign pipeline_busy = step_1 || step_2 || lane_step || done_4 || done_5 || group_done;

  // Hold the PSS timing offset until the DFT starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tau_ready <= 1'b0;
    end else if (state == BEAM) begin
      tau_ready <= 1'b0;
    end else if (tau_valid) begin
      tau_ready <= 1'b1;
    end
  end

  // Report pass and beam events to the measurement unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
      pass_start <= 1'b0;
      beam_start <= 1'b0;
      pass_end <= 1'b0;
      lane_enable <= 1'b0;
    end else begin
      snapshot_request <= grant_detect && reference_loaded;
      pass_start <= grant_detect;
      beam_start <= start_valid_beam || start_empty_beam;
      pass_end <= (state == FINISH) && measure_idle;
      lane_enable <= (state != IDLE) && !refused;
    end
  end

  // Gate the beam report outside the beam state
  assign event_enable = (state == BEAM);

  ssb_clock_gate u_event_gate (
    .clk        (clk),
    .enable     (event_enable),
    .test_enable(test_enable),
    .gated_clk  (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_index <= '0;
      beam_valid <= 1'b0;
      beam_count <= '0;
    end else if (start_valid_beam || start_empty_beam) begin
      beam_index <= beam;
      beam_valid <= valid_flags[beam];
      beam_count <= ssb_count[8*beam+:8];
    end
  end

  // Repeat a slot whose beam read was lost to the accumulator
  assign lost = |(cor_read & (acc_read | acc_write));
  assign advance = slot_active && !lost;
  assign slot_last = (slot_index == 8'd255) && !slot_preload;
  assign group_last = slot_dft ? (group == 6'(DFT_GROUPS - 1)) : (group == 6'(PSS_GROUPS - 1));

  always_comb begin
    case (sequence_base)
      2'd0: begin
        lag_step = LAG_STEP_0;
        sequence_next = SEQUENCE_NEXT_0;
      end
      2'd1: begin
        lag_step = LAG_STEP_1;
        sequence_next = SEQUENCE_NEXT_1;
      end
      default: begin
        lag_step = LAG_STEP_2;
        sequence_next = SEQUENCE_NEXT_2;
      end
    endcase
  end

  // Issue one slot a cycle: a sample read, a reference read, or both
  assign dft_start = (state == TAU) && tau_ready && search_idle;
  assign stage_last = advance && slot_last && group_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      ref_enable <= 1'b0;
      ref_write_request <= 1'b0;
    end else if (state == IDLE) begin
      slot_active <= 1'b0;
      ref_enable <= ref_write;
      ref_write_request <= ref_write;
    end else if (start_valid_beam) begin
      slot_active <= 1'b1;
      ref_enable <= 1'b1;
      ref_write_request <= 1'b0;
    end else if (dft_start) begin
      slot_active <= 1'b1;
      ref_enable <= 1'b0;
    end else if (stage_last) begin
      slot_active <= 1'b0;
      ref_enable <= 1'b0;
    end
  end

  // Gate the slot counters while no slot runs and no load writes
  assign slot_enable = ref_write || slot_active || (state == BEAM) || (state == TAU);

  ssb_clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (slot_enable),
    .test_enable(test_enable),
    .gated_clk  (slot_clk)
  );

  // Idle cycles skip the load address unless a load writes. The array only
  // sees the index while ref_enable is set, which follows ref_write.
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_sample <= 1'b0;
      slot_preload <= 1'b0;
      slot_dft <= 1'b0;
      slot_index <= '0;
      slot_address <= '0;
      group <= '0;
      lag_base <= '0;
      sequence_base <= '0;
      bin_base <= '0;
      cor_read <= '0;
    end else if (state == IDLE) begin
      slot_index <= ref_addr;
    end else if (start_valid_beam) begin
      // Read taps 254 and 255 ahead of the first group, since lanes with a
      // reference delay of one or two cycles start on them
      slot_sample <= 1'b0;
      slot_preload <= 1'b1;
      slot_dft <= 1'b0;
      slot_index <= 8'd254;
      group <= '0;
      lag_base <= '0;
      sequence_base <= '0;
    end else if (dft_start) begin
      slot_sample <= 1'b1;
      slot_dft <= 1'b1;
      slot_index <= '0;
      slot_address <= {2'd0, tau};
      group <= '0;
      bin_base <= FIRST_BIN;
      cor_read <= 8'd1 << beam;
    end else if (advance) begin
      if (slot_preload) begin
        slot_index <= slot_index + 8'd1;
        slot_preload <= (slot_index != 8'd255);
        slot_sample <= (slot_index == 8'd255);
        cor_read <= (slot_index == 8'd255) ? (8'd1 << beam) : 8'd0;
        slot_address <= {2'd0, lag_base};
      end else if (!slot_last) begin
        slot_index <= slot_index + 8'd1;
        slot_address <= slot_address + 8'd1;
      end else if (!group_last) begin
        slot_index <= '0;
        group <= group + 6'd1;
        if (slot_dft) begin
          slot_address <= {2'd0, tau};
          bin_base <= bin_base + 8'(LANES);
        end else begin
          slot_address <= {2'd0, lag_base + 6'(lag_step)};
          lag_base <= lag_base + 6'(lag_step);
          sequence_base <= sequence_next;
        end
      end else begin
        slot_sample <= 1'b0;
        cor_read <= '0;
      end
    end
  end

  assign cor_addr = {slot_dft, slot_address};

  // Reference SRAM, written by loads and read by PSS slots
  assign write_enable = ref_write || ref_write_request;

  ssb_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_enable),
    .test_enable(test_enable),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ref_write_data <= ref_wdata;
  end

  ssb_sram_256x32 u_ref_sram (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (ref_enable),
    .write  (ref_write_request),
    .addr   (slot_index),
    .wdata  (ref_write_data),
    .rdata  (ref_rdata)
  );

  // Carry each slot's tags along the read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_1 <= 1'b0;
      shift_1 <= 1'b0;
      dft_1 <= 1'b0;
      step_2 <= 1'b0;
      shift_2 <= 1'b0;
      dft_2 <= 1'b0;
      lane_step <= 1'b0;
      lane_dft <= 1'b0;
      done_4 <= 1'b0;
      dft_4 <= 1'b0;
      done_5 <= 1'b0;
      dft_5 <= 1'b0;
      group_done <= 1'b0;
      group_dft <= 1'b0;
    end else begin
      step_1 <= advance && slot_sample;
      shift_1 <= advance && !slot_dft;
      dft_1 <= slot_dft;
      step_2 <= step_1;
      shift_2 <= shift_1;
      dft_2 <= dft_1;
      lane_step <= step_2;
      lane_dft <= dft_2;
      done_4 <= lane_step && lane_last;
      dft_4 <= lane_dft;
      done_5 <= done_4;
      dft_5 <= dft_4;
      group_done <= done_5;
      group_dft <= dft_5;
    end
  end

  // Gate the tags and the sample between sample slots. The lanes use them
  // only alongside lane_step, so they may hold stale values in between.
  assign tag_enable = slot_sample || step_1 || step_2 || lane_step;

  ssb_clock_gate u_tag_gate (
    .clk        (clk),
    .enable     (tag_enable),
    .test_enable(test_enable),
    .gated_clk  (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_1 <= 1'b0;
      last_1 <= 1'b0;
      sequence_1 <= '0;
      bin_1 <= '0;
      beam_1 <= '0;
      first_2 <= 1'b0;
      last_2 <= 1'b0;
      sequence_2 <= '0;
      bin_2 <= '0;
      beam_2 <= '0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
      lane_bin_base <= '0;
      beam_3 <= '0;
    end else begin
      first_1 <= (slot_index == 8'd0) && !slot_preload;
      last_1 <= slot_last;
      sequence_1 <= sequence_base;
      bin_1 <= bin_base;
      beam_1 <= beam;
      first_2 <= first_1;
      last_2 <= last_1;
      sequence_2 <= sequence_1;
      bin_2 <= bin_1;
      beam_2 <= beam_1;
      lane_first <= first_2;
      lane_last <= last_2;
      lane_bin_base <= bin_2;
      beam_3 <= beam_2;
    end
  end

  // Capture the reference word and keep the two before it
  assign unused_rdata = ^ref_rdata[31:30];

  // Gate the reference path outside PSS slots
  assign reference_enable = shift_1 || shift_2;

  ssb_clock_gate u_reference_gate (
    .clk        (clk),
    .enable     (reference_enable),
    .test_enable(test_enable),
    .gated_clk  (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    ref_word <= ref_rdata[29:0];
    if (shift_2) begin
      ref_delay_1 <= ref_word;
      ref_delay_2 <= ref_delay_1;
    end
  end

  // Select each lane's reference by its delay and sequence
  for (genvar l = 0; l < LANES; l++) begin : g_reference
    logic [1:0]  delay;
    logic [1:0]  sequence_index;
    logic [29:0] delayed_word;

    always_comb begin
      case (sequence_2)
        2'd0: begin
          delay = 2'((0 + l) / 3);
          sequence_index = 2'((0 + l) % 3);
        end
        2'd1: begin
          delay = 2'((1 + l) / 3);
          sequence_index = 2'((1 + l) % 3);
        end
        default: begin
          delay = 2'((2 + l) / 3);
          sequence_index = 2'((2 + l) % 3);
        end
      endcase
      case (delay)
        2'd0: delayed_word = ref_word;
        2'd1: delayed_word = ref_delay_1;
        default: delayed_word = ref_delay_2;
      endcase
    end

    always_ff @(posedge reference_clk) begin
      case (sequence_index)
        2'd0: lane_reference[10*l+:10] <= delayed_word[9:0];
        2'd1: lane_reference[10*l+:10] <= delayed_word[19:10];
        default: lane_reference[10*l+:10] <= delayed_word[29:20];
      endcase
    end
  end

  // Select the beam's read word for the lanes
  always_ff @(posedge tag_clk) begin
    lane_sample <= beam_rdata[32*beam_3+:32];
  end

endmodule
