# Sextans-SSB flow settings

# Design
set design sextans_ssb
set build_dir build/sextans_ssb
set thread_count 14

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set stdcell_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set stdcell_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set stdcell_liberty_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set stdcell_lib_slow sg13g2_stdcell_slow_1p08V_125C.lib
set stdcell_lib_fast sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_lib_slow slow_1p08V_125C.lib
set sram_lib_fast fast_1p32V_m55C.lib
set corners {slow fast}

# Synthesis
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set synthesis_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set flow_sdc constraints/flow.sdc
# Speed grade that the flow closes from synthesis on: the faster one, 122.88 MHz, whose database also serves 115.2 MHz
set flow_grade 122m88

# Floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48
set core_utilization 0.561
set max_aspect_ratio 1.6
set die_margin_x 10.08
set die_margin_y 11.34
set sram_spacing 20.0
set clock_gap 130.0
set halo_pin_edge 40.0
set halo_other_edge 10.0
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set west_pins {sample_i* sample_q* sample_valid gps_time* gps_pps}
set east_pins {pkt_in_* pkt_out_*}
set south_pins {*_clk *_rst_n test_mode scan_en scan_in* scan_out*}
set north_pins {}

# Power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 15.0
set supply_pin_layer TopMetal2

# Scan
set scan_flop_map {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan_max_length 270
set sync_first_stage *sync_meta*
set clock_mux_instances {core_clk u_core_clk_mux pkt_clk u_pkt_clk_mux rx_clk u_rx_clk_mux ts_clk u_ts_clk_mux}

# Placement
set place_density 0.62
set setup_margin 0.0
set hold_margin 0.05
set port_buffer sg13g2_buf_4

# Clock tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_sink_buffer sg13g2_buf_4
set cts_cluster_size 8
set cts_cluster_diameter 100
set cts_buffer_distance 300
set clock_trunk_buffer sg13g2_buf_16
set sram_clock_lead 0.2
set cts_setup_margin 0.4
set clock_gate_cell sg13g2_slgcp_1
set padding_step 0.1
set useful_skew 0.15
set recover_power_percent 100

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set min_clock_routing_layer Metal4
# Clock wires in the placement estimate, per um at each corner (kohm, pF). Fitted to the extracted clock nets of the
# release 3.1 layout (signoff's slow and fast extraction, 606 nets, 66,303 um): their capacitance is 0.151 fF/um before
# the corner's scaling of 1.12 (slow) and 0.88 (fast), and a resistance of 1.8 ohm/um, which counts the via stacks at
# each pin (about 49 ohm a pin against 0.66 to 0.83 ohm/um of Metal4 and Metal5 wire), puts the estimate's mean
# branch arrival at the routed one (routed minus estimate over 131 core_clk branches: mean 0.00 ns, standard deviation
# 0.07 ns; with the Metal4 and Metal5 layer values, +0.28 ns and 0.09 ns).
set clock_wire_resistance 1.8e-3
set clock_wire_capacitance {slow 1.69e-4 fast 1.33e-4}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set route_end_iteration 64

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set final_image_width 480
