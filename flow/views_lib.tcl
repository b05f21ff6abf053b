# Hand-off views library

source flow/common.tcl
set_thread_count 4

set views_dir [expr {[info exists ::env(SSB_VIEWS_DIR)] ? $::env(SSB_VIEWS_DIR) : "build/views"}]

# Corners of the views, with the platform's cell Liberty that sign-off times with and the finish stage's SPEF
set view_corners {
  slow {name slow_1p08V_125C volts 1.08 stdcell sg13g2_stdcell_slow_1p08V_125C.lib sram slow_1p08V_125C.lib spef final_slow.spef}
  typ {name typ_1p20V_25C volts 1.20 stdcell sg13g2_stdcell_typ_1p20V_25C.lib sram typ_1p20V_25C.lib spef final.spef}
  fast {name fast_1p32V_m40C volts 1.32 stdcell sg13g2_stdcell_fast_1p32V_m40C.lib sram fast_1p32V_m55C.lib spef final_fast.spef}
}

proc corner_field {corner field} {
  global view_corners
  if {![dict exists $view_corners $corner]} {
    error "unknown corner $corner, expected one of [dict keys $view_corners]"
  }
  return [dict get $view_corners $corner $field]
}

proc required_file {path} {
  if {![file isfile $path]} {
    error "$path is missing"
  }
  return $path
}

# Load the Liberty of the given corners, then the final database
proc open_final {corners} {
  global platform_dir sram_dir sram_masters build_dir
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [required_file $platform_dir/lib/[corner_field $corner stdcell]]
    foreach master $sram_masters {
      read_liberty -corner $corner [required_file $sram_dir/lib/${master}_[corner_field $corner sram]]
    }
  }
  read_db [required_file $build_dir/final.odb]
}

proc read_corner_spef {corner} {
  global build_dir
  read_spef -corner $corner [required_file $build_dir/[corner_field $corner spef]]
}

# The constraints source sign-off's helper for the ports' clock arrival by its installed path. Keep that path where it
# exists, else take the helper beside the signoff command on PATH, and stop if neither is there.
proc clock_arrival_helper {written} {
  if {[file isfile $written]} {
    return $written
  }
  set command [auto_execok signoff]
  if {$command ne ""} {
    set helper [file join [file dirname [file dirname [exec readlink -f [lindex $command 0]]]] sdc.tcl]
    if {[file isfile $helper]} {
      return $helper
    }
  }
  error "sign-off's clock arrival helper is neither at $written nor beside a signoff command on PATH"
}

# Copy a mode's constraints with the helper's path resolved; without drivers, the copy leaves out set_driving_cell,
# which write_timing_model would otherwise add to every arc
proc constraints_copy {mode path {drivers 1}} {
  set channel [open [required_file constraints/$mode.sdc]]
  set lines [split [read $channel] \n]
  close $channel
  set copy {}
  set sourced 0
  foreach line $lines {
    if {!$drivers && [regexp {^\s*set_driving_cell\s} $line]} {
      lappend copy "# $line"
      continue
    }
    if {[regexp {^(\s*source\s+)(\S*/sdc\.tcl)\s*$} $line -> command helper]} {
      set line "$command[clock_arrival_helper $helper]"
      incr sourced
    }
    lappend copy $line
  }
  if {!$sourced} {
    error "constraints/$mode.sdc sources no clock arrival helper"
  }
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel [join $copy \n]
  close $channel
  return $path
}

# Read the SPEF ahead of the constraints, whose port delays take the clocks' mean arrival as they are read, and again
# after them, since a load set after the SPEF is timed wrongly until it is read again
proc read_constraints {path corners} {
  foreach corner $corners {
    read_corner_spef $corner
  }
  set ::clock_tree_built 1
  read_sdc $path
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_corner_spef $corner
  }
}

# Turn the model's VDD and VSS, which write_timing_model gives as signal inputs, into supply pins at the corner's voltage
proc model_supplies {path corner} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pin "    pin(\"$supply\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
    if {[string first $pin $text] < 0} {
      error "$path has no $supply pin as write_timing_model writes it"
    }
    set text [string map [list $pin "    pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}\n"] $text]
  }
  set voltages "  voltage_map (VDD, [corner_field $corner volts]);\n  voltage_map (VSS, 0.00);"
  if {![regsub -line {^  nom_voltage\s*:.*$} $text "&\n$voltages" text]} {
    error "$path gives no nominal voltage"
  }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Write a text view through a scratch file with its first line naming the target, and stop on any absolute path
proc finish_view {scratch path header} {
  set channel [open $scratch]
  set text [read $channel]
  close $channel
  if {[regexp -line {(^|[\s"(])/(home|tmp|opt|usr|var|work|root)/\S*} $text found]} {
    error "$path would hold an absolute path: [string trim $found]"
  }
  set channel [open $path w]
  puts -nonewline $channel "$header\n$text"
  close $channel
  file delete $scratch
  puts "views: wrote $path"
}
