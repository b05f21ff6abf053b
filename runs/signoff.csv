name,figure,value
sextans_ssb,bench_detect_cycles,222150
sextans_ssb,bench_lanes,3
sextans_ssb,bench_sample_drops,0
sextans_ssb,cell_area_um2,987456
sextans_ssb,core_area_um2,2.73582e+06
sextans_ssb,detect_overhead_cycles,5483.33
sextans_ssb,die_area_um2,2.80797e+06
sextans_ssb,excepted_endpoints,404
sextans_ssb,exceptions,26
sextans_ssb,hold_slack_ns,0.056529
sextans_ssb,max_delays_ns,8
sextans_ssb,period_ns,8.68
sextans_ssb,power_mw,15.7419
sextans_ssb,setup_slack_ns,0.678133
sextans_ssb,synth_cells,50815
sextans_ssb,timed_endpoints,34852
sextans_ssb,wire_length_um,3.00421e+06
sextans_ssb_122m88,bench_detect_cycles,222150
sextans_ssb_122m88,bench_lanes,3
sextans_ssb_122m88,bench_sample_drops,0
sextans_ssb_122m88,cell_area_um2,987456
sextans_ssb_122m88,core_area_um2,2.73582e+06
sextans_ssb_122m88,detect_overhead_cycles,5483.33
sextans_ssb_122m88,die_area_um2,2.80797e+06
sextans_ssb_122m88,excepted_endpoints,404
sextans_ssb_122m88,exceptions,26
sextans_ssb_122m88,hold_slack_ns,0.056529
sextans_ssb_122m88,max_delays_ns,8
sextans_ssb_122m88,period_ns,8.138
sextans_ssb_122m88,power_mw,16.4541
sextans_ssb_122m88,setup_slack_ns,0.152133
sextans_ssb_122m88,synth_cells,50815
sextans_ssb_122m88,timed_endpoints,34852
sextans_ssb_122m88,wire_length_um,3.00421e+06
sextans_ssb_eco,bench_detect_cycles,222150
sextans_ssb_eco,bench_lanes,3
sextans_ssb_eco,bench_sample_drops,0
sextans_ssb_eco,cell_area_um2,980723
sextans_ssb_eco,core_area_um2,2.73582e+06
sextans_ssb_eco,detect_overhead_cycles,5483.33
sextans_ssb_eco,die_area_um2,2.80797e+06
sextans_ssb_eco,excepted_endpoints,400
sextans_ssb_eco,exceptions,25
sextans_ssb_eco,hold_slack_ns,0.060121
sextans_ssb_eco,max_delays_ns,8
sextans_ssb_eco,period_ns,8.68
sextans_ssb_eco,power_mw,39.3275
sextans_ssb_eco,setup_slack_ns,0.16837
sextans_ssb_eco,synth_cells,50955
sextans_ssb_eco,timed_endpoints,34394
sextans_ssb_eco,wire_length_um,2.89103e+06
sextans_ssb_eco_1_2,bench_detect_cycles,222150
sextans_ssb_eco_1_2,bench_lanes,3
sextans_ssb_eco_1_2,bench_sample_drops,0
sextans_ssb_eco_1_2,cell_area_um2,980796
sextans_ssb_eco_1_2,core_area_um2,2.73582e+06
sextans_ssb_eco_1_2,detect_overhead_cycles,5483.33
sextans_ssb_eco_1_2,die_area_um2,2.80797e+06
sextans_ssb_eco_1_2,excepted_endpoints,400
sextans_ssb_eco_1_2,exceptions,25
sextans_ssb_eco_1_2,hold_slack_ns,0.060121
sextans_ssb_eco_1_2,max_delays_ns,8
sextans_ssb_eco_1_2,period_ns,8.68
sextans_ssb_eco_1_2,power_mw,39.3275
sextans_ssb_eco_1_2,setup_slack_ns,0.168384
sextans_ssb_eco_1_2,synth_cells,50856
sextans_ssb_eco_1_2,timed_endpoints,34394
sextans_ssb_eco_1_2,wire_length_um,2.89114e+06
