# Detailed placement

set input_db $::env(FLOW_DIR)/3_4_place_resized.odb
source $::env(FLOW_SCRIPTS)/load.tcl

detailed_placement

# Setup repair belongs behind the clock tree. PLACE_REPAIR_TIMING=1 runs it
# here as well, on legal places, which tells the paths that sizing mends from
# those that need a change of the RTL. A placement without timing always
# gets it, since nothing before it has sized for setup.
if {$::env(PLACE_REPAIR_TIMING) || !$::env(PLACE_TIMING_DRIVEN)} {
  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement
}

check_placement -verbose -report_file_name $::env(FLOW_DIR)/check_placement.rpt

save_stage 3_5_place_dp
write_def $::env(FLOW_DIR)/3_place.def
