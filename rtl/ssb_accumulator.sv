// Coherent accumulator and loop filter

module ssb_accumulator (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    // Window samples from the rotator
    input  logic         rotated_take,
    input  logic [2:0]   rotated_beam,
    input  logic [8:0]   rotated_word,
    input  logic [7:0]   rotated_start,
    input  logic [7:0]   rotated_end,
    input  logic [7:0]   rotated_lost,
    input  logic         rotated_valid,
    input  logic [15:0]  rotated_i,
    input  logic [15:0]  rotated_q,
    input  logic         stream_gap,
    input  logic         timeline_busy,

    // Correlation products from the rotator's multiplier
    output logic [11:0]  stored_i,
    output logic [11:0]  stored_q,
    input  logic [24:0]  correlation_product,

    // Loop updates to the rotator
    output logic         loop_valid,
    output logic         loop_change,
    output logic [2:0]   loop_beam,
    output logic [11:0]  loop_delta,
    output logic         accumulator_idle,

    // Register bus, unit 1
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [7:0]   reg_addr,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0]  reg_wdata,
    // verilator lint_on UNUSEDSIGNAL
    output logic         reg_grant,
    output logic [31:0]  reg_rdata,

    // Beam SRAM requests, straight from flops
    output logic [7:0]   acc_read,
    output logic [7:0]   acc_write,
    output logic [8:0]   acc_addr,
    output logic [31:0]  acc_wdata,
    input  logic [255:0] beam_rdata,

    // Status
    output logic [7:0]   valid_flags,
    output logic [63:0]  ssb_count,
    output logic [15:0]  saturation_count
);

    localparam int BEAMS = 8;

    // The largest reachable sum is 512 x 2 x 2048 x 2896, under 2^33, so 34 bits hold every 40-bit sum exactly.
    localparam int SUM_BITS = 34;

    // Configuration
    logic [2:0]  forget_shift;
    logic        loop_enable;
    logic [7:0]  loop_gain;

    // Per-beam state
    logic [7:0]  valid;
    logic [7:0]  ssb_open;
    logic [7:0]  loop_allowed;
    logic [7:0]  complete_so_far;
    logic [7:0]  count [BEAMS];
    logic signed [SUM_BITS-1:0] sum_re [BEAMS];
    logic signed [SUM_BITS-1:0] sum_im [BEAMS];

    // Register bus decode
    logic        write_grant;
    logic        config_write;
    logic        clear_write;
    logic [7:0]  clear_mask;

    // Sample pipeline
    logic [17:2] step;
    logic [2:0]  take_beam;
    logic [7:0]  take_start;
    logic [7:0]  take_end;
    logic [7:0]  take_lost;
    logic        take_valid;
    logic        take_correlate;
    logic [15:0] memory_i;
    logic [15:0] memory_q;
    logic signed [16:0] forget_i;
    logic signed [16:0] forget_q;
    logic signed [17:0] total_i;
    logic signed [17:0] total_q;
    logic        clamp_i;
    logic        clamp_q;
    logic [15:0] new_i;
    logic [15:0] new_q;

    // SSB events
    logic [7:0]  finished;
    logic [7:0]  loop_eligible;
    logic [2:0]  eligible_beam;
    logic [7:0]  count_selected;
    logic [7:0]  count_next;
    logic [7:0]  count_load;

    // Correlation sums
    logic        accumulate;
    logic [2:0]  read_beam;
    logic        read_imaginary;
    logic signed [SUM_BITS-1:0] read_value;
    logic        prefetch_imaginary;
    logic signed [SUM_BITS-1:0] prefetch_value;
    logic signed [SUM_BITS-1:0] sum_next;
    logic [7:0]  re_load;
    logic [7:0]  im_load;
    logic        clear_sums;

    // Loop filter
    logic        answer_due;
    logic        update_due;
    logic [2:0]  update_beam;
    logic [SUM_BITS-1:0] read_magnitude;
    logic [SUM_BITS-1:0] magnitude;
    logic [5:0]  leading;
    logic [4:0]  normal_shift;
    logic        sums_zero;
    logic [15:0] shifted;
    logic        entry_valid;
    logic        entry_change;
    logic [2:0]  entry_beam;
    logic signed [15:0] entry_u;
    logic signed [15:0] entry_v;
    logic        entry_take;
    logic        engine_run;
    logic [4:0]  engine_step;
    logic [2:0]  engine_beam;
    logic        cordic_active;
    logic signed [17:0] cordic_u;
    logic signed [17:0] cordic_v;
    logic [15:0] cordic_angle;
    logic signed [17:0] u_shifted;
    logic signed [17:0] v_shifted;
    logic [15:0] angle_step;
    logic [2:0]  gain_bit;
    logic signed [16:0] gain_total;
    logic signed [16:0] gain_sum;
    logic signed [16:0] gain_next;

    // Decode register accesses
    assign accumulator_idle = ~timeline_busy & ~rotated_take & ~(|step) & ~entry_valid & ~engine_run;
    assign reg_grant = reg_req & accumulator_idle;
    assign write_grant = reg_grant & reg_write;
    assign config_write = write_grant & (reg_addr == 8'h00);
    assign clear_write = write_grant & (reg_addr == 8'h01);

    // Clear on command, on a change of k and on a gap in the stream
    always_comb begin
        clear_mask = '0;
        if (clear_write) begin
            clear_mask = reg_wdata[7:0];
        end
        if (config_write & (reg_wdata[2:0] != forget_shift)) begin
            clear_mask = 8'hFF;
        end
        if (stream_gap) begin
            clear_mask = 8'hFF;
        end
    end

    // Return read data
    always_comb begin
        reg_rdata = '0;
        case (reg_addr)
            8'h00: reg_rdata = {8'd0, loop_gain, 7'd0, loop_enable, 5'd0, forget_shift};
            8'h01: reg_rdata[7:0] = valid;
            8'h02: reg_rdata[15:0] = saturation_count;
            8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F: reg_rdata[7:0] = count[reg_addr[2:0]];
            default: reg_rdata = '0;
        endcase
    end

    // Hold the configuration
    logic config_clock;

    ssb_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_write),
        .test_enable (test_enable),
        .gated_clk   (config_clock)
    );

    always_ff @(posedge config_clock or negedge rst_n) begin
        if (!rst_n) begin
            forget_shift <= 3'd3;
            loop_enable <= 1'b1;
            // 3 is 0.44 of the gain that corrects a phase error in one step at the reset period
            loop_gain <= 8'd3;
        end else begin
            forget_shift <= reg_wdata[2:0];
            loop_enable <= reg_wdata[8];
            loop_gain <= reg_wdata[23:16];
        end
    end

    // Step the sample pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
        end else begin
            step <= {step[16:2], rotated_take};
        end
    end

    // Request the stored word, which is only defined while the flag is set. Keep the gate open on the cycle
    // after a take (step[2]) and while a write strobe is set, so the strobes clear.
    logic request_load;
    logic request_clock;

    assign request_load = rotated_take | step[2] | rotated_valid | (|acc_write);

    ssb_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (request_load),
        .test_enable (test_enable),
        .gated_clk   (request_clock)
    );

    always_ff @(posedge request_clock or negedge rst_n) begin
        if (!rst_n) begin
            acc_read <= '0;
            acc_write <= '0;
        end else begin
            acc_read <= '0;
            acc_write <= '0;
            if (rotated_take & valid[rotated_beam]) begin
                acc_read[rotated_beam] <= 1'b1;
            end
            if (rotated_valid) begin
                acc_write[take_beam] <= 1'b1;
            end
        end
    end

    // Hold the window position of the take
    logic take_clock;

    ssb_clock_gate u_take_gate (
        .clk         (clk),
        .enable      (rotated_take),
        .test_enable (test_enable),
        .gated_clk   (take_clock)
    );

    always_ff @(posedge take_clock) begin
        acc_addr <= rotated_word;
        take_beam <= rotated_beam;
        take_start <= rotated_start;
        take_end <= rotated_end;
        take_lost <= rotated_lost;
    end

    always_ff @(posedge take_clock or negedge rst_n) begin
        if (!rst_n) begin
            take_valid <= 1'b0;
            take_correlate <= 1'b0;
        end else begin
            take_valid <= valid[rotated_beam];
            take_correlate <= valid[rotated_beam] & (ssb_open[rotated_beam] | rotated_start[rotated_beam]);
        end
    end

    // Capture the read word and form the forgetting term
    logic memory_clock;
    logic forget_clock;

    ssb_clock_gate u_memory_gate (
        .clk         (clk),
        .enable      (step[5]),
        .test_enable (test_enable),
        .gated_clk   (memory_clock)
    );

    always_ff @(posedge memory_clock) begin
        memory_i <= beam_rdata[32 * take_beam + 16 +: 16];
        memory_q <= beam_rdata[32 * take_beam +: 16];
    end

    ssb_clock_gate u_forget_gate (
        .clk         (clk),
        .enable      (step[6]),
        .test_enable (test_enable),
        .gated_clk   (forget_clock)
    );

    always_ff @(posedge forget_clock) begin
        forget_i <= $signed({memory_i[15], memory_i}) - ($signed({memory_i[15], memory_i}) >>> forget_shift);
        forget_q <= $signed({memory_q[15], memory_q}) - ($signed({memory_q[15], memory_q}) >>> forget_shift);
    end

    assign stored_i = memory_i[15:4];
    assign stored_q = memory_q[15:4];

    // Add the rotated sample and clamp
    assign total_i = 18'(forget_i) + 18'(signed'(rotated_i));
    assign total_q = 18'(forget_q) + 18'(signed'(rotated_q));
    assign clamp_i = (total_i > 18'sd32767) | (total_i < -18'sd32767);
    assign clamp_q = (total_q > 18'sd32767) | (total_q < -18'sd32767);

    always_comb begin
        if (!take_valid) begin
            new_i = rotated_i;
            new_q = rotated_q;
        end else begin
            new_i = total_i[15:0];
            new_q = total_q[15:0];
            if (total_i > 18'sd32767) begin
                new_i = 16'sd32767;
            end else if (total_i < -18'sd32767) begin
                new_i = -16'sd32767;
            end
            if (total_q > 18'sd32767) begin
                new_q = 16'sd32767;
            end else if (total_q < -18'sd32767) begin
                new_q = -16'sd32767;
            end
        end
    end

    logic write_clock;

    ssb_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (rotated_valid),
        .test_enable (test_enable),
        .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
        acc_wdata <= {new_i, new_q};
    end

    // Count samples with a clamped component
    always_ff @(posedge write_clock or negedge rst_n) begin
        if (!rst_n) begin
            saturation_count <= '0;
        end else if (take_valid & (clamp_i | clamp_q) & (saturation_count != 16'hFFFF)) begin
            saturation_count <= saturation_count + 16'd1;
        end
    end

    // Open, follow and close each beam's SSB
    always_comb begin
        for (int b = 0; b < BEAMS; b++) begin
            finished[b] = step[7] & take_end[b] & ssb_open[b] & complete_so_far[b] & (take_beam == 3'(b));
            loop_eligible[b] = take_end[b] & ssb_open[b] & loop_allowed[b];
        end
    end

    // Open the state gate on any register request, a superset of the clears
    logic state_load;
    logic state_clock;

    assign state_load = step[7] | stream_gap | reg_req;

    ssb_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (state_load),
        .test_enable (test_enable),
        .gated_clk   (state_clock)
    );

    always_ff @(posedge state_clock or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
            ssb_open <= '0;
            loop_allowed <= '0;
            complete_so_far <= '0;
        end else if (stream_gap) begin
            valid <= '0;
            ssb_open <= '0;
            loop_allowed <= '0;
            complete_so_far <= '0;
        end else if (step[7]) begin
            for (int b = 0; b < BEAMS; b++) begin
                if (take_start[b]) begin
                    ssb_open[b] <= 1'b1;
                    loop_allowed[b] <= valid[b];
                    complete_so_far[b] <= take_beam == 3'(b);
                end else if (take_end[b]) begin
                    ssb_open[b] <= 1'b0;
                    loop_allowed[b] <= 1'b0;
                    complete_so_far[b] <= 1'b0;
                end else if (take_lost[b]) begin
                    complete_so_far[b] <= 1'b0;
                end
            end
            valid <= valid | finished;
        end else begin
            valid <= valid & ~clear_mask;
        end
    end

    // Count completed SSBs, saturating
    assign count_selected = count[take_beam];
    assign count_next = (count_selected == 8'hFF) ? count_selected : count_selected + 8'd1;

    generate
        for (genvar b = 0; b < BEAMS; b++) begin : g_count
            logic count_clock;
            logic [7:0] count_value;

            assign count_load[b] = finished[b] | clear_mask[b];

            ssb_clock_gate u_count_gate (
                .clk         (clk),
                .enable      (count_load[b]),
                .test_enable (test_enable),
                .gated_clk   (count_clock)
            );

            always_ff @(posedge count_clock or negedge rst_n) begin
                if (!rst_n) begin
                    count_value <= '0;
                end else if (clear_mask[b]) begin
                    count_value <= '0;
                end else begin
                    count_value <= count_next;
                end
            end

            assign count[b] = count_value;
            assign ssb_count[8 * b +: 8] = count_value;
        end
    endgenerate

    assign valid_flags = valid;

    // Pick the beam whose loop update this sample ends
    always_comb begin
        eligible_beam = '0;
        for (int b = BEAMS - 1; b >= 0; b--) begin
            if (loop_eligible[b]) begin
                eligible_beam = 3'(b);
            end
        end
    end

    always_ff @(posedge state_clock or negedge rst_n) begin
        if (!rst_n) begin
            answer_due <= 1'b0;
            update_due <= 1'b0;
            update_beam <= '0;
        end else if (step[7]) begin
            answer_due <= |take_end;
            update_due <= loop_enable & (|loop_eligible);
            update_beam <= eligible_beam;
        end
    end

    // Read one sum a cycle, first the taking beam's pair while it accumulates, then the updating beam's pair
    // for the loop filter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_beam <= '0;
            read_imaginary <= 1'b0;
        end else begin
            if (step[8]) begin
                read_beam <= take_beam;
            end else if (step[12]) begin
                read_beam <= update_beam;
            end
            read_imaginary <= step[9] | step[11] | step[13] | step[16];
        end
    end

    assign read_value = read_imaginary ? sum_im[read_beam] : sum_re[read_beam];

    // Fetch the sum that the next accumulate step adds to one cycle ahead, so that the select of the eight beams'
    // sums and the 34-bit add fall in separate cycles: the taking beam's C_re on steps 8 and 10, for the adds of
    // steps 9 and 11, and its C_im on steps 9 and 11, for those of steps 10 and 12. Each fetch follows the write of
    // the add before it on the same sum by one cycle (C_re written at the end of step 9 is fetched on step 10). The
    // beam is the one that the adds write: take_beam on step 8, as read_beam takes it, and read_beam after.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefetch_imaginary <= 1'b0;
        end else begin
            prefetch_imaginary <= step[8] | step[10];
        end
    end

    logic [2:0] prefetch_beam;
    logic prefetch_clock;

    assign prefetch_beam = step[8] ? take_beam : read_beam;

    ssb_clock_gate u_prefetch_gate (
        .clk         (clk),
        .enable      (take_correlate & (|step[11:8])),
        .test_enable (test_enable),
        .gated_clk   (prefetch_clock)
    );

    always_ff @(posedge prefetch_clock) begin
        prefetch_value <= prefetch_imaginary ? sum_im[prefetch_beam] : sum_re[prefetch_beam];
    end

    // Accumulate C_re and C_im in the beam's own pair of sums
    assign accumulate = take_correlate & (|step[12:9]);
    assign clear_sums = step[7];
    assign sum_next = clear_sums ? '0 : prefetch_value + SUM_BITS'(signed'(correlation_product));

    always_comb begin
        for (int b = 0; b < BEAMS; b++) begin
            re_load[b] = (clear_sums & take_start[b]) | (accumulate & ~read_imaginary & (read_beam == 3'(b)));
            im_load[b] = (clear_sums & take_start[b]) | (accumulate & read_imaginary & (read_beam == 3'(b)));
        end
    end

    generate
        for (genvar b = 0; b < BEAMS; b++) begin : g_sum
            logic re_clock;
            logic im_clock;
            logic signed [SUM_BITS-1:0] re_value;
            logic signed [SUM_BITS-1:0] im_value;

            ssb_clock_gate u_re_gate (
                .clk         (clk),
                .enable      (re_load[b]),
                .test_enable (test_enable),
                .gated_clk   (re_clock)
            );

            ssb_clock_gate u_im_gate (
                .clk         (clk),
                .enable      (im_load[b]),
                .test_enable (test_enable),
                .gated_clk   (im_clock)
            );

            always_ff @(posedge re_clock or negedge rst_n) begin
                if (!rst_n) begin
                    re_value <= '0;
                end else begin
                    re_value <= sum_next;
                end
            end

            always_ff @(posedge im_clock or negedge rst_n) begin
                if (!rst_n) begin
                    im_value <= '0;
                end else begin
                    im_value <= sum_next;
                end
            end

            assign sum_re[b] = re_value;
            assign sum_im[b] = im_value;
        end
    endgenerate

    // Find the normalizing shift. The leading one of max(|C_re|, |C_im|) is the leading one of their OR.
    assign read_magnitude = read_value[SUM_BITS-1] ? -read_value : read_value;

    logic magnitude_clock;

    ssb_clock_gate u_magnitude_gate (
        .clk         (clk),
        .enable      (step[13] | step[14]),
        .test_enable (test_enable),
        .gated_clk   (magnitude_clock)
    );

    always_ff @(posedge magnitude_clock) begin
        if (step[13]) begin
            magnitude <= read_magnitude;
        end else begin
            magnitude <= magnitude | read_magnitude;
        end
    end

    always_comb begin
        leading = '0;
        for (int bit_index = 1; bit_index < SUM_BITS; bit_index++) begin
            if (magnitude[bit_index]) begin
                leading = 6'(bit_index);
            end
        end
    end

    logic shift_clock;

    ssb_clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (step[15]),
        .test_enable (test_enable),
        .gated_clk   (shift_clock)
    );

    always_ff @(posedge shift_clock) begin
        normal_shift <= (leading > 6'd14) ? 5'(leading - 6'd14) : 5'd0;
        sums_zero <= magnitude == '0;
    end

    assign shifted = 16'(read_value >>> normal_shift);

    logic entry_u_clock;

    ssb_clock_gate u_entry_u_gate (
        .clk         (clk),
        .enable      (step[16]),
        .test_enable (test_enable),
        .gated_clk   (entry_u_clock)
    );

    always_ff @(posedge entry_u_clock) begin
        entry_u <= shifted;
    end

    // Queue the normalized pair for the CORDIC, in sample order
    logic entry_load;
    logic entry_clock;

    assign entry_take = entry_valid & ~engine_run;
    assign entry_load = step[17] | entry_valid;

    ssb_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (test_enable),
        .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
        if (step[17]) begin
            entry_v <= shifted;
        end
    end

    always_ff @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            entry_change <= 1'b0;
            entry_beam <= '0;
        end else if (step[17] & answer_due) begin
            entry_valid <= 1'b1;
            entry_change <= update_due & ~sums_zero;
            entry_beam <= update_beam;
        end else if (entry_take) begin
            entry_valid <= 1'b0;
        end
    end

    // Vector with CORDIC, one iteration a cycle, then scale by the gain, one gain bit a cycle
    assign cordic_active = engine_run & (engine_step < 5'd14);
    assign u_shifted = cordic_u >>> engine_step[3:0];
    assign v_shifted = cordic_v >>> engine_step[3:0];

    always_comb begin
        case (engine_step[3:0])
            4'd0: angle_step = 16'd8192;
            4'd1: angle_step = 16'd4836;
            4'd2: angle_step = 16'd2555;
            4'd3: angle_step = 16'd1297;
            4'd4: angle_step = 16'd651;
            4'd5: angle_step = 16'd326;
            4'd6: angle_step = 16'd163;
            4'd7: angle_step = 16'd81;
            4'd8: angle_step = 16'd41;
            4'd9: angle_step = 16'd20;
            4'd10: angle_step = 16'd10;
            4'd11: angle_step = 16'd5;
            4'd12: angle_step = 16'd3;
            4'd13: angle_step = 16'd1;
            default: angle_step = 16'd0;
        endcase
    end

    // Run the engine clock from the queued entry to the answer
    logic engine_load;
    logic engine_clock;

    assign engine_load = entry_valid | engine_run;

    ssb_clock_gate u_engine_gate (
        .clk         (clk),
        .enable      (engine_load),
        .test_enable (test_enable),
        .gated_clk   (engine_clock)
    );

    always_ff @(posedge engine_clock or negedge rst_n) begin
        if (!rst_n) begin
            engine_run <= 1'b0;
            engine_step <= '0;
            engine_beam <= '0;
        end else if (entry_take & entry_change) begin
            engine_run <= 1'b1;
            engine_step <= '0;
            engine_beam <= entry_beam;
        end else if (engine_run) begin
            engine_run <= engine_step != 5'd21;
            engine_step <= engine_step + 5'd1;
        end
    end

    // Fold the left half plane on entry
    always_ff @(posedge engine_clock) begin
        if (entry_take & entry_change) begin
            if (entry_u[15]) begin
                cordic_u <= -18'(entry_u);
                cordic_v <= -18'(entry_v);
                cordic_angle <= 16'h8000;
            end else begin
                cordic_u <= 18'(entry_u);
                cordic_v <= 18'(entry_v);
                cordic_angle <= 16'h0000;
            end
        end else if (cordic_active) begin
            if (!cordic_v[17]) begin
                cordic_u <= cordic_u + v_shifted;
                cordic_v <= cordic_v - u_shifted;
                cordic_angle <= cordic_angle + angle_step;
            end else begin
                cordic_u <= cordic_u - v_shifted;
                cordic_v <= cordic_v + u_shifted;
                cordic_angle <= cordic_angle - angle_step;
            end
        end
    end

    // Multiply the angle by the gain from the lowest bit up. Each step drops one low bit that is already exact,
    // so eight steps leave (a x g) >>> 8, and a further shift by four gives the increment step.
    assign gain_bit = 3'(engine_step - 5'd14);
    assign gain_sum = gain_total + (loop_gain[gain_bit] ? 17'(signed'(cordic_angle)) : 17'sd0);
    assign gain_next = gain_sum >>> 1;

    always_ff @(posedge engine_clock) begin
        if (entry_take & entry_change) begin
            gain_total <= '0;
        end else if (engine_run & ~cordic_active) begin
            gain_total <= gain_next;
        end
    end

    // Answer every SSB end in order, with or without a change
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_valid <= 1'b0;
            loop_change <= 1'b0;
            loop_beam <= '0;
        end else if (engine_run & (engine_step == 5'd21)) begin
            loop_valid <= 1'b1;
            loop_change <= 1'b1;
            loop_beam <= engine_beam;
        end else if (entry_take & ~entry_change) begin
            loop_valid <= 1'b1;
            loop_change <= 1'b0;
            loop_beam <= entry_beam;
        end else begin
            loop_valid <= 1'b0;
        end
    end

    always_ff @(posedge engine_clock) begin
        if (engine_run & (engine_step == 5'd21)) begin
            loop_delta <= 12'(gain_next >>> 4);
        end
    end

endmodule
