# Clock trees
source flow/common.tcl
open_stage place
estimate_parasitics -placement

# Place each clock gate at the centre of its sinks, so that the wire that toggles on every edge ends where the gated
# branch begins
set moved_gates 0
foreach gate [instances_of $clock_gate_cell] {
  set sinks [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $sinks]} {
    error "clock gate [$gate getName] drives no sink"
  }
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set x [expr {$x / [llength $sinks] - [[$gate getMaster] getWidth] / 2}]
  set y [expr {$y / [llength $sinks]}]
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  incr moved_gates
}
detailed_placement
puts "cts: placed $moved_gates clock gates at the centres of their sinks"

# Take the SRAM clock pins off the tree, which would otherwise balance them with the flops
set srams [instances_of $sram_masters]
foreach inst $srams {
  [$inst findITerm A_CLK] disconnect
}

# Build the trees within the fanout limit of 8
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_buffer $cts_sink_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none

# Split each tree net with more than 8 loads into strips of at most 8, one buffer each, since the builder leaves a
# compact tree's root driving all its clusters (32 on ts_clk), over the Liberty fanout limit
foreach buffer [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_* [$buffer getName]]} continue
  set net [[$buffer findITerm X] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= $cts_cluster_size} continue
  set strips [expr {([llength $loads] + $cts_cluster_size - 1) / $cts_cluster_size}]
  if {$strips > $cts_cluster_size} {
    error "clock net [$net getName] has [llength $loads] loads, too many to split once"
  }
  set by_x [lsort -real -index 1 [lmap iterm $loads {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]]
  set size [expr {([llength $by_x] + $strips - 1) / $strips}]
  for {set start 0; set strip 0} {$start < [llength $by_x]} {incr start $size; incr strip} {
    set group [lrange $by_x $start [expr {$start + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    set pins [lmap item $group {sta::find_pin [[[lindex $item 0] getInst] getName]/[[[lindex $item 0] getMTerm] getName]}]
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $cts_root_buffer \
      -buffer_name [$buffer getName]_split_$strip -location [list [microns $x] [microns $y]]
  }
  puts "cts: split the [llength $loads] loads of [$net getName] into $strips strips"
}

# Move each gate beside the buffer that its gated branch starts with, since the builder places that buffer at the
# centre of the branch's clusters, up to 190 um away, and the gate (a x1 cell) then drove the wire with 0.9 ns of slew
set gates_moved 0
foreach gate [instances_of $clock_gate_cell] {
  set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![string match clkbuf_* [[[lindex $loads 0] getInst] getName]]} continue
  set buffer [[lindex $loads 0] getInst]
  lassign [$buffer getLocation] x y
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $y
  incr gates_moved
}
puts "cts: moved $gates_moved clock gates beside the first buffer of their branch"

# The net that a clock mux drives
proc mux_output_net {clock} {
  global clock_mux_instances
  set mux [dict get $clock_mux_instances $clock]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $mux.* [$inst getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  error "no clock mux for $clock"
}

# Drive each domain's trunk from a strong buffer beside its clock mux, since the mux alone drives the long wire to the tree's root slowly
set functional_clocks [dict keys $clock_mux_instances]
foreach clock $functional_clocks {
  set net [mux_output_net $clock]
  set box [[[$net getFirstOutput] getInst] getBBox]
  insert_buffer -net [$net getName] -buffer_cell $clock_trunk_buffer -buffer_name ${clock}_trunk \
    -location [list [microns [$box xMin]] [expr {[microns [$box yMax]] + $row_height}]]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of a clock's rising edge at a pin at the slow corner, by the helper that the constraints source
proc clock_arrival {pin clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals $clock slow]} {
    return NaN
  }
  return [sta::time_sta_ui [dict get $arrivals $clock slow]]
}

# The net at the top of a string of buffers and delay cells
proc buffered_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# The clock gate whose branch a clock pin hangs from, or nothing for the ungated tree
proc gate_above {iterm} {
  global clock_gate_cell
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Flop clock pins of a domain grouped by the gate above them, the ungated ones under the key "tree"
proc flop_groups {clock} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {[clock_domain_of_net [$iterm getNet]] ne $clock} continue
    set gate [gate_above $iterm]
    dict lappend groups [expr {$gate eq "" ? "tree" : [$gate getName]}] $iterm
  }
  return $groups
}

# Earliest and latest slow-corner arrival at a list of clock pins
proc arrival_range {clock iterms} {
  sta::worst_slack_cmd max
  set times {}
  foreach iterm $iterms {
    set vertex [lindex [[sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    lappend times [sta::time_sta_ui [dict get $arrivals $clock slow]]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc gated_latest {clock groups} {
  set latest -inf
  dict for {name iterms} $groups {
    if {$name ne "tree"} {
      set latest [expr {max($latest, [lindex [arrival_range $clock $iterms] 1])}]
    }
  }
  return $latest
}

# The first padding buffer above a clock pin whose branch holds no clock gate
proc padding_above {iterm} {
  global clock_gate_cell
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]]} {
      foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] eq $clock_gate_cell} {
          return ""
        }
      }
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Balance the gated branches against the ungated register tree. The builder pads the root of the register tree to
# the latest gated branch, which leaves the ungated flops late; take those padding buffers off while the ungated
# flops end after the gated ones. Then delay the clock pin of each gate whose flops end before the latest ungated
# flop, without passing it, since the long paths run from the ungated control flops into the gated datapath
# registers.
foreach clock {core_clk pkt_clk} {
  set groups [flop_groups $clock]
  if {![dict exists $groups tree] || [dict size $groups] < 2} continue
  set removed 0
  while {[lindex [arrival_range $clock [dict get $groups tree]] 1] - [gated_latest $clock $groups] > $padding_step} {
    set padding [padding_above [lindex [dict get $groups tree] 0]]
    if {$padding eq ""} break
    remove_buffers $padding
    estimate_parasitics -placement
    incr removed
  }
  set target [lindex [arrival_range $clock [dict get $groups tree]] 1]
  set delayed 0
  for {set round 0} {$round < 4} {incr round} {
    set inserted 0
    dict for {name iterms} $groups {
      if {$name eq "tree"} continue
      set want [expr {$target - [lindex [arrival_range $clock $iterms] 1]}]
      if {$want < 0.08} continue
      set cell [expr {$want > 0.65 ? "sg13g2_dlygate4sd3_1" : ($want > 0.35 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
      set gate [[ord::get_db_block] findInst $name]
      set box [$gate getBBox]
      insert_buffer -net [[[$gate findITerm CLK] getNet] getName] -load_pins [list [sta::find_pin $name/CLK]] \
        -buffer_cell $cell -buffer_name gate_delay_${clock}_[expr {$delayed + $inserted}] \
        -net_name gate_delayed_${clock}_[expr {$delayed + $inserted}] -location [list [microns [$box xMin]] [microns [$box yMin]]]
      incr inserted
    }
    if {$inserted == 0} break
    estimate_parasitics -placement
    incr delayed $inserted
  }

  # Let a gated branch whose registers end paths that miss setup capture later still, up to a limit past the latest
  # ungated flop
  set useful 0
  for {set round 0} {$round < 3} {incr round} {
    set inserted 0
    dict for {name iterms} $groups {
      if {$name eq "tree"} continue
      if {[lindex [arrival_range $clock $iterms] 1] + 0.12 > $target + $useful_skew} continue
      set worst inf
      foreach iterm $iterms {
        set slack [get_property [sta::find_pin [[$iterm getInst] getName]/D] slack_max]
        set worst [expr {min($worst, $slack)}]
      }
      if {$worst >= 0.0} continue
      set gate [[ord::get_db_block] findInst $name]
      set box [$gate getBBox]
      insert_buffer -net [[[$gate findITerm CLK] getNet] getName] -load_pins [list [sta::find_pin $name/CLK]] \
        -buffer_cell sg13g2_buf_2 -buffer_name gate_skew_${clock}_[expr {$useful + $inserted}] \
        -net_name gate_skewed_${clock}_[expr {$useful + $inserted}] -location [list [microns [$box xMin]] [microns [$box yMin]]]
      incr inserted
    }
    if {$inserted == 0} break
    estimate_parasitics -placement
    incr useful $inserted
  }

  lassign [arrival_range $clock [concat {*}[dict values $groups]]] first last
  puts [format "cts: %s removed %d padding buffers above the ungated flops, added %d delay cells above gates and %d for setup, flops %.3f to %.3f ns" \
    $clock $removed $delayed $useful $first $last]
}

# Match the domains' insertion delays to the slowest, with delay cells behind the shorter domains' muxes, finer as they close in
set latest 0.0
foreach clock $functional_clocks {
  dict set latency $clock [mean_clock_arrival $clock slow]
  set latest [expr {max($latest, [dict get $latency $clock])}]
}
foreach clock $functional_clocks {
  for {set added 0} {$latest - [dict get $latency $clock] > 0.1 && $added < 16} {incr added} {
    set net [mux_output_net $clock]
    set driver [[$net getFirstOutput] getInst]
    set box [$driver getBBox]
    set short [expr {$latest - [dict get $latency $clock]}]
    set cell [expr {$short > 0.5 ? "sg13g2_dlygate4sd3_1" : ($short > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
    insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name ${clock}_delay_$added \
      -net_name ${clock}_delayed -location [list [microns [$box xMin]] [microns [$box yMin]]]
    estimate_parasitics -placement
    dict set latency $clock [mean_clock_arrival $clock slow]
  }
  puts [format "cts: %s insertion %.3f ns after %d delay cells" $clock [dict get $latency $clock] $added]
}

# Hang each SRAM clock pin on its own tree, as many levels above the nearest leaf buffer as its lead needs
proc drives_register {buffer} {
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set core_latency [mean_clock_arrival core_clk slow]
set root [mux_output_net core_clk]
foreach inst $srams {
  set iterm [$inst findITerm A_CLK]
  set pin_location [$iterm getAvgXY]
  set best ""
  set best_distance inf
  foreach buffer [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$buffer getName]] || ![drives_register $buffer]} continue
    if {[buffered_root [[$buffer findITerm A] getNet]] ne $root} continue
    set box [$buffer getBBox]
    set distance [expr {abs([$box xMin] - [lindex $pin_location 1]) + abs([$box yMin] - [lindex $pin_location 2])}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock buffer on the tree of [$inst getName]"
  }
  set lead [expr {$core_latency - [clock_arrival [$best getName]/A core_clk]}]
  while {$lead < $sram_clock_lead - 0.05} {
    set driver [[[$best findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(clkbuf|delaybuf)_} [[$driver getInst] getName]]} break
    set best [$driver getInst]
    set lead [expr {$core_latency - [clock_arrival [$best getName]/A core_clk]}]
  }
  set parent [[$best findITerm A] getNet]
  $iterm connect $parent
  estimate_parasitics -placement
  puts [format "cts: %s clock from %s, %.3f ns ahead of the flops, %.3f ns wanted" [$inst getName] [$parent getName] \
    [expr {$core_latency - [clock_arrival [$inst getName]/A_CLK core_clk]}] $sram_clock_lead]
}

# Legalize the new cells and fix the clock wires
repair_clock_nets
detailed_placement

# Read the constraints again, now against the built tree
set ::clock_tree_built 1
if {[catch {read_sdc $flow_sdc} message]} {
  puts $::errorInfo
  error $message
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup with a margin for the global-route estimate, which reads up to 1 ns worse, then hold at both corners
repair_setup $cts_setup_margin -placement
repair_timing -hold -hold_margin $hold_margin

# Downsize cells on paths with slack to save power, keeping the setup margin that routing needs, then mend any hold
# miss that the slower cells uncovered
repair_timing -recover_power $recover_power_percent -slack_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report the trees
foreach clock $functional_clocks {
  puts [format "cts: %s mean insertion %.3f ns at slow" $clock [mean_clock_arrival $clock slow]]
}
report_clock_skew -setup
estimate_parasitics -placement
finish_stage cts
