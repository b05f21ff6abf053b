# Stand-alone constraints of one mode

source flow/views_lib.tcl
set mode $::env(SSB_MODE)
set corners {slow typ fast}
# The functional constraints differ by speed grade, and the view's name gives it; the shift mode's have no grade
set view [expr {$mode eq "func" ? "sextans_ssb_${mode}_$::env(SSB_GRADE)" : "sextans_ssb_$mode"}]

# Read the mode's constraints, drivers included, with all three corners loaded, so that each port budget counts from
# one register, the one nearest the clock's mean arrival at all three corners
open_final $corners
read_constraints [constraints_copy $mode $views_dir/work/${mode}_full.sdc] $corners

# Write them out as the timer holds them, helper calls resolved
write_sdc -no_timestamp $views_dir/work/$view.sdc
set grade_note [expr {$mode eq "func" ? " at speed grade $::env(SSB_GRADE)" : ""}]
finish_view $views_dir/work/$view.sdc $views_dir/$view.sdc \
  "# Written by make views: $mode mode$grade_note as the timer reads constraints/$mode.sdc on the final database"
