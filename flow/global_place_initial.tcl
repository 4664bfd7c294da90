# First global placement, which only gives the scan stitching its locations

set input_db $::env(FLOW_DIR)/2_3_pdn.odb
source $::env(FLOW_SCRIPTS)/load.tcl

global_placement -density $::env(PLACE_DENSITY) {*}$::env(PLACE_INITIAL_TOOL_OPTIONS)

save_stage 3_1_place_gp_initial
