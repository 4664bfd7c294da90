# Punata 1,066 MHz speed grade, functional mode (ps, fF)

# clocks
# clk is one eighth of the 8,533 MT/s LPDDR5X data rate
create_clock -name clk -period 937.5 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Scan enable and test mode stay low in functional operation, so they are held by case analysis. A flow run
# that sets scan_controls_free leaves scan_en free, so that repair buffers its net and the shift paths get
# hold repair. test_mode only selects the reset bypass and stays held.
set free_test_controls [expr {[info exists ::scan_controls_free] && $::scan_controls_free}]
if {!$free_test_controls} {
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] punata_1066_common.tcl]

# Free scan enable in the flow. It switches only between shift bursts, whose period is 10 ns, so its
# paths are bounded by the shift period here. Sign-off holds it in this mode and times it in shift mode.
if {$free_test_controls} {
  set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
  set_max_delay 10000 -from [get_ports scan_en]
}

# resets
# rst_n and ring_rst_n are asynchronous and reach the first stage of their punata_reset_sync. They are bounded to
# one core period, like the ring crossings, and have no hold check. The bound names those stages alone: the raw
# resets also reach the test-mode bypasses, whose outputs the case analysis holds, so no timed path passes there.
set reset_first_stages [get_pins {u_core_reset.meta*/D u_ring_reset.meta*/D}]
set_max_delay -ignore_clock_latency 937.5 -from [get_ports {rst_n ring_rst_n}] -to $reset_first_stages
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to $reset_first_stages
