# Clock tree report

source scripts/check_session.tcl
set failures 0
set insertion_limit 2.7
set skew_limit 0.6
# The plan's budgets, 0.1 ns inside each limit
set insertion_budget 2.6
set skew_budget 0.5
set match_limit 0.2
set divider_offset 0.35
set non_data_pins {CLK A_CLK SCD SCE RESET_B SET_B}

proc judge {channel ok text} {
  global failures
  report_line $channel "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr failures
  }
}

# The clock domain of a sink: the clock mux that its tree hangs from
proc domain_of_pin {pin} {
  global clock_mux_instances
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    dict for {clock mux} $clock_mux_instances {
      if {[string match $mux.* [$source getName]]} {
        return $clock
      }
    }
    set input NULL
    foreach name {A CLK} {
      set input [$source findITerm $name]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Rising-edge arrival of the clock at a sink pin
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [ns [$path arrival]]
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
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
  # Measure the trees without the 5% derates, which sign-off applies to the paths that it times
  unset_timing_derate
  sta::worst_slack_cmd max
  report_line $channel "clock tree report, $database, mode $mode, corner $corner"
  report_line $channel "parasitics: $parasitics"

  # Sinks of each domain, SRAM clock pins included
  set sinks [dict create]
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  foreach clock $clocks {
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set domain [expr {$mode eq "func" ? $clock : [domain_of_pin $pin]}]
      if {$domain eq ""} {
        error "cannot trace the tree of [get_full_name $pin] to a clock mux"
      }
      dict lappend sinks $domain $pin
    }
  }
  if {[dict size $sinks] == 0} {
    error "no clocked register in mode $mode"
  }

  # Insertion delay and skew of each domain
  set means [dict create]
  dict for {domain pins} $sinks {
    set times [dict create]
    foreach pin $pins {
      dict set times [get_full_name $pin] [arrival $pin]
    }
    set ordered [lsort -real -stride 2 -index 1 $times]
    lassign [statistics [dict values $times]] earliest mean latest
    dict set means $domain $mean
    set macros [llength [lsearch -all -regexp [lmap pin $pins {get_full_name $pin}] {/A_CLK$}]]
    report_line $channel [format "%s: %d sinks (%d SRAM clock pins), insertion min %.3f mean %.3f max %.3f ns" \
      $domain [llength $pins] $macros $earliest $mean $latest]
    report_line $channel [format "  earliest %s %.3f ns, latest %s %.3f ns" {*}[lrange $ordered 0 1] {*}[lrange $ordered end-1 end]]
    set flop_times [dict values [dict filter $times key */CLK]]
    set macro_times [dict values [dict filter $times key */A_CLK]]
    if {[llength $macro_times] && [llength $flop_times]} {
      lassign [statistics $flop_times] flop_earliest flop_mean flop_latest
      lassign [statistics $macro_times] macro_earliest macro_mean macro_latest
      report_line $channel [format "  flops alone spread %.3f ns, SRAM clock pins lead the flops' mean by %.3f to %.3f ns" \
        [expr {$flop_latest - $flop_earliest}] [expr {$flop_mean - $macro_latest}] [expr {$flop_mean - $macro_earliest}]]
    }
    judge $channel [expr {$latest <= $insertion_limit}] [format "%s insertion delay %.3f ns, limit %.1f ns" $domain $latest $insertion_limit]
    judge $channel [expr {$latest <= $insertion_budget}] \
      [format "%s insertion delay %.3f ns, budget %.1f ns" $domain $latest $insertion_budget]
    judge $channel [expr {$latest - $earliest <= $skew_limit}] \
      [format "%s skew among all sinks %.3f ns, limit %.1f ns" $domain [expr {$latest - $earliest}] $skew_limit]
    judge $channel [expr {$latest - $earliest <= $skew_budget}] \
      [format "%s skew among all sinks %.3f ns, budget %.1f ns" $domain [expr {$latest - $earliest}] $skew_budget]
  }

  # Core and packet crossing flops, with pkt_clk up to the divider offset behind core_clk
  if {$mode eq "func"} {
    foreach clock {core_clk pkt_clk} {
      if {![dict exists $sinks $clock]} {
        error "mode func has no $clock registers"
      }
      set clock_pins($clock) [dict create]
      foreach pin [dict get $sinks $clock] {
        dict set clock_pins($clock) [get_full_name $pin] [arrival $pin]
      }
    }

    # Trace from the packet side, which is the smaller: fan-in of its data pins, fan-out of its outputs
    set pairs [dict create core_clk 0 pkt_clk 0]
    set worst [dict create core_clk -1.0 pkt_clk -1.0]
    foreach pin [dict get $sinks pkt_clk] {
      set pkt_time [dict get $clock_pins(pkt_clk) [get_full_name $pin]]
      foreach sta_pin [get_pins -of_objects [$pin instance]] {
        if {[get_property $sta_pin lib_pin_name] in $non_data_pins} continue
        if {[get_property $sta_pin direction] eq "input"} {
          foreach start [get_fanin -to $sta_pin -startpoints_only -flat] {
            set start_name [get_full_name $start]
            if {![dict exists $clock_pins(core_clk) $start_name]} continue
            # core_clk launches, pkt_clk captures up to the offset later
            set local [expr {$pkt_time - [dict get $clock_pins(core_clk) $start_name]}]
            set skew [expr {max(abs($local), abs($local + $divider_offset))}]
            dict incr pairs core_clk
            if {$skew > [dict get $worst core_clk]} {
              dict set worst core_clk $skew
              set worst_pair(core_clk) [format "%s to %s, local %.3f ns" $start_name [get_full_name $sta_pin] $local]
            }
          }
        } elseif {[get_property $sta_pin direction] eq "output"} {
          foreach end [get_fanout -from $sta_pin -endpoints_only -flat] {
            if {[$end instance] eq "NULL" || [get_property $end lib_pin_name] in $non_data_pins} continue
            set end_clock ""
            foreach candidate {CLK A_CLK} {
              set clock_name "[get_full_name [$end instance]]/$candidate"
              if {[dict exists $clock_pins(core_clk) $clock_name]} {
                set end_clock $clock_name
              }
            }
            if {$end_clock eq ""} continue
            # pkt_clk launches up to the offset late, core_clk captures
            set local [expr {[dict get $clock_pins(core_clk) $end_clock] - $pkt_time}]
            set skew [expr {max(abs($local), abs($local - $divider_offset))}]
            dict incr pairs pkt_clk
            if {$skew > [dict get $worst pkt_clk]} {
              dict set worst pkt_clk $skew
              set worst_pair(pkt_clk) [format "%s to %s, local %.3f ns" [get_full_name $pin] [get_full_name $end] $local]
            }
          }
        }
      }
    }
    foreach {launch capture} {core_clk pkt_clk pkt_clk core_clk} {
      if {[dict get $pairs $launch] == 0} {
        error "no $launch register reaches a $capture register"
      }
      report_line $channel "$launch to $capture: [dict get $pairs $launch] crossing pairs, worst $worst_pair($launch)"
      judge $channel [expr {[dict get $worst $launch] <= $skew_limit}] \
        [format "%s to %s skew at the crossing flops %.3f ns with a divider offset of 0 to %.2f ns, limit %.1f ns" \
          $launch $capture [dict get $worst $launch] $divider_offset $skew_limit]
    }
  }

  # Domains matched for shift mode, where scan_clk drives every tree
  if {$mode eq "shift"} {
    set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
    set listed [join [lmap {domain mean} $means {format "%s %.3f" $domain $mean}] ", "]
    judge $channel [expr {[dict size $means] == [dict size $clock_mux_instances] && $spread <= $match_limit}] \
      [format "domain mean insertion delays matched within %.3f ns (%s), limit %.1f ns" $spread $listed $match_limit]
  }

  report_line $channel "clock_report: $failures failures"
  close $channel
} message]} {
  puts "FAIL clock_report: $message"
  exit 1
}
# A hand-off view's report keeps its verdicts in the file and leaves the judging to the own checks
if {[info exists ::env(SSB_REPORT_ONLY)] && $::env(SSB_REPORT_ONLY) eq "1"} {
  exit 0
}
exit [expr {$failures ? 1 : 0}]
