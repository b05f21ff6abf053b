# Hold report

source scripts/check_session.tcl
set failures 0
set share_limit 8.0

proc judge {channel ok text} {
  global failures
  report_line $channel "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr failures
  }
}

if {[catch {
  set corner [required_env SSB_CORNER]
  set mode [required_env SSB_MODE]
  set database [required_env SSB_DATABASE]
  set sdc [expr {[info exists ::env(SSB_SDC)] ? $::env(SSB_SDC) : "constraints/$mode.sdc"}]
  set spef [expr {[info exists ::env(SSB_SPEF)] ? $::env(SSB_SPEF) : ""}]
  set report_file [required_env SSB_REPORT]
  file mkdir [file dirname $report_file]
  set channel [open $report_file w]

  open_design $corner $database
  # Load parasitics ahead of the constraints, whose port delays take the clocks' mean arrival as they are read
  set parasitics [load_parasitics $spef [file rootname $report_file].spef]
  read_mode $sdc
  report_line $channel "hold report, $database, mode $mode, corner $corner"
  report_line $channel "parasitics: $parasitics"

  # Hold slack figures, judged by sign-off
  set slack [ns [sta::worst_slack_cmd min]]
  set total [ns [sta::total_negative_slack_cmd min]]
  set violations [sta::endpoint_violation_count min]
  report_line $channel [format "hold: worst slack %.3f ns, total negative %.3f ns, %d violating endpoints" $slack $total $violations]
  report_line $channel "five worst hold paths:"
  set paths {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5 -endpoint_path_count 1] {
    lappend paths [list [ns [$path slack]] [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
  }
  foreach path [lrange [lsort -real -index 0 $paths] 0 4] {
    report_line $channel [format "  %.3f ns from %s to %s" {*}$path]
  }

  # Hold buffers and delay cells against the standard-cell area, fillers left out
  set cell_area 0.0
  set buffer_area 0.0
  set delay_area 0.0
  set hold_buffers 0
  set delay_cells 0
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr hold_buffers
      set buffer_area [expr {$buffer_area + $area}]
    } elseif {[string match sg13g2_dlygate* [$master getName]]} {
      incr delay_cells
      set delay_area [expr {$delay_area + $area}]
    }
  }
  if {$cell_area <= 0.0} {
    error "the database has no standard cells"
  }
  set hold_area [expr {$buffer_area + $delay_area}]
  set share [expr {100.0 * $hold_area / $cell_area}]
  report_line $channel [format "hold buffers: %d cells, %.0f um2" $hold_buffers $buffer_area]
  report_line $channel [format "other delay cells: %d cells, %.0f um2" $delay_cells $delay_area]
  report_line $channel [format "standard-cell area, fillers left out: %.0f um2" $cell_area]
  judge $channel [expr {$share < $share_limit}] [format "hold-buffer share %.2f%%, limit %.0f%%" $share $share_limit]

  report_line $channel "hold_report: $failures failures"
  close $channel
} message]} {
  puts "FAIL hold_report: $message"
  exit 1
}
# A hand-off view's report keeps its verdicts in the file and leaves the judging to the own checks
if {[info exists ::env(SSB_REPORT_ONLY)] && $::env(SSB_REPORT_ONLY) eq "1"} {
  exit 0
}
exit [expr {$failures ? 1 : 0}]
