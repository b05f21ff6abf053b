# Flow library

source flow/settings.tcl
if {[info exists ::env(SSB_BUILD_DIR)]} {
  set build_dir $::env(SSB_BUILD_DIR)
}
set_thread_count $thread_count

proc kit_lefs {} {
  global tech_lef stdcell_lef sram_dir sram_masters
  set files [list $tech_lef $stdcell_lef]
  foreach master $sram_masters {
    lappend files $sram_dir/lef/$master.lef
  }
  return $files
}

proc read_timing_libraries {} {
  global corners stdcell_liberty_dir sram_dir sram_masters
  global stdcell_lib_slow stdcell_lib_fast sram_lib_slow sram_lib_fast
  define_corners {*}$corners
  foreach corner $corners {
    set stdcell_lib [set stdcell_lib_$corner]
    set sram_lib [set sram_lib_$corner]
    read_liberty -corner $corner $stdcell_liberty_dir/$stdcell_lib
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$sram_lib
    }
  }
}

# Route clocks on the two upper signal layers, and estimate their wires with the values fitted to extracted clock nets
proc read_parasitic_settings {} {
  global platform_dir min_routing_layer max_routing_layer min_clock_routing_layer layer_adjustments
  global clock_wire_resistance clock_wire_capacitance
  source $platform_dir/setRC.tcl
  dict for {corner capacitance} $clock_wire_capacitance {
    set_wire_rc -clock -corner $corner -resistance $clock_wire_resistance -capacitance $capacitance
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Open the database of an earlier stage with its libraries and constraints
proc open_stage {stage} {
  global build_dir flow_sdc flow_grade
  read_timing_libraries
  read_db $build_dir/$stage.odb
  global dont_use_cells
  set_dont_use $dont_use_cells
  if {$stage in {cts groute route final}} {
    set ::clock_tree_built 1
  }
  set ::env(SSB_GRADE) $flow_grade
  read_sdc $flow_sdc
  read_parasitic_settings
}

# Find instances by master name
proc instances_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Constrain the pins to their edges
proc constrain_pins {} {
  global west_pins east_pins south_pins north_pins
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set band [sram_band]
  set gap [clock_gap_span]
  set pins_west [port_names $west_pins]
  set pins_east [port_names $east_pins]
  set pins_south [port_names $south_pins]
  if {[llength $north_pins]} {
    error "no pin may stand on the north edge"
  }
  set y0 [format %.3f [lindex $band 0]]
  set y1 [format %.3f [lindex $band 1]]
  set x0 [format %.3f [lindex $gap 0]]
  set x1 [format %.3f [lindex $gap 1]]
  set_io_pin_constraint -pin_names $pins_west -region left:$y0-$y1
  set_io_pin_constraint -pin_names $pins_east -region right:$y0-$y1
  set_io_pin_constraint -pin_names $pins_south -region bottom:$x0-$x1
  set scan_order {}
  foreach name [lsort -dictionary [port_names {scan_in*}]] {
    regexp {\[(\d+)\]} $name -> index
    lappend scan_order $name scan_out\[$index\]
  }
  set_io_pin_constraint -group -order -pin_names $scan_order
  set covered [concat $pins_west $pins_east $pins_south]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $covered} {
      error "port [$bterm getName] has no edge"
    }
  }
}

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# The logic band between the two SRAM rows, clear of their pin-edge halos
proc sram_band {} {
  global sram_masters halo_pin_edge
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set beams [instances_of [lindex $sram_masters 0]]
  set bottom [microns [$core yMin]]
  set top [microns [$core yMax]]
  foreach inst $beams {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set bottom [expr {max($bottom, [microns [$box yMax]] + $halo_pin_edge)}]
    } else {
      set top [expr {min($top, [microns [$box yMin]] - $halo_pin_edge)}]
    }
  }
  return [list $bottom $top]
}

# The south gap between the two middle columns of beam SRAMs, clear of their halos
proc clock_gap_span {} {
  global sram_masters halo_other_edge
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]
  set left [microns [$core xMin]]
  set right [microns [$core xMax]]
  foreach inst [instances_of [lindex $sram_masters 0]] {
    if {[$inst getOrient] ne "MX"} continue
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    if {$x1 <= $middle} {
      set left [expr {max($left, $x1 + $halo_other_edge)}]
    } elseif {$x0 >= $middle} {
      set right [expr {min($right, $x0 - $halo_other_edge)}]
    }
  }
  return [list $left $right]
}

# The clock whose mux drives a clock net, through buffers, inverters and clock gates
proc clock_domain_of_net {net} {
  global clock_mux_instances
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
    foreach pin {CLK A} {
      set input [$source findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Rebuffer cells that drive a single rebuffer cell or are driven by one; never pass an empty list to remove_buffers
proc rebuffer_strings {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
    set driver [$input getFirstOutput]
    set from_rebuffer [expr {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]}]
    if {$from_rebuffer || ([llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]])} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Repair setup, strip the strings of rebuffer cells that repair_timing can leave on a path, and repair again without new
# buffers, since such strings cost up to 4 ns on the paths that they sit on
proc repair_setup {margin parasitics} {
  repair_timing -setup -setup_margin $margin -repair_tns 100
  set strings [rebuffer_strings]
  if {[llength $strings]} {
    remove_buffers {*}$strings
    estimate_parasitics $parasitics
    repair_timing -setup -setup_margin $margin -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone"
  }
  puts "repair: removed [llength $strings] rebuffer cells in strings"
}

# Write the stage's database, DEF and report
proc finish_stage {stage {image 0} {notes {}}} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  report_stage $stage $notes
  if {$image} {
    save_layout_image $build_dir/$stage.png
  }
}

proc report_stage {stage {notes {}}} {
  global build_dir sram_masters
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        incr buffers
      }
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set channel [open $build_dir/$stage.rpt w]
  puts $channel "stage $stage"
  puts $channel [format "core %.2f x %.2f um, aspect %.3f" [microns [$core dx]] [microns [$core dy]] \
    [expr {max(double([$core dx]) / [$core dy], double([$core dy]) / [$core dx])}]]
  puts $channel [format "standard cells %d (buffers and delay cells %d), area %.0f um2" $cells $buffers $cell_area]
  puts $channel [format "macros %.0f um2, utilization %.2f%%" $macro_area $utilization]
  if {[$block getInsts] ne "" && [llength [all_registers]]} {
    foreach corner {slow fast} {
      puts $channel [format "%s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
  }
  foreach note $notes {
    puts $channel $note
  }
  close $channel
  puts [read [set channel [open $build_dir/$stage.rpt]]]
  close $channel
}

# Save a small picture of the layout, supply nets hidden so that the cells show
proc save_layout_image {path {width 800}} {
  if {[catch {save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $path} message]} {
    puts "image not written: $message"
  }
}
