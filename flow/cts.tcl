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

# The clock pin at the top of a domain's ungated register tree: climb from one of its flops through the tree's
# buffers and leaf delay cells to the first buffer that another kind of cell drives (the trunk buffer or a delay cell)
proc register_tree_root {iterm} {
  set pin ""
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    # Delay cells that balance the leaves are part of the tree
    if {[string match leaf_delay_* [[$driver getInst] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      continue
    }
    if {![string match clkbuf_* [[$driver getInst] getName]]} break
    set pin [[$driver getInst] findITerm A]
    set net [$pin getNet]
  }
  if {$pin eq ""} {
    error "no tree buffer above [[$iterm getInst] getName]"
  }
  return [[$pin getInst] getName]/[[$pin getMTerm] getName]
}

# Hang a clock gate from the tree higher up: its clock pin moves to the first net above the buffer that drives it
# with room for another load, and that buffer goes if nothing else hangs from it. A full net is passed over, since
# the SSS search's gate (2,512 flops) once hung below a full leaf-level net and ended its branch at 2.70 ns. Returns
# 0 where no tree buffer's net within three levels has room.
proc raise_gate {gate} {
  global cts_cluster_size
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    return 0
  }
  set buffer [$driver getInst]
  set above [[$buffer findITerm A] getNet]
  for {set level 0} {$level < 3} {incr level} {
    set above_driver [$above getFirstOutput]
    if {$above_driver eq "NULL" || ![string match clkbuf_* [[$above_driver getInst] getName]]} {
      return 0
    }
    set loads [llength [lmap load [$above getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]
    if {$loads < $cts_cluster_size} break
    set above [[[$above_driver getInst] findITerm A] getNet]
  }
  if {$level == 3} {
    return 0
  }
  $clock_pin disconnect
  $clock_pin connect $above
  if {[llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]] == 0} {
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  return 1
}

# Put a delay cell ahead of one clock pin, sized to the delay wanted at the slow corner
proc delay_clock_pin {pin_name want name} {
  set cell [expr {$want > 0.65 ? "sg13g2_dlygate4sd3_1" : ($want > 0.35 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
  set box [[$iterm getInst] getBBox]
  insert_buffer -net [[$iterm getNet] getName] -load_pins [list [sta::find_pin $pin_name]] -buffer_cell $cell \
    -buffer_name $name -net_name ${name}_clock -location [list [microns [$box xMin]] [microns [$box yMin]]]
}

# Take off the tree builder's latency padding and balance the branches again. The builder pads its branches while the
# gates still stand at the centres of their sinks, before they move beside their branches' first buffers; on the
# first release 2.0 layout every branch of core_clk, the deepest included, came out with 0.43 to 1.1 ns of padding,
# and the insertion delay missed 2.7 ns at the slow corner. Below, the latest branch sets the target, and each
# earlier branch gets delay cells at its gate's clock pin (or at the top of the ungated register tree) up to it.
set padding [lmap inst [[ord::get_db_block] getInsts] {expr {[string match delaybuf_* [$inst getName]] ? [$inst getName] : [continue]}}]
if {[llength $padding]} {
  remove_buffers {*}$padding
  estimate_parasitics -placement
}
puts "cts: removed [llength $padding] padding buffers of the tree builder"

# The buffers that drive clock gates toggle on every edge and drive the wires to gates that stand beside their
# branches, tens to hundreds of um away. As leaf buffers they came out as sg13g2_buf_4, whose delay on those wires
# rose by 0.06 ns from the placement estimate to the routed layout, and the gates' by 0.05 ns with the slower edge.
# They take the root buffer's size.
set upsized 0
set strong [[ord::get_db] findMaster $cts_root_buffer]
foreach gate [instances_of $clock_gate_cell] {
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {[string match clkbuf_* [$buffer getName]] && [[$buffer getMaster] getName] ne $cts_root_buffer} {
    $buffer swapMaster $strong
    incr upsized
  }
}
estimate_parasitics -placement
puts "cts: $upsized buffers that drive clock gates upsized to $cts_root_buffer"

# Hang the deepest gated branches from higher in the tree, up to three levels while they end past the goal, so
# that they set a lower target for the rest. The goal is the slow-corner arrival on the placement estimate, whose
# clock wires are fitted to extracted ones. Against the insertion budget of 2.6 ns it leaves 0.15 ns for the branches
# that capture later for setup and 0.2 ns for the estimate's error on one branch (up to +0.24 ns on the release 3.1
# layout).
set gate_branch_goal 2.25
foreach clock $functional_clocks {
  set groups [flop_groups $clock]
  set raised 0
  dict for {name iterms} $groups {
    if {$name eq "tree"} continue
    set gate [[ord::get_db_block] findInst $name]
    for {set level 0} {$level < 3} {incr level} {
      if {[lindex [arrival_range $clock $iterms] 1] <= $gate_branch_goal || ![raise_gate $gate]} break
      estimate_parasitics -placement
      incr raised
    }
  }
  puts "cts: $clock raised clock gates by $raised tree levels in all"
}

# Legalize the cells added since the last estimate and estimate again
proc settle {} {
  detailed_placement
  estimate_parasitics -placement
}

# Slow-corner span of each domain's flops, to follow the trees through the steps below
proc report_spans {step} {
  global functional_clocks
  foreach clock $functional_clocks {
    lassign [arrival_range $clock [concat {*}[dict values [flop_groups $clock]]]] first last
    puts [format "cts: %s flops %.3f to %.3f ns %s" $clock $first $last $step]
  }
}
report_spans "once the gates are raised"

# Buffer long clock wires before balancing, and legalize each step's delay cells before the next step measures.
# On the release 3.2 layout these came after the balancing, and moved core_clk's latest flop from 2.413 to 2.590 ns
# on the estimate.
repair_clock_nets
settle
report_spans "after the clock wires are repaired"

# Balance the leaves inside each group before the groups are matched. The ungated register tree spans the die, and
# on the release 3.1 layout its flops spread over 0.31 ns (2.119 to 2.432 ns at slow), which set the earliest sink of
# core_clk; the deeper gated branches spread by up to 0.20 ns inside. The latest leaf of a group sets its goal, and
# each leaf net that ends a padding step or more before it gets a delay cell at its buffer's input, or, where the net
# also drives other tree cells, at each early flop's clock pin. The goal stays fixed, so that a delay cell that ends
# a little past it does not raise the others.
proc balance_leaves {clock name iterms} {
  global padding_step
  set goal [lindex [arrival_range $clock $iterms] 1]
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set nets [dict create]
    foreach iterm $iterms {
      dict lappend nets [[$iterm getNet] getName] $iterm
    }
    if {[dict size $nets] < 2} break
    set inserted 0
    dict for {net pins} $nets {
      set want [expr {$goal - [lindex [arrival_range $clock $pins] 1]}]
      if {$want < $padding_step} continue
      set db_net [[ord::get_db_block] findNet $net]
      set driver [$db_net getFirstOutput]
      set loads [lmap load [$db_net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {$driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]] && [llength $loads] == [llength $pins]} {
        delay_clock_pin [[$driver getInst] getName]/A $want leaf_delay_${clock}_[incr ::leaf_delays]
        incr inserted
      } else {
        foreach iterm $pins {
          set pin_want [expr {$goal - [lindex [arrival_range $clock [list $iterm]] 1]}]
          if {$pin_want < $padding_step} continue
          delay_clock_pin [[$iterm getInst] getName]/CLK $pin_want leaf_delay_${clock}_[incr ::leaf_delays]
          incr inserted
        }
      }
    }
    if {$inserted == 0} break
    estimate_parasitics -placement
    incr added $inserted
  }
  return $added
}
set leaf_delays 0

foreach clock $functional_clocks {
  set groups [flop_groups $clock]
  set balanced 0
  dict for {name iterms} $groups {
    incr balanced [balance_leaves $clock $name $iterms]
  }
  puts "cts: $clock added $balanced delay cells to balance leaves inside their groups"
  if {$balanced} settle
  if {[dict size $groups] < 2} continue

  # The latest group sets the target, and each earlier group gets delay cells at its gate's clock pin (or at the top
  # of the ungated register tree) up to it
  set latest [dict create]
  dict for {name iterms} $groups {
    dict set latest $name [lindex [arrival_range $clock $iterms] 1]
  }
  set target [tcl::mathfunc::max {*}[dict values $latest]]
  set delayed 0
  for {set round 0} {$round < 6} {incr round} {
    set inserted 0
    dict for {name iterms} $groups {
      set want [expr {$target - [lindex [arrival_range $clock $iterms] 1]}]
      if {$want < $padding_step / 2.0} continue
      set pin [expr {$name eq "tree" ? [register_tree_root [lindex $iterms 0]] : "$name/CLK"}]
      delay_clock_pin $pin $want gate_delay_${clock}_[expr {$delayed + $inserted}]
      incr inserted
    }
    if {$inserted == 0} break
    settle
    incr delayed $inserted
  }

  # Let a gated branch whose registers end paths that miss setup capture later still, up to a limit past the target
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
    settle
    incr useful $inserted
  }

  lassign [arrival_range $clock [concat {*}[dict values $groups]]] first last
  puts [format "cts: %s target %.3f ns, added %d delay cells to balance and %d for setup, flops %.3f to %.3f ns" \
    $clock $target $delayed $useful $first $last]
}

report_spans "once balanced"

# Match the domains' insertion delays to the slowest, with delay cells behind the shorter domains' muxes, finer as
# they close in. On the release 3.2 layout the routed means of core_clk, rx_clk and ts_clk lay 0.08 to 0.10 ns below
# their estimates at the end of this stage, and pkt_clk's, whose tree hangs from a long trunk to the east edge, 0.22 ns
# below, so that the shift-mode means spread 0.223 ns against the limit of 0.2 ns. pkt_clk is matched that much later
# on the estimate.
set routed_allowance {core_clk 0.0 pkt_clk 0.14 rx_clk 0.0 ts_clk 0.0}
set latest -inf
foreach clock $functional_clocks {
  dict set latency $clock [mean_clock_arrival $clock slow]
  set adjusted [expr {[dict get $latency $clock] - [dict get $routed_allowance $clock]}]
  if {$adjusted > $latest} {
    set latest $adjusted
  }
}
foreach clock $functional_clocks {
  set goal [expr {$latest + [dict get $routed_allowance $clock]}]
  for {set added 0} {$goal - [dict get $latency $clock] > 0.05 && $added < 16} {incr added} {
    set net [mux_output_net $clock]
    set driver [[$net getFirstOutput] getInst]
    set box [$driver getBBox]
    set short [expr {$goal - [dict get $latency $clock]}]
    set cell [expr {$short > 0.5 ? "sg13g2_dlygate4sd3_1" : ($short > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
    insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name ${clock}_delay_$added \
      -net_name ${clock}_delayed -location [list [microns [$box xMin]] [microns [$box yMin]]]
    estimate_parasitics -placement
    dict set latency $clock [mean_clock_arrival $clock slow]
  }
  puts [format "cts: %s insertion %.3f ns after %d delay cells, goal %.3f ns" $clock [dict get $latency $clock] $added $goal]
}

# Hang each SRAM clock pin from the register tree at the level above its nearest leaf buffer whose lead on the flops
# comes closest to the target. Only a leaf buffer that a tree buffer drives serves: one behind a leaf delay cell
# (sg13g2_buf_2) once took the reference SRAM's clock pin and wire, and its flops' edge arrived 0.5 ns late.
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
    set parent_driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$parent_driver eq "NULL" || ![string match clkbuf_* [[$parent_driver getInst] getName]]} continue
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
  # Climb while the level above brings the lead closer to the target
  set lead [expr {$core_latency - [clock_arrival [$best getName]/A core_clk]}]
  while {$lead < $sram_clock_lead} {
    set driver [[[$best findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} break
    set above_lead [expr {$core_latency - [clock_arrival [[$driver getInst] getName]/A core_clk]}]
    if {abs($above_lead - $sram_clock_lead) >= abs($lead - $sram_clock_lead)} break
    set best [$driver getInst]
    set lead $above_lead
  }
  set parent [[$best findITerm A] getNet]
  $iterm connect $parent
  estimate_parasitics -placement
  puts [format "cts: %s clock from %s, %.3f ns ahead of the flops, %.3f ns wanted" [$inst getName] [$parent getName] \
    [expr {$core_latency - [clock_arrival [$inst getName]/A_CLK core_clk]}] $sram_clock_lead]
}

# Legalize the new cells and fix the clock wires
repair_clock_nets
settle
report_spans "once the SRAM clock pins hang from the tree"

# Read the constraints again, now against the built tree
set ::clock_tree_built 1
set ::env(SSB_GRADE) $flow_grade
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
report_spans "after timing repair"
foreach clock $functional_clocks {
  puts [format "cts: %s mean insertion %.3f ns at slow" $clock [mean_clock_arrival $clock slow]]
}
report_clock_skew -setup
estimate_parasitics -placement
finish_stage cts
