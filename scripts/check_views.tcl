# Clock-to-output of the final database at one corner

source scripts/check_session.tcl

if {[catch {
  set corner [required_env SSB_CORNER]
  set spef [required_env SSB_SPEF]
  set clock [required_env SSB_CLOCK]
  set result [required_env SSB_RESULT]

  # Time this corner alone, with the constraints' output load and without derates, as a timing model holds arcs
  open_design $corner [required_env SSB_DATABASE]
  load_parasitics $spef {}
  read_mode [required_env SSB_SDC]
  read_spef $spef
  unset_timing_derate
  sta::worst_slack_cmd max

  # Worst rising and falling arrival at each output, launched by a rising edge of the clock at time zero
  set channel [open $result w]
  foreach port [get_ports [required_env SSB_PORTS]] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set times {}
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      if {$path eq "NULL" || ![regexp "^\\S+ \\S+ \\S+ $clock \\^" [$path tag]]} {
        error "no $edge arrival from a rising $clock edge at [get_full_name $port]: [expr {$path eq "NULL" ? "none" : [$path tag]}]"
      }
      lappend times [format %.5f [ns [$path arrival]]]
    }
    puts $channel "[get_full_name $port] $times"
  }
  close $channel
  puts "check_views: $corner clock-to-output of [llength [get_ports [required_env SSB_PORTS]]] outputs in $result"
} message]} {
  puts "FAIL check_views timing: $message"
  exit 1
}
