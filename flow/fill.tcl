# Filler cells in the gaps of the rows

set input_db $::env(FLOW_DIR)/5_2_detail_route.odb
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load_corners.tcl

# The partial keep-outs beside the macro pins only held placement back. The
# fillers must close the rows through them, or the wells of the cells in the
# middle of a macro channel reach no tap.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $::env(FILL_CELLS)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

save_stage 5_3_fill
