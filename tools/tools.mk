# Tools of the flow: gatesyn (synthesis), laypnr (place and route),
# eqcheck (equivalence). OpenROAD draws the pictures.

GATESYN   ?= gatesyn
LAYPNR    ?= laypnr
EQCHECK   ?= eqcheck
OPENROAD  ?= openroad

# Runs are pinned to a share of the machine
THREADS   ?= 8
PIN_CPUS  ?= 0-7
PINNED     = taskset -c $(PIN_CPUS)

# synthesis: script, then the netlist
SYNTH_SCRIPT = tools/synth.tcl
run_synth    = $(PINNED) $(GATESYN) $(SYNTH_SCRIPT)

# a Tcl script of OpenROAD commands on the layout
run_layout   = $(PINNED) $(LAYPNR) -exit
run_check    = $(LAYPNR) -exit

# laypnr's own options of other commands. The first placement leaves out its
# routability pass, and repair also buffers the nets of ports under case
# analysis, which sign-off's limits cover in every mode.
export PLACE_INITIAL_TOOL_OPTIONS = -skip_routability
export REPAIR_TOOL_OPTIONS = -case_ports

# laypnr's own bounds on the clock tree, which the clock tree stage passes on.
# Without a skew bound its tree builder spends skew on timing.
export CTS_TOOL_OPTIONS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)

# picture of a DEF
run_picture  = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit

# Equivalence of the stitched netlist with the RTL. eqcheck refuses paths
# through symbolic links and inputs in its own folder, so it runs in the real
# folder of the build, with the inputs one folder below.
EQ_JOB_TEMPLATE = tools/eqcheck.yaml.in
