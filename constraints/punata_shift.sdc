# Punata scan shift mode (ps, fF)

# clocks
# Both clocks shift at 100 MHz. The ports keep their functional budgets, which this period meets with room.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# test_mode stays high through a scan test, so it is held by case analysis and needs no delay.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] punata_common.tcl]

# scan enable
# The tester drives scan_en like the scan inputs of chains 0 to 14 and switches it between shift bursts and
# capture cycles, so it is timed here at the shift period to the scan flops' SE pins and the clock gates' test
# enables.
set_input_delay {*}$core_edge -max 500 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# Its paths into the ring node's flops, which shift on ring_clk, would take the ring crossings' bound of one core
# period. They get the shift period instead, like the rest of the tree, and like every path between the clocks
# they have no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks ring_clk]

# resets
# test_mode passes rst_n and ring_rst_n around their synchronizers to every flop of the domain. The tester holds
# them steady through a shift burst, so they are bounded to one shift period and have no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
