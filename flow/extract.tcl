# Extraction of a routed stage's database in a session of its own, with each corner's RC as sign-off takes it
source flow/common.tcl
source flow/eco_lib.tcl
set stage $::env(SSB_EXTRACT_STAGE)
read_db $build_dir/$stage.odb
extract_corners ${stage}_rc
