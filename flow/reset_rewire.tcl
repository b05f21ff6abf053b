# Core reset rewire of the time reset synchronizer
source flow/common.tcl
source flow/eco_lib.tcl
set start $::env(SSB_REWIRE_START)
set fanout_limit 8
set ::clock_tree_built 1
read_timing_libraries
read_db $start
set_dont_use $dont_use_cells
read_sdc $flow_sdc
read_parasitic_settings
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set notes {}

proc note {text} {
  global notes
  puts "rewire: $text"
  lappend notes $text
}

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Note every cell's master and place before the change
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Find the synchronizer's flops, whose reset pins are tied high in the start database
set flops {}
foreach inst [$block getInsts] {
  if {[string match u_timestamp.u_time_reset_sync.* [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength $flops] != 2} {
  error "expected the two flops of u_timestamp.u_time_reset_sync, found [llength $flops]"
}
set tie_nets {}
foreach flop $flops {
  set net [[$flop findITerm RESET_B] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_tiehi* [[[$driver getInst] getMaster] getName]]} {
    error "[$flop getName]/RESET_B is not tied high"
  }
  if {[lsearch -exact $tie_nets $net] < 0} {
    lappend tie_nets $net
  }
  note "[$flop getName] ([[$flop getMaster] getName]) RESET_B on [$net getName], tied by [[$driver getInst] getName]"
}

# Trace the core domain's reset tree from the synchronizer's output through its buffers
set root [$block findNet core_reset_n]
if {$root eq "NULL"} {
  error "net core_reset_n is missing"
}
set tree {}
set queue [list $root]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend tree $net
  foreach iterm [input_loads $net] {
    set load [$iterm getInst]
    if {[string match sg13g2_buf_* [[$load getMaster] getName]] || [string match sg13g2_dlygate* [[$load getMaster] getName]]} {
      lappend queue [[$load findITerm X] getNet]
    }
  }
}

# Take the nearest driver in the tree with room for two more loads within the fanout limit
lassign {0 0} center_x center_y
foreach flop $flops {
  lassign [pin_center [$flop findITerm RESET_B]] x y
  set center_x [expr {$center_x + $x / [llength $flops]}]
  set center_y [expr {$center_y + $y / [llength $flops]}]
}
set candidates {}
foreach net $tree {
  set driver [$net getFirstOutput]
  set loads [llength [input_loads $net]]
  lassign [pin_center $driver] x y
  set distance [microns [expr {abs($x - $center_x) + abs($y - $center_y)}]]
  lappend candidates [list $distance $net $loads [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]]
}
set candidates [lsort -real -index 0 $candidates]
note "core reset tree: [llength $tree] nets, [llength [concat {*}[lmap net $tree {input_loads $net}]]] pins"
set chosen ""
foreach candidate $candidates {
  lassign $candidate distance net loads driver master
  set room [expr {$loads + [llength $flops] <= $fanout_limit}]
  if {[incr listed] <= 5} {
    note [format "candidate %s (%s) on %s, %d loads, %.1f um away%s" $driver $master [$net getName] $loads $distance \
      [expr {$room ? "" : ", full"}]]
  }
  if {$room && $chosen eq ""} {
    set chosen $net
    set chosen_text [format "%s (%s) on %s, %d loads, %.1f um" $driver $master [$net getName] $loads $distance]
  }
}
if {$chosen eq ""} {
  error "no driver of the core reset has room for [llength $flops] more loads"
}
note "chosen driver $chosen_text"

# Move the reset pins and route again only the nets that they leave and join
global_route -start_incremental
foreach flop $flops {
  set iterm [$flop findITerm RESET_B]
  $iterm disconnect
  $iterm connect $chosen
}
set touched [concat [list $chosen] $tie_nets]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set remaining [llength [input_loads $net]]
  note "net [$net getName]: $remaining loads after the move, wire removed for routing"
}
foreach net $tie_nets {
  if {[llength [input_loads $net]] == 0} {
    note "tie cell [[[$net getFirstOutput] getInst] getName] is left without a load"
  }
}
global_route -end_incremental -congestion_report_file $build_dir/rewire_congestion.rpt -allow_congestion
file delete $build_dir/rewire_drc.rpt
detailed_route -output_drc $build_dir/rewire_drc.rpt -droute_end_iter $route_end_iteration -save_guide_updates -verbose 1

# Repair antennas of the new wires, which adds diodes only if a rule breaks
check_antennas -report_file $build_dir/rewire_antenna.rpt
for {set round 0} {$round < 3 && [ant::antenna_violation_count] > 0} {incr round} {
  repair_antennas
  check_placement -verbose
  detailed_route -output_drc $build_dir/rewire_drc.rpt -droute_end_iter $route_end_iteration -save_guide_updates -verbose 1
  check_antennas -report_file $build_dir/rewire_antenna.rpt
}
set antennas [ant::antenna_violation_count]
set violations 0
if {[file exists $build_dir/rewire_drc.rpt]} {
  set channel [open $build_dir/rewire_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}

# Count cells added, moved or resized against the start
lassign {0 0 0} added moved resized
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
note "cells added $added, removed $removed, moved $moved, resized $resized"
note "detailed route violations $violations, antenna violations $antennas"
if {$violations > 0 || $antennas > 0} {
  error "the rewire left $violations routing and $antennas antenna violations"
}

# Write the database before extraction, which drops the router's patches, then time it on the extracted wires
global_connect
check_placement -verbose
write_db $build_dir/final.odb
write_def $build_dir/final.def
extract_corners final 1
foreach corner {slow fast} {
  foreach {check delay} {recovery max removal min} {
    set path [lindex [find_timing_paths -to [lmap flop $flops {string cat [$flop getName] /RESET_B}] -path_delay $delay \
      -corner $corner -sort_by_slack] 0]
    note [format "%s %s on the moved pins, flow constraints: slack %.3f ns" $corner $check \
      [sta::time_sta_ui [$path slack]]]
  }
}
report_stage final [concat $notes [list "timing on extracted parasitics, capacitance x1.12 at slow and x0.88 at fast"]]

# Draw the layout, write the netlists and stream out as the finish stage does
save_layout_image $build_dir/final_full.png
exec convert $build_dir/final_full.png -resize ${final_image_width}x -colors 32 $build_dir/final.png >@ stdout 2>@ stderr
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
set layouts [list $stdcell_gds]
foreach master $sram_masters {
  lappend layouts $sram_dir/gds/$master.gds
}
exec klayout -zz -rd def_file=$build_dir/final.def -rd out_file=$build_dir/final.gds -rd layouts=[join $layouts ,] \
  -rd lefs=[join [kit_lefs] ,] -rd tech_file=$platform_dir/sg13g2.lyt -r flow/stream.py >@ stdout 2>@ stderr
