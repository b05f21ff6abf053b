# Bad view set for check-views-bad

source flow/views_lib.tcl
set bad_dir $::env(SSB_BAD_VIEWS_DIR)
file mkdir $bad_dir/work

# Write the fast model with the slow corner loaded too, so that it takes the slow corner's clock-to-output
open_final {slow fast}
read_constraints [constraints_copy func $bad_dir/work/func_model.sdc 0] {slow fast}
write_timing_model -scene fast -library_name sextans_ssb_func_fast_1p32V_m40C -cell_name $design \
  $bad_dir/work/sextans_ssb_func_fast_1p32V_m40C.lib
model_supplies $bad_dir/work/sextans_ssb_func_fast_1p32V_m40C.lib fast
finish_view $bad_dir/work/sextans_ssb_func_fast_1p32V_m40C.lib $bad_dir/sextans_ssb_func_fast_1p32V_m40C.lib \
  "/* Written by make views-bad-case: func mode at fast_1p32V_m40C with slow_1p08V_125C loaded too */"

# Drop pkt_out_valid from the typical model
set channel [open [required_file $views_dir/sextans_ssb_func_typ_1p20V_25C.lib]]
set text [read $channel]
close $channel
set start [string first "    pin(\"pkt_out_valid\") \{" $text]
if {$start < 0} {
  error "the typical model has no pkt_out_valid pin to drop"
}
set depth 0
for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
  switch -- [string index $text $end] {
    "\{" { incr depth }
    "\}" { if {[incr depth -1] == 0} break }
  }
}
set channel [open $bad_dir/sextans_ssb_func_typ_1p20V_25C.lib w]
puts -nonewline $channel [string replace $text $start [expr {$end + 1}]]
close $channel
puts "views_bad: dropped pkt_out_valid from the typical model"

# Link every other view from the good set
foreach path [glob $views_dir/sextans_ssb*] {
  set name [file tail $path]
  if {![file exists $bad_dir/$name] || [file type $bad_dir/$name] eq "link"} {
    exec ln -sfn ../[file tail $views_dir]/$name $bad_dir/$name
  }
}
