# Recovery and removal report of chosen reset pins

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
report_line $channel "reset pins report, $database, mode $mode, corner $corner"
report_line $channel "parasitics: $parasitics"

# Find the reset pins of the named flops
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $pattern [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
    lappend pins [$inst getName]/RESET_B
  }
}
if {[llength $pins] == 0} {
  error "no flop with a reset pin matches $pattern"
}

# Report each pin's driver and its worst recovery and removal path
foreach pin $pins {
  set net [[[ord::get_db_block] findITerm $pin] getNet]
  set driver [$net getFirstOutput]
  set driver_text [expr {$driver eq "NULL" ? "none" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
  report_line $channel "$pin on net [$net getName], driven by $driver_text"
  foreach {check delay} {recovery max removal min} {
    set path [lindex [find_timing_paths -to $pin -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} {
      report_line $channel "  $check: no timed path"
    } else {
      report_line $channel [format "  %s: slack %.3f ns from %s" $check [ns [$path slack]] \
        [get_full_name [[[$path path] start_path] pin]]]
    }
  }
}
close $channel
