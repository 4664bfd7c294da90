# Punata 1,066 MHz speed grade, scan shift mode (ps, fF)

# clocks
# Both clocks shift at 100 MHz. The ports keep their functional budgets, which this period meets with room.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Scan enable and test mode stay high through a shift burst, so they are held by case analysis and need no delay.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] punata_1066_common.tcl]

# resets
# test_mode passes rst_n and ring_rst_n around their synchronizers to every flop of the domain. The tester holds
# them steady through a shift burst, so they are bounded to one shift period and have no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
