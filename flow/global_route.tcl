# Global routing, repair on the routes, antennas

set input_db $::env(FLOW_DIR)/4_1_cts.odb
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load_corners.tcl

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_ADJUSTMENT)
foreach entry $::env(ROUTE_LAYER_ADJUSTMENTS) {
  lassign [split $entry :] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_global_route_before_repair

# Cells of the clock tree and its registers, held in place through the repair
# below where ROUTE_KEEP_TREE is set: each placed cell with a pin on a clock
# net
set held_tree {}
if {$::env(ROUTE_KEEP_TREE)} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        $inst setPlacementStatus FIRM
        lappend held_tree $inst
        break
      }
    }
  }
  puts "clock tree: [llength $held_tree] cells held in place through repair"
}

# Repair on the global routes; only the nets it touches are routed again
global_route -start_incremental
repair_design_all
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# The kit's LEF has no antenna rules, so this finds nothing unless it gains some
set antenna_violations [check_antennas -report_file $reports/antenna_global_route.rpt]
if {$antenna_violations > 0} {
  global_route -start_incremental
  repair_antennas -jumper_only
  detailed_placement
  global_route -end_incremental
  check_antennas -report_file $reports/antenna_global_route.rpt
}

foreach inst $held_tree {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -global_routing
report_stage 5_1_global_route
save_stage 5_1_global_route
