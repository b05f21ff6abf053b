// Beam rotator and sample timeline

module ssb_rotator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // Sample FIFO, first word fall-through
    input  logic        word_valid,
    input  logic        word_gap,
    input  logic [11:0] word_i,
    input  logic [11:0] word_q,
    output logic        pop,

    // Register bus, unit 0
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0] reg_wdata,
    // verilator lint_on UNUSEDSIGNAL
    output logic        reg_grant,
    output logic [31:0] reg_rdata,

    // Status
    output logic        timeline_armed,
    output logic        timing_lost,

    // Increment readout
    input  logic [2:0]  incr_select,
    output logic [23:0] incr_value,

    // Window samples to the accumulator
    output logic        rotated_take,
    output logic [2:0]  rotated_beam,
    output logic [8:0]  rotated_word,
    output logic [7:0]  rotated_start,
    output logic [7:0]  rotated_end,
    output logic [7:0]  rotated_lost,
    output logic        rotated_valid,
    output logic [15:0] rotated_i,
    output logic [15:0] rotated_q,
    output logic        stream_gap,
    output logic        timeline_busy,

    // Correlation products for the accumulator
    input  logic [11:0] stored_i,
    input  logic [11:0] stored_q,
    output logic [24:0] correlation_product,

    // Loop updates from the accumulator
    input  logic        loop_valid,
    input  logic        loop_change,
    input  logic [2:0]  loop_beam,
    input  logic [11:0] loop_delta,
    input  logic        accumulator_idle
);

    localparam int BEAMS = 8;

    // Configuration and timeline state
    logic [17:0] pss_start [BEAMS];
    logic [9:0]  sss_offset;
    logic [17:0] period_last;
    logic [17:0] sample_index;
    logic        armed;
    logic        lost;
    logic        first_word;
    logic        started;

    // Per-beam phase and increment
    logic [23:0] increment [BEAMS];
    logic [23:0] phase [BEAMS];

    // Register bus decode
    logic        rotator_idle;
    logic        request_ready;
    logic        read_setup;
    logic        write_grant;
    logic [7:0]  increment_write;
    logic [7:0]  start_write;
    logic        offset_write;
    logic        period_write;
    logic        arm_write;
    logic        rescan_write;

    // Sample intake
    logic        sample_ready;
    logic        pop_gap;
    logic        pop_sample;
    logic        index_wrap;

    // Window lookahead
    logic        lookahead_valid;
    logic        next_take;
    logic [2:0]  next_beam;
    logic [8:0]  next_word;
    logic [7:0]  next_start;
    logic [7:0]  next_end;
    logic [7:0]  next_lost;
    logic        next_busy;
    logic        scan_start;
    logic        scan_run;
    logic [2:0]  scan_beam;
    logic [17:0] start_selected;
    logic        diff_valid;
    logic [2:0]  diff_beam;
    logic [18:0] diff_value;
    logic        offset_valid;
    logic [2:0]  offset_beam;
    logic [17:0] offset_value;
    logic [18:0] sss_distance;
    logic        in_pss;
    logic        in_sss;
    logic        in_span;
    logic        is_start;
    logic        is_end;
    logic [8:0]  window_word;

    // Phase update
    logic        update_run;
    logic [2:0]  select_beam;
    logic [23:0] increment_selected;
    logic [23:0] phase_selected;
    logic [23:0] phase_sum;
    logic [23:0] increment_sum;
    logic [7:0]  phase_load;
    logic [7:0]  increment_load;

    // Loop update hold
    logic        owe_old;
    logic        owe_new;
    logic        answer_old;
    logic        answer_new;
    logic        hold_valid;
    logic        hold_due;
    logic [2:0]  hold_beam;
    logic [11:0] hold_delta;
    logic        loop_apply;
    logic        last_sss;

    // Rotation datapath
    logic [11:1] rotate_step;
    logic        rotate_start;
    logic [11:0] sample_i;
    logic [11:0] sample_q;
    logic [9:0]  phase_index;
    logic [1:0]  quadrant;
    logic [7:0]  table_index;
    logic [11:0] table_value;
    logic signed [12:0] multiplicand;
    logic signed [12:0] operand_base;
    logic signed [12:0] short_i;
    logic signed [12:0] short_q;
    logic        operand_negate;
    logic signed [12:0] operand_next;
    logic signed [12:0] operand;
    logic signed [19:0] partial_low;
    logic signed [19:0] partial_high;
    logic signed [24:0] sum_base;
    logic signed [24:0] sum_next;
    logic signed [24:0] sum_i;
    logic signed [24:0] sum_q;

    // Grant register accesses while idle. A read takes one setup cycle, in which the beam selects of the phase
    // update and of the scan are pointed at the addressed beam, so the read data needs no select of its own.
    assign rotator_idle = ~timeline_busy & accumulator_idle & ~owe_old & ~owe_new & ~hold_valid;
    assign request_ready = reg_req & rotator_idle;
    assign reg_grant = request_ready & (reg_write | read_setup);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_setup <= 1'b0;
        end else begin
            read_setup <= request_ready & ~reg_write & ~read_setup;
        end
    end

    // Decode register writes
    assign write_grant = reg_grant & reg_write;
    assign offset_write = write_grant & (reg_addr == 8'h10);
    assign period_write = write_grant & (reg_addr == 8'h11);
    assign arm_write = write_grant & (reg_addr == 8'h12);
    assign rescan_write = (|start_write) | offset_write | period_write | arm_write;

    always_comb begin
        for (int b = 0; b < BEAMS; b++) begin
            increment_write[b] = write_grant & (reg_addr == 8'(b));
            start_write[b] = write_grant & (reg_addr == 8'(8 + b));
        end
    end

    // Return read data
    always_comb begin
        reg_rdata = '0;
        case (reg_addr[7:3])
            5'h00: reg_rdata[23:0] = increment_selected;
            5'h01: reg_rdata[17:0] = start_selected;
            5'h03: reg_rdata[23:0] = phase_selected;
            5'h02: begin
                case (reg_addr[2:0])
                    3'd0: reg_rdata[9:0] = sss_offset;
                    3'd1: reg_rdata[17:0] = period_last;
                    3'd2: reg_rdata = {6'd0, lost, armed, 6'd0, sample_index};
                    default: reg_rdata = '0;
                endcase
            end
            default: reg_rdata = '0;
        endcase
    end

    // Hold the window configuration
    generate
        for (genvar b = 0; b < BEAMS; b++) begin : g_start
            logic start_clock;
            logic [17:0] start_value;

            ssb_clock_gate u_start_gate (
                .clk         (clk),
                .enable      (start_write[b]),
                .test_enable (test_enable),
                .gated_clk   (start_clock)
            );

            always_ff @(posedge start_clock or negedge rst_n) begin
                if (!rst_n) begin
                    start_value <= 18'(1024 * b);
                end else begin
                    start_value <= reg_wdata[17:0];
                end
            end

            assign pss_start[b] = start_value;
        end
    endgenerate

    logic offset_clock;
    logic period_clock;

    ssb_clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (offset_write),
        .test_enable (test_enable),
        .gated_clk   (offset_clock)
    );

    always_ff @(posedge offset_clock or negedge rst_n) begin
        if (!rst_n) begin
            sss_offset <= 10'd548;
        end else begin
            sss_offset <= reg_wdata[9:0];
        end
    end

    ssb_clock_gate u_period_gate (
        .clk         (clk),
        .enable      (period_write),
        .test_enable (test_enable),
        .gated_clk   (period_clock)
    );

    always_ff @(posedge period_clock or negedge rst_n) begin
        if (!rst_n) begin
            period_last <= 18'd153599;
        end else begin
            period_last <= reg_wdata[17:0];
        end
    end

    // Take words from the FIFO
    assign sample_ready = lookahead_valid & ~owe_old & ~(hold_valid & hold_due);
    assign pop = word_valid & ~request_ready & (~armed | sample_ready);
    assign pop_gap = pop & word_gap & ~first_word;
    assign pop_sample = pop & armed & ~pop_gap;
    assign index_wrap = sample_index >= period_last;
    assign timeline_armed = armed;
    assign timing_lost = lost;

    // Open the index gate on any waiting word or register request, a superset of pop and the arm write
    logic index_clock;

    ssb_clock_gate u_index_gate (
        .clk         (clk),
        .enable      (word_valid | reg_req),
        .test_enable (test_enable),
        .gated_clk   (index_clock)
    );

    always_ff @(posedge index_clock or negedge rst_n) begin
        if (!rst_n) begin
            sample_index <= '0;
            armed <= 1'b1;
            lost <= 1'b0;
            started <= 1'b0;
        end else if (arm_write) begin
            sample_index <= reg_wdata[17:0];
            armed <= 1'b1;
            lost <= 1'b0;
            started <= 1'b0;
        end else if (pop_gap) begin
            armed <= 1'b0;
            lost <= 1'b1;
        end else if (pop_sample) begin
            sample_index <= index_wrap ? '0 : sample_index + 18'd1;
            started <= 1'b1;
        end
    end

    // Ignore the gap flag of the first word after reset, which the write side always sets
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_word <= 1'b1;
            stream_gap <= 1'b0;
        end else begin
            first_word <= first_word & ~pop;
            stream_gap <= pop_gap;
        end
    end

    // Scan the beams for the next sample index, one beam a cycle
    assign scan_start = pop_sample | rescan_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_run <= 1'b1;
            scan_beam <= '0;
            diff_valid <= 1'b0;
            offset_valid <= 1'b0;
        end else begin
            if (scan_start) begin
                scan_run <= 1'b1;
                scan_beam <= '0;
            end else if (scan_run) begin
                scan_run <= scan_beam != 3'd7;
                scan_beam <= scan_beam + 3'd1;
            end else if (request_ready) begin
                scan_beam <= reg_addr[2:0];
            end
            diff_valid <= scan_run;
            offset_valid <= diff_valid;
        end
    end

    assign start_selected = pss_start[scan_beam];

    // Hold the difference and the offset while they are not valid, since only valid ones are used
    logic diff_clock;
    logic offset_value_clock;

    ssb_clock_gate u_diff_gate (
        .clk         (clk),
        .enable      (scan_run),
        .test_enable (test_enable),
        .gated_clk   (diff_clock)
    );

    always_ff @(posedge diff_clock) begin
        diff_beam <= scan_beam;
        diff_value <= {1'b0, sample_index} - {1'b0, start_selected};
    end

    ssb_clock_gate u_offset_value_gate (
        .clk         (clk),
        .enable      (diff_valid),
        .test_enable (test_enable),
        .gated_clk   (offset_value_clock)
    );

    always_ff @(posedge offset_value_clock) begin
        offset_beam <= diff_beam;
        offset_value <= diff_value[18] ? diff_value[17:0] + period_last + 18'd1 : diff_value[17:0];
    end

    // Classify the offset from the PSS window start
    assign sss_distance = {1'b0, offset_value} - {9'd0, sss_offset};
    assign in_pss = offset_value[17:8] == '0;
    assign in_sss = sss_distance[18:8] == '0;
    assign in_span = in_pss | in_sss | sss_distance[18] | (offset_value >= period_last - 18'd1);
    assign is_start = offset_value == '0;
    assign is_end = sss_distance == 19'd255;
    assign window_word = in_pss ? {1'b0, offset_value[7:0]} : {1'b1, sss_distance[7:0]};

    // Collect the result, lowest beam first. A scan starts only on a popped word or a register write, so the
    // gate opens on any waiting word or register request.
    logic lookahead_clock;

    ssb_clock_gate u_lookahead_gate (
        .clk         (clk),
        .enable      (offset_valid | word_valid | reg_req),
        .test_enable (test_enable),
        .gated_clk   (lookahead_clock)
    );

    always_ff @(posedge lookahead_clock or negedge rst_n) begin
        if (!rst_n) begin
            lookahead_valid <= 1'b0;
            next_take <= 1'b0;
            next_start <= '0;
            next_end <= '0;
            next_lost <= '0;
            next_busy <= 1'b0;
        end else if (scan_start) begin
            lookahead_valid <= 1'b0;
            next_take <= 1'b0;
            next_start <= '0;
            next_end <= '0;
            next_lost <= '0;
            next_busy <= 1'b0;
        end else if (offset_valid) begin
            next_start[offset_beam] <= is_start;
            next_end[offset_beam] <= is_end;
            if (in_pss | in_sss) begin
                if (next_take) begin
                    next_lost[offset_beam] <= 1'b1;
                end else begin
                    next_take <= 1'b1;
                end
            end
            next_busy <= next_busy | in_span;
            lookahead_valid <= offset_beam == 3'd7;
        end
    end

    always_ff @(posedge lookahead_clock) begin
        if (offset_valid & (in_pss | in_sss) & ~next_take) begin
            next_beam <= offset_beam;
            next_word <= window_word;
        end
    end

    // Stay idle from a reset or an arm write until the first sample, since no SSB can be open before it. This
    // lets the configuration written ahead of the samples be granted even when index 0 starts a window.
    assign timeline_busy = ~lookahead_valid | (armed & started & next_busy);

    // Pass the window position to the accumulator
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotated_take <= 1'b0;
        end else begin
            rotated_take <= pop_sample & next_take;
        end
    end

    // Open the sample gate on a waiting word while a beam takes it, a superset of the rotation start
    logic sample_clock;

    ssb_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (word_valid & next_take),
        .test_enable (test_enable),
        .gated_clk   (sample_clock)
    );

    always_ff @(posedge sample_clock) begin
        if (pop_sample & next_take) begin
            rotated_beam <= next_beam;
            rotated_word <= next_word;
            rotated_start <= next_start;
            rotated_end <= next_end;
            rotated_lost <= next_lost;
        end
    end

    // Step every beam's phase, one beam a cycle
    assign increment_selected = increment[select_beam];
    assign phase_selected = phase[select_beam];
    assign phase_sum = phase_selected + increment_selected;
    assign increment_sum = increment_selected + {{12{hold_delta[11]}}, hold_delta};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_run <= 1'b0;
            select_beam <= '0;
        end else if (pop_sample) begin
            update_run <= 1'b1;
            select_beam <= '0;
        end else if (update_run & (select_beam != 3'd7)) begin
            select_beam <= select_beam + 3'd1;
        end else if (request_ready) begin
            update_run <= 1'b0;
            select_beam <= reg_addr[2:0];
        end else begin
            update_run <= 1'b0;
            select_beam <= hold_beam;
        end
    end

    always_comb begin
        for (int b = 0; b < BEAMS; b++) begin
            phase_load[b] = update_run & (select_beam == 3'(b));
            increment_load[b] = increment_write[b] | (loop_apply & (hold_beam == 3'(b)));
        end
    end

    generate
        for (genvar b = 0; b < BEAMS; b++) begin : g_beam
            logic phase_clock;
            logic increment_clock;
            logic [23:0] phase_value;
            logic [23:0] increment_value;

            ssb_clock_gate u_phase_gate (
                .clk         (clk),
                .enable      (phase_load[b]),
                .test_enable (test_enable),
                .gated_clk   (phase_clock)
            );

            always_ff @(posedge phase_clock or negedge rst_n) begin
                if (!rst_n) begin
                    phase_value <= '0;
                end else begin
                    phase_value <= phase_sum;
                end
            end

            assign phase[b] = phase_value;

            ssb_clock_gate u_increment_gate (
                .clk         (clk),
                .enable      (increment_load[b]),
                .test_enable (test_enable),
                .gated_clk   (increment_clock)
            );

            always_ff @(posedge increment_clock or negedge rst_n) begin
                if (!rst_n) begin
                    increment_value <= '0;
                end else begin
                    increment_value <= loop_apply ? increment_sum : reg_wdata[23:0];
                end
            end

            assign increment[b] = increment_value;
        end
    endgenerate

    assign incr_value = increment[incr_select];

    // Hold each loop update until the sample after the last SSS sample has stepped its phase. Answers arrive
    // in order, so an answer belongs to the older owed sample when there is one. Two changes cannot be held at
    // once, because SSB ends one sample apart need windows that overlap, and the later beam then never
    // completes an SSB.
    assign last_sss = next_take & (|next_end);
    assign answer_old = loop_valid & owe_old;
    assign answer_new = loop_valid & ~owe_old;
    assign loop_apply = hold_valid & (hold_due | ~armed) & ~update_run & (select_beam == hold_beam);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owe_old <= 1'b0;
            owe_new <= 1'b0;
            hold_valid <= 1'b0;
            hold_due <= 1'b0;
            hold_beam <= '0;
        end else begin
            if (pop_sample) begin
                owe_old <= owe_new & ~answer_new;
                owe_new <= last_sss;
            end else begin
                owe_old <= owe_old & ~answer_old;
                owe_new <= owe_new & ~answer_new;
            end
            if (loop_valid & loop_change) begin
                hold_valid <= 1'b1;
                hold_due <= answer_old | pop_sample;
                hold_beam <= loop_beam;
            end else if (loop_apply) begin
                hold_valid <= 1'b0;
                hold_due <= 1'b0;
            end else if (pop_sample) begin
                hold_due <= hold_valid;
            end
        end
    end

    logic hold_clock;

    ssb_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (loop_valid & loop_change),
        .test_enable (test_enable),
        .gated_clk   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
        hold_delta <= loop_delta;
    end

    // Capture the sample and its beam's phase
    assign rotate_start = pop_sample & next_take;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotate_step <= '0;
            rotated_valid <= 1'b0;
        end else begin
            rotate_step <= {rotate_step[10:1], rotate_start};
            rotated_valid <= rotate_step[6];
        end
    end

    always_ff @(posedge sample_clock) begin
        if (rotate_start) begin
            sample_i <= word_i;
            sample_q <= word_q;
            phase_index <= phase[next_beam][23:14];
        end
    end

    // Look up the quarter-wave table, rising entry then falling entry
    assign quadrant = phase_index[9:8];
    assign table_index = rotate_step[1] ? phase_index[7:0] : ~phase_index[7:0];

    always_comb begin
        case (table_index)
            8'd0: table_value = 12'd13;
            8'd1: table_value = 12'd38;
            8'd2: table_value = 12'd63;
            8'd3: table_value = 12'd88;
            8'd4: table_value = 12'd113;
            8'd5: table_value = 12'd138;
            8'd6: table_value = 12'd163;
            8'd7: table_value = 12'd188;
            8'd8: table_value = 12'd213;
            8'd9: table_value = 12'd239;
            8'd10: table_value = 12'd264;
            8'd11: table_value = 12'd289;
            8'd12: table_value = 12'd314;
            8'd13: table_value = 12'd339;
            8'd14: table_value = 12'd364;
            8'd15: table_value = 12'd389;
            8'd16: table_value = 12'd414;
            8'd17: table_value = 12'd439;
            8'd18: table_value = 12'd464;
            8'd19: table_value = 12'd489;
            8'd20: table_value = 12'd514;
            8'd21: table_value = 12'd539;
            8'd22: table_value = 12'd564;
            8'd23: table_value = 12'd588;
            8'd24: table_value = 12'd613;
            8'd25: table_value = 12'd638;
            8'd26: table_value = 12'd663;
            8'd27: table_value = 12'd688;
            8'd28: table_value = 12'd712;
            8'd29: table_value = 12'd737;
            8'd30: table_value = 12'd762;
            8'd31: table_value = 12'd787;
            8'd32: table_value = 12'd811;
            8'd33: table_value = 12'd836;
            8'd34: table_value = 12'd860;
            8'd35: table_value = 12'd885;
            8'd36: table_value = 12'd909;
            8'd37: table_value = 12'd934;
            8'd38: table_value = 12'd958;
            8'd39: table_value = 12'd983;
            8'd40: table_value = 12'd1007;
            8'd41: table_value = 12'd1032;
            8'd42: table_value = 12'd1056;
            8'd43: table_value = 12'd1080;
            8'd44: table_value = 12'd1104;
            8'd45: table_value = 12'd1128;
            8'd46: table_value = 12'd1153;
            8'd47: table_value = 12'd1177;
            8'd48: table_value = 12'd1201;
            8'd49: table_value = 12'd1225;
            8'd50: table_value = 12'd1249;
            8'd51: table_value = 12'd1273;
            8'd52: table_value = 12'd1296;
            8'd53: table_value = 12'd1320;
            8'd54: table_value = 12'd1344;
            8'd55: table_value = 12'd1368;
            8'd56: table_value = 12'd1391;
            8'd57: table_value = 12'd1415;
            8'd58: table_value = 12'd1439;
            8'd59: table_value = 12'd1462;
            8'd60: table_value = 12'd1485;
            8'd61: table_value = 12'd1509;
            8'd62: table_value = 12'd1532;
            8'd63: table_value = 12'd1555;
            8'd64: table_value = 12'd1579;
            8'd65: table_value = 12'd1602;
            8'd66: table_value = 12'd1625;
            8'd67: table_value = 12'd1648;
            8'd68: table_value = 12'd1671;
            8'd69: table_value = 12'd1694;
            8'd70: table_value = 12'd1717;
            8'd71: table_value = 12'd1739;
            8'd72: table_value = 12'd1762;
            8'd73: table_value = 12'd1785;
            8'd74: table_value = 12'd1807;
            8'd75: table_value = 12'd1830;
            8'd76: table_value = 12'd1852;
            8'd77: table_value = 12'd1875;
            8'd78: table_value = 12'd1897;
            8'd79: table_value = 12'd1919;
            8'd80: table_value = 12'd1941;
            8'd81: table_value = 12'd1964;
            8'd82: table_value = 12'd1986;
            8'd83: table_value = 12'd2007;
            8'd84: table_value = 12'd2029;
            8'd85: table_value = 12'd2051;
            8'd86: table_value = 12'd2073;
            8'd87: table_value = 12'd2094;
            8'd88: table_value = 12'd2116;
            8'd89: table_value = 12'd2137;
            8'd90: table_value = 12'd2159;
            8'd91: table_value = 12'd2180;
            8'd92: table_value = 12'd2201;
            8'd93: table_value = 12'd2223;
            8'd94: table_value = 12'd2244;
            8'd95: table_value = 12'd2265;
            8'd96: table_value = 12'd2285;
            8'd97: table_value = 12'd2306;
            8'd98: table_value = 12'd2327;
            8'd99: table_value = 12'd2348;
            8'd100: table_value = 12'd2368;
            8'd101: table_value = 12'd2389;
            8'd102: table_value = 12'd2409;
            8'd103: table_value = 12'd2429;
            8'd104: table_value = 12'd2449;
            8'd105: table_value = 12'd2470;
            8'd106: table_value = 12'd2490;
            8'd107: table_value = 12'd2509;
            8'd108: table_value = 12'd2529;
            8'd109: table_value = 12'd2549;
            8'd110: table_value = 12'd2569;
            8'd111: table_value = 12'd2588;
            8'd112: table_value = 12'd2608;
            8'd113: table_value = 12'd2627;
            8'd114: table_value = 12'd2646;
            8'd115: table_value = 12'd2665;
            8'd116: table_value = 12'd2684;
            8'd117: table_value = 12'd2703;
            8'd118: table_value = 12'd2722;
            8'd119: table_value = 12'd2741;
            8'd120: table_value = 12'd2759;
            8'd121: table_value = 12'd2778;
            8'd122: table_value = 12'd2796;
            8'd123: table_value = 12'd2815;
            8'd124: table_value = 12'd2833;
            8'd125: table_value = 12'd2851;
            8'd126: table_value = 12'd2869;
            8'd127: table_value = 12'd2887;
            8'd128: table_value = 12'd2904;
            8'd129: table_value = 12'd2922;
            8'd130: table_value = 12'd2940;
            8'd131: table_value = 12'd2957;
            8'd132: table_value = 12'd2974;
            8'd133: table_value = 12'd2992;
            8'd134: table_value = 12'd3009;
            8'd135: table_value = 12'd3026;
            8'd136: table_value = 12'd3043;
            8'd137: table_value = 12'd3059;
            8'd138: table_value = 12'd3076;
            8'd139: table_value = 12'd3093;
            8'd140: table_value = 12'd3109;
            8'd141: table_value = 12'd3125;
            8'd142: table_value = 12'd3141;
            8'd143: table_value = 12'd3157;
            8'd144: table_value = 12'd3173;
            8'd145: table_value = 12'd3189;
            8'd146: table_value = 12'd3205;
            8'd147: table_value = 12'd3221;
            8'd148: table_value = 12'd3236;
            8'd149: table_value = 12'd3251;
            8'd150: table_value = 12'd3267;
            8'd151: table_value = 12'd3282;
            8'd152: table_value = 12'd3297;
            8'd153: table_value = 12'd3311;
            8'd154: table_value = 12'd3326;
            8'd155: table_value = 12'd3341;
            8'd156: table_value = 12'd3355;
            8'd157: table_value = 12'd3370;
            8'd158: table_value = 12'd3384;
            8'd159: table_value = 12'd3398;
            8'd160: table_value = 12'd3412;
            8'd161: table_value = 12'd3426;
            8'd162: table_value = 12'd3439;
            8'd163: table_value = 12'd3453;
            8'd164: table_value = 12'd3466;
            8'd165: table_value = 12'd3480;
            8'd166: table_value = 12'd3493;
            8'd167: table_value = 12'd3506;
            8'd168: table_value = 12'd3519;
            8'd169: table_value = 12'd3532;
            8'd170: table_value = 12'd3544;
            8'd171: table_value = 12'd3557;
            8'd172: table_value = 12'd3569;
            8'd173: table_value = 12'd3581;
            8'd174: table_value = 12'd3594;
            8'd175: table_value = 12'd3606;
            8'd176: table_value = 12'd3617;
            8'd177: table_value = 12'd3629;
            8'd178: table_value = 12'd3641;
            8'd179: table_value = 12'd3652;
            8'd180: table_value = 12'd3663;
            8'd181: table_value = 12'd3675;
            8'd182: table_value = 12'd3686;
            8'd183: table_value = 12'd3696;
            8'd184: table_value = 12'd3707;
            8'd185: table_value = 12'd3718;
            8'd186: table_value = 12'd3728;
            8'd187: table_value = 12'd3739;
            8'd188: table_value = 12'd3749;
            8'd189: table_value = 12'd3759;
            8'd190: table_value = 12'd3769;
            8'd191: table_value = 12'd3778;
            8'd192: table_value = 12'd3788;
            8'd193: table_value = 12'd3798;
            8'd194: table_value = 12'd3807;
            8'd195: table_value = 12'd3816;
            8'd196: table_value = 12'd3825;
            8'd197: table_value = 12'd3834;
            8'd198: table_value = 12'd3843;
            8'd199: table_value = 12'd3851;
            8'd200: table_value = 12'd3860;
            8'd201: table_value = 12'd3868;
            8'd202: table_value = 12'd3876;
            8'd203: table_value = 12'd3884;
            8'd204: table_value = 12'd3892;
            8'd205: table_value = 12'd3900;
            8'd206: table_value = 12'd3908;
            8'd207: table_value = 12'd3915;
            8'd208: table_value = 12'd3922;
            8'd209: table_value = 12'd3929;
            8'd210: table_value = 12'd3936;
            8'd211: table_value = 12'd3943;
            8'd212: table_value = 12'd3950;
            8'd213: table_value = 12'd3957;
            8'd214: table_value = 12'd3963;
            8'd215: table_value = 12'd3969;
            8'd216: table_value = 12'd3975;
            8'd217: table_value = 12'd3981;
            8'd218: table_value = 12'd3987;
            8'd219: table_value = 12'd3993;
            8'd220: table_value = 12'd3998;
            8'd221: table_value = 12'd4004;
            8'd222: table_value = 12'd4009;
            8'd223: table_value = 12'd4014;
            8'd224: table_value = 12'd4019;
            8'd225: table_value = 12'd4023;
            8'd226: table_value = 12'd4028;
            8'd227: table_value = 12'd4033;
            8'd228: table_value = 12'd4037;
            8'd229: table_value = 12'd4041;
            8'd230: table_value = 12'd4045;
            8'd231: table_value = 12'd4049;
            8'd232: table_value = 12'd4053;
            8'd233: table_value = 12'd4056;
            8'd234: table_value = 12'd4059;
            8'd235: table_value = 12'd4063;
            8'd236: table_value = 12'd4066;
            8'd237: table_value = 12'd4069;
            8'd238: table_value = 12'd4071;
            8'd239: table_value = 12'd4074;
            8'd240: table_value = 12'd4076;
            8'd241: table_value = 12'd4079;
            8'd242: table_value = 12'd4081;
            8'd243: table_value = 12'd4083;
            8'd244: table_value = 12'd4085;
            8'd245: table_value = 12'd4087;
            8'd246: table_value = 12'd4088;
            8'd247: table_value = 12'd4089;
            8'd248: table_value = 12'd4091;
            8'd249: table_value = 12'd4092;
            8'd250: table_value = 12'd4093;
            8'd251: table_value = 12'd4093;
            8'd252: table_value = 12'd4094;
            8'd253: table_value = 12'd4095;
            8'd254: table_value = 12'd4095;
            8'd255: table_value = 12'd4095;
            default: table_value = 12'd0;
        endcase
    end

    // Load the table entries for the rotation, then the stored word for the correlation. The accumulator's
    // correlation products use this multiplier in the second half of the sample, when the rotation is done.
    logic multiplicand_clock;

    ssb_clock_gate u_multiplicand_gate (
        .clk         (clk),
        .enable      (rotate_step[1] | rotate_step[3] | rotate_step[6] | rotate_step[7] | rotate_step[9]),
        .test_enable (test_enable),
        .gated_clk   (multiplicand_clock)
    );

    always_ff @(posedge multiplicand_clock) begin
        if (rotate_step[1] | rotate_step[3]) begin
            multiplicand <= {1'b0, table_value};
        end else if (rotate_step[6] | rotate_step[9]) begin
            multiplicand <= {stored_i[11], stored_i};
        end else begin
            multiplicand <= {stored_q[11], stored_q};
        end
    end

    // Pick the signed factor of each product, x for the rotation, then y_i, -y_i, y_q and y_q
    assign short_i = sum_i[24:12];
    assign short_q = sum_q[24:12];

    always_comb begin
        operand_base = short_q;
        operand_negate = 1'b0;
        case (1'b1)
            rotate_step[1]: begin
                operand_base = 13'(signed'(quadrant[0] ? sample_i : sample_q));
                operand_negate = quadrant[0] ^ quadrant[1];
            end
            rotate_step[2]: begin
                operand_base = 13'(signed'(quadrant[0] ? sample_q : sample_i));
                operand_negate = ~quadrant[1];
            end
            rotate_step[3]: begin
                operand_base = 13'(signed'(quadrant[0] ? sample_q : sample_i));
                operand_negate = quadrant[1];
            end
            rotate_step[4]: begin
                operand_base = 13'(signed'(quadrant[0] ? sample_i : sample_q));
                operand_negate = quadrant[1] ^ quadrant[0];
            end
            rotate_step[6]: begin
                operand_base = short_i;
            end
            rotate_step[7]: begin
                operand_base = short_i;
                operand_negate = 1'b1;
            end
            default: begin
            end
        endcase
    end

    assign operand_next = operand_negate ? -operand_base : operand_base;

    logic operand_clock;

    ssb_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      ((|rotate_step[4:1]) | (|rotate_step[9:6])),
        .test_enable (test_enable),
        .gated_clk   (operand_clock)
    );

    always_ff @(posedge operand_clock) begin
        operand <= operand_next;
    end

    // Multiply in two halves and register the halves before adding
    logic partial_clock;

    ssb_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      ((|rotate_step[5:2]) | (|rotate_step[10:7])),
        .test_enable (test_enable),
        .gated_clk   (partial_clock)
    );

    always_ff @(posedge partial_clock) begin
        partial_low <= operand * $signed({1'b0, multiplicand[5:0]});
        partial_high <= operand * $signed(multiplicand[12:6]);
    end

    // Sum the rotation products into y_i and y_q with the rounding constant, and pass the correlation products
    always_comb begin
        case (1'b1)
            rotate_step[3], rotate_step[4]: sum_base = 25'sd2048;
            rotate_step[5]: sum_base = sum_i;
            rotate_step[6]: sum_base = sum_q;
            default: sum_base = '0;
        endcase
    end

    assign sum_next = sum_base + (25'(partial_high) <<< 6) + 25'(partial_low);

    logic sum_i_clock;
    logic sum_q_clock;
    logic product_clock;

    ssb_clock_gate u_sum_i_gate (
        .clk         (clk),
        .enable      (rotate_step[3] | rotate_step[5]),
        .test_enable (test_enable),
        .gated_clk   (sum_i_clock)
    );

    always_ff @(posedge sum_i_clock) begin
        sum_i <= sum_next;
    end

    ssb_clock_gate u_sum_q_gate (
        .clk         (clk),
        .enable      (rotate_step[4] | rotate_step[6]),
        .test_enable (test_enable),
        .gated_clk   (sum_q_clock)
    );

    always_ff @(posedge sum_q_clock) begin
        sum_q <= sum_next;
    end

    ssb_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (|rotate_step[11:8]),
        .test_enable (test_enable),
        .gated_clk   (product_clock)
    );

    always_ff @(posedge product_clock) begin
        correlation_product <= sum_next;
    end

    assign rotated_i = 16'(short_i);
    assign rotated_q = 16'(short_q);

endmodule
