# Final database, DEF, netlist and parasitics

set input_db $::env(FLOW_DIR)/5_3_fill.odb
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load_corners.tcl

set final $::env(FLOW_DIR)/6_final
save_stage 6_final
write_def $final.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $final.v

# One extraction serves both corners, since the kit has one set of rules.
# Each corner reads it on its own, or the fast one keeps the slow wires.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final.spef
}
report_stage 6_final
