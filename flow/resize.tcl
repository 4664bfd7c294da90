# Port buffers and electrical repair after global placement

set input_db $::env(FLOW_DIR)/[expr {$::env(SPARE_CELLS) ? "3_3_spares" : "3_3_place_gp"}].odb
source $::env(FLOW_SCRIPTS)/load.tcl

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Inputs under case analysis get no port buffer from buffer_ports, and
# scan_en drives every flop, so each gets one by hand. So do the resets,
# whose nets reach the fixed bypass cells, which buffer_ports leaves alone.
set block [ord::get_db_block]
set fixed [get_cells -quiet *u_bypass.u_*]
unset_dont_touch $fixed
foreach port [concat $::env(CASE_INPUTS) $::env(SCAN_ASYNC_INPUTS)] {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
set_dont_touch $fixed

repair_design {*}$::env(REPAIR_TOOL_OPTIONS)

save_stage 3_4_place_resized
