# Libraries, design and constraints for every stage

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

if {[info exists input_db]} {
  read_db $input_db
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_TOP)
}

# Scan enable and test mode stay free in the layout, so that repair buffers
# their nets and the shift paths get hold repair. Sign-off holds them by mode.
set ::scan_controls_free 1

# The messages of the constraints are kept for the checks of the flow
sta::redirect_string_begin
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages

# parasitics and layers
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the analysis of the
# power grid, so they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)

if {[info exists input_db]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set_dont_use $::env(DONT_USE_CELLS)

# The reset bypasses are fixed cells, so that repair keeps the raw resets away
# from the flops while test_mode is low
set_dont_touch [get_cells -quiet *u_bypass.u_*]

proc save_stage {name} {
  write_db $::env(FLOW_DIR)/$name.odb
}
