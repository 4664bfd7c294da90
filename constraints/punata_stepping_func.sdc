# Punata functional mode, second stepping (ps, fF)

source [file join [file dirname [info script]] punata_func.sdc]

# uncertainty and transition
# The second stepping raises the hold uncertainty and cuts the limit on data transitions. The clock path keeps
# its own 60 ps limit from the common constraints, which is tighter.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 75 [current_design]
