# Timing report of chosen flops

source scripts/check_session.tcl

set corner [required_env SSB_CORNER]
set mode [required_env SSB_MODE]
set database [required_env SSB_DATABASE]
set pattern [required_env SSB_INSTANCES]
set spef [expr {[info exists ::env(SSB_SPEF)] ? $::env(SSB_SPEF) : ""}]
set report_file [required_env SSB_REPORT]
file mkdir [file dirname $report_file]
set channel [open $report_file w]

open_design $corner $database
set parasitics [load_parasitics $spef [file rootname $report_file].spef]
read_mode constraints/$mode.sdc
report_line $channel "flop timing report, $database, mode $mode, corner $corner"
report_line $channel "parasitics: $parasitics"

# Find the flops that each pattern names
set flops {}
foreach one [split $pattern] {
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $one [string map {\\ {}} [$inst getName]]] && [$inst findITerm CLK] ne "NULL"} {
      lappend flops [$inst getName]
      incr found
    }
  }
  if {$found == 0} {
    error "no flop matches $one"
  }
}

# Report the worst path into D and RESET_B and out of CLK, each check
proc worst {channel text args} {
  set path [lindex [find_timing_paths {*}$args -sort_by_slack] 0]
  if {$path eq ""} {
    report_line $channel "  $text: no timed path"
  } else {
    report_line $channel [format "  %s: slack %.3f ns, %s to %s" $text [ns [$path slack]] \
      [get_full_name [[[$path path] start_path] pin]] [get_full_name [[$path path] pin]]]
  }
}
foreach flop $flops {
  report_line $channel "$flop ([[[[ord::get_db_block] findInst $flop] getMaster] getName])"
  worst $channel "setup at D" -to $flop/D -path_delay max
  worst $channel "hold at D" -to $flop/D -path_delay min
  worst $channel "recovery at RESET_B" -to $flop/RESET_B -path_delay max
  worst $channel "removal at RESET_B" -to $flop/RESET_B -path_delay min
  worst $channel "setup from CLK" -from $flop/CLK -path_delay max
  worst $channel "hold from CLK" -from $flop/CLK -path_delay min
}
close $channel
