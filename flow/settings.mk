# Flow settings by stage

# kit
export PLATFORM_DIR    = $(FLOW_HOME)/platforms/asap7
export PLACE_SITE      = asap7sc7p5t
export TAP_CELL        = TAPCELL_ASAP7_75t_L
export PORT_BUFFER     = BUFx4_ASAP7_75t_L
export TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS         = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS      = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACROS                 = fakeram_256x64 fakeram7_256x32 fakeregfile_64x64

# Liberty at the slow corner (SS, 0.63 V, 100 C). LVT comes first, so flops
# and clock buffers are LVT. The macros have a typical view only and come last.
LIB_DIR                = $(PLATFORM_DIR)/lib/NLDM
VT_ORDER               = LVT RVT SLVT
LIB_GROUPS             = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
                         OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib \
                         SIMPLE_%_SS_nldm_211120.lib.gz
export LIBS            = $(foreach vt,$(VT_ORDER),$(foreach group,$(LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(group)))) \
                         $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Cells barred everywhere. The kit's *xp* and *x1p* cells crowd routing,
# DFFHQx4 and DFFLQx4 have no scan twin, nor has the flop with set and clear.
export DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN*

# the folder of the SDC procedures that the constraints source
export SIGNOFF_SDC_DIR ?= /opt/signoff

# synthesis
# Scan flops come in after the floorplan and clock gates only where the RTL
# places them. Flops stay LVT. The merge buffer's size is the RTL's default,
# which simulation and sign-off see too; MERGE_ENTRIES=N on the command line
# builds another size for a trial.
MERGE_ENTRIES         ?=
export SYNTH_PARAMETERS = $(if $(MERGE_ENTRIES),MERGE_ENTRIES $(MERGE_ENTRIES))
export SYNTH_DONT_USE  = $(DONT_USE_CELLS) SDF* ICG* DHL* DLL* \
                         DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
export SYNTH_EFFORT    = medium
SYNTH_SETTINGS         = LIBS SYNTH_DONT_USE SYNTH_PARAMETERS SYNTH_EFFORT DESIGN_TOP

# common to the layout stages
# M1 to M7 carry signals (M1 only inside cells), M8 and M9 the supplies, which
# take the resistance of the extraction rules.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLOCK_ROUTING_LAYER = M4
export M8_RESISTANCE   = 8.4e-3
export M9_RESISTANCE   = 8.9e-3
LAYOUT_SETTINGS        = LIBS SC_LEFS MACRO_LEFS DONT_USE_CELLS PLACE_INITIAL_TOOL_OPTIONS REPAIR_TOOL_OPTIONS \
                         MIN_ROUTING_LAYER \
                         MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER M8_RESISTANCE M9_RESISTANCE

# floorplan
# The height is a whole number of row pairs. North macros stand on the M4
# track pitch (0.048 um), which keeps their pins on tracks, so they may end up
# to 0.048 um short of the north edge.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.5
export HEIGHT_STEP     = 0.54
export MACRO_Y_GRID    = 0.048
export MACRO_CHANNEL   = 12
export MACRO_HALO      = 1.0
export PIN_KEEPOUT_WIDTH = 4
export PIN_KEEPOUT_DENSITY = 40
export PIN_CORNER_MARGIN = 2.0
export TAP_DISTANCE    = 25
export TAP_SHARE       = 0.63
export ZONES           = west:0.00:0.08 classifier:0.08:0.30 tracker:0.30:0.55 \
                         merge:0.55:0.85 east:0.85:1.00
export ZONE_MACROS     = classifier:fakeram_256x64 tracker:fakeram7_256x32 \
                         merge:fakeregfile_64x64
# A revision that keeps the released outline names the base's routed DEF here
export FLOORPLAN_BASE_DEF =
# A revision whose outline is sized by an area limit (um2) instead of the
# utilization names it here
export DIE_AREA_MAX    =
# The base keeps the outline of its first release, sized then at the RTL
# freeze for 52% utilization at the floorplan, so that every revision of the
# same RTL drops into the same SoC slot. CORE_UTILIZATION and the ratio size
# an outline only where neither this nor DIE_AREA_MAX is given.
export DIE_SIZE        = 260.388 130.14
# A revision in an outline of its own that keeps the base's pin order names
# the base's routed DEF here
export PIN_ORDER_DEF   =
FLOORPLAN_SETTINGS     = SCAN_IN_PORT SCAN_OUT_PORT PLACE_SITE TAP_CELL CORE_UTILIZATION CORE_ASPECT_RATIO DIE_SIZE HEIGHT_STEP \
                         MACRO_Y_GRID MACRO_CHANNEL MACRO_HALO PIN_KEEPOUT_WIDTH \
                         PIN_KEEPOUT_DENSITY PIN_CORNER_MARGIN TAP_DISTANCE TAP_SHARE ZONES \
                         ZONE_MACROS

# scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT    = scan_in
export SCAN_OUT_PORT   = scan_out
export SCAN_DOMAINS    = clk 0-14 ring_clk 15-15
export SCAN_ASYNC_INPUTS = rst_n ring_rst_n
# Order within a chain's strip. With gate the flops behind one clock gate are
# stitched together, which cut the speed grade's hold cells at the clock tree
# from 550 to 158 um2. The released revisions keep location.
export SCAN_ORDER      = location
SCAN_SETTINGS          = SCAN_ENABLE_PORT SCAN_IN_PORT SCAN_OUT_PORT SCAN_DOMAINS \
                         SCAN_ASYNC_INPUTS

# power grid
# M8 straps sit between the M6 straps (pitch 5.4), so the two never overlap.
export PDN_PIN_LAYER   = M9
export PDN_M5_PITCH    = 5.4
# um from the west edge, or centred between the west and east edges
export PDN_M5_OFFSET   = 0.3
export PDN_M6_PITCH    = 5.4
export PDN_MACRO_M5_PITCH = 1.08
export PDN_MESH_WIDTH  = 1.6
export PDN_MESH_PITCH  = 10.8
export PDN_M8_OFFSET   = 2.5
export PDN_M9_OFFSET   = 2.5
export PDN_M5_M8_CUT_PITCH = 0.078
export PDN_M8_M9_CUT_PITCH = 0.114
export PDN_STACK_CUTS  = 8
# Cuts a side of the macros' stacks from M5 to M8, whose M6 and M7 pads take
# the M6 tracks over the macros at each M8 strap
export PDN_MACRO_STACK_CUTS = $(PDN_STACK_CUTS)
# Macros (by cell) whose stacks keep PDN_STACK_CUTS all the same
export PDN_FULL_STACK_MACROS =
export PDN_FULL_STACK_M5_PITCH = $(PDN_MACRO_M5_PITCH)
PDN_SETTINGS           = PDN_PIN_LAYER PDN_M5_PITCH PDN_M5_OFFSET PDN_M6_PITCH PDN_MACRO_M5_PITCH \
                         PDN_MESH_WIDTH PDN_MESH_PITCH PDN_M8_OFFSET PDN_M9_OFFSET \
                         PDN_M5_M8_CUT_PITCH PDN_M8_M9_CUT_PITCH PDN_STACK_CUTS PDN_MACRO_STACK_CUTS PDN_FULL_STACK_MACROS \
                         PDN_FULL_STACK_M5_PITCH

# placement
export PLACE_DENSITY   = 0.60
export CASE_INPUTS     = scan_en test_mode
export PLACE_REPAIR_TIMING ?= 0
# With PLACE_TIMING_DRIVEN=0 the second global placement follows wire length,
# zones and density alone, and setup is repaired on the legal placement. A
# change of constraints then leaves the placement as it is and moves only the
# repair. The timing-driven placer turned the two reset endpoints of a
# narrower exception into a new placement and a swing of 240 ps. The released
# revisions keep 1, and the speed grade sets 0.
export PLACE_TIMING_DRIVEN = 1
PLACE_SETTINGS         = PLACE_DENSITY PORT_BUFFER CASE_INPUTS SCAN_ASYNC_INPUTS

# spare cells after global placement
# A cluster holds the gates that late logic fixes take, at the smallest
# allowed drive, a strong buffer and inverter for long nets, a scan flop and
# a tie cell of each value. Each entry is KIND:MASTER:TIE, TIE naming the tie
# net of its inputs. The reach (um, Manhattan) is from any placed cell to the
# nearest spare of each kind. Anchors keep a bin, the cluster's spread and
# the margin inside it. The released revisions have no spares.
export SPARE_CELLS     = 0
export SPARE_KINDS     = flop:SDFHx1_ASAP7_75t_L:flop xor2:XOR2x1_ASAP7_75t_L:low \
                         aoi22:AOI22x1_ASAP7_75t_L:high oai22:OAI22x1_ASAP7_75t_L:low \
                         nand2:NAND2x1_ASAP7_75t_L:high nor2:NOR2x1_ASAP7_75t_L:low \
                         buf_strong:BUFx4f_ASAP7_75t_L:low inv_strong:INVx3_ASAP7_75t_L:low \
                         buf:BUFx2_ASAP7_75t_L:low inv_0:INVx1_ASAP7_75t_L:low inv_1:INVx1_ASAP7_75t_L:low \
                         tiehi:TIEHIx1_ASAP7_75t_L:drive-high tielo:TIELOx1_ASAP7_75t_L:drive-low
export SPARE_REACH     = 15
export SPARE_MARGIN    = 0.5
export SPARE_BIN       = 1
export SPARE_ROW_WIDTH = 2.9
export SPARE_CHANNEL_ROW_WIDTH = 1.5
export SPARE_MACRO_CLEARANCE = 3
export SPARE_CLOCK     = clk
export SPARE_RING_CLOCK = ring_clk
export SPARE_RING_CELLS = u_ring_node.*
SPARE_SETTINGS         = SPARE_CELLS SPARE_KINDS SPARE_REACH SPARE_MARGIN SPARE_BIN SPARE_ROW_WIDTH \
                         SPARE_CHANNEL_ROW_WIDTH SPARE_MACRO_CLEARANCE SPARE_CLOCK SPARE_RING_CLOCK SPARE_RING_CELLS MACRO_HALO MACRO_CHANNEL

# both corners, behind placement
# The fast corner (FF) takes the same groups. The macros' typical view
# serves at both corners.
export FAST_LIBS       = $(subst _SS_,_FF_,$(filter-out $(foreach macro,$(MACROS),%/$(macro).lib),$(LIBS))) \
                         $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
# 1 times output delays that have a reference pin from that pin's arrival as
# sign-off reads it, and chooses the pin again on extracted wires
# (flow/load_corners.tcl). The released revisions keep 0.
export OUTPUT_DELAY_FROM_ARRIVAL = 0
CORNER_SETTINGS        = $(LAYOUT_SETTINGS) FAST_LIBS CTS_WIRE_LAYER OUTPUT_DELAY_FROM_ARRIVAL

# clock tree
export CTS_WIRE_LAYER  = M5
# The tree is LVT. Its skew limit keeps the registers on port
# paths within the 30 ps of the port budgets, and its slew aim stays under the
# 60 ps limit on clock nets, with room for the routed leaves, which came out
# up to a fifth slower than estimated at the slow corner. The top levels
# form the trunk.
export CTS_BUFFERS     = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW    = 20
export CTS_MAX_SLEW    = 30
export CTS_TRUNK_LEVELS = 3
export CTS_TRUNK_SPACING = M4:M7 *2
# Macro clock branch, at the fast corner (ps): the lead over the registers'
# mean arrival and its tolerance, the buffers at the pins and at the tap, a
# first estimate of the two and of their wire (ps per um), and how far the
# tap may lie (um). The estimate ranks the taps; of the nearest few, each is
# timed with the pin-side buffer in the sizes listed, until one lands within
# the settle figure of the aim.
export MACRO_CLOCK_LEAD = 50
export MACRO_CLOCK_TOLERANCE = 3
export MACRO_CLOCK_SETTLE = 1.5
# the pin-side buffer stands this far out from the pin edge (um), in the
# keep-out strip, and a branch should leave its clock pins 10 ps faster than
# the constraints' clock transition (ps), since the routed wires added up to
# 12 ps over the placement estimate
export MACRO_CLOCK_BUFFER_OFFSET = 3
export MACRO_CLOCK_MAX_SLEW = 50
# a limit on the slew at the pin-side buffer's input, from the long wire of the
# tap's driver (ps); the base sets none
export MACRO_CLOCK_WIRE_MAX_SLEW =
# a limit on the slew of the tree net that a branch taps, at the input of the
# branch's driver (ps); the base sets none
export MACRO_CLOCK_TAP_MAX_SLEW =
export MACRO_CLOCK_TAP_TRIES = 8
# rounds of retuning the macros that drifted from the aim once all hang
export MACRO_CLOCK_ROUNDS = 3
# 1 takes the partial blockages along the macros' pin edges off at the clock
# tree, behind placement
export PIN_KEEPOUT_RELEASE = 0
export MACRO_CLOCK_BUFFER = BUFx16f_ASAP7_75t_L
export MACRO_CLOCK_BUFFER_SIZES = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export MACRO_CLOCK_DRIVER = BUFx8_ASAP7_75t_L
# Sizes of the tap-side driver tried in turn, each with every pin-side size,
# and delays tried in front of the driver, each as cells joined by +. The
# merge buffer's register files have no tap between the root (16 ps early
# with a BUFx8 driver) and the next leaves (11 ps late). A slower driver or
# one or two BUFx2 from the root bridge that gap, and up to three rounds
# retune the macros that drifted.
export MACRO_CLOCK_DRIVER_SIZES = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export MACRO_CLOCK_DELAYS = BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L+BUFx2_ASAP7_75t_L
export MACRO_CLOCK_BUFFER_DELAY = 40
export MACRO_CLOCK_WIRE_DELAY = 0.1
export MACRO_CLOCK_REACH = 200
# repair behind the tree (ps)
export CTS_SETUP_MARGIN = 10
export CTS_HOLD_MARGIN = 10
CTS_SETTINGS           = CTS_BUFFERS CTS_ROOT_BUFFER CTS_TOOL_OPTIONS CTS_TRUNK_LEVELS \
                         CTS_TRUNK_SPACING \
                         MACRO_CLOCK_LEAD MACRO_CLOCK_TOLERANCE MACRO_CLOCK_SETTLE MACRO_CLOCK_TAP_TRIES MACRO_CLOCK_ROUNDS MACRO_CLOCK_BUFFER_OFFSET MACRO_CLOCK_MAX_SLEW \
                         MACRO_CLOCK_WIRE_MAX_SLEW MACRO_CLOCK_TAP_MAX_SLEW PIN_KEEPOUT_RELEASE \
                         MACRO_CLOCK_BUFFER MACRO_CLOCK_BUFFER_SIZES MACRO_CLOCK_DRIVER MACRO_CLOCK_DRIVER_SIZES MACRO_CLOCK_DELAYS \
                         MACRO_CLOCK_BUFFER_DELAY MACRO_CLOCK_WIRE_DELAY MACRO_CLOCK_REACH \
                         CTS_SETUP_MARGIN CTS_HOLD_MARGIN

# global route
# The kit's share of each layer kept free of global routes, for the detailed
# router's own detours
export ROUTE_ADJUSTMENT = 0.25
# LAYER:SHARE entries that take another share on one layer
export ROUTE_LAYER_ADJUSTMENTS =
export ROUTE_SETUP_MARGIN = 5
export ROUTE_HOLD_MARGIN = 5
# 1 holds the clock tree's buffers and gates and the registers they clock
# (every cell with a pin on a clock net) in their places while repair on the
# global routes places its own cells, so that each leaf keeps the sinks and
# the wire that the tree was built for. The base and the compact keep 0.
export ROUTE_KEEP_TREE = 0
ROUTE_SETTINGS         = ROUTE_ADJUSTMENT ROUTE_LAYER_ADJUSTMENTS ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN \
                         ROUTE_KEEP_TREE

# detailed route
export ROUTE_ITERATIONS = 64
DETAIL_ROUTE_SETTINGS  = ROUTE_ITERATIONS

# fill
# Plain fillers only, of every Vt, since a gap takes the Vt of its
# neighbours. Decap cells put in behind the router can break the spacing to
# its wires.
export FILL_CELLS      = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
FILL_SETTINGS          = FILL_CELLS

# timing ECO on the routed database
# Margins on extracted wires, for the last violations that the routes show.
# The hold margin lies just under zero, so that ends that meet hold get no
# more padding.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = -0.1
export ECO_SLEW_MARGIN = 0
# Clock buffers whose loads see more than this (ps) at SS are sized up, 5 ps
# inside the 60 ps limit on clock nets
export ECO_CLOCK_SLEW = 55
export ECO_CLOCK_SIZES = $(CTS_BUFFERS) $(CTS_ROOT_BUFFER)
export ECO_PASSES = 3
# 1 routes again every data net that still breaks the slew limit after a
# pass, whether repair changed its cells or not. The released revisions keep 0.
export ECO_REROUTE_SLEW = 0
# 1 splits a clock leaf whose largest buffer still leaves its far sinks over
# ECO_CLOCK_SLEW. The released revisions keep 0.
export ECO_SPLIT_CLOCK_LEAVES = 0
# 1 also splits a buffer above the leaves in the same way
export ECO_SPLIT_CLOCK_BRANCHES = 0
# 1 sizes up the driver of a net that breaks the slew limit on a detour far
# beyond its pins' span, and keeps repair off that net
export ECO_SIZE_DETOURS = 0
# Further calls of the detailed router when a pass leaves markers. The
# released revisions keep 0.
export ECO_ROUTE_RETRIES = 0
ECO_SETTINGS           = ECO_PASSES ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CLOCK_SLEW ECO_CLOCK_SIZES \
                         ECO_REROUTE_SLEW ECO_SPLIT_CLOCK_LEAVES ECO_SPLIT_CLOCK_BRANCHES ECO_SIZE_DETOURS ECO_ROUTE_RETRIES CTS_BUFFERS CTS_ROOT_BUFFER ROUTE_ITERATIONS FILL_CELLS

# GDS of the final layout
export KLAYOUT_TECH    = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS        = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The kit ships no layout for its fake SRAMs
export GDS_ALLOW_EMPTY = fake.*
GDS_SETTINGS           = KLAYOUT_TECH CELL_GDS GDS_ALLOW_EMPTY
