// Sextans-SSB top

module sextans_ssb #(
  parameter int LANES = 3
) (
  input  logic        core_clk,
  input  logic        pkt_clk,
  input  logic        rx_clk,
  input  logic        ts_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        pkt_rst_n,
  input  logic        rx_rst_n,
  input  logic        ts_rst_n,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic        sample_valid,
  input  logic [31:0] gps_time,
  input  logic        gps_pps,
  input  logic [31:0] pkt_in_data,
  input  logic        pkt_in_valid,
  input  logic        pkt_in_first,
  output logic        pkt_in_ready,
  output logic [31:0] pkt_out_data,
  output logic        pkt_out_valid,
  output logic        pkt_out_first,
  input  logic        pkt_out_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  localparam int SCAN_CHAINS = 36;

  // Domain clocks
  logic core_clock;
  logic pkt_clock;
  logic rx_clock;
  logic ts_clock;

  // Domain resets
  logic core_reset_n;
  logic pkt_reset_n;
  logic rx_reset_n;
  logic ts_reset_n;

  // Sample FIFO
  logic        word_valid;
  logic        word_gap;
  logic [11:0] word_i;
  logic [11:0] word_q;
  logic        pop;
  logic [15:0] drop_count;

  // Register bus
  logic [2:0]  reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [2:0]  reg_grant;
  logic [31:0] reg_rdata0;
  logic [31:0] reg_rdata1;
  logic [31:0] reg_rdata2;

  // Rotator and accumulator link
  logic        timeline_armed;
  logic        timing_lost;
  logic [2:0]  incr_select;
  logic [23:0] incr_value;
  logic        rotated_take;
  logic        rotated_valid;
  logic [2:0]  rotated_beam;
  logic [8:0]  rotated_word;
  logic [15:0] rotated_i;
  logic [15:0] rotated_q;
  logic [7:0]  rotated_lost;
  logic [7:0]  rotated_start;
  logic [7:0]  rotated_end;
  logic        stream_gap;
  logic        timeline_busy;
  logic        loop_valid;
  logic        loop_change;
  logic [2:0]  loop_beam;
  logic [11:0] loop_delta;
  logic        accumulator_idle;

  // Beam SRAM ports
  logic [7:0]   acc_read;
  logic [7:0]   acc_write;
  logic [8:0]   acc_addr;
  logic [31:0]  acc_wdata;
  logic [7:0]   cor_read;
  logic [8:0]   cor_addr;
  logic [255:0] beam_rdata;
  logic [7:0]   valid_flags;
  logic [63:0]  ssb_count;
  logic [15:0]  saturation_count;

  // Reference load and status
  logic        ref_write;
  logic [7:0]  ref_addr;
  logic [31:0] ref_wdata;
  logic        reference_loaded;
  logic        pass_running;
  logic [15:0] refused_count;

  // Time stamp
  logic        snapshot_request;
  logic        stamp_valid;
  logic [31:0] stamp_second;
  logic [23:0] stamp_tick;
  logic        stamp_time_valid;
  logic        stamp_holdover;

  // Correlator to lanes
  logic               lane_enable;
  logic               lane_step;
  logic               lane_first;
  logic               lane_last;
  logic               lane_dft;
  logic [7:0]         lane_bin_base;
  logic [31:0]        lane_sample;
  logic [LANES*10-1:0] lane_reference;
  logic [LANES*32-1:0] lane_result_re;
  logic [LANES*32-1:0] lane_result_im;

  // Correlator and measure
  logic        pass_start;
  logic        beam_start;
  logic [2:0]  beam_index;
  logic        beam_valid;
  logic [7:0]  beam_count;
  logic        group_done;
  logic        group_dft;
  logic        pass_end;
  logic [7:0]  pass_mask;
  logic        pass_refused;
  logic [9:0]  threshold;
  logic [5:0]  shift_adjust;
  logic        tau_valid;
  logic [5:0]  tau;
  logic        record_idle;
  logic        measure_idle;
  logic        pass_done;

  // SSS search
  logic        bin_write;
  logic [7:0]  bin_re;
  logic [7:0]  bin_im;
  logic        search_start;
  logic [1:0]  search_nid2;
  logic        search_take;
  logic        search_done;
  logic [8:0]  search_nid1;
  logic [28:0] search_metric;
  logic        search_idle;

  // Result stream
  logic        result_valid;
  logic        result_first;
  logic [31:0] result_data;
  logic        result_ready;

  // Select scan_clk on every domain in test mode
  ssb_clock_mux u_core_clk_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .select  (test_mode),
    .clk_out (core_clock)
  );

  ssb_clock_mux u_pkt_clk_mux (
    .clk_func(pkt_clk),
    .clk_scan(scan_clk),
    .select  (test_mode),
    .clk_out (pkt_clock)
  );

  ssb_clock_mux u_rx_clk_mux (
    .clk_func(rx_clk),
    .clk_scan(scan_clk),
    .select  (test_mode),
    .clk_out (rx_clock)
  );

  ssb_clock_mux u_ts_clk_mux (
    .clk_func(ts_clk),
    .clk_scan(scan_clk),
    .select  (test_mode),
    .clk_out (ts_clock)
  );

  // Synchronize each domain's reset
  ssb_reset_sync u_core_reset_sync (
    .clk      (core_clock),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  ssb_reset_sync u_pkt_reset_sync (
    .clk      (pkt_clock),
    .rst_n_in (pkt_rst_n),
    .test_mode(test_mode),
    .rst_n_out(pkt_reset_n)
  );

  ssb_reset_sync u_rx_reset_sync (
    .clk      (rx_clock),
    .rst_n_in (rx_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rx_reset_n)
  );

  ssb_reset_sync u_ts_reset_sync (
    .clk      (ts_clock),
    .rst_n_in (ts_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ts_reset_n)
  );

  // Sample ingress
  ssb_ingress u_ingress (
    .rx_clk        (rx_clock),
    .rx_rst_n      (rx_reset_n),
    .rx_rst_raw_n  (rx_rst_n),
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .core_rst_raw_n(core_rst_n),
    .test_mode     (test_mode),
    .test_enable   (scan_en),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .sample_valid  (sample_valid),
    .pop           (pop),
    .word_valid    (word_valid),
    .word_gap      (word_gap),
    .word_i        (word_i),
    .word_q        (word_q),
    .drop_count    (drop_count)
  );

  // Time stamp
  ssb_timestamp u_timestamp (
    .ts_clk          (ts_clock),
    .ts_rst_n        (ts_reset_n),
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .core_rst_raw_n  (core_rst_n),
    .test_mode       (test_mode),
    .test_enable     (scan_en),
    .gps_time        (gps_time),
    .gps_pps         (gps_pps),
    .snapshot_request(snapshot_request),
    .stamp_valid     (stamp_valid),
    .stamp_second    (stamp_second),
    .stamp_tick      (stamp_tick),
    .stamp_time_valid(stamp_time_valid),
    .stamp_holdover  (stamp_holdover)
  );

  // Correlation products on the rotator's multiplier
  logic [11:0] stored_i;
  logic [11:0] stored_q;
  logic [24:0] correlation_product;

  // Rotator
  ssb_rotator u_rotator (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .word_valid      (word_valid),
    .word_gap        (word_gap),
    .word_i          (word_i),
    .word_q          (word_q),
    .pop             (pop),
    .reg_req         (reg_req[0]),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_grant       (reg_grant[0]),
    .reg_rdata       (reg_rdata0),
    .timeline_armed  (timeline_armed),
    .timing_lost     (timing_lost),
    .incr_select     (incr_select),
    .incr_value      (incr_value),
    .rotated_take    (rotated_take),
    .rotated_valid   (rotated_valid),
    .rotated_beam    (rotated_beam),
    .rotated_word    (rotated_word),
    .rotated_i       (rotated_i),
    .rotated_q       (rotated_q),
    .rotated_lost    (rotated_lost),
    .rotated_start   (rotated_start),
    .rotated_end     (rotated_end),
    .stream_gap      (stream_gap),
    .timeline_busy   (timeline_busy),
    .loop_valid      (loop_valid),
    .loop_change     (loop_change),
    .loop_beam       (loop_beam),
    .loop_delta      (loop_delta),
    .accumulator_idle(accumulator_idle),
    .stored_i        (stored_i),
    .stored_q        (stored_q),
    .correlation_product(correlation_product)
  );

  // Accumulator
  ssb_accumulator u_accumulator (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .rotated_take    (rotated_take),
    .rotated_valid   (rotated_valid),
    .rotated_beam    (rotated_beam),
    .rotated_word    (rotated_word),
    .rotated_i       (rotated_i),
    .rotated_q       (rotated_q),
    .rotated_lost    (rotated_lost),
    .rotated_start   (rotated_start),
    .rotated_end     (rotated_end),
    .stream_gap      (stream_gap),
    .timeline_busy   (timeline_busy),
    .loop_valid      (loop_valid),
    .loop_change     (loop_change),
    .loop_beam       (loop_beam),
    .loop_delta      (loop_delta),
    .accumulator_idle(accumulator_idle),
    .stored_i        (stored_i),
    .stored_q        (stored_q),
    .correlation_product(correlation_product),
    .reg_req         (reg_req[1]),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_grant       (reg_grant[1]),
    .reg_rdata       (reg_rdata1),
    .acc_read        (acc_read),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .beam_rdata      (beam_rdata),
    .valid_flags     (valid_flags),
    .ssb_count       (ssb_count),
    .saturation_count(saturation_count)
  );

  // Beam SRAMs
  for (genvar b = 0; b < 8; b++) begin : u_beam_port
    ssb_beam_port u_port (
      .clk      (core_clock),
      .rst_n    (core_reset_n),
      .scan_en  (scan_en),
      .acc_read (acc_read[b]),
      .acc_write(acc_write[b]),
      .acc_addr (acc_addr),
      .acc_wdata(acc_wdata),
      .cor_read (cor_read[b]),
      .cor_addr (cor_addr),
      .rdata    (beam_rdata[32*b+31:32*b])
    );
  end

  // Correlator
  ssb_correlator #(
    .LANES(LANES)
  ) u_correlator (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .test_enable     (scan_en),
    .reg_req         (reg_req[2]),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_grant       (reg_grant[2]),
    .reg_rdata       (reg_rdata2),
    .ref_write       (ref_write),
    .ref_addr        (ref_addr),
    .ref_wdata       (ref_wdata),
    .cor_read        (cor_read),
    .cor_addr        (cor_addr),
    .acc_read        (acc_read),
    .acc_write       (acc_write),
    .beam_rdata      (beam_rdata),
    .valid_flags     (valid_flags),
    .ssb_count       (ssb_count),
    .reference_loaded(reference_loaded),
    .pass_running    (pass_running),
    .refused_count   (refused_count),
    .snapshot_request(snapshot_request),
    .lane_enable     (lane_enable),
    .lane_step       (lane_step),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .lane_dft        (lane_dft),
    .lane_bin_base   (lane_bin_base),
    .lane_sample     (lane_sample),
    .lane_reference  (lane_reference),
    .pass_start      (pass_start),
    .beam_start      (beam_start),
    .beam_index      (beam_index),
    .beam_valid      (beam_valid),
    .beam_count      (beam_count),
    .group_done      (group_done),
    .group_dft       (group_dft),
    .pass_end        (pass_end),
    .pass_mask       (pass_mask),
    .pass_refused    (pass_refused),
    .threshold       (threshold),
    .shift_adjust    (shift_adjust),
    .tau_valid       (tau_valid),
    .tau             (tau),
    .record_idle     (record_idle),
    .measure_idle    (measure_idle),
    .pass_done       (pass_done),
    .search_idle     (search_idle)
  );

  // Correlator lanes
  for (genvar l = 0; l < LANES; l++) begin : u_lane
    ssb_lane #(
      .INDEX(l)
    ) u_lane (
      .clk           (core_clock),
      .rst_n         (core_reset_n),
      .test_enable   (scan_en),
      .lane_enable   (lane_enable),
      .lane_step     (lane_step),
      .lane_first    (lane_first),
      .lane_last     (lane_last),
      .lane_dft      (lane_dft),
      .lane_bin_base (lane_bin_base),
      .lane_sample   (lane_sample),
      .lane_reference(lane_reference[10*l+9:10*l]),
      .result_re     (lane_result_re[32*l+31:32*l]),
      .result_im     (lane_result_im[32*l+31:32*l])
    );
  end

  // SSS search
  ssb_sss_search u_sss_search (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .bin_write    (bin_write),
    .bin_re       (bin_re),
    .bin_im       (bin_im),
    .search_start (search_start),
    .search_nid2  (search_nid2),
    .search_take  (search_take),
    .search_done  (search_done),
    .search_nid1  (search_nid1),
    .search_metric(search_metric),
    .search_idle  (search_idle)
  );

  // Measurements and result records
  ssb_measure #(
    .LANES(LANES)
  ) u_measure (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .pass_start      (pass_start),
    .snapshot_request(snapshot_request),
    .beam_start      (beam_start),
    .beam_index      (beam_index),
    .beam_valid      (beam_valid),
    .beam_count      (beam_count),
    .group_done      (group_done),
    .group_dft       (group_dft),
    .pass_end        (pass_end),
    .pass_mask       (pass_mask),
    .pass_refused    (pass_refused),
    .threshold       (threshold),
    .shift_adjust    (shift_adjust),
    .tau_valid       (tau_valid),
    .tau             (tau),
    .record_idle     (record_idle),
    .measure_idle    (measure_idle),
    .pass_done       (pass_done),
    .lane_result_re  (lane_result_re),
    .lane_result_im  (lane_result_im),
    .bin_write       (bin_write),
    .bin_re          (bin_re),
    .bin_im          (bin_im),
    .search_start    (search_start),
    .search_nid2     (search_nid2),
    .search_take     (search_take),
    .search_done     (search_done),
    .search_nid1     (search_nid1),
    .search_metric   (search_metric),
    .acc_write       (acc_write),
    .incr_select     (incr_select),
    .incr_value      (incr_value),
    .stamp_valid     (stamp_valid),
    .stamp_second    (stamp_second),
    .stamp_tick      (stamp_tick),
    .stamp_time_valid(stamp_time_valid),
    .stamp_holdover  (stamp_holdover),
    .result_valid    (result_valid),
    .result_first    (result_first),
    .result_data     (result_data),
    .result_ready    (result_ready)
  );

  // Packet unit
  ssb_packet #(
    .LANES(LANES)
  ) u_packet (
    .pkt_clk         (pkt_clock),
    .pkt_rst_n       (pkt_reset_n),
    .pkt_rst_raw_n   (pkt_rst_n),
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .core_rst_raw_n  (core_rst_n),
    .test_mode       (test_mode),
    .test_enable     (scan_en),
    .pkt_in_data     (pkt_in_data),
    .pkt_in_valid    (pkt_in_valid),
    .pkt_in_first    (pkt_in_first),
    .pkt_in_ready    (pkt_in_ready),
    .pkt_out_data    (pkt_out_data),
    .pkt_out_valid   (pkt_out_valid),
    .pkt_out_first   (pkt_out_first),
    .pkt_out_ready   (pkt_out_ready),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_grant       (reg_grant),
    .reg_rdata0      (reg_rdata0),
    .reg_rdata1      (reg_rdata1),
    .reg_rdata2      (reg_rdata2),
    .ref_write       (ref_write),
    .ref_addr        (ref_addr),
    .ref_wdata       (ref_wdata),
    .result_valid    (result_valid),
    .result_first    (result_first),
    .result_data     (result_data),
    .result_ready    (result_ready),
    .drop_count      (drop_count),
    .saturation_count(saturation_count),
    .reference_loaded(reference_loaded),
    .timeline_armed  (timeline_armed),
    .timing_lost     (timing_lost),
    .pass_running    (pass_running),
    .valid_flags     (valid_flags),
    .refused_count   (refused_count)
  );

  // Leave the chains open until scan insertion
  assign scan_out = {SCAN_CHAINS{1'b0}};

endmodule
