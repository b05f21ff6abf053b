# LEF abstract with antenna figures

source flow/views_lib.tcl
read_db [required_file $build_dir/final.odb]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set work $views_dir/work
file mkdir $work

# Write OpenROAD's abstract, pins and supply straps as drawn
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

# List each signal port's net: the cell pins on it and its wire area on each layer inside the block
set channel [open $work/ports.tsv w]
foreach bterm [lsort -command compare_names [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  puts $channel [join [list port [$bterm getName] [$bterm getIoType] [lsort -unique $layers]] \t]
  foreach iterm [$net getITerms] {
    puts $channel [join [list pin [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]] \t]
  }
  set areas {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} continue
        set layer [[$shape cget -layer] getName]
        if {![dict exists $areas $layer]} {
          dict set areas $layer 0.0
        }
        dict set areas $layer [expr {[dict get $areas $layer] + [microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
      }
    }
  }
  dict for {layer area} $areas {
    puts $channel [join [list wire $layer [format %.4f $area]] \t]
  }
}
close $channel

# Obstruct Metal1 up to the top routing layer over the whole die, and TopMetal1 where the grid's straps run
set die [$block getDieArea]
set full_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  lappend full_layers [$layer getName]
  if {[$layer getName] eq $max_routing_layer} break
}
set xs {}
set ys {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
}
if {![llength $xs]} {
  error "the grid has no TopMetal1 strap"
}
set grid [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.3f [microns $value]}]
set grid_box [lmap value $grid {format %.3f [microns $value]}]

# Add the antenna figures from the kit's cell LEFs and write the view
exec python3 scripts/views_lef.py --abstract $work/abstract.lef --ports $work/ports.tsv --cell-lefs {*}[lrange [kit_lefs] 1 end] \
  --die {*}$die_box --full-layers {*}$full_layers --grid-layer TopMetal1 --grid {*}$grid_box \
  --out $views_dir/$design.lef >@ stdout 2>@ stderr
