# Floorplan
source flow/common.tcl
source flow/scan.tcl

# Read the netlist
read_timing_libraries
foreach lef [kit_lefs] {
  read_lef $lef
}
read_verilog $build_dir/synth.v
link_design $design
set_dont_use $dont_use_cells
set ::env(SSB_GRADE) $flow_grade
read_sdc $flow_sdc
set block [ord::get_db_block]

# Give each tied pin its own tie cell, since synthesis leaves one tie high and one tie low for the whole design
foreach {cell port} [concat $tie_high $tie_low] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# Remove the buffers that ABC added
set abc_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^_\d+_$} [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend abc_buffers [$inst getName]
  }
}
if {[llength $abc_buffers]} {
  remove_buffers {*}$abc_buffers
}
puts "floorplan: removed [llength $abc_buffers] synthesis buffers"

# Count the synthesized cells, ties aside
set synth_cells 0
set synth_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_tie* [$master getName]]} continue
  incr synth_cells
  set synth_area [expr {$synth_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "floorplan: %d standard cells without synthesis buffers and ties, %.0f um2" $synth_cells $synth_area]

# Replace flops with scan flops before the power grid exists, since scan replacement crashes on IHP once it does
replace_scan_flops

# Measure the cells
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the core from the beam SRAM row and the starting utilization
set beams [instances_of [lindex $sram_masters 0]]
set references [instances_of [lindex $sram_masters 1]]
if {[llength $beams] != 8 || [llength $references] != 1} {
  error "expected 8 beam SRAMs and 1 reference SRAM, found [llength $beams] and [llength $references]"
}
set beam_master [[lindex $beams 0] getMaster]
set beam_width [microns [$beam_master getWidth]]
set beam_height [microns [$beam_master getHeight]]
set core_width [expr {4 * $beam_width + 2 * $sram_spacing + $clock_gap}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {($cell_area + $macro_area) / $core_utilization / $core_width}]
set core_height [expr {max($core_height, $core_width / $max_aspect_ratio)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
puts [format "floorplan: core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $die_margin_x}] [expr {$core_height + 2 * $die_margin_y}]] \
  -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]

# Make tracks on the cells' grid, which the platform's Metal1 to Metal5 tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
read_parasitic_settings

# Place the beam SRAMs in two rows, beam k+4 under beam k, split two and two around the south gap
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set columns [list $core_x0 \
  [expr {$core_x0 + $beam_width + $sram_spacing}] \
  [expr {$core_x0 + 2 * $beam_width + $sram_spacing + $clock_gap}] \
  [expr {$core_x0 + 3 * $beam_width + 2 * $sram_spacing + $clock_gap}]]
set beam_index {}
foreach inst $beams {
  if {![regexp {\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "beam SRAM [$inst getName] has no index"
  }
  dict set beam_index $index $inst
}
for {set k 0} {$k < 4} {incr k} {
  set x [lindex $columns $k]
  place_macro -macro_name [[dict get $beam_index $k] getName] \
    -location [list $x [expr {$core_y1 - $beam_height}]] -orientation R0
  place_macro -macro_name [[dict get $beam_index [expr {$k + 4}]] getName] \
    -location [list $x $core_y0] -orientation MX
}

# Place the reference SRAM in the middle of the band, pins facing south
set reference [lindex $references 0]
set reference_width [microns [[$reference getMaster] getWidth]]
set reference_height [microns [[$reference getMaster] getHeight]]
set x [expr {$core_x0 + round(($core_width - $reference_width) / 2 / $site_width) * $site_width}]
set y [expr {$core_y0 + round(($core_height - $reference_height) / 2 / $row_height) * $row_height}]
place_macro -macro_name [$reference getName] -location [list $x $y] -orientation R0

# Keep cells out of each SRAM's halo
foreach inst [concat $beams $references] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set pins_south [expr {[$inst getOrient] eq "R0"}]
  set south [expr {$pins_south ? $halo_pin_edge : $halo_other_edge}]
  set north [expr {$pins_south ? $halo_other_edge : $halo_pin_edge}]
  set core [$block getCoreArea]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - [dbu $halo_other_edge])}] \
    [expr {max([$core yMin], [$box yMin] - [dbu $south])}] \
    [expr {min([$core xMax], [$box xMax] + [dbu $halo_other_edge])}] \
    [expr {min([$core yMax], [$box yMax] + [dbu $north])}]
}

# Cut the rows under the SRAMs; IHP has no tap or end cap cells
cut_rows -halo_width_x $halo_other_edge -halo_width_y $halo_other_edge

# Place the pins on their edges
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Build the power grid
source flow/pdn.tcl

# Check the supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

set channel [open $build_dir/synth.rpt w]
puts $channel [format "%d standard cells without synthesis buffers and ties, %.0f um2 before scan" $synth_cells $synth_area]
close $channel
finish_stage floorplan
