# Global placement after scan stitching

set input_db $::env(FLOW_DIR)/3_2_scan_stitch.odb
source $::env(FLOW_SCRIPTS)/load.tcl

if {$::env(PLACE_TIMING_DRIVEN)} {
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
} else {
  global_placement -density $::env(PLACE_DENSITY)
}

save_stage 3_3_place_gp
write_def $::env(FLOW_DIR)/3_3_place_gp.def
