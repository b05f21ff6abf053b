# Reset value ECO on a routed database
source flow/common.tcl
source flow/eco_lib.tcl
set start $::env(SSB_ECO_START)
set changes_file $::env(SSB_REGISTER_CHANGES)
set inverter_master sg13g2_inv_2
set filler_master sg13g2_fill_4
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
  puts "reset_value_eco: $text"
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

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Read the registers that the resynthesis changed; only a changed reset value is handled here
set registers {}
set channel [open $changes_file]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line kind register old new cell
  if {$kind ne "reset_value" || [lsort [list $old $new]] ne {0 1}} {
    error "no ECO form for the register change '$line'"
  }
  lappend registers $register
  set reset_values($register) "$old to $new"
}
close $channel
if {![llength $registers]} {
  error "$changes_file lists no register"
}

# Note every cell's master and place before the change
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Find each register's flop by its name, which keeps the register's and the generic cell's names
set flops {}
foreach register $registers {
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "$register\$_" [plain_name $inst]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one flop of $register, found [llength $found]"
  }
  set flop [lindex $found 0]
  set master [[$flop getMaster] getName]
  if {![string match sg13g2_sdfrbpq_* $master] || [[$flop findITerm RESET_B] getNet] eq "NULL"} {
    error "[plain_name $flop] ($master) is not a scan flop with a connected reset"
  }
  lappend flops $register $flop
  note "$register: flop [plain_name $flop] ($master), reset value $reset_values($register)"
}

# Take free sites next to each pin: a filler of the inverter's width, nearest first
set inverter [[ord::get_db] findMaster $inverter_master]
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $filler_master} {
    lappend fillers $inst
  }
}
if {[[[ord::get_db] findMaster $filler_master] getWidth] != [$inverter getWidth]} {
  error "$filler_master and $inverter_master differ in width"
}
set taken {}
proc nearest_filler {iterm} {
  global fillers taken
  lassign [pin_center $iterm] x y
  set best ""
  set best_distance 0
  foreach filler $fillers {
    if {[lsearch -exact $taken $filler] >= 0} {
      continue
    }
    lassign [$filler getLocation] filler_x filler_y
    set distance [expr {abs($filler_x - $x) + abs($filler_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $filler
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free $::filler_master left"
  }
  lappend taken $best
  return [list $best [microns $best_distance]]
}

# Lock every start cell, so that legalization can move only the new inverters
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# Invert what each flop stores, which turns its reset value over: an inverter ahead of D, and one after Q toward the
# logic. A bit that resets to 1 is then stored inverted behind a reset-type flop, as the resynthesis does, and one that
# resets to 0 is stored true again. The scan path stays on Q, so chains and their order do not change.
global_route -start_incremental
set touched {}
set new_cells {}
foreach {register flop} $flops {
  set base [string trim [regsub -all {[^A-Za-z0-9]+} $register _] _]
  set d_pin [$flop findITerm D]
  set q_pin [$flop findITerm Q]
  set d_net [$d_pin getNet]
  set q_net [$q_pin getNet]

  # Place the two inverters on the nearest fillers
  foreach {side pin} [list d $d_pin q $q_pin] {
    lassign [nearest_filler $pin] filler distance
    set location [$filler getLocation]
    set orient [$filler getOrient]
    note [format "%s inverter of %s replaces %s at (%.2f, %.2f) %s, %.1f um from %s" $side $register [$filler getName] \
      [microns [lindex $location 0]] [microns [lindex $location 1]] $orient $distance [string toupper $side]]
    odb::dbInst_destroy $filler
    set cell [odb::dbInst_create $block $inverter ${base}_${side}_inverter]
    $cell setOrient $orient
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    set inverters($side) $cell
    lappend new_cells $cell
  }

  # Drive D through the first inverter
  set d_inverted [odb::dbNet_create $block ${base}_d_inverted]
  $d_pin disconnect
  [$inverters(d) findITerm A] connect $d_net
  [$inverters(d) findITerm Y] connect $d_inverted
  $d_pin connect $d_inverted

  # Move Q and the scan load onto a net of their own, and drive the logic's net from the second inverter
  set q_inverted [odb::dbNet_create $block ${base}_q_inverted]
  set scan_loads {}
  foreach iterm [$q_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend scan_loads $iterm
    }
  }
  $q_pin disconnect
  $q_pin connect $q_inverted
  foreach iterm $scan_loads {
    $iterm disconnect
    $iterm connect $q_inverted
  }
  [$inverters(q) findITerm A] connect $q_inverted
  [$inverters(q) findITerm Y] connect $q_net
  note "$register: D net [$d_net getName] feeds the D inverter in place of D, Q net [$q_net getName] is driven by the\
    Q inverter ([expr {[llength [$q_net getITerms]] - 1}] logic loads), [llength $scan_loads] scan load stays on Q"

  foreach net [list $d_net $q_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  lappend touched $d_net $q_net $d_inverted $q_inverted
}
global_connect

# Legalize with every start cell locked, then give the start cells their own status back
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}

# Route only the touched nets
global_route -end_incremental -congestion_report_file $build_dir/reset_value_congestion.rpt -allow_congestion
file delete $build_dir/reset_value_drc.rpt
detailed_route -output_drc $build_dir/reset_value_drc.rpt -droute_end_iter $route_end_iteration -save_guide_updates -verbose 1

# Repair antennas while a rule breaks
check_antennas -report_file $build_dir/reset_value_antenna.rpt
for {set round 0} {$round < 3 && [ant::antenna_violation_count] > 0} {incr round} {
  repair_antennas
  check_placement -verbose
  detailed_route -output_drc $build_dir/reset_value_drc.rpt -droute_end_iter $route_end_iteration -save_guide_updates -verbose 1
  check_antennas -report_file $build_dir/reset_value_antenna.rpt
}
set antennas [ant::antenna_violation_count]
set violations 0
if {[file exists $build_dir/reset_value_drc.rpt]} {
  set channel [open $build_dir/reset_value_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}

# Fill any site left empty
set cells_before_fill [llength [$block getInsts]]
filler_placement $fill_cells
note "fillers added [expr {[llength [$block getInsts]] - $cells_before_fill}]"
check_placement -verbose

# Count cells added, removed, moved or resized against the start
lassign {0 0 0} added moved resized
set removed_names {}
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
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
    incr moved
  }
}
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed_names $name
  }
}
note "cells added $added, removed [llength $removed_names] ([join $removed_names {, }]), moved $moved, resized $resized"
note "nets routed again [llength $touched]: [join [lmap net $touched {$net getName}] {, }]"
note "detailed route violations $violations, antenna violations $antennas"
if {$violations > 0 || $antennas > 0} {
  error "the ECO left $violations routing and $antennas antenna violations"
}
if {$moved > 0} {
  error "the ECO moved $moved start cells"
}

# Write the database before extraction, which drops the router's patches, then time the changed flops on the extracted wires
write_db $build_dir/final.odb
write_def $build_dir/final.def
extract_corners final 1
foreach {register flop} $flops {
  foreach corner {slow fast} {
    foreach {check pin delay} {setup D max hold D min recovery RESET_B max removal RESET_B min} {
      set path [lindex [find_timing_paths -to [$flop getName]/$pin -path_delay $delay -corner $corner -sort_by_slack] 0]
      note [format "%s %s %s at %s, flow constraints: slack %.3f ns" $corner $check $register $pin [sta::time_sta_ui [$path slack]]]
    }
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -from [$flop getName]/CLK -path_delay $delay -corner $corner -sort_by_slack] 0]
      note [format "%s %s from %s, flow constraints: slack %.3f ns" $corner $check $register [sta::time_sta_ui [$path slack]]]
    }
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
