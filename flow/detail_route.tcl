# Detailed routing on M2 to M7

set input_db $::env(FLOW_DIR)/5_1_global_route.odb
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load_corners.tcl

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

set markers 0
set drc [open $reports/5_2_route_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $drc
puts "router markers left: $markers"

# The database is saved before extraction, which drops the router's patches
save_stage 5_2_detail_route

set spef $::env(FLOW_DIR)/5_2_detail_route.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_stage 5_2_detail_route
