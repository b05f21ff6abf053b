// Cell and macro models for the reset bench

// Clock gates, enable latch open while CLK is low
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_lgcp_1 (
  input  logic CLK,
  input  logic GATE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// The netlist build takes the mux from the Liberty models
`ifndef NETLIST
module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule
`endif

// Single-port SRAM array, read data held between reads
module bench_sram #(
  parameter int WORDS = 512,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    write,
  input  logic                    read,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [31:0]             write_data,
  input  logic [31:0]             bit_mask,
  output logic [31:0]             read_data
);

  logic [31:0] memory [WORDS];

  always_ff @(posedge clk) begin
    if (enable && write) begin
      memory[address] <= (memory[address] & ~bit_mask) | (write_data & bit_mask);
    end else if (enable && read) begin
      read_data <= memory[address];
    end
  end

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  bench_sram #(.WORDS(512), .ADDRESS_BITS(9)) u_array (
    .clk       (A_CLK),
    .enable    (A_MEN),
    .write     (A_WEN),
    .read      (A_REN),
    .address   (A_ADDR),
    .write_data(A_DIN),
    .bit_mask  (A_BM),
    .read_data (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  bench_sram #(.WORDS(256), .ADDRESS_BITS(8)) u_array (
    .clk       (A_CLK),
    .enable    (A_MEN),
    .write     (A_WEN),
    .read      (A_REN),
    .address   (A_ADDR),
    .write_data(A_DIN),
    .bit_mask  (A_BM),
    .read_data (A_DOUT)
  );

endmodule
