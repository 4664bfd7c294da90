# Port buffers and electrical repair after global placement

set input_db $::env(FLOW_DIR)/3_3_place_gp.odb
source $::env(FLOW_SCRIPTS)/load.tcl

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Inputs under case analysis get no port buffer from buffer_ports, and
# scan_en drives every flop, so each gets one by hand.
set block [ord::get_db_block]
foreach port $::env(CASE_INPUTS) {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

repair_design -case_ports

save_stage 3_4_place_resized
