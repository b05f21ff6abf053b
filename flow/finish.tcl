# Fill and hand-off views
source flow/common.tcl
source flow/eco_lib.tcl
set ::clock_tree_built 1
open_stage eco
set_propagated_clock [all_clocks]

# Fill the rows with plain fillers, since the kit's decap cells break Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database before extraction, which drops the router's patches, then report timing on the extracted wires
write_db $build_dir/final.odb
write_def $build_dir/final.def
extract_corners final 1
report_stage final [list "timing on extracted parasitics, capacitance x1.12 at slow and x0.88 at fast"]

# Draw the routed layout, then shrink the picture to a small file for the documents
save_layout_image $build_dir/final_full.png
exec convert $build_dir/final_full.png -resize ${final_image_width}x -colors 32 $build_dir/final.png >@ stdout 2>@ stderr
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# Stream out with the kit's cell and SRAM layouts
set layouts [list $stdcell_gds]
foreach master $sram_masters {
  lappend layouts $sram_dir/gds/$master.gds
}
exec klayout -zz -rd def_file=$build_dir/final.def -rd out_file=$build_dir/final.gds -rd layouts=[join $layouts ,] \
  -rd lefs=[join [kit_lefs] ,] -rd tech_file=$platform_dir/sg13g2.lyt -r flow/stream.py >@ stdout 2>@ stderr
