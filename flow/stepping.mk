# Second stepping: timing ECO on the signed-off base, its checks and GDS

# Constraints of the second stepping: the base's modes with 10 ps of hold
# uncertainty and a 75 ps limit on data transitions
STEPPING_SDC_FILES      = constraints/punata_stepping_func.sdc
STEPPING_SDC_DEPS       = $(STEPPING_SDC_FILES) constraints/punata_stepping_shift.sdc

# Margins on extracted wires (percent of the slew limit, and ps). Sign-off's
# own extraction read the base's worst hold end 0.4 ps worse than the flow,
# and the new wires move a few ends by a picosecond or two, so ends within
# 4 ps get a buffer. A hold buffer goes in only where setup at SS keeps
# 30 ps, twice the buffer's delay there.
export STEPPING_SLEW_MARGIN = 5
export STEPPING_HOLD_MARGIN = 4
export STEPPING_HOLD_SETUP_ROOM = 30
export STEPPING_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export STEPPING_PASSES  = 3
STEPPING_SETTINGS       = $(CORNER_SETTINGS) STEPPING_SDC_FILES STEPPING_SLEW_MARGIN STEPPING_HOLD_MARGIN \
                          STEPPING_HOLD_SETUP_ROOM STEPPING_HOLD_BUFFER STEPPING_PASSES ROUTE_ITERATIONS FILL_CELLS

.PHONY: stepping eco-headroom check-stepping check-stepping-bad signoff-stepping signoff-stepping-quick signoff-stepping-base

# Headroom of the base under the new margins
eco-headroom: eco
	@$(run_layout) scripts/eco_headroom.tcl > $(FLOW_DIR)/eco_headroom.log 2>&1 || { tail -n 20 $(FLOW_DIR)/eco_headroom.log; exit 1; }
	@cat $(FLOW_DIR)/reports/eco_headroom.txt

# The stepping's layout, netlist and GDS. The stage reads the stepping's
# constraints in place of the base's, for this command alone.
stepping: eco
	$(call stage,7_stepping,$(FLOW_DIR),$(FLOW_DIR)/7_stepping.odb,$(FLOW_DIR)/6_1_eco.done flow/stepping.tcl $(CORNER_SCRIPTS) $(STEPPING_SDC_DEPS),$(STEPPING_SETTINGS),SDC_FILES='$(STEPPING_SDC_FILES)' $(run_layout) flow/stepping.tcl)
	$(call stage,7_stepping_gds,$(FLOW_DIR),$(FLOW_DIR)/7_stepping.gds,$(FLOW_DIR)/7_stepping.done flow/merge_gds.py,$(GDS_SETTINGS),$(merge_gds) --def $(FLOW_DIR)/7_stepping.def --out $(FLOW_DIR)/7_stepping.gds)
	@cat $(FLOW_DIR)/reports/7_stepping.txt

# Targets that sign-off does not measure, on the stepping against the base.
# The first run lists the base's setup failures at SS for the second.
CHECK_STEPPING_DB ?= $(FLOW_DIR)/7_stepping.odb
check_stepping     = SDC_FILES='$(STEPPING_SDC_FILES)' CHECK_BASE_DEF=$(FLOW_DIR)/6_1_eco.def \
                     CHECK_ENDS=$(FLOW_DIR)/check_stepping_base_ends.txt
check_stepping_base = $(check_stepping) CHECK_ROLE=base CHECK_DB=$(FLOW_DIR)/6_1_eco.odb CHECK_SPEF=$(FLOW_DIR)/6_1_eco.spef \
                     $(run_layout) scripts/check_stepping.tcl > $(FLOW_DIR)/check_stepping_base.log 2>&1 \
                     || { tail -n 20 $(FLOW_DIR)/check_stepping_base.log; exit 1; }
check-stepping: stepping
	@$(check_stepping_base)
	@$(check_stepping) CHECK_DB=$(CHECK_STEPPING_DB) CHECK_SPEF=$(CHECK_STEPPING_DB:.odb=.spef) \
	  $(run_layout) scripts/check_stepping.tcl > $(FLOW_DIR)/check_stepping.log 2>&1; status=$$?; \
	grep -E '^(pass|FAIL|stepping targets)' $(FLOW_DIR)/check_stepping.log; \
	grep -q '^stepping targets: all checks pass' $(FLOW_DIR)/check_stepping.log && test $$status -eq 0

# The same check on a spoiled copy of the stepping's database; every target
# must fail
check-stepping-bad: stepping
	@$(check_stepping_base)
	@$(check_stepping) CHECK_SPOIL=tests/cases/stepping_bad.tcl CHECK_DB=$(CHECK_STEPPING_DB) CHECK_SPEF=$(CHECK_STEPPING_DB:.odb=.spef) \
	  $(run_layout) scripts/check_stepping.tcl > $(FLOW_DIR)/check_stepping_bad.log 2>&1; \
	log=$(FLOW_DIR)/check_stepping_bad.log; grep -E '^FAIL|^stepping targets' $$log; \
	if grep -q '^stepping targets: .* checks fail' $$log && grep -q '^FAIL: .* cells moved' $$log && \
	   grep -q '^FAIL: .* macros' $$log && grep -q '^FAIL: .* registers' $$log && grep -q '^FAIL: power grid' $$log && \
	   grep -q '^FAIL: setup' $$log && grep -q '^FAIL: hold buffers' $$log && grep -q '^FAIL: SLVT' $$log; then \
	  echo "check-stepping-bad: every target fails on the spoiled stepping, as it must"; \
	else \
	  echo "check-stepping-bad: the check did not fail on every spoiled target"; exit 1; \
	fi

# Sign-off of the stepping: the whole run, and its timing and frozen checks
# alone. The last target judges the base under the stepping's limits.
signoff-stepping: stepping
	$(SIGNOFF) run signoff/punata_eco.toml --out build/signoff/stepping -j $(SIGNOFF_JOBS) $(RECORD)

signoff-stepping-quick: stepping
	$(SIGNOFF) run signoff/punata_eco.toml --only slack,electrical,clocks,frozen \
	  --out build/signoff/stepping_quick -j $(SIGNOFF_JOBS)

signoff-stepping-base: eco
	$(SIGNOFF) run signoff/punata_eco.toml -D layout=6_1_eco --only slack,electrical,clocks \
	  --out build/signoff/stepping_base -j $(SIGNOFF_JOBS)
