# Stand-alone constraints of one mode

source flow/views_lib.tcl
set mode $::env(SSB_MODE)
set corners {slow typ fast}

# Read the mode's constraints, drivers included, with all three corners loaded, so that each port budget counts from
# one register, the one nearest the clock's mean arrival at all three corners
open_final $corners
read_constraints [constraints_copy $mode $views_dir/work/${mode}_full.sdc] $corners

# Write them out as the timer holds them, helper calls resolved
write_sdc -no_timestamp $views_dir/work/sextans_ssb_$mode.sdc
finish_view $views_dir/work/sextans_ssb_$mode.sdc $views_dir/sextans_ssb_$mode.sdc \
  "# Written by make views: $mode mode as the timer reads constraints/$mode.sdc on the final database"
