# Timing model of one mode at one corner

source flow/views_lib.tcl
set mode $::env(SSB_MODE)
set corner $::env(SSB_CORNER)
set name sextans_ssb_${mode}_[corner_field $corner name]

# Load this corner alone, since with several the model takes the slow corner's clock-to-output at every corner
open_final [list $corner]
read_constraints [constraints_copy $mode $views_dir/work/${mode}_${corner}_model.sdc 0] [list $corner]

# Write the model
write_timing_model -library_name $name -cell_name $design $views_dir/work/$name.lib
model_supplies $views_dir/work/$name.lib $corner
finish_view $views_dir/work/$name.lib $views_dir/$name.lib \
  "/* Written by make views: $mode mode at [corner_field $corner name] alone, propagated clocks, no driving cell */"
