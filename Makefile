# Punata-RCA: synthesis and layout to GDS

FLOW_HOME  ?= /opt/orfs/flow
DESIGN_TOP  = punata

# Revisions: the base, its timing ECO (the second stepping), which shares its
# build, and the 1,066 MHz speed grade, with its own design description,
# settings and build folders
REVISION   ?= base
DESIGN_JSON_base     = design.json
DESIGN_JSON_stepping = design.json
DESIGN_JSON_1066     = designs/punata_1066.json
DESIGN_JSON_1066_metal = designs/punata_1066.json
DESIGN_JSON_compact  = designs/punata_compact.json
DESIGN_JSON = $(DESIGN_JSON_$(REVISION))
ifeq ($(DESIGN_JSON),)
$(error REVISION is base, stepping, 1066, 1066_metal or compact, not $(REVISION))
endif
json_list   = $(shell python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')
RTL_FILES   = $(call json_list,d["files"])
SDC_FILES   = $(call json_list,d["flow"]["sdc"])

SDC_COMMON  = constraints/punata_common.tcl

SYNTH_DIR   = build/synth
FLOW_DIR    = build/flow
NETLIST     = $(SYNTH_DIR)/$(DESIGN_TOP).v

include flow/settings.mk
ifeq ($(REVISION),1066)
include flow/settings_1066.mk
endif
ifeq ($(REVISION),1066_metal)
include flow/settings_1066.mk
include flow/metal.mk
endif
ifeq ($(REVISION),compact)
include flow/settings_compact.mk
endif
include tools/tools.mk

export FLOW_HOME DESIGN_TOP RTL_FILES SDC_FILES SYNTH_DIR FLOW_DIR NETLIST THREADS
export FLOW_SCRIPTS = $(CURDIR)/flow

# A stage runs again only when the content of its inputs or the values of its
# settings differ from those of its last good run. The stamp NAME.done holds
# their hash, and each stage reads the stamp of the stage before it.
#   $(call stage,NAME,FOLDER,RESULT,INPUT FILES,SETTINGS,COMMAND)
define stage
	@mkdir -p $(2)
	@hash=$$( { cat $(4) | sha256sum; printf '%s\n' $(foreach v,$(5),'$(v)=$($(v))') | sha256sum; } | sha256sum | cut -d' ' -f1); \
	if [ -f $(2)/$(1).done ] && [ -f $(3) ] && [ "$$(cat $(2)/$(1).done)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(2)/$(1).done; start=$$(date +%s); \
	  echo "$(1): running, log in $(2)/$(1).log"; \
	  if $(6) > $(2)/$(1).log 2>&1; then \
	    seconds=$$(( $$(date +%s) - start )); \
	    echo "$$hash" > $(2)/$(1).done; \
	    echo "$(1) $$seconds s" >> $(2)/times.txt; \
	    echo "$(1): done in $$seconds s"; \
	  else \
	    tail -n 20 $(2)/$(1).log; echo "$(1): failed, see $(2)/$(1).log"; exit 1; \
	  fi; \
	fi
endef

SDC_DEPS     = $(SDC_FILES) $(SDC_COMMON)
LOAD_SCRIPTS = flow/load.tcl $(SDC_DEPS)

.PHONY: all synth floorplan place cts route-5_1 route-5_2 route finish-6_final gds picture-routed \
        finish eco check-layout check-layout-bad report picture runs-picture runs-picture-routed ci-flow check-place check-floorplan \
        check-floorplan-bad equivalence clean-flow floorplan-2_1 floorplan-2_2 place-3_1 \
        place-3_2 place-3_3 place-3_3s place-3_4
all: place

# synthesis
synth:
	$(call stage,synth,$(SYNTH_DIR),$(NETLIST),$(RTL_FILES) $(SDC_DEPS) $(SYNTH_SCRIPT),$(SYNTH_SETTINGS),$(run_synth))

# floorplan, scan swap and power grid
FP_SETTINGS = $(LAYOUT_SETTINGS) $(FLOORPLAN_SETTINGS)

floorplan-2_1: $(if $(SYNTH_FROM_BASE),base-synth,synth) $(if $(FLOORPLAN_BASE_DEF)$(PIN_ORDER_DEF),base-layout)
	$(call stage,2_1_floorplan,$(FLOW_DIR),$(FLOW_DIR)/2_1_floorplan.odb,$(SYNTH_DIR)/synth.done flow/floorplan.tcl flow/scan_cells.tcl $(LOAD_SCRIPTS) $(REVISION_FP_INPUTS),$(FP_SETTINGS) $(REVISION_FP_SETTINGS),$(run_layout) flow/floorplan.tcl)

# The base's netlist, which a revision may lay out anew
.PHONY: base-synth
base-synth:
	@$(MAKE) --no-print-directory synth REVISION=base

# The base's routed layout, whose outline a revision may take over
.PHONY: base-layout
base-layout:
	@$(MAKE) --no-print-directory eco REVISION=base SYNTH_DIR=build/synth FLOW_DIR=$(BASE_FLOW_DIR)

floorplan-2_2: floorplan-2_1
	$(call stage,2_2_scan_swap,$(FLOW_DIR),$(FLOW_DIR)/2_2_scan_swap.odb,$(FLOW_DIR)/2_1_floorplan.done flow/scan_swap.tcl flow/scan_cells.tcl $(LOAD_SCRIPTS),$(LAYOUT_SETTINGS) $(SCAN_SETTINGS),$(run_layout) flow/scan_swap.tcl)

floorplan: floorplan-2_2
	$(call stage,2_3_pdn,$(FLOW_DIR),$(FLOW_DIR)/2_3_pdn.odb,$(FLOW_DIR)/2_2_scan_swap.done flow/pdn.tcl $(LOAD_SCRIPTS),$(LAYOUT_SETTINGS) $(PDN_SETTINGS) MACRO_HALO,$(run_layout) flow/pdn.tcl)

# placement with scan stitching
place-3_1: floorplan
	$(call stage,3_1_place_gp_initial,$(FLOW_DIR),$(FLOW_DIR)/3_1_place_gp_initial.odb,$(FLOW_DIR)/2_3_pdn.done flow/global_place_initial.tcl $(LOAD_SCRIPTS),$(LAYOUT_SETTINGS) $(PLACE_SETTINGS),$(run_layout) flow/global_place_initial.tcl)

place-3_2: place-3_1
	$(call stage,3_2_scan_stitch,$(FLOW_DIR),$(FLOW_DIR)/3_2_scan_stitch.odb,$(FLOW_DIR)/3_1_place_gp_initial.done flow/scan_stitch.tcl $(LOAD_SCRIPTS),$(LAYOUT_SETTINGS) $(SCAN_SETTINGS) SCAN_ORDER,$(run_layout) flow/scan_stitch.tcl)

place-3_3: place-3_2
	$(call stage,3_3_place_gp,$(FLOW_DIR),$(FLOW_DIR)/3_3_place_gp.odb,$(FLOW_DIR)/3_2_scan_stitch.done flow/global_place.tcl $(LOAD_SCRIPTS),$(LAYOUT_SETTINGS) $(PLACE_SETTINGS) PLACE_TIMING_DRIVEN,$(run_layout) flow/global_place.tcl)

# spare cells, where the revision has them
place-3_3s: place-3_3
ifeq ($(SPARE_CELLS),1)
	$(call stage,3_3_spares,$(FLOW_DIR),$(FLOW_DIR)/3_3_spares.odb,$(FLOW_DIR)/3_3_place_gp.done flow/spares.tcl $(LOAD_SCRIPTS),$(LAYOUT_SETTINGS) $(SPARE_SETTINGS),$(run_layout) flow/spares.tcl)
endif

PLACED_GP = $(FLOW_DIR)/$(if $(filter 1,$(SPARE_CELLS)),3_3_spares,3_3_place_gp)
place-3_4: place-3_3s
	$(call stage,3_4_place_resized,$(FLOW_DIR),$(FLOW_DIR)/3_4_place_resized.odb,$(PLACED_GP).done flow/resize.tcl $(LOAD_SCRIPTS),$(LAYOUT_SETTINGS) $(PLACE_SETTINGS) SPARE_CELLS,$(run_layout) flow/resize.tcl)

place: place-3_4
	$(call stage,3_5_place_dp,$(FLOW_DIR),$(FLOW_DIR)/3_5_place_dp.odb,$(FLOW_DIR)/3_4_place_resized.done flow/detail_place.tcl $(LOAD_SCRIPTS),$(LAYOUT_SETTINGS) PLACE_REPAIR_TIMING PLACE_TIMING_DRIVEN,$(run_layout) flow/detail_place.tcl)
	@$(MAKE) --no-print-directory report picture

# clock tree, routing and finishing
CORNER_SCRIPTS = flow/load_corners.tcl $(SDC_DEPS)

cts: place
	$(call stage,4_1_cts,$(FLOW_DIR),$(FLOW_DIR)/4_1_cts.odb,$(FLOW_DIR)/3_5_place_dp.done flow/cts.tcl $(CORNER_SCRIPTS),$(CORNER_SETTINGS) $(CTS_SETTINGS),$(run_layout) flow/cts.tcl)

route-5_1: cts
	$(call stage,5_1_global_route,$(FLOW_DIR),$(FLOW_DIR)/5_1_global_route.odb,$(FLOW_DIR)/4_1_cts.done flow/global_route.tcl $(CORNER_SCRIPTS),$(CORNER_SETTINGS) $(ROUTE_SETTINGS),$(run_layout) flow/global_route.tcl)

# Global-route usage per layer in the band between the macro rows
.PHONY: band-congestion
band-congestion: route-5_1
	$(call stage,band_congestion,$(FLOW_DIR),$(FLOW_DIR)/reports/band_congestion.txt,$(FLOW_DIR)/5_1_global_route.done scripts/band_congestion.tcl,TECH_LEF ZONES,CHECK_DB=$(FLOW_DIR)/5_1_global_route.odb BAND_REPORT=$(FLOW_DIR)/reports/band_congestion.txt $(run_check) scripts/band_congestion.tcl)
	@cat $(FLOW_DIR)/reports/band_congestion.txt

route-5_2: route-5_1
	$(call stage,5_2_detail_route,$(FLOW_DIR),$(FLOW_DIR)/5_2_detail_route.odb,$(FLOW_DIR)/5_1_global_route.done flow/detail_route.tcl $(CORNER_SCRIPTS),$(CORNER_SETTINGS) $(DETAIL_ROUTE_SETTINGS),$(run_layout) flow/detail_route.tcl)

route: route-5_2
	$(call stage,5_3_fill,$(FLOW_DIR),$(FLOW_DIR)/5_3_fill.odb,$(FLOW_DIR)/5_2_detail_route.done flow/fill.tcl $(CORNER_SCRIPTS),$(CORNER_SETTINGS) $(FILL_SETTINGS),$(run_layout) flow/fill.tcl)

finish-6_final: route
	$(call stage,6_final,$(FLOW_DIR),$(FLOW_DIR)/6_final.odb,$(FLOW_DIR)/5_3_fill.done flow/final.tcl $(CORNER_SCRIPTS),$(CORNER_SETTINGS) $(FILL_SETTINGS) TAP_CELL,$(run_layout) flow/final.tcl)

# GDS, merged from the DEF and the cells' layouts by KLayout
PYTHON_EXE ?= python3
merge_gds   = $(PYTHON_EXE) flow/merge_gds.py --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
              --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)'
gds: finish-6_final
	$(call stage,6_final_gds,$(FLOW_DIR),$(FLOW_DIR)/6_final.gds,$(FLOW_DIR)/6_final.done flow/merge_gds.py,$(GDS_SETTINGS),$(merge_gds) --def $(FLOW_DIR)/6_final.def --out $(FLOW_DIR)/6_final.gds)

export ROUTED_PICTURE_DEF = $(FLOW_DIR)/6_final.def
export ROUTED_PICTURE_PNG = $(FLOW_DIR)/punata_routed.png
picture-routed: finish-6_final
	$(call stage,picture_routed,$(FLOW_DIR),$(ROUTED_PICTURE_PNG),$(FLOW_DIR)/6_final.done flow/picture_routed.tcl,$(PICTURE_SETTINGS),$(run_picture) flow/picture_routed.tcl)

finish: gds picture-routed
	@cat $(FLOW_DIR)/reports/6_final.txt

# timing ECO on the routed database, with its own GDS
eco: finish-6_final
	$(call stage,6_1_eco,$(FLOW_DIR),$(FLOW_DIR)/6_1_eco.odb,$(FLOW_DIR)/6_final.done flow/eco.tcl $(CORNER_SCRIPTS),$(CORNER_SETTINGS) $(ECO_SETTINGS),$(run_layout) flow/eco.tcl)
	$(call stage,6_1_eco_gds,$(FLOW_DIR),$(FLOW_DIR)/6_1_eco.gds,$(FLOW_DIR)/6_1_eco.done flow/merge_gds.py,$(GDS_SETTINGS),$(merge_gds) --def $(FLOW_DIR)/6_1_eco.def --out $(FLOW_DIR)/6_1_eco.gds)
	@cat $(FLOW_DIR)/reports/6_1_eco.txt

include flow/stepping.mk

# reports and picture of the placed design
report:
	$(call stage,report_place,$(FLOW_DIR),$(FLOW_DIR)/reports/summary.txt,$(FLOW_DIR)/3_5_place_dp.done flow/report_place.tcl $(LOAD_SCRIPTS),$(LAYOUT_SETTINGS),$(run_layout) flow/report_place.tcl)
	@cat $(FLOW_DIR)/reports/summary.txt

PICTURE_SETTINGS = PICTURE_RESOLUTION
export PICTURE_DEF = $(FLOW_DIR)/3_place.def
export PICTURE_PNG = $(FLOW_DIR)/punata_placed.png
export PICTURE_RESOLUTION ?= 0.15
picture:
	$(call stage,picture,$(FLOW_DIR),$(PICTURE_PNG),$(FLOW_DIR)/3_5_place_dp.done flow/picture.tcl,$(PICTURE_SETTINGS),$(run_picture) flow/picture.tcl)

# The small picture for the records, from the full one
PYTHON_EXE ?= python3
RUNS_PICTURE ?= runs/punata_placed.png
runs-picture: picture
	$(PYTHON_EXE) scripts/shrink_png.py $(PICTURE_PNG) $(RUNS_PICTURE)

RUNS_ROUTED_PICTURE ?= runs/punata_routed.png
runs-picture-routed: picture-routed
	$(PYTHON_EXE) scripts/shrink_png.py $(ROUTED_PICTURE_PNG) $(RUNS_ROUTED_PICTURE)

# The units by colour, with the macros and the supply straps, from the layout
# that sign-off reads
.PHONY: runs-picture-units
RUNS_UNITS_PICTURE_base = runs/punata_units.png
RUNS_UNITS_PICTURE_1066 = runs/punata_1066_units.png
RUNS_UNITS_PICTURE_compact = runs/punata_compact_units.png
RUNS_UNITS_PICTURE ?= $(RUNS_UNITS_PICTURE_$(REVISION))
runs-picture-units: eco
	$(PYTHON_EXE) flow/picture_units.py --def $(FLOW_DIR)/6_1_eco.def --lef $(SC_LEFS) $(MACRO_LEFS) \
	  --out $(RUNS_UNITS_PICTURE)

# The stage that CI runs: through global placement, then the checks of the
# flow and of the floorplan targets
ci-flow: place-3_3
	@$(MAKE) --no-print-directory check-place check-floorplan

check-place:
	$(call stage,check_place,$(FLOW_DIR),$(FLOW_DIR)/check_place.rpt,$(FLOW_DIR)/3_3_place_gp.done flow/check_place.tcl $(LOAD_SCRIPTS),$(LAYOUT_SETTINGS),$(run_check) flow/check_place.tcl)

# Floorplan and scan targets, on the power-grid database and the latest placed one
CHECK_PLACED_DB ?= $(lastword $(wildcard $(FLOW_DIR)/3_3_place_gp.odb $(FLOW_DIR)/3_5_place_dp.odb))
check-floorplan:
	@status=0; \
	CHECK_REVISION=$(REVISION) CHECK_STAGE=floorplan CHECK_DB=$(FLOW_DIR)/2_3_pdn.odb $(run_check) scripts/check_floorplan.tcl || status=1; \
	CHECK_REVISION=$(REVISION) CHECK_STAGE=placed CHECK_DB=$(CHECK_PLACED_DB) $(run_check) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# The same check on databases spoiled by a bad-input case; it must fail
check-floorplan-bad:
	@CHECK_SPOIL=tests/cases/floorplan_bad.tcl $(MAKE) --no-print-directory check-floorplan \
	  > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; \
	grep -E '^FAIL|checks fail' $(FLOW_DIR)/check_floorplan_bad.log; \
	log=$(FLOW_DIR)/check_floorplan_bad.log; \
	if grep -q 'floorplan: .* checks fail' $$log && grep -q 'placed: .* checks fail' $$log && \
	   { [ -z "$(FLOORPLAN_BASE_DEF)" ] || { grep -q '^FAIL: die' $$log && grep -q '^FAIL: .* macros off the base' $$log && \
	     grep -q '^FAIL: .* signal pins differ' $$log && grep -q '^FAIL: power grid' $$log && \
	     grep -q '^FAIL: utilization .* ceiling' $$log; }; } && \
	   { [ "$(REVISION)" != compact ] || { grep -q '^FAIL: outline' $$log && grep -q '^FAIL: utilization .* ceiling' $$log; }; }; then \
	  echo "check-floorplan-bad: the check fails on the spoiled databases, as it must"; \
	else \
	  echo "check-floorplan-bad: the check did not fail on both spoiled databases"; exit 1; \
	fi

# Layout targets on the routed database: SLVT share, hold-buffer area, skew
# and insertion at the port registers, the macros' clock lead
CHECK_LAYOUT_DB ?= $(FLOW_DIR)/6_1_eco.odb
check-layout: eco
	@CHECK_DB=$(CHECK_LAYOUT_DB) CHECK_SPEF=$(CHECK_LAYOUT_DB:.odb=.spef) $(run_check) scripts/check_layout_targets.tcl \
	  > $(FLOW_DIR)/check_layout.log 2>&1; status=$$?; \
	grep -E '^(pass|FAIL|note|layout targets)' $(FLOW_DIR)/check_layout.log; \
	grep -q '^layout targets: all checks pass' $(FLOW_DIR)/check_layout.log && test $$status -eq 0

# The same check on a spoiled copy of that database; it must fail
check-layout-bad: eco
	@CHECK_SPOIL=tests/cases/layout_targets_bad.tcl CHECK_DB=$(CHECK_LAYOUT_DB) CHECK_SPEF=$(CHECK_LAYOUT_DB:.odb=.spef) \
	  $(run_check) scripts/check_layout_targets.tcl > $(FLOW_DIR)/check_layout_bad.log 2>&1; \
	grep -E '^FAIL|^layout targets' $(FLOW_DIR)/check_layout_bad.log; \
	if grep -q '^layout targets: .* checks fail' $(FLOW_DIR)/check_layout_bad.log && \
	   grep -q '^FAIL: SLVT' $(FLOW_DIR)/check_layout_bad.log && grep -q '^FAIL: hold buffers' $(FLOW_DIR)/check_layout_bad.log && \
	   grep -q '^FAIL: clk .*skew' $(FLOW_DIR)/check_layout_bad.log && grep -q '^FAIL: .*lead' $(FLOW_DIR)/check_layout_bad.log; then \
	  echo "check-layout-bad: every target fails on the spoiled layout, as it must"; \
	else \
	  echo "check-layout-bad: the check did not fail on every spoiled target"; exit 1; \
	fi

# Reach of the spare cells on the placed and the final layout, and on a copy
# of the final one without its central cluster, where it must fail
spare_reach = $(PYTHON_EXE) scripts/spare_reach.py --lef $(SC_LEFS) $(MACRO_LEFS) --reach $(SPARE_REACH) \
              --kinds $(SPARE_KINDS)
.PHONY: spare-reach spare-reach-bad
spare-reach: eco
	@status=0; \
	$(spare_reach) --def $(FLOW_DIR)/3_place.def --label placed || status=1; \
	$(spare_reach) --def $(FLOW_DIR)/6_1_eco.def --label final || status=1; \
	exit $$status

SPARE_BAD_DIR = $(FLOW_DIR)/spare_reach_bad
spare-reach-bad: eco
	@mkdir -p $(SPARE_BAD_DIR)
	@$(PYTHON_EXE) tests/cases/spare_reach_bad.py $(FLOW_DIR)/6_1_eco.def $(SPARE_BAD_DIR)/6_1_eco.def
	@$(spare_reach) --def $(SPARE_BAD_DIR)/6_1_eco.def --label bad > $(SPARE_BAD_DIR)/check.log 2>&1; \
	status=$$?; cat $(SPARE_BAD_DIR)/check.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL: bad: nearest' $(SPARE_BAD_DIR)/check.log; then \
	  echo "spare-reach-bad: the check fails without the central cluster, as it must"; \
	else \
	  echo "spare-reach-bad: the check did not fail without the central cluster"; exit 1; \
	fi

# Cell area by class and utilization of the base, the speed grade with
# spares and the compact, placed and routed (the run record of the compact)
CELL_CLASS_DEFS = base_placed=build/flow/3_place.def base_routed=build/flow/6_1_eco.def \
                  1066_placed=build/flow_1066/3_place.def 1066_routed=build/flow_1066/6_1_eco.def \
                  compact_placed=build/flow_compact/3_place.def compact_routed=build/flow_compact/6_1_eco.def
.PHONY: cell-classes
cell-classes:
	@$(PYTHON_EXE) scripts/cell_classes.py --lef $(SC_LEFS) $(MACRO_LEFS) $(addprefix --def ,$(CELL_CLASS_DEFS))

# equivalence of the netlist of the last CI stage with the RTL
EQ_DB ?= $(FLOW_DIR)/3_3_place_gp.odb
include tools/equivalence.mk

# the testbench runs in the simulator
include tools/sim.mk
include tools/scan_sim.mk

# sign-off's early checks (constraints and taps) on the DEF of that stage.
# LIBS is dropped from its environment because the testbench's C++ link reads
# a variable of that name and would try to link the Liberty files.
.PHONY: early signoff-function signoff-full ci
SIGNOFF_JOBS ?= 6
SIGNOFF      ?= env -u LIBS signoff
early: place-3_3
	$(SIGNOFF) run signoff/$(DESIGN_TOP).toml --early $(FLOW_DIR)/3_3_place_gp.def \
	  --out build/signoff/early -j $(SIGNOFF_JOBS)

# The whole sign-off on the routed layout after its ECO. RECORD=--record
# renews runs/signoff.csv, which is committed with the layout it describes.
RECORD ?=
signoff-full: eco
	$(SIGNOFF) run signoff/$(DESIGN_TOP).toml --out build/signoff/full -j $(SIGNOFF_JOBS) $(RECORD)

# The whole sign-off from the sources. Every level is rebuilt to GDS, the
# second stepping, the speed grade, its metal-only dry run and the compact
# derivative included; then
# each revision gets its configuration's whole sign-off and the project's own
# checks on its final netlist and database. The base and the second stepping
# share the floorplan and placement, whose targets are checked once, and every
# revision keeps the base's pin order. Each own check is also run on its bad
# case.
# One verdict line each; anything but PASS or N/A exits non-zero.
# RELEASE=--release makes each whole sign-off a release run.
SIGNOFF_LOGS       ?= build/signoff/logs
RELEASE            ?=
SIGNOFF_REVISIONS  ?= base stepping 1066 1066_metal compact
revision_config_base      = punata
revision_db_base          = build/flow/6_1_eco
revision_check_base       = check-layout
revision_config_stepping  = punata_eco
revision_db_stepping      = build/flow/7_stepping
revision_check_stepping   = check-stepping
revision_config_1066      = punata_1066
revision_db_1066          = build/flow_1066/6_1_eco
revision_check_1066       = check-layout REVISION=1066
revision_config_1066_metal = punata_1066_metal
revision_db_1066_metal     = build/flow_1066_metal/6_2_metal
revision_check_1066_metal  = check-wiring REVISION=1066_metal
revision_config_compact   = punata_compact
revision_db_compact       = build/flow_compact/6_1_eco
revision_check_compact    = check-layout REVISION=compact
SIGNOFF_BAD_CASES  ?= check-floorplan-bad check-layout-bad scan-sim-bad reset-x-bad sim-closes-bad check-stepping-bad \
                      pin-order-check-bad released-layouts-bad
SIGNOFF_BAD_CASES_1066 ?= check-floorplan-bad check-layout-bad spare-reach-bad
SIGNOFF_BAD_CASES_1066_metal ?= check-wiring-bad metal-refusal
SIGNOFF_BAD_CASES_compact ?= check-floorplan-bad check-layout-bad spare-reach-bad

# sign-off and own checks of one revision, as shell lines of the recipe below
define revision_steps
  $(SIGNOFF) run signoff/$(revision_config_$(1)).toml --out build/signoff/$(1) -j $(SIGNOFF_JOBS) $(RECORD) $(RELEASE) \
    > $(SIGNOFF_LOGS)/signoff-$(1).log 2>&1; \
  line=$$(grep '^SIGNOFF ' $(SIGNOFF_LOGS)/signoff-$(1).log | tail -n 1); \
  if echo "$$line" | grep -q '^SIGNOFF PASS'; then result=PASS; else result=FAIL; fi; \
  verdict $$result signoff-$(1) "$${line:-no verdict, see $(SIGNOFF_LOGS)/signoff-$(1).log}"; \
  step scan-sim-$(1) $(MAKE) --no-print-directory scan-sim SCAN_DIR=build/scan/$(1) \
    SCAN_NETLIST=$(revision_db_$(1)).v; \
  step reset-x-$(1) $(MAKE) --no-print-directory reset-x-netlist SCAN_DIR=build/scan/$(1) \
    RESET_X_DIR=build/reset_x/$(1) SCAN_NETLIST=$(revision_db_$(1)).v; \
  step layout-targets-$(1) $(MAKE) --no-print-directory $(revision_check_$(1));
endef

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); start=$$(date +%s); \
	verdict() { printf '%-5s %-28s %s\n' "$$1" "$$2" "$$3" | tee -a $(SIGNOFF_LOGS)/verdicts.txt; }; \
	step() { name=$$1; shift; \
	  if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then verdict PASS $$name "$$(tail -n 1 $(SIGNOFF_LOGS)/$$name.log)"; \
	  else verdict FAIL $$name "see $(SIGNOFF_LOGS)/$$name.log: $$(tail -n 1 $(SIGNOFF_LOGS)/$$name.log)"; fi; }; \
	step build $(MAKE) --no-print-directory eco stepping REVISION=base; \
	step build-1066 $(MAKE) --no-print-directory eco REVISION=1066; \
	step build-1066-metal $(MAKE) --no-print-directory metal REVISION=1066_metal; \
	step build-compact $(MAKE) --no-print-directory eco band-congestion REVISION=compact; \
	step released-layouts $(MAKE) --no-print-directory released-layouts; \
	$(foreach rev,$(SIGNOFF_REVISIONS),$(call revision_steps,$(rev))) \
	step floorplan-targets $(MAKE) --no-print-directory check-floorplan REVISION=base; \
	step floorplan-targets-1066 $(MAKE) --no-print-directory check-floorplan REVISION=1066; \
	step spare-reach-1066 $(MAKE) --no-print-directory spare-reach REVISION=1066; \
	step floorplan-targets-compact $(MAKE) --no-print-directory check-floorplan REVISION=compact; \
	step spare-reach-compact $(MAKE) --no-print-directory spare-reach REVISION=compact; \
	step pin-order $(MAKE) --no-print-directory pin-order-check; \
	verdict N/A flat-timing "the block is one flat level, so there is no hierarchy to time across"; \
	$(foreach case,$(SIGNOFF_BAD_CASES),step $(case) $(MAKE) --no-print-directory $(case) REVISION=base;) \
	$(foreach case,$(SIGNOFF_BAD_CASES_1066),step $(case)-1066 $(MAKE) --no-print-directory $(case) REVISION=1066;) \
	$(foreach case,$(SIGNOFF_BAD_CASES_1066_metal),step $(case)-1066-metal $(MAKE) --no-print-directory $(case) REVISION=1066_metal;) \
	$(foreach case,$(SIGNOFF_BAD_CASES_compact),step $(case)-compact $(MAKE) --no-print-directory $(case) REVISION=compact;) \
	misses=$$(grep -cvE '^(PASS|N/A) ' $(SIGNOFF_LOGS)/verdicts.txt); \
	echo "make signoff: $$(grep -c '^PASS ' $(SIGNOFF_LOGS)/verdicts.txt) passed, $$misses missed, at $$(git rev-parse --short HEAD), $$(( ($$(date +%s) - start) / 60 )) min"; \
	test $$misses -eq 0

# Every revision rebuilds to the layout that its whole sign-off passed on the
# repaired RTL (runs/rtl_repair.rst for the compact, runs/base_leads.rst for
# the base and the second stepping, runs/speed_grade_tree.rst for the speed
# grade and its dry run). Releases 1.0 to 1.3 had other layouts of the RTL of
# 0f4145b, and release 1.4 other layouts of the speed grade and its dry run.
RELEASED_DIR     ?= build
RELEASED_LAYOUTS  = flow/6_1_eco:b9e926e26691feb6dcaf9c465dbf38c8710fe616b4b2a8a380e7e45016a13aff \
                    flow/7_stepping:e7ac56b3a3b7d631e7e9eb012f603af59885ac5a31c71dbe67718850f54a0ee9 \
                    flow_1066/6_1_eco:536523060407dc4e7f68f74f0037686ab13bab0accd7c8a207cd3a9d47096281 \
                    flow_1066_metal/6_2_metal:d695f6fe170d34af9c5933ee5ab0449813ee1ed94903ae56e5b36378d4d0899c \
                    flow_compact/6_1_eco:5b2ba3944eae57126c6080865ebaed85de3f63a32da90a92eb8125bcc71cfb37
.PHONY: released-layouts released-layouts-bad
released-layouts:
	@status=0; \
	for entry in $(RELEASED_LAYOUTS); do \
	  def=$(RELEASED_DIR)/$${entry%%:*}.def; want=$${entry#*:}; \
	  have=$$(sha256sum $$def 2>/dev/null | cut -d' ' -f1); \
	  short=$$(echo $$want | cut -c1-8); \
	  if [ "$$have" = "$$want" ]; then echo "pass: $$def is the signed-off layout ($$short)"; \
	  else echo "FAIL: $$def has SHA-256 $${have:-none}, signed off $$short"; status=1; fi; \
	done; \
	echo "signed-off layouts: $$([ $$status = 0 ] && echo 'all five rebuilt unchanged' || echo 'differ from the signed-off ones')"; \
	exit $$status

# The same check on copies in which one cell of the base stands one site over;
# it must fail on the base alone
RELEASED_BAD_DIR = build/signoff/released_bad
released-layouts-bad:
	@rm -rf $(RELEASED_BAD_DIR); mkdir -p $(RELEASED_BAD_DIR)/flow $(RELEASED_BAD_DIR)/flow_1066 $(RELEASED_BAD_DIR)/flow_1066_metal \
	  $(RELEASED_BAD_DIR)/flow_compact
	@cp build/flow/7_stepping.def $(RELEASED_BAD_DIR)/flow/
	@cp build/flow_1066/6_1_eco.def $(RELEASED_BAD_DIR)/flow_1066/
	@cp build/flow_1066_metal/6_2_metal.def $(RELEASED_BAD_DIR)/flow_1066_metal/
	@cp build/flow_compact/6_1_eco.def $(RELEASED_BAD_DIR)/flow_compact/
	@$(PYTHON_EXE) tests/cases/released_bad.py build/flow/6_1_eco.def $(RELEASED_BAD_DIR)/flow/6_1_eco.def
	@$(MAKE) --no-print-directory released-layouts RELEASED_DIR=$(RELEASED_BAD_DIR) > $(RELEASED_BAD_DIR)/check.log 2>&1; \
	status=$$?; cat $(RELEASED_BAD_DIR)/check.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL: .*flow/6_1_eco.def' $(RELEASED_BAD_DIR)/check.log && \
	   [ $$(grep -c '^pass: ' $(RELEASED_BAD_DIR)/check.log) -eq 4 ]; then \
	  echo "released-layouts-bad: the check fails on the moved cell, as it must"; \
	else \
	  echo "released-layouts-bad: the check did not fail on the moved cell alone"; exit 1; \
	fi

# lock, design, testbench, coverage and mutants
signoff-function:
	$(SIGNOFF) run signoff/$(DESIGN_TOP).toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/function -j $(SIGNOFF_JOBS)

# What CI runs on every landing. Every step runs, and the last line counts
# the steps that passed and failed.
CI_STEPS = signoff-function sim sim-closes-bad reset-x reset-x-bad ci-flow check-floorplan-bad scan-sim scan-sim-bad equivalence early
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci step $$step: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "ci step $$step: FAIL"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# targets of the models and the testbench, kept beside them
-include $(wildcard model/*.mk tb/*.mk)
include flow/views.mk

clean-flow:
	rm -rf $(FLOW_DIR)

# Endpoints under each timing exception in both modes, on the routed database
# and a revision's mode constraints, as sign-off reads them
RECORD_DIR_base = build/records
RECORD_DIR_1066 = build/records_1066
RECORD_DIR_compact = build/records_compact
RECORD_DIR ?= $(RECORD_DIR_$(REVISION))
RECORD_DB  ?= $(FLOW_DIR)/6_1_eco.odb
MODE_SDC_base = constraints/punata_MODE.sdc
MODE_SDC_1066 = constraints/punata_1066_MODE.sdc
MODE_SDC_compact = constraints/punata_stepping_MODE.sdc
.PHONY: exceptions
exceptions:
	@test -n "$(RECORD_DIR)" || { echo "exceptions: no record of revision $(REVISION)"; exit 1; }
	@mkdir -p $(RECORD_DIR)
	@for mode in func shift; do \
	  EXCEPTION_SDC=$(subst MODE,$$mode,$(MODE_SDC_$(REVISION))) \
	  EXCEPTION_MODE=$$mode EXCEPTION_DB=$(RECORD_DB) EXCEPTION_OUT=$(RECORD_DIR) \
	    $(run_layout) scripts/report_exceptions.tcl > $(RECORD_DIR)/exceptions_$$mode.log 2>&1 \
	    || { tail -n 20 $(RECORD_DIR)/exceptions_$$mode.log; echo "exceptions: $$mode failed"; exit 1; }; \
	  cat $(RECORD_DIR)/exceptions_$$mode.txt; \
	done

# Figures of the signed-off base for its run record: worst endpoints by group
# in both modes, clock trees, trunk rule and hold buffers, from the routed
# database and the parasitics of the whole sign-off, then sign-off's own
# figures of that run
RECORD_SIGNOFF ?= build/signoff/$(REVISION)
.PHONY: base-record
base-record: exceptions
	@for mode in func shift; do \
	  RECORD_SDC=$(subst MODE,$$mode,$(MODE_SDC_$(REVISION))) \
	  RECORD_MODE=$$mode RECORD_OUT=$(RECORD_DIR) RECORD_DB=$(RECORD_DB) \
	  RECORD_SPEF_SLOW=$(RECORD_SIGNOFF)/parasitics/SS.spef RECORD_SPEF_FAST=$(RECORD_SIGNOFF)/parasitics/FF.spef \
	    $(run_layout) scripts/base_record.tcl > $(RECORD_DIR)/base_record_$$mode.log 2>&1 \
	    || { tail -n 20 $(RECORD_DIR)/base_record_$$mode.log; echo "base-record: $$mode failed"; exit 1; }; \
	  cat $(RECORD_DIR)/base_record_$$mode.txt; \
	done
	@$(PYTHON_EXE) scripts/base_record_signoff.py $(RECORD_SIGNOFF) > $(RECORD_DIR)/base_record_signoff.txt; \
	status=$$?; cat $(RECORD_DIR)/base_record_signoff.txt; exit $$status
