# 1,066 MHz speed grade: the base's settings, and what differs

# own netlist, layout and constraints
SYNTH_DIR              = build/synth_1066
FLOW_DIR               = build/flow_1066
SDC_COMMON             = constraints/punata_1066_common.tcl

# floorplan
# The outline, macro places, pins and power grid are the released base's, so
# that the speed grade drops into the same SoC floorplan. They are read from
# the base's routed DEF, and the power grid follows from the same settings.
BASE_FLOW_DIR          = build/flow
export FLOORPLAN_BASE_DEF = $(BASE_FLOW_DIR)/6_1_eco.def
REVISION_FP_INPUTS     = $(FLOORPLAN_BASE_DEF)
REVISION_FP_SETTINGS   = FLOORPLAN_BASE_DEF

# placement
# The second global placement goes by wire length, zones and density, and
# setup is repaired on the legal placement. The timing-driven placer made a
# new draw of any change in the slack picture (240 ps from two reset
# endpoints), and this grade's constraints differ from the base's throughout.
export PLACE_TIMING_DRIVEN = 0

# spare cells
# The speed grade tapes out after the released revisions, with spare-cell
# clusters, so that a fix after its tapeout needs metal and via layers alone.
export SPARE_CELLS = 1

# timing behind placement
# Output budgets count from their reference register's own arrival, late at
# setup and early at hold, as sign-off counts them, and that register is chosen
# again on extracted wires. Without it the flow read the outputs up to 43 ps
# worse than sign-off at SS and repaired hold that sign-off does not see.
export OUTPUT_DELAY_FROM_ARRIVAL = 1

# clock tree
# The lead of the macros' clock pins at FF, from the specification's section
# on the speed grade: hold into the macros with 10 ps of uncertainty against
# setup into them at SS, where the lead grows by about 1.6.
export MACRO_CLOCK_LEAD = 40
# A branch may reach 200 um for its tap, and at this lead one ran 166 um on a
# BUFx8 and left 106 ps at its pin-side buffer. The wire's slew is held to
# the pins' aim, 10 ps inside the 60 ps limit on clock nets.
export MACRO_CLOCK_WIRE_MAX_SLEW = 50
# The speed grade met every lead with one driver size and no delays, so its
# signed-off tree keeps them and three rounds of retuning are not needed.
export MACRO_CLOCK_DRIVER_SIZES = $(MACRO_CLOCK_DRIVER)
export MACRO_CLOCK_DELAYS =
export MACRO_CLOCK_ROUNDS = 1

# global route
# Repair on the global routes places some 8,000 cells in this grade, and the
# cells around them give way by up to tens of um, a branch buffer of the clock
# tree or a register as well. The tree and its registers are held in place
# through it, so that the port registers keep the tree's spread, within the
# 30 ps of the port budgets.
export ROUTE_KEEP_TREE = 1

# timing ECO on the routed database
# Spare clusters fill the gaps between macros, and a few routes there kept a
# detour of the first routes (one net read 98 ps of slew from a BUFx12f over
# 21 um), and one clock leaf of 90 sinks in a gap left 71 ps at its far sinks
# with the tree's largest buffer. Such nets are routed again and such a leaf
# is split, over up to five passes.
export ECO_PASSES = 5
export ECO_REROUTE_SLEW = 1
export ECO_SPLIT_CLOCK_LEAVES = 1
# Gated trees such as the classifier's write data and a writeback FIFO entry
# left 61 to 75 ps at buffers below a root or branch already at BUFx16f (one
# of three leaves spread over 194 um), so such a buffer is split too.
export ECO_SPLIT_CLOCK_BRANCHES = 1
# The ECO repairs setup to 10 ps inside the limit. Without it the worst path
# ended at +1.8 ps in the flow's own timing, within the few ps by which
# sign-off's extraction can read it worse.
export ECO_SETUP_MARGIN = 10
# M6 above the tracker macros at the south edge is full of the band's through
# nets, so a short net between the channels on either side of such a macro
# can be routed around it (121 um for 11 um of pins). Buffers added on such a
# net take the same detour again, so its driver is sized up instead.
export ECO_SIZE_DETOURS = 1
# Repair in the ECO keeps 5% inside the 75 ps limit on data transitions.
# Sign-off's extraction reads some data pins a few percent slower than the
# flow's own (75.5 against 73.0 ps at SS on one), and this grade's worst
# transitions lie within a few ps of the limit.
export ECO_SLEW_MARGIN = 5
# Hold is repaired to 3 ps beyond the uncertainty. The flow had ended at
# +0.7 ps at FF, within what sign-off's own extraction can read worse.
export ECO_HOLD_MARGIN = 3
