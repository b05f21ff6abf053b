# Checks on the globally placed design
source flow/common.tcl
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Report every warning that reading the constraints or checking them prints
proc captured_warnings {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return [lsearch -all -inline -regexp $lines {WARNING|ERROR|Warning:|Error:}]
}

read_timing_libraries
read_db $build_dir/place_global.odb
set_dont_use $dont_use_cells
read_parasitic_settings
estimate_parasitics -placement
set block [ord::get_db_block]

# Constraints of the mode
set sdc $::env(SSB_SDC)
set ::env(SSB_GRADE) $flow_grade
puts "ci: reading $sdc at grade $flow_grade"
sta::redirect_file_begin $build_dir/logs/ci_sdc.txt
read_sdc $sdc
sta::redirect_file_end
foreach line [captured_warnings $build_dir/logs/ci_sdc.txt] {
  fail "$sdc: $line"
}

# Unconstrained endpoints, loops and unclocked registers; the raw resets have no input delay, only a bound
puts "ci: check_setup"
sta::redirect_file_begin $build_dir/logs/ci_setup.txt
check_setup -verbose -unconstrained_endpoints -loops -generated_clocks -no_clock
sta::redirect_file_end
foreach line [captured_warnings $build_dir/logs/ci_setup.txt] {
  fail "check_setup: $line"
}

# Macros inside the core, on the grid, in a legal orientation, apart from each other
puts "ci: macro placement"
set core [$block getCoreArea]
set grid [dbu 0.005]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "$name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= $name} continue
    set b [$other getBBox]
    if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# Every supply pin on its net, and each supply net in one piece
puts "ci: supplies"
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid $net: $message"
  }
}

if {$failures} {
  puts "ci: $failures failures with $sdc"
  exit 1
}
puts "ci: all checks passed with $sdc"
