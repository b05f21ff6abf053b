# Sextans-SSB functional mode

# Speed grade: SSB_GRADE names it, and every run that reads these constraints sets it. 115m2 is core_clk at 115.2 MHz,
# 122m88 is core_clk at 122.88 MHz, four times the 30.72 MHz sample clock; pkt_clk is core_clk / 2 at both. Each grade has
# the specification's setup uncertainty (3% of core_clk and of pkt_clk) and packet port budgets (input 50% and output 45%
# of pkt_clk; 8.7 and 7.8 ns at 115.2 MHz, as the specification rounds them)
if {![info exists ::env(SSB_GRADE)]} {
  error "constraints/func.sdc: SSB_GRADE is not set (115m2 or 122m88)"
}
switch -- $::env(SSB_GRADE) {
  115m2 {
    set core_period 8.680
    set core_setup 0.261
    set pkt_period 17.360
    set pkt_setup 0.521
    set pkt_input_budget 8.7
    set pkt_output_budget 7.8
  }
  122m88 {
    set core_period 8.138
    set core_setup 0.245
    set pkt_period 16.276
    set pkt_setup 0.489
    set pkt_input_budget 8.138
    set pkt_output_budget 7.325
  }
  default {
    error "constraints/func.sdc: unknown SSB_GRADE $::env(SSB_GRADE) (115m2 or 122m88)"
  }
}
# The clock unit's divider puts pkt_clk up to 0.35 ns after core_clk at the pins
set divider_offset 0.350

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pkt_clk -period $pkt_period [get_ports pkt_clk]
create_clock -name rx_clk -period 32.550 [get_ports rx_clk]
create_clock -name ts_clk -period 100.000 [get_ports ts_clk]

# Uncertainty
set_clock_uncertainty -setup $core_setup [get_clocks core_clk]
set_clock_uncertainty -setup $pkt_setup [get_clocks pkt_clk]
set_clock_uncertainty -setup 0.977 [get_clocks rx_clk]
set_clock_uncertainty -setup 3.000 [get_clocks ts_clk]
set_clock_uncertainty -hold 0.050 [get_clocks {core_clk pkt_clk rx_clk ts_clk}]

# Add the divider offset to every core and packet path in both directions
set_clock_uncertainty -setup [expr {$pkt_setup + $divider_offset}] -from [get_clocks core_clk] -to [get_clocks pkt_clk]
set_clock_uncertainty -setup [expr {$pkt_setup + $divider_offset}] -from [get_clocks pkt_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold [expr {0.050 + $divider_offset}] -from [get_clocks core_clk] -to [get_clocks pkt_clk]
set_clock_uncertainty -hold [expr {0.050 + $divider_offset}] -from [get_clocks pkt_clk] -to [get_clocks core_clk]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Mode
# Hold the clock muxes on the functional clocks
set_case_analysis 0 [get_ports test_mode]
# Hold the scan flops, clock gates and SRAM enables on their functional inputs
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl

# Sample port
set outside [at_mean_arrival rx_clk]
set_input_delay {*}$outside -max 14.6 [get_ports {sample_i[*] sample_q[*] sample_valid}]
set_input_delay {*}$outside -min 1.0 [get_ports {sample_i[*] sample_q[*] sample_valid}]

# GPS port
set outside [at_mean_arrival ts_clk]
set_input_delay {*}$outside -max 40.0 [get_ports {gps_time[*] gps_pps}]
set_input_delay {*}$outside -min 0.0 [get_ports {gps_time[*] gps_pps}]

# Packet ports
set outside [at_mean_arrival pkt_clk]
set_input_delay {*}$outside -max $pkt_input_budget [get_ports {pkt_in_data[*] pkt_in_valid pkt_in_first pkt_out_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {pkt_in_data[*] pkt_in_valid pkt_in_first pkt_out_ready}]
set_output_delay {*}$outside -max $pkt_output_budget [get_ports {pkt_in_ready pkt_out_data[*] pkt_out_valid pkt_out_first}]
set_output_delay {*}$outside -min 0.0 [get_ports {pkt_in_ready pkt_out_data[*] pkt_out_valid pkt_out_first}]

# Scan ports
# Hold the scan inputs low, since every flop takes its functional input in this mode
set_case_analysis 0 [get_ports {scan_in[*]}]
# Bound the scan outputs like asynchronous outputs, since here they only show the last flop of each chain
set_max_delay 8.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Drop hold on the scan outputs, which nothing samples in this mode
set_false_path -hold -to [get_ports {scan_out[*]}]

# Resets
# Bound each raw reset to the synchronizers that it clears, since it is asynchronous to every clock
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n pkt_rst_n rx_rst_n ts_rst_n}]
# Drop hold on the raw resets, whose release is retimed by the synchronizers
set_false_path -hold -from [get_ports {core_rst_n pkt_rst_n rx_rst_n ts_rst_n}]

# Sample FIFO, rx_clk to core_clk
# Bound the Gray write pointer, the write side's read reset request and restart flag and the Gray drop count into their synchronizers, since rx_clk is asynchronous to core_clk
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_pins {u_ingress.u_write_pointer_sync.sync_meta*/D u_ingress.u_read_reset_request_sync.sync_meta*/D u_ingress.u_write_restart_sync.sync_meta*/D u_ingress.u_drop_count_sync.sync_meta*/D}]
# Drop hold into these first stages, which may go metastable by design
set_false_path -hold -from [get_clocks rx_clk] -to [get_pins {u_ingress.u_write_pointer_sync.sync_meta*/D u_ingress.u_read_reset_request_sync.sync_meta*/D u_ingress.u_write_restart_sync.sync_meta*/D u_ingress.u_drop_count_sync.sync_meta*/D}]
# Bound the FIFO words, which the synchronized write pointer qualifies before the read side loads them
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_ingress.memory*}] -to [get_clocks core_clk]
# Drop hold on the FIFO words, which stand still while the read side can load them
set_false_path -hold -from [get_cells {u_ingress.memory*}] -to [get_clocks core_clk]

# Sample FIFO, core_clk to rx_clk
# Bound the Gray read pointer and the read side's reset acknowledgement into their synchronizers, since core_clk is asynchronous to rx_clk
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_ingress.u_read_pointer_sync.sync_meta*/D u_ingress.u_read_reset_acknowledge_sync.sync_meta*/D}]
# Drop hold into these first stages, which may go metastable by design
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_ingress.u_read_pointer_sync.sync_meta*/D u_ingress.u_read_reset_acknowledge_sync.sync_meta*/D}]

# Time stamp, core_clk to ts_clk
# Bound the snapshot request toggle into its synchronizer, since core_clk is asynchronous to ts_clk
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_timestamp.u_request_sync.sync_meta*/D}]
# Drop hold into the first stage, which may go metastable by design
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_timestamp.u_request_sync.sync_meta*/D}]

# Time stamp, ts_clk to core_clk
# Bound the acknowledgement toggle and the time domain's reset state into their synchronizers, since ts_clk is asynchronous to core_clk
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_pins {u_timestamp.u_acknowledge_sync.sync_meta*/D u_timestamp.u_time_reset_sync.sync_meta*/D}]
# Drop hold into these first stages, which may go metastable by design
set_false_path -hold -from [get_clocks ts_clk] -to [get_pins {u_timestamp.u_acknowledge_sync.sync_meta*/D u_timestamp.u_time_reset_sync.sync_meta*/D}]
# Bound the holding register, which the synchronized acknowledgement qualifies before the core domain copies it
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_timestamp.hold_*}] -to [get_clocks core_clk]
# Drop hold on the holding register, which stands still until the next request
set_false_path -hold -from [get_cells {u_timestamp.hold_*}] -to [get_clocks core_clk]
