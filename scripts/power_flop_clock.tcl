# Clock-pin power of flops and SRAMs

foreach name {POWER_DB POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set_thread_count 4
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)

# Functional mode with built trees
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]

# Apply the workload's pin activity
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set applied 0
set missing 0
foreach key [array names ::so::activity] {
  lassign $::so::activity($key) density duty
  set dot [string last . $key]
  if {$dot < 0} {
    set pin [sta::find_pin $key]
  } else {
    set pin NULL
    set inst [sta::find_instance [string range $key 0 [expr {$dot - 1}]]]
    if {$inst ne "NULL" && $inst ne ""} {
      set pin [$inst find_pin [string range $key [expr {$dot + 1}] end]]
    }
  }
  if {$pin eq "NULL" || $pin eq ""} {
    incr missing
    continue
  }
  sta::set_power_pin_activity $pin $density $duty
  set saved($pin) [list $density $duty]
  incr applied
}
puts "power_flop_clock: activity on $applied pins, $missing names not found"
if {$applied == 0} {
  error "no activity applied from $::env(POWER_ACTIVITY)"
}

proc write_power {path insts scene} {
  set channel [open $path w]
  puts $channel "instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst $insts {
    puts $channel [join [list [get_full_name $inst] {*}[sta::instance_power $inst $scene]] \t]
  }
  close $channel
}

# Flops and SRAMs with the workload's activity
set clocked {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[regexp {^sg13g2_s?df|^RM_IHPSG13} $cell]} {
    lappend clocked $inst
  }
}
puts "power_flop_clock: [llength $clocked] flops and SRAMs"
file mkdir $::env(POWER_OUT)
write_power $::env(POWER_OUT)/clocked_workload.tsv $clocked $scene
puts "power_flop_clock: [format %.4f [expr {[lindex [sta::design_power $scene] 3] * 1e3}]] mW in the design"

# Stop every pin of these cells but the clock, keeping each pin's duty
set stopped 0
foreach inst $clocked {
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set port [get_property $pin lib_pin_name]
    if {$port in {CLK A_CLK}} continue
    set duty 0.5
    if {[info exists saved($pin)]} {
      set duty [lindex $saved($pin) 1]
    }
    sta::set_power_pin_activity $pin 0.0 $duty
    incr stopped
  }
  $pins finish
}
puts "power_flop_clock: stopped $stopped pins"
write_power $::env(POWER_OUT)/clocked_clock_only.tsv $clocked $scene
puts "power_flop_clock: wrote $::env(POWER_OUT)"
