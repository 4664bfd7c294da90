# Metal-only ECO stage on the speed grade's routed layout

# The stage reads the speed grade's routed database and writes into a folder
# of its own
export METAL_SOURCE   = build/flow_1066
FLOW_DIR              = build/flow_1066_metal
export METAL_PATCH   ?= tests/cases/metal_dry_run.patch

# A new or changed net whose driver can't hold it within this transition at
# SS (ps) refuses the patch. The patch nets route on M2 to M5 alone, which
# keeps them off the clock trunks' M6 and M7 and the supplies above.
export METAL_MAX_SLEW  = 75
export METAL_MIN_LAYER = M2
export METAL_MAX_LAYER = M5
METAL_SETTINGS        = $(CORNER_SETTINGS) METAL_PATCH METAL_MAX_SLEW METAL_MIN_LAYER METAL_MAX_LAYER \
                        ROUTE_ITERATIONS TAP_CELL FILL_CELLS

METAL_STAGE   = $(FLOW_DIR)/6_2_metal
METAL_SCRIPTS = flow/metal_eco.tcl flow/metal_route.tcl flow/metal_splice.py flow/load.tcl $(CORNER_SCRIPTS)
metal_steps   = { test -f $(METAL_SOURCE)/6_1_eco.odb && \
                  METAL_STEP=edit $(run_layout) flow/metal_eco.tcl && \
                  $(run_layout) flow/metal_route.tcl && \
                  $(PYTHON_EXE) flow/metal_splice.py --patched $(METAL_STAGE).patched.def \
                    --routed $(METAL_STAGE).routed.def --nets $(METAL_STAGE).nets --out $(METAL_STAGE).spliced.def && \
                  METAL_STEP=save $(run_layout) flow/metal_eco.tcl && \
                  METAL_STEP=report $(run_layout) flow/metal_eco.tcl; }

.PHONY: metal metal-refusal check-wiring check-wiring-bad

# The speed grade's routed layout, built first where it is missing or stale
.PHONY: speed-grade-layout
speed-grade-layout:
	@$(MAKE) --no-print-directory eco REVISION=1066 SYNTH_DIR=build/synth_1066 FLOW_DIR=$(METAL_SOURCE)

metal: speed-grade-layout
	$(call stage,6_2_metal,$(FLOW_DIR),$(METAL_STAGE).odb,$(METAL_SOURCE)/6_1_eco.done $(METAL_PATCH) $(METAL_SCRIPTS),$(METAL_SETTINGS),$(metal_steps))
	$(call stage,6_2_metal_gds,$(FLOW_DIR),$(METAL_STAGE).gds,$(FLOW_DIR)/6_2_metal.done flow/merge_gds.py,$(GDS_SETTINGS),$(merge_gds) --def $(METAL_STAGE).def --out $(METAL_STAGE).gds)
	@cat $(FLOW_DIR)/reports/6_2_metal_patch.txt $(FLOW_DIR)/reports/6_2_metal.txt
	@grep '^6_2_metal' $(FLOW_DIR)/times.txt | tail -n 2

# The stage on a patch that overloads an x1 spare inverter, in a folder of its
# own. It passes only where the stage refuses, naming that inverter's net.
METAL_OVERLOAD_PATCH = tests/cases/metal_overload.patch
METAL_REFUSAL_DIR    = build/flow_1066_metal_refusal
metal-refusal:
	@mkdir -p $(METAL_REFUSAL_DIR)
	@net=$$(awk '$$1 == "gate" && $$3 == "inv" { for (i = 4; i <= NF; i++) if ($$i ~ /^Y=/) print substr($$i, 3) }' $(METAL_OVERLOAD_PATCH)); \
	rm -f $(METAL_REFUSAL_DIR)/6_2_metal.done; \
	if $(MAKE) --no-print-directory metal FLOW_DIR=$(METAL_REFUSAL_DIR) METAL_PATCH=$(METAL_OVERLOAD_PATCH) \
	     > $(METAL_REFUSAL_DIR)/refusal.log 2>&1; then \
	  echo "metal-refusal: the stage took the overload patch"; exit 1; \
	fi; \
	grep '^metal: refused' $(METAL_REFUSAL_DIR)/6_2_metal.log; \
	if [ -n "$$net" ] && grep -q "^metal: refused: net $$net, driven by spare_c[0-9]*_inv_[0-9]*/Y (INVx1_" $(METAL_REFUSAL_DIR)/6_2_metal.log; then \
	  echo "metal-refusal: the stage refused the patch on $$net, as it must"; \
	else \
	  echo "metal-refusal: the stage failed without refusing the x1 inverter's net $${net:-(none in the patch)}"; exit 1; \
	fi

# The project's own wiring check of the stage's DEF against its input
check_wiring = $(PYTHON_EXE) scripts/check_wiring.py --before $(METAL_SOURCE)/6_1_eco.def \
               --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --layers $(METAL_MIN_LAYER)-$(METAL_MAX_LAYER)
check-wiring: metal
	@$(check_wiring) --after $(METAL_STAGE).def > $(FLOW_DIR)/check_wiring.log 2>&1; status=$$?; \
	cat $(FLOW_DIR)/check_wiring.log; exit $$status

# The same check on a copy with one segment of an untouched clock net moved
# by a track; it must fail on that net and layer
check-wiring-bad: metal
	@spoiled=$$($(PYTHON_EXE) tests/cases/wiring_bad.py --before $(METAL_SOURCE)/6_1_eco.def \
	  --after $(METAL_STAGE).def --out $(FLOW_DIR)/wiring_bad.def) || exit 1; \
	echo "$$spoiled"; set -- $$spoiled; \
	$(check_wiring) --after $(FLOW_DIR)/wiring_bad.def > $(FLOW_DIR)/check_wiring_bad.log 2>&1; status=$$?; \
	grep '^FAIL\|^wiring check' $(FLOW_DIR)/check_wiring_bad.log; \
	if [ $$status -ne 0 ] && grep -qF "FAIL: net $$3, layer $$5:" $(FLOW_DIR)/check_wiring_bad.log; then \
	  echo "check-wiring-bad: the check fails on the moved segment, as it must"; \
	else \
	  echo "check-wiring-bad: the check did not fail on net $$3, layer $$5"; exit 1; \
	fi
