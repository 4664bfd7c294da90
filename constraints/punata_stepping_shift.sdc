# Punata scan shift mode, second stepping (ps, fF)

source [file join [file dirname [info script]] punata_shift.sdc]

# uncertainty and transition
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 75 [current_design]
