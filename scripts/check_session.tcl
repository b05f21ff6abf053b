# Timing session for the project's own checks

# Take the flow's settings and parasitic estimate, then come back to four threads
source flow/common.tcl
set_thread_count 4

set corner_libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C.lib}
  typ {sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C.lib}
}

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc required_file {path} {
  if {![file isfile $path]} {
    error "$path is missing"
  }
  return $path
}

# Load one corner's Liberty, then the database or a DEF with the kit's LEFs
# Sign-off times the cells with the platform's Liberty, an older release than the kit's, so read that one
proc open_design {corner database} {
  global corner_libraries platform_dir sram_dir sram_masters tech_lef stdcell_lef
  if {![dict exists $corner_libraries $corner]} {
    error "unknown corner $corner, expected one of [dict keys $corner_libraries]"
  }
  lassign [dict get $corner_libraries $corner] stdcell_lib sram_lib
  define_corners $corner
  set ::check_corner $corner
  read_liberty -corner $corner [required_file $platform_dir/lib/$stdcell_lib]
  foreach master $sram_masters {
    read_liberty -corner $corner [required_file $sram_dir/lib/${master}_$sram_lib]
  }
  required_file $database
  if {[file extension $database] eq ".def"} {
    read_lef $tech_lef
    read_lef $stdcell_lef
    foreach master $sram_masters {
      read_lef $sram_dir/lef/$master.lef
    }
    read_def $database
  } else {
    read_db $database
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "$database holds no placed design"
  }
  puts "check: $database, [llength [$block getInsts]] instances, corner $corner"
}

# Read the mode's constraints against the built tree
proc read_mode {sdc} {
  set ::clock_tree_built 1
  read_sdc [required_file $sdc]
  set_propagated_clock [all_clocks]
  puts "check: constraints $sdc, clocks [lmap clock [all_clocks] {get_name $clock}]"
}

proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# Parasitics: a given SPEF, else extraction from the routed wires, else the placement estimate
proc load_parasitics {spef extracted} {
  global platform_dir clock_wire_capacitance check_corner
  # The flow's clock wire values, for the one corner loaded here
  set flow_values $clock_wire_capacitance
  set clock_wire_capacitance [dict filter $flow_values key $check_corner]
  read_parasitic_settings
  set clock_wire_capacitance $flow_values
  if {$spef ne ""} {
    read_spef [required_file $spef]
    return "SPEF $spef"
  }
  set routed [routed_nets]
  if {$routed > 0} {
    file mkdir [file dirname $extracted]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [required_file $platform_dir/IHP_rcx_patterns.rules]
    write_spef $extracted
    read_spef $extracted
    return "extracted from $routed routed nets into $extracted"
  }
  if {![dict exists $clock_wire_capacitance $check_corner]} {
    error "the flow's settings give no clock wire capacitance at corner $check_corner for the placement estimate"
  }
  estimate_parasitics -placement
  return "placement estimate, the database has no routing"
}

proc ns {seconds} {
  return [expr {[sta::time_sta_ui $seconds]}]
}

# Write a report line to the console and the report file
proc report_line {channel text} {
  puts $text
  puts $channel $text
}
