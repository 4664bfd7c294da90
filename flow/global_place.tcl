# Timing-driven global placement

set input_db $::env(FLOW_DIR)/3_2_scan_stitch.odb
source $::env(FLOW_SCRIPTS)/load.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

save_stage 3_3_place_gp
write_def $::env(FLOW_DIR)/3_3_place_gp.def
