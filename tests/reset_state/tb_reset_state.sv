// Reset state bench

`timescale 1ns / 1ps

module tb;

  // Reset masks, one bit a reset input
  localparam logic [3:0] CORE = 4'b0001;
  localparam logic [3:0] PKT = 4'b0010;
  localparam logic [3:0] RX = 4'b0100;
  localparam logic [3:0] TS = 4'b1000;
  localparam logic [3:0] ALL = 4'b1111;
  localparam int HOLD_TS_CYCLES = 8;
  localparam int MOST_NAMES = 20;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic pkt_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic ts_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic clocks_on = 1'b0;
  logic core_rst_n = 1'b1;
  logic pkt_rst_n = 1'b1;
  logic rx_rst_n = 1'b1;
  logic ts_rst_n = 1'b1;

  // Inputs held idle in functional mode
  logic [11:0] sample_i = '0;
  logic [11:0] sample_q = '0;
  logic        sample_valid = 1'b0;
  logic [31:0] gps_time = '0;
  logic        gps_pps = 1'b0;
  logic [31:0] pkt_in_data = '0;
  logic        pkt_in_valid = 1'b0;
  logic        pkt_in_first = 1'b0;
  logic        pkt_out_ready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic        pkt_in_ready;
  logic [31:0] pkt_out_data;
  logic        pkt_out_valid;
  logic        pkt_out_first;
  logic [35:0] scan_out;

  int checked;
  int unknowns;

  sextans_ssb dut (.*);

  // Start the clocks with clocks_on, pkt_clk toggling on each rising core_clk edge
  always #4.34 begin
    if (clocks_on) begin
      core_clk = ~core_clk;
      if (core_clk) pkt_clk = ~pkt_clk;
    end
  end

  always #16.275 if (clocks_on) rx_clk = ~rx_clk;
  always #50 if (clocks_on) ts_clk = ~ts_clk;
  always #20 scan_clk = ~scan_clk;

  // Count the unknown registers among those that only asserted resets reach. A register behind two resets may
  // need both (the drop count does), so the cases of one reset leave it to the case of all.
  task automatic check(input string name, input logic unknown, input logic [3:0] at_once,
                       input logic [3:0] clocked, input logic [3:0] resets, input bit after_clocks);
    logic [3:0] mask;
    mask = after_clocks ? (at_once | clocked) : at_once;
    if (mask == 0 || (mask & ~resets) != 0) return;
    checked++;
    if (unknown) begin
      unknowns++;
      if (unknowns <= MOST_NAMES) $display("  unknown %s", name);
    end
  endtask

  task automatic check_registers(input logic [3:0] resets, input bit after_clocks);
    checked = 0;
    unknowns = 0;
    `include "registers_check.svh"
  endtask

  task automatic drive_resets(input logic [3:0] resets);
    core_rst_n = !resets[0];
    pkt_rst_n = !resets[1];
    rx_rst_n = !resets[2];
    ts_rst_n = !resets[3];
  endtask

  // Assert resets from power-up with the clocks stopped, then run the clocks through the reset and its release.
  // The first check comes before any clock edge, because a flop that lost its reset takes its reset value from
  // the reset logic ahead of it on the first edge, and from then on no check can tell it apart.
  task automatic run_case(input string name, input logic [3:0] resets);
    int case_unknowns;
    $display("case %s: asserting the reset with the clocks stopped", name);
    #10;
    drive_resets(resets);
    #1;
    check_registers(resets, 1'b0);
    $display("case %s: %0d unknown of %0d registers reset at once", name, unknowns, checked);
    case_unknowns = unknowns;

    clocks_on = 1'b1;
    repeat (HOLD_TS_CYCLES) @(posedge ts_clk);
    drive_resets('0);
    repeat (HOLD_TS_CYCLES) @(posedge ts_clk);
    check_registers(resets, 1'b1);
    $display("case %s: %0d unknown of %0d registers after the release", name, unknowns, checked);
    case_unknowns += unknowns;

    if (case_unknowns == 0 && checked > 0) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s", name);
    end
  endtask

  // Run the case that +reset= names, or every reset together
  initial begin
    string name;
    if (!$value$plusargs("reset=%s", name)) name = "all";
    if (name == "all") run_case(name, ALL);
    else if (name == "core_rst_n") run_case(name, CORE);
    else if (name == "pkt_rst_n") run_case(name, PKT);
    else if (name == "rx_rst_n") run_case(name, RX);
    else if (name == "ts_rst_n") run_case(name, TS);
    else $display("FAIL %s, no such reset", name);
    $finish;
  end

endmodule
