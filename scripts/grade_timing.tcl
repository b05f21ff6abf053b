# Failing setup endpoints of one mode and corner at a speed grade, for the speed grade record
# Inputs: SSB_DATABASE, SSB_SPEF (optional), SSB_CORNER (slow, typ or fast), SSB_MODE, SSB_GRADE (read by the constraints) and
# SSB_REPORT, a tab-separated file: one summary line, then one line per failing endpoint with its worst path: slack,
# start pin, end pin, launch and capture clocks, launch and capture clock arrivals at the registers, data arrival

source scripts/check_session.tcl

if {[catch {
  set corner [required_env SSB_CORNER]
  set mode [required_env SSB_MODE]
  set database [required_env SSB_DATABASE]
  # Without SSB_SPEF the wires are extracted from a routed database or estimated from the placement
  set spef [expr {[info exists ::env(SSB_SPEF)] ? $::env(SSB_SPEF) : ""}]
  set grade [required_env SSB_GRADE]
  set report_file [required_env SSB_REPORT]
  file mkdir [file dirname $report_file]

  open_design $corner $database
  set parasitics [load_parasitics $spef [file rootname $report_file].spef]
  read_mode constraints/$mode.sdc
  set channel [open $report_file w]
  puts $channel [join [list summary $grade $mode $corner \
    [format %.3f [ns [sta::worst_slack_cmd max]]] [format %.3f [ns [sta::total_negative_slack_cmd max]]] \
    [sta::endpoint_violation_count max]] \t]
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  foreach path $paths {
    set start [[[$path path] start_path] pin]
    # Capture clock arrival at the end register's clock pin, and the skew of the pair (launch minus capture, which
    # setup loses); an input port's path has no launch register, and its skew reads 0
    set capture_path [$path target_clk_path]
    set capture [expr {$capture_path eq "NULL" ? 0.0 : [$capture_path arrival]}]
    set skew [$path clk_skew]
    set launch [expr {$capture + $skew}]
    set launch_clock [get_name [sta::get_property $path startpoint_clock]]
    set capture_clock [get_name [$path target_clk]]
    puts $channel [join [list path [format %.3f [ns [$path slack]]] [get_full_name $start] [get_full_name [$path pin]] \
      $launch_clock $capture_clock [format %.3f [ns $launch]] [format %.3f [ns $capture]] \
      [format %.3f [ns [$path data_arrival_time]]]] \t]
  }

  # Worst path of each path class, failing or not, with its clock skew
  if {$mode eq "func"} {
    set macros [get_cells -hierarchical *u_macro]
    set classes [list \
      sram_read [list -from $macros] \
      sram_input [list -to $macros] \
      accumulator_rmw [list -from [get_cells u_accumulator.*] -to [get_cells u_accumulator.g_sum*]] \
      lane_mac [list -to [get_cells {u_lane*.total_* u_lane*.result_*}]] \
      rotator_multiply [list -to [get_cells {u_rotator.partial_* u_rotator.sum_* u_rotator.correlation_product*}]] \
      phase_update [list -to [get_cells u_rotator.g_beam*]] \
      clock_gate_enable [list -to [get_pins *.u_gate/GATE]] \
      core_to_pkt [list -from [get_clocks core_clk] -to [get_clocks pkt_clk]] \
      pkt_to_core [list -from [get_clocks pkt_clk] -to [get_clocks core_clk]] \
      packet_inputs [list -from [get_ports {pkt_in_data[*] pkt_in_valid pkt_in_first pkt_out_ready}]] \
      packet_outputs [list -to [get_ports {pkt_in_ready pkt_out_data[*] pkt_out_valid pkt_out_first}]]]
    foreach {class selection} $classes {
      if {[catch {find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$selection} worst]} {
        error "path class $class: $worst"
      }
      if {![llength $worst]} {
        error "path class $class has no timed path"
      }
      # One path comes for each path group (the clock's, and the asynchronous checks'): keep the worst
      set path [lindex $worst 0]
      foreach candidate $worst {
        if {[$candidate slack] < [$path slack]} {
          set path $candidate
        }
      }
      puts $channel [join [list class $class [format %.3f [ns [$path slack]]] [format %.3f [ns [$path clk_skew]]] \
        [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]] \t]
    }
  }
  close $channel
  puts "grade timing: $grade $mode $corner, [llength $paths] failing endpoints, $parasitics"
} message]} {
  puts stderr "grade timing failed: $message"
  exit 1
}
