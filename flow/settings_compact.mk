# Compact derivative: the base's settings, and what differs

# netlist and constraints
# The compact takes the base's synthesis. Its layout has its own folder and
# the second stepping's constraints (10 ps of hold uncertainty, 75 ps on data
# nets).
SYNTH_DIR              = build/synth
SYNTH_FROM_BASE        = 1
FLOW_DIR               = build/flow_compact
SDC_COMMON             = constraints/punata_common.tcl constraints/punata_func.sdc

# floorplan
# The outline is the largest whole number of row pairs whose die keeps
# within the area limit at the width-over-height ratio, so utilization
# follows from the netlist instead of setting the size. The floorplan check
# holds it under a ceiling of 60%.
# At 2.0 (244.08 x 122.04 um) the band's horizontal layers were full at
# global route (M2, M4 and M6 at 100 to 107% in the classifier and tracker
# zones), so the outline takes 1.9 (238.03 x 125.28 um), whose band is 3.2 um
# taller and whose wires west to east are 2.5% shorter.
export DIE_AREA_MAX    = 30000
export CORE_ASPECT_RATIO = 0.5263
REVISION_FP_SETTINGS   = DIE_AREA_MAX PIN_ORDER_DEF

# Pins keep the base's sides, layers and order. West and east groups follow
# the base's rules, and the south pins take the base's places along the free
# stretches of that edge, scaled to the compact's.
BASE_FLOW_DIR          = build/flow
export PIN_ORDER_DEF   = $(BASE_FLOW_DIR)/6_1_eco.def
REVISION_FP_INPUTS     = $(PIN_ORDER_DEF)

# power grid
# M6 straps every 10.8 um instead of 5.4 give the band back about 7% of its M6
# tracks. The core's M5 pairs stand centred between the west and east edges:
# at the base's offset one ended 0.07 um from the east edge, so the M6 straps
# and their vias reached to within 0.07 um of the east pins, and nine M6 pins
# whose track runs beside a strap could not be routed out. Over the macros
# each M5 strap meets the M8 mesh through a stack of vias whose M6 pads take
# the tracks under the mesh, so the macros' M5 straps stand every 2.16 um
# instead of 1.08, which halves those stacks. The mesh is the base's.
export PDN_M5_OFFSET   = centred
export PDN_M6_PITCH    = 10.8
export PDN_MACRO_M5_PITCH = 2.16
# Each macro-grid M5 strap meets each M8 strap through a stack, and a wire
# across a macro cannot pass the track of any of its M6 pads. With the core's
# eight cuts a side (0.58 um) the pads took about one M6 track in eight over
# every macro, where only M6 runs west to east. Three cuts a side took the
# first global routes' overflow from 553 to 112 tracks.
export PDN_MACRO_STACK_CUTS = 3
# The merge buffer's register files keep eight cuts: with three everywhere
# the static drop read 3.16% on VDD at u_byte_valid and 2.17% on VSS at
# g_data[1], over the 2% limit, and the crowded columns are the table and
# tracker macros'.
export PDN_FULL_STACK_MACROS = fakeregfile_64x64
# Their straps stand every 1.44 um instead of 2.16: at 2.16 the drop read
# 2.07% on VDD at u_byte_valid (run L), at 1.08 1.28% but that placement came
# out congested (run M), and at 1.44 1.72% (run O).
export PDN_FULL_STACK_M5_PITCH = 1.44

# scan
# Chains visit the flops of one clock gate together, which cut the speed
# grade's hold cells at the clock tree from 550 to 158 um2.
export SCAN_ORDER      = gate

# placement
# As in the speed grade, the second global placement goes by wire length,
# zones and density, and setup is repaired on the legal placement.
export PLACE_TIMING_DRIVEN = 0

# spare cells
export SPARE_CELLS = 1

# timing behind placement
# Output budgets count from their reference register's own arrival, as
# sign-off counts them.
export OUTPUT_DELAY_FROM_ARRIVAL = 1

# clock tree
# The macros' lead stays at the base's 50 ps at FF. With 10 ps of hold
# uncertainty it keeps about 33 ps of hold on the shortest path into the
# macros, and setup into them keeps the base's margin at 1.0 GHz. The wire
# to the pin-side buffer keeps the speed grade's slew limit.
export MACRO_CLOCK_WIRE_MAX_SLEW = 50
# The legalizer keeps every cell out of the partial blockages along the
# macros' pin edges, and the middle of each 12 um channel between them is
# full, so in run L the pin-side clock buffers of g_bank[2], g_bank[3] and
# g_data[1] were legalized 12 to 37 um from their pins, where no branch met
# the slew limit. The strips are taken off behind placement (run N).
export PIN_KEEPOUT_RELEASE = 1
# With the pin-side buffers beside their pins, the branches of g_bank[2] and
# g_bank[3] came out 9 to 10 ps late at best: the root's arrival is 20 ps
# early for them and the next taps' 10 ps late. The tap-side driver, which
# drives the long wire, is tried in three sizes as well (run P).
export MACRO_CLOCK_DRIVER_SIZES = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
# In run O the routed slews at the register files' clock pins came out 14 ps
# over the placement estimate (47.5 to 63.4 ps at g_data[3]), over the 60 ps
# clock limit, so branches keep 45 ps at their pins. Five branches on the
# root net loaded it to 61 ps, so the tap net's slew counts as well (run P).
export MACRO_CLOCK_MAX_SLEW = 45
export MACRO_CLOCK_TAP_MAX_SLEW = 50
# With the tap net's slew counted, the root net (clknet_0_clk), the only tap
# early enough for most macros, read 62 ps once loaded, and run P's leads
# missed by up to 18 ps. The root buffer is a BUFx24 instead of a BUFx16f,
# and the drifted macros are retuned in up to three rounds (run Q).
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export MACRO_CLOCK_ROUNDS = 3
# In run Q the register files' branches from the root still came 10 to 16 ps
# early and those from the next taps 8 to 20 ps late, so one or two BUFx2
# may stand in front of the driver (run R).
export MACRO_CLOCK_DELAYS = BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L+BUFx2_ASAP7_75t_L

# global route
# The band's long wires run west to east on M4 and M6. With the base's 25%
# reserve on every layer, M6 and M4 overflowed the adjusted capacity by 3,240
# and 534 tracks, and repair on the routes buffered 13,000 nets that it took
# to be near their slew limit in the crowded gcells. Every gcell edge kept
# free tracks, and detailed routing closed with 20% on M4 and 15% on M6, so
# the reserve is 15% on every layer and 10% on M6.
export ROUTE_ADJUSTMENT = 0.15
export ROUTE_LAYER_ADJUSTMENTS = M6:0.10

# timing ECO on the routed database
# Long nets that keep a detour and clock leaves of many sinks in the gaps
# between macros are routed again or split, as in the speed grade.
export ECO_PASSES = 5
export ECO_REROUTE_SLEW = 1
export ECO_SPLIT_CLOCK_LEAVES = 1
# A pass's detailed routing can stop with a few markers where the router's
# count falls too slowly (13 M6 shorts at the west edge of the north-west
# table macro in one run); further calls go on from those wires.
export ECO_ROUTE_RETRIES = 4
# Repair in the ECO keeps 10% inside the slew limit, since the routes that
# follow each pass broke it again at 80 to 200 pins.
export ECO_SLEW_MARGIN = 10
