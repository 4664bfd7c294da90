# Punata 1,066 MHz speed grade: constraints shared by the func and shift modes (ps, fF)

# port groups
set west_inputs [get_ports -filter "direction == input" l2_*]
set west_outputs [get_ports -filter "direction == output" {l2_*_ready l2_cmd_* l2_acq_done l2_rel_done}]
set classify_outputs [get_ports l2_cls_rsp_*]
set east_inputs [get_ports -filter "direction == input" {ace_* rcl_*}]
set east_outputs [get_ports -filter "direction == output" {ace_* rcl_*}]
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]

# Chains 0 to 14 shift on clk and chain 15, which holds the ring node, on ring_clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set ring_scan_inputs [get_ports {scan_in[15]}]
set ring_scan_outputs [get_ports {scan_out[15]}]

# drivers and loads
# The partners launch every port from a register through a kit buffer of drive 4, and the clocks arrive from the
# last buffer of the SoC's clock tree, taken as drive 8. Each output sees about 20 um of M4 or M6 to the
# partner's input buffer, 3.8 fF of wire at 0.19 fF/um and 0.5 fF of pin, rounded up to 5 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get 10% each way instead of 5%.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# uncertainty and transition
# The speed grade tapes out after the second stepping and takes its 10 ps of hold uncertainty and 75 ps limit on
# data transitions.
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 75 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# Port budgets count from the mean clock arrival at our registers. Before the clock tree is built that is the
# ideal edge, and after it at_mean_arrival adds the register nearest the mean as a reference pin.
# The folder of these procedures is SIGNOFF_SDC_DIR, set once in the flow's settings and passed to every tool
# and sign-off run that make starts.
if {![info exists ::env(SIGNOFF_SDC_DIR)]} {
  error "SIGNOFF_SDC_DIR is not set: run the flow and sign-off through make, which sets it in flow/settings.mk"
}
source [file join $::env(SIGNOFF_SDC_DIR) sdc.tcl]
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# clk: west L2 streams, requests and handshakes
# The L2 slice spends up to 400 ps between its port registers and our pins, in both directions, whatever the
# clock, since that is its launch register, buffer and wire. That leaves 537.5 ps of the 937.5 ps cycle, less setup
# and uncertainty, to our skid buffers and port registers.
set_input_delay {*}$core_edge -max 400 $west_inputs
set_input_delay {*}$core_edge -min 0 $west_inputs
set_output_delay {*}$core_edge -max 400 $west_outputs
set_output_delay {*}$core_edge -min 0 $west_outputs

# clk: classify response
# The L2 keeps 450 ps after the classify response, which has no ready, so our response register must reach the
# pins within 487.5 ps of the edge.
set_output_delay {*}$core_edge -max 450 $classify_outputs
set_output_delay {*}$core_edge -min 0 $classify_outputs

# clk: ACE5-Lite writes and reclassification
# The fabric port and the reclassification stream keep the 500 ps of the 1 GHz grade on their side, which leaves
# 437.5 ps of the cycle on ours.
set_input_delay {*}$core_edge -max 500 $east_inputs
set_input_delay {*}$core_edge -min 0 $east_inputs
set_output_delay {*}$core_edge -max 500 $east_outputs
set_output_delay {*}$core_edge -min 0 $east_outputs

# clk: scan chains 0 to 14
# The test controller drives and samples the chains like a fabric port. With the east ports' 500 ps the
# scan-in paths, which the flops' unconditional SI checks time in func mode too, fit the 937.5 ps cycle.
set_input_delay {*}$core_edge -max 500 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 500 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs

# ring_clk: register ring and scan chain 15
# The neighbouring ring nodes take 40% of the 10 ns ring period, 4000 ps, on their side.
set_input_delay {*}$ring_edge -max 4000 [concat $ring_inputs $ring_scan_inputs]
set_input_delay {*}$ring_edge -min 0 [concat $ring_inputs $ring_scan_inputs]
set_output_delay {*}$ring_edge -max 4000 [concat $ring_outputs $ring_scan_outputs]
set_output_delay {*}$ring_edge -min 0 [concat $ring_outputs $ring_scan_outputs]

# ring node crossings
# Every path between clk and ring_clk ends in a punata_sync first stage or in a register that a synchronized
# handshake level enables, and the sending side holds that data while its level is up. The paths are bounded to
# one core period of the speed grade, 937.5 ps, well inside the two destination cycles of the synchronizer, and
# have no hold check because the clocks are unrelated.
set_max_delay -ignore_clock_latency 937.5 -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 937.5 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
