// Sample ingress and FIFO

module ssb_ingress (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_rst_raw_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_raw_n,
  input  logic        test_mode,
  input  logic        test_enable,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic        sample_valid,
  input  logic        pop,
  output logic        word_valid,
  output logic        word_gap,
  output logic [11:0] word_i,
  output logic [11:0] word_q,
  output logic [15:0] drop_count
);

  localparam int DEPTH = 8;

  // Write side resets
  logic both_raw_n;
  logic count_rst_n;
  logic core_caught_rx_n;
  logic core_up_rx;
  logic write_rst_n;
  logic intake_meta;
  logic intake_open;

  // Write side
  logic        port_valid;
  logic [11:0] port_i;
  logic [11:0] port_q;
  logic        held_valid;
  logic [11:0] held_i;
  logic [11:0] held_q;
  logic        write_leaving;
  logic        write_enable;
  logic        read_reset_request;
  logic        read_reset_acknowledged;
  logic        write_restarted;
  logic        gap_pending;
  logic [3:0]  write_bin;
  logic [3:0]  write_gray;
  logic [3:0]  write_bin_next;
  logic [3:0]  read_gray_rx;
  logic [3:0]  read_gray_write;
  logic        full;
  logic        accept;
  logic        drop;
  logic        drop_counted;
  logic [15:0] drop_bin;
  logic [15:0] drop_bin_next;
  logic [15:0] drop_gray;
  logic [24:0] memory [DEPTH];

  // Read side resets
  logic read_reset_due;
  logic restart_seen;
  logic core_link_rst_n;
  logic read_rst_n;

  // Read side
  logic [3:0]  write_gray_meta;
  logic [3:0]  write_gray_core;
  logic [3:0]  read_bin;
  logic [3:0]  read_gray;
  logic [3:0]  read_bin_next;
  logic        empty;
  logic        load;
  logic        word_clock;
  logic [24:0] head;
  logic [15:0] drop_gray_core;

  // Reset the port and drop count only while both domains are in reset, so
  // that samples offered during a reset of either domain alone are counted.
  assign both_raw_n = rx_rst_raw_n | core_rst_raw_n;

  ssb_reset_sync u_count_reset_sync (
    .clk      (rx_clk),
    .rst_n_in (both_raw_n),
    .test_mode(test_mode),
    .rst_n_out(count_rst_n)
  );

  // Bring the core reset into rx_clk for both assertion and release
  ssb_reset_sync u_core_reset_catch (
    .clk      (rx_clk),
    .rst_n_in (core_rst_raw_n),
    .test_mode(test_mode),
    .rst_n_out(core_caught_rx_n)
  );

  ssb_sync u_core_reset_rx_sync (
    .clk     (rx_clk),
    .rst_n   (1'b1),
    .data_in (core_caught_rx_n),
    .data_out(core_up_rx)
  );

  assign write_rst_n = rx_rst_n & (core_up_rx | test_mode);

  // Register the sample port
  always_ff @(posedge rx_clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= sample_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    port_i <= sample_i;
    port_q <= sample_q;
  end

  // Sample the reset state at the edge that registers the sample, and carry
  // both through two stages. Writing or dropping is then decided from rx_clk
  // flops alone, so that a reset pin changing at any time cannot split the
  // drop count's enable. The core term falls with the pin and rises with the
  // write side's own release.
  always_ff @(posedge rx_clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      intake_meta <= 1'b0;
      intake_open <= 1'b0;
      held_valid  <= 1'b0;
    end else begin
      intake_meta <= rx_rst_n & core_caught_rx_n & core_up_rx;
      intake_open <= intake_meta;
      held_valid  <= port_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    held_i <= port_i;
    held_q <= port_q;
  end

  // Leave reset in two steps, with the intake's two stages
  always_ff @(posedge rx_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_leaving <= 1'b0;
      write_enable  <= 1'b0;
    end else begin
      write_leaving <= 1'b1;
      write_enable  <= write_leaving;
    end
  end

  // Ask the read side to reset. The request rises with the write side's
  // reset and falls only once the read side has been seen in reset after the
  // write side left its own, through a synchronizer that the write side's
  // reset clears. Every write-side reset therefore resets the read side
  // after it, however many come while core_clk is stopped.
  always_ff @(posedge rx_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_reset_request <= 1'b1;
    end else if (read_reset_acknowledged) begin
      read_reset_request <= 1'b0;
    end
  end

  ssb_sync u_read_reset_acknowledge_sync (
    .clk     (rx_clk),
    .rst_n   (write_rst_n),
    .data_in (read_reset_due),
    .data_out(read_reset_acknowledged)
  );

  // Mark the write side reopened since the core reset began. The core
  // reset clears this flag and the read side's copy together.
  always_ff @(posedge rx_clk or negedge core_caught_rx_n) begin
    if (!core_caught_rx_n) begin
      write_restarted <= 1'b0;
    end else if (write_enable) begin
      write_restarted <= 1'b1;
    end
  end

  // Decide write or drop. Until the read side has acknowledged its reset,
  // its pointer is taken as 0, where that reset puts it, since the
  // synchronized copy can still hold the pointer from before.
  assign read_gray_write = read_reset_request ? 4'd0 : read_gray_rx;
  assign full = (write_gray == {~read_gray_write[3:2], read_gray_write[1:0]});
  assign accept = held_valid & intake_open & write_enable & ~full;
  assign drop = held_valid & ~accept;
  assign write_bin_next = write_bin + 4'd1;

  // Write the FIFO
  always_ff @(posedge rx_clk) begin
    if (accept) begin
      memory[write_bin[2:0]] <= {gap_pending, held_i, held_q};
    end
  end

  always_ff @(posedge rx_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin   <= 4'd0;
      write_gray  <= 4'd0;
      gap_pending <= 1'b1;
    end else if (accept) begin
      write_bin   <= write_bin_next;
      write_gray  <= write_bin_next ^ (write_bin_next >> 1);
      gap_pending <= 1'b0;
    end else if (drop) begin
      gap_pending <= 1'b1;
    end
  end

  // Count drops, saturating. One flop takes the decision, so a full FIFO
  // cleared by an rx reset can change only that flop. A sample still in
  // the stages when the write side resets goes with the FIFO's contents.
  always_ff @(posedge rx_clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      drop_counted <= 1'b0;
    end else begin
      drop_counted <= held_valid & (~intake_open | (write_enable & full));
    end
  end

  assign drop_bin_next = drop_bin + 16'd1;

  always_ff @(posedge rx_clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      drop_bin  <= 16'd0;
      drop_gray <= 16'd0;
    end else if (drop_counted && drop_bin != 16'hffff) begin
      drop_bin  <= drop_bin_next;
      drop_gray <= drop_bin_next ^ (drop_bin_next >> 1);
    end
  end

  // Bring the read pointer into rx_clk
  ssb_sync #(
    .WIDTH(4)
  ) u_read_pointer_sync (
    .clk     (rx_clk),
    .rst_n   (write_rst_n),
    .data_in (read_gray),
    .data_out(read_gray_rx)
  );

  // See the write side's request in core_clk. The stages have no reset, so
  // that a request stays due through a core reset. While it is due the read
  // side is in reset, and the stage's output is the acknowledgement.
  ssb_sync u_read_reset_request_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .data_in (read_reset_request),
    .data_out(read_reset_due)
  );

  // Hold the read side after a core reset until the write side has reopened
  // since the reset began. The stages clear with the core reset, so a write
  // side reset missed while core_clk was stopped still counts, and a short
  // core reset that ends before rx_clk sees it cannot release the read side
  // onto stale words.
  ssb_sync u_write_restart_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (write_restarted),
    .data_out(restart_seen)
  );

  assign core_link_rst_n = rst_n & (restart_seen | test_mode);

  // Enter reset straight from the synchronized request, two core_clk
  // stages after the write side's reset, so that a write pointer cleared by
  // it arrives a stage after the read side's reset
  assign read_rst_n = core_link_rst_n & (~read_reset_due | test_mode);

  // Bring the write pointer into core_clk. The third stage makes a pointer
  // cleared by an rx reset arrive no earlier than the reset itself.
  ssb_sync #(
    .WIDTH(4)
  ) u_write_pointer_sync (
    .clk     (clk),
    .rst_n   (read_rst_n),
    .data_in (write_gray),
    .data_out(write_gray_meta)
  );

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_core <= 4'd0;
    end else begin
      write_gray_core <= write_gray_meta;
    end
  end

  // Fill the output register
  assign empty = (read_gray == write_gray_core);
  assign load = ~empty & (~word_valid | pop);
  assign read_bin_next = read_bin + 4'd1;
  assign head = memory[read_bin[2:0]];

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      word_valid <= 1'b0;
    end else if (load) begin
      word_valid <= 1'b1;
    end else if (pop) begin
      word_valid <= 1'b0;
    end
  end

  // Open the word gate whenever the FIFO holds a word, to keep the consumer's
  // pop out of the enable
  ssb_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (~empty),
    .test_enable(test_enable),
    .gated_clk  (word_clock)
  );

  always_ff @(posedge word_clock or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin  <= 4'd0;
      read_gray <= 4'd0;
      word_gap  <= 1'b0;
      word_i    <= 12'd0;
      word_q    <= 12'd0;
    end else if (load) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
      word_gap  <= head[24];
      word_i    <= head[23:12];
      word_q    <= head[11:0];
    end
  end

  // Bring the drop count into core_clk
  ssb_sync #(
    .WIDTH(16)
  ) u_drop_count_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (drop_gray),
    .data_out(drop_gray_core)
  );

  for (genvar n = 0; n < 16; n++) begin : u_drop_decode
    assign drop_count[n] = ^drop_gray_core[15:n];
  end

endmodule
