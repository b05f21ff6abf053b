# Global routing
source flow/common.tcl
open_stage cts
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Put an antenna diode beside each driven SRAM input and beside each gate that an SRAM output drives, since the SRAM
# abstracts carry no antenna values and check_antennas cannot see these gates; tied inputs have short nets
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach sram [instances_of $sram_masters] {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} continue
    if {[$iterm isInputSignal]} {
      set gates [list $iterm]
    } else {
      set gates [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    }
    foreach gate $gates {
      set diode [odb::dbInst_create $block $diode_master antenna_sram_$diodes]
      [$diode findITerm A] connect $net
      lassign [$gate getAvgXY] found x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "global_route: $diodes antenna diodes at the SRAM pins"

# Route globally, then repair against the routed estimate
file delete $build_dir/groute_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $build_dir/groute_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
set electrical_margin 20
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin

# Repair setup with a 0.1 ns margin, since sign-off's slow corner takes the maximum RC, about 11% above this estimate.
# Strip the strings of rebuffer cells that this repair leaves, as the earlier stages do: on the release 2.0 layout a
# string of 30 sg13g2_buf_1 cells from this stage put 3.7 ns on u_lane[0].u_lane.first_add to result_re[13], the worst
# path at 122.88 MHz (the speed grade timing record)
set route_setup_margin 0.1
repair_setup $route_setup_margin -global_routing

# Repair hold with a 0.1 ns margin, and with 0.12 ns more than the constraints' 0.4 ns of uncertainty on the core and
# pkt crossings, since the extracted wires took up to 0.07 ns of this estimate's hold slack on scan paths and 0.12 ns
# on the crossings; the stage's report keeps the tighter crossing figure
set route_hold_margin 0.1
set crossing_hold_uncertainty 0.52
set_clock_uncertainty -hold $crossing_hold_uncertainty -from [get_clocks core_clk] -to [get_clocks pkt_clk]
set_clock_uncertainty -hold $crossing_hold_uncertainty -from [get_clocks pkt_clk] -to [get_clocks core_clk]
repair_timing -hold -hold_margin $route_hold_margin

# Repair slew and capacitance again with 20% margin, since hold buffers drive SRAM inputs whose typical-corner limit
# (0.476 ns) is tighter than the slow one, and the extracted wires load their drivers more than this estimate
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
file delete $build_dir/groute_congestion.rpt
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/groute_congestion.rpt -allow_congestion

# Route again from the start if the repaired nets left overflow, since the incremental router gives up early
if {[file exists $build_dir/groute_congestion.rpt]} {
  file delete $build_dir/groute_congestion.rpt
  global_route -congestion_iterations 100 -congestion_report_file $build_dir/groute_congestion.rpt -allow_congestion
}
estimate_parasitics -global_routing

# Repair antennas on the global routes
repair_antennas -iterations 5
check_placement -verbose

# Count the overflowed places that global routing left; the report exists only when there are some
set overflow 0
if {[file exists $build_dir/groute_congestion.rpt]} {
  set channel [open $build_dir/groute_congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "global_route: $overflow overflowed places"

estimate_parasitics -global_routing
finish_stage groute 1 [list "global route overflow $overflow places" "antenna diodes at SRAM pins $diodes"]

# Stop here on overflow, since detailed routing would spend hours on it
if {$overflow > 0} {
  error "global routing left $overflow overflowed places, see $build_dir/groute_congestion.rpt"
}
