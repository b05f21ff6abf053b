# Speed grade at 122.88 MHz: core_clk is four times the 30.72 MHz sample clock and pkt_clk core_clk / 2, with the
# specification's uncertainty and packet port shares of these periods; every other limit is the 115.2 MHz grade's
kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.245]

[[timing.clock]]
name = "pkt_clk"
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.489]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 32.55
uncertainty_ns = [0.05, 0.977]

[[timing.clock]]
name = "ts_clk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [1.0, 14.6]

[[timing.port]]
name = "gps_*"
modes = ["func"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "pkt_in_*"
modes = ["func"]
input_ns = [0.0, 8.138]
output_ns = [0.0, 7.325]

[[timing.port]]
name = "pkt_out_*"
modes = ["func"]
input_ns = [0.0, 8.138]
output_ns = [0.0, 7.325]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"

[[goal]]
figure = "detect_overhead_cycles"
value = "bench_detect_cycles - 650000 / bench_lanes"
max = 7500

[[goal]]
figure = "bench_lanes"
min = 3
max = 6

[[goal]]
figure = "bench_sample_drops"
max = 0

[[goal]]
figure = "die_area_um2"
max = 2810000
