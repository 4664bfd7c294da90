# Hand-off views of a revision, under build/views/REVISION

REVISION  ?= base
VIEWS_DIR ?= build/views/$(REVISION)

# revisions
VIEW_STAGE_base         = 6_1_eco
VIEW_STAGE_stepping     = 7_stepping
VIEW_SDC_func_base      = constraints/punata_func.sdc
VIEW_SDC_shift_base     = constraints/punata_shift.sdc
VIEW_SDC_func_stepping  = constraints/punata_stepping_func.sdc
VIEW_SDC_shift_stepping = constraints/punata_stepping_shift.sdc
VIEW_STAGE_1066         = 6_1_eco
VIEW_SDC_func_1066      = constraints/punata_1066_func.sdc
VIEW_SDC_shift_1066     = constraints/punata_1066_shift.sdc
VIEW_STAGE_compact      = 6_1_eco
VIEW_SDC_func_compact   = constraints/punata_stepping_func.sdc
VIEW_SDC_shift_compact  = constraints/punata_stepping_shift.sdc

VIEW_STAGE = $(VIEW_STAGE_$(REVISION))
VIEW_BASE  = $(FLOW_DIR)/$(VIEW_STAGE)
VIEW_MODES = func shift
view_sdc   = $(VIEW_SDC_$(1)_$(REVISION))

# corners
# The typical corner comes in only where the kit ships every TT library that
# the slow corner uses. The macros have a typical view only, which serves at
# every corner.
TYPICAL_LIBS      = $(subst _SS_,_TT_,$(LIBS))
VIEW_LIBS_slow    = $(LIBS)
VIEW_LIBS_typical = $(TYPICAL_LIBS)
VIEW_LIBS_fast    = $(FAST_LIBS)
VIEW_CORNERS      = slow $(if $(filter-out $(wildcard $(TYPICAL_LIBS)),$(TYPICAL_LIBS)),,typical) fast
corner_tag        = $(patsubst slow,ss,$(patsubst typical,tt,$(patsubst fast,ff,$(1))))

export REVISION VIEWS_DIR
export VIEW_DB  = $(VIEW_BASE).odb

VIEW_FILES = punata.gds punata.lef punata.v punata_lvs.v punata.spef \
             $(foreach mode,$(VIEW_MODES),punata_$(mode).sdc \
               $(foreach corner,$(VIEW_CORNERS),punata_$(mode)_$(call corner_tag,$(corner)).lib))
VIEW_SETTINGS = TECH_LEF SC_LEFS MACRO_LEFS TAP_CELL FILL_CELLS REVISION

.PHONY: views views-revision views-layout views-gds views-constraints views-check views-read-back views-check-bad \
        pin-order pin-order-check pin-order-check-bad

views: views-gds views-layout $(foreach mode,$(VIEW_MODES),views-sdc-$(mode) \
         $(foreach corner,$(VIEW_CORNERS),views-model-$(mode)-$(corner)))
	@cd $(VIEWS_DIR) && ls -l $(VIEW_FILES)

views-revision:
	@test -n "$(VIEW_STAGE)" || { echo "views: REVISION is base, stepping, 1066 or compact, not $(REVISION)"; exit 1; }
	@for file in $(VIEW_BASE).odb $(VIEW_BASE).gds $(VIEW_BASE).def \
	    $(foreach mode,$(VIEW_MODES),$(call view_sdc,$(mode))); do \
	  test -f $$file || { echo "views: $(REVISION) has no $$file"; exit 1; }; \
	done

views-gds: views-revision
	$(call stage,gds,$(VIEWS_DIR),$(VIEWS_DIR)/punata.gds,$(VIEW_BASE).gds,REVISION,cp $(VIEW_BASE).gds $(VIEWS_DIR)/punata.gds)

# LEF abstract, logical and physical netlists, and the parasitics. The kit's
# extraction rules hold one RC corner, which serves every timing corner.
views-layout: views-revision
	$(call stage,layout,$(VIEWS_DIR),$(VIEWS_DIR)/punata.spef,$(VIEW_DB) flow/views_layout.tcl,$(VIEW_SETTINGS),$(run_layout) flow/views_layout.tcl)

# The Liberty models are written from copies of the constraints without the
# port drivers. A driving cell on the clock port would be counted into every
# arc of the model, and the integrator adds the real driver again.
VIEW_SDC_DIRS = $(sort $(dir $(foreach mode,$(VIEW_MODES),$(call view_sdc,$(mode)))))
views-constraints:
	@mkdir -p $(VIEWS_DIR)/model_constraints
	@for file in $(addsuffix *,$(VIEW_SDC_DIRS)); do \
	  sed '/^[[:space:]]*set_driving_cell/d' $$file > $(VIEWS_DIR)/model_constraints/$$(basename $$file); \
	done
	@! grep -l set_driving_cell $(VIEWS_DIR)/model_constraints/* || { echo "views: a driver is left in the model constraints"; exit 1; }

# the SDC of each mode, as the layout reads it
run_sdc = VIEW_KIND=sdc VIEW_MODE=$(1) VIEW_CORNER=slow VIEW_SDC=$(call view_sdc,$(1)) VIEW_LIBS="$(LIBS)" \
          $(run_layout) flow/views_timing.tcl
views-sdc-%: views-layout
	$(call stage,sdc_$*,$(VIEWS_DIR),$(VIEWS_DIR)/punata_$*.sdc,$(VIEWS_DIR)/layout.done flow/views_timing.tcl $(SDC_DEPS) $(call view_sdc,$*),$(VIEW_SETTINGS) LIBS,$(call run_sdc,$*))

# a Liberty model for each mode and corner, each in a session of its own
model_mode   = $(word 1,$(subst -, ,$(1)))
model_corner = $(word 2,$(subst -, ,$(1)))
model_file   = $(VIEWS_DIR)/punata_$(call model_mode,$(1))_$(call corner_tag,$(call model_corner,$(1))).lib
model_sdc    = $(VIEWS_DIR)/model_constraints/$(notdir $(call view_sdc,$(call model_mode,$(1))))
run_model    = VIEW_KIND=model VIEW_MODE=$(call model_mode,$(1)) VIEW_CORNER=$(call model_corner,$(1)) \
               VIEW_SDC=$(call model_sdc,$(1)) VIEW_LIBS="$(VIEW_LIBS_$(call model_corner,$(1)))" \
               $(run_layout) flow/views_timing.tcl
views-model-%: views-layout views-constraints
	$(call stage,model_$*,$(VIEWS_DIR),$(call model_file,$*),$(VIEWS_DIR)/layout.done flow/views_timing.tcl $(VIEWS_DIR)/model_constraints/*,$(VIEW_SETTINGS) VIEW_LIBS_$(call model_corner,$*),$(call run_model,$*))

# Read-back of every view
# The clock ports and the two resets are left out of the port comparison.
# Their exceptions ignore the clock latency, which a model's arcs contain.
VIEW_CHECK_DIR   = $(VIEWS_DIR)/check
VIEW_CHECK_SKIP  = clk ring_clk rst_n ring_rst_n
# scan_en's shift bound into the ring flops ignores the clock latency too
export VIEW_LATENCY_FREE = scan_en:ring_clk
VIEW_PORT_MARGIN = 5
VIEW_FLOW_MARGIN = 0.5
export VIEW_CHECK_DIR

check_view = CHECK_KIND=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_SDC=$(call view_sdc,$(2)) \
             VIEW_LIBS="$(VIEW_LIBS_$(3))" VIEW_MODEL=$(VIEWS_DIR)/punata_$(2)_$(call corner_tag,$(3)).lib \
             $(run_layout) scripts/views_check.tcl > $(VIEW_CHECK_DIR)/$(1)_$(2)_$(3).log 2>&1 || status=1;
views-check: views
	@$(MAKE) --no-print-directory views-read-back

views-read-back:
	@mkdir -p $(VIEW_CHECK_DIR)
	@rm -f $(VIEW_CHECK_DIR)/*.txt
	@start=$$(date +%s); status=0; \
	CHECK_KIND=lef $(run_layout) scripts/views_check.tcl > $(VIEW_CHECK_DIR)/lef.log 2>&1 || status=1; \
	CHECK_KIND=flow SDC_FILES=$(call view_sdc,func) $(run_layout) scripts/views_check.tcl \
	  > $(VIEW_CHECK_DIR)/flow.log 2>&1 || status=1; \
	CHECK_KIND=lvs $(run_layout) scripts/views_check.tcl > $(VIEW_CHECK_DIR)/lvs.log 2>&1 || status=1; \
	$(foreach mode,$(VIEW_MODES),$(foreach kind,source sdc,$(call check_view,$(kind),$(mode),slow))) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach kind,flat model,$(call check_view,$(kind),$(mode),$(corner))))) \
	$(PYTHON_EXE) scripts/views_check.py --views $(VIEWS_DIR) --files $(VIEW_FILES) \
	  --gds $(VIEW_BASE).gds --def $(VIEW_BASE).def --flow-report $(FLOW_DIR)/reports/$(VIEW_STAGE).txt \
	  --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) --skip $(VIEW_CHECK_SKIP) \
	  --port-margin $(VIEW_PORT_MARGIN) --flow-margin $(VIEW_FLOW_MARGIN) \
	  > $(VIEW_CHECK_DIR)/summary.txt 2>&1 || status=1; \
	cat $(VIEW_CHECK_DIR)/summary.txt; \
	echo "views-check: $(REVISION) read back in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The read-back of spoiled copies of the views must fail: the layout's copy
# on its GDS, LEF, LVS netlist, functional SDC, functional SS model and
# scan_en in the shift FF model, and nowhere else, the parasitics' copy on the
# timing of the flow's corners. The
# second is timed at one mode and corner only.
VIEWS_BAD_DIR = build/views/$(REVISION)_bad
views-check-bad: views
	@rm -rf $(VIEWS_BAD_DIR)_layout $(VIEWS_BAD_DIR)_parasitics
	@$(PYTHON_EXE) tests/cases/views_bad.py $(VIEWS_DIR) $(VIEWS_BAD_DIR)_layout layout
	@$(PYTHON_EXE) tests/cases/views_bad.py $(VIEWS_DIR) $(VIEWS_BAD_DIR)_parasitics parasitics
	@! $(MAKE) --no-print-directory views-read-back VIEWS_DIR=$(VIEWS_BAD_DIR)_layout > $(VIEWS_BAD_DIR)_layout.log 2>&1
	@! $(MAKE) --no-print-directory views-read-back VIEWS_DIR=$(VIEWS_BAD_DIR)_parasitics VIEW_MODES=func VIEW_CORNERS=slow \
	  > $(VIEWS_BAD_DIR)_parasitics.log 2>&1
	@grep -h '^FAIL' $(VIEWS_BAD_DIR)_layout.log $(VIEWS_BAD_DIR)_parasitics.log | cut -c1-160
	@if grep -q "^FAIL: punata.gds is the revision's" $(VIEWS_BAD_DIR)_layout.log && \
	   grep -q "^FAIL: every LEF pin .*l2_wr_valid" $(VIEWS_BAD_DIR)_layout.log && \
	   grep -q "^FAIL: func slow: .*l2_wr_ready" $(VIEWS_BAD_DIR)_layout.log && \
	   grep -q "^FAIL: punata_lvs.v links with" $(VIEWS_BAD_DIR)_layout.log && \
	   grep -q "^FAIL: func slow setup WNS .* from the netlist and punata_func.sdc" $(VIEWS_BAD_DIR)_layout.log && \
	   grep -q "^FAIL: shift fast: .*scan_en" $(VIEWS_BAD_DIR)_layout.log && \
	   [ $$(grep -c "^FAIL: .*\(typical\|fast\|shift\)" $(VIEWS_BAD_DIR)_layout.log) -eq 1 ] && \
	   grep -q "^FAIL: slow setup WNS .* with the views' SPEF" $(VIEWS_BAD_DIR)_parasitics.log; then \
	  echo "views-check-bad: the read-back fails on each spoiled view, as it must"; \
	else \
	  echo "views-check-bad: the read-back did not fail on every spoiled view"; exit 1; \
	fi

# Pin order of the base revision, and the same table from every revision in
# its outline. The compact keeps each pin's edge, order and layer, and its
# offsets join the tables.
PIN_ORDER_DEFS = build/flow/$(VIEW_STAGE_base).def build/flow/$(VIEW_STAGE_stepping).def \
                 build/flow_1066/$(VIEW_STAGE_1066).def
PIN_ORDER_COMPACT_DEF = build/flow_compact/$(VIEW_STAGE_compact).def
pin-order:
	$(PYTHON_EXE) scripts/pin_order.py --def build/flow/$(VIEW_STAGE_base).def --compact $(PIN_ORDER_COMPACT_DEF) \
	  --commit $$(git rev-parse --short HEAD) --out doc/pin_order.rst

pin-order-check:
	$(PYTHON_EXE) scripts/pin_order.py --check --doc doc/pin_order.rst $(foreach def,$(PIN_ORDER_DEFS),--def $(def)) \
	  --compact $(PIN_ORDER_COMPACT_DEF)

# The same check against a copy of the base DEF with one pin moved; it must fail
PIN_ORDER_BAD_DEF = build/views/pin_order_bad/$(VIEW_STAGE_base).def
pin-order-check-bad:
	@mkdir -p $(dir $(PIN_ORDER_BAD_DEF))
	@$(PYTHON_EXE) tests/cases/pin_order_bad.py $(FLOW_DIR)/$(VIEW_STAGE_base).def $(PIN_ORDER_BAD_DEF)
	@$(PYTHON_EXE) scripts/pin_order.py --check --def $(FLOW_DIR)/$(VIEW_STAGE_base).def --def $(PIN_ORDER_BAD_DEF) \
	  > $(dir $(PIN_ORDER_BAD_DEF))check.log 2>&1; status=$$?; \
	cat $(dir $(PIN_ORDER_BAD_DEF))check.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL: .* differ in pin order' $(dir $(PIN_ORDER_BAD_DEF))check.log; then \
	  echo "pin-order-check-bad: the check fails on the moved pin, as it must"; \
	else \
	  echo "pin-order-check-bad: the check did not fail on the moved pin"; exit 1; \
	fi
	@$(PYTHON_EXE) tests/cases/pin_order_bad.py $(PIN_ORDER_COMPACT_DEF) $(dir $(PIN_ORDER_BAD_DEF))compact.def
	@$(PYTHON_EXE) scripts/pin_order.py --check --def build/flow/$(VIEW_STAGE_base).def \
	  --compact $(dir $(PIN_ORDER_BAD_DEF))compact.def > $(dir $(PIN_ORDER_BAD_DEF))check_compact.log 2>&1; status=$$?; \
	cat $(dir $(PIN_ORDER_BAD_DEF))check_compact.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL: .*compact.def .* differ in pin order' $(dir $(PIN_ORDER_BAD_DEF))check_compact.log; then \
	  echo "pin-order-check-bad: the check fails on the compact's moved pin, as it must"; \
	else \
	  echo "pin-order-check-bad: the check did not fail on the compact's moved pin"; exit 1; \
	fi
