# Sextans-SSB scan shift mode

# Clock
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Mode
# Select scan_clk at every clock mux and hold the reset synchronizers released
set_case_analysis 1 [get_ports test_mode]
# Select the scan inputs of every flop, enable every clock gate and block every SRAM access
set_case_analysis 1 [get_ports scan_en]
# Hold the raw resets released, as the tester does, so that shifting never clears a chain
set_case_analysis 1 [get_ports {core_rst_n pkt_rst_n rx_rst_n ts_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$outside -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# Hold the functional inputs low, since every flop takes its scan input while shifting. pkt_in_valid is held high
# instead: it enables the clock gate of the packet-in word, and the timer blocks a gate whose enable is a constant 0
# even with its test enable at 1, which left that word's 33 flops and the 132 flops of the input queue unclocked
set_case_analysis 0 [get_ports {sample_i[*] sample_q[*] sample_valid gps_time[*] gps_pps pkt_in_data[*] pkt_in_first pkt_out_ready}]
set_case_analysis 1 [get_ports pkt_in_valid]
# Bound the functional outputs like asynchronous outputs, since the tester does not sample them while shifting
set_max_delay 8.0 -ignore_clock_latency -to [get_ports {pkt_in_ready pkt_out_data[*] pkt_out_valid pkt_out_first}]
# Drop hold on the functional outputs, which nothing samples in this mode
set_false_path -hold -to [get_ports {pkt_in_ready pkt_out_data[*] pkt_out_valid pkt_out_first}]
