# Equivalence of a stage's netlist with the RTL, with scan_en held at 0 and
# the scan outputs, which the RTL ties low, taken off both sides. Two clocks
# need control_rule off, so glitches and crossings are left to sign-off.

EQ_DIR     = $(realpath build)/eqcheck
EQ_CLOCKS  = $(call json_list,[c["port"] for c in d["clocks"]])
EQ_WALL   ?= 1800
comma      = ,
quoted     = $(subst $() ,$(comma) ,$(foreach word,$(1),'$(word)'))

equivalence: $(if $(filter $(FLOW_DIR)/3_3_place_gp.odb,$(EQ_DB)),place-3_3)
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@start=$$(date +%s); \
	$(GATESYN) ref --top $(DESIGN_TOP) $(foreach lib,$(LIBS),--lib $(lib)) \
	  $(if $(MERGE_ENTRIES),-G MERGE_ENTRIES=$(MERGE_ENTRIES)) --remove-port $(SCAN_OUT_PORT) \
	  --findings $(EQ_DIR)/in/ref.findings --threads $(THREADS) -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }; \
	NETLIST_DB=$(EQ_DB) NETLIST_OUT=$(EQ_DIR)/in/net.v NETLIST_DROP_PORTS=$(SCAN_OUT_PORT) \
	  $(run_check) flow/write_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 || { tail -n 20 $(EQ_DIR)/netlist.log; exit 1; }; \
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages; \
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQ_DIR)/in/ref.findings; then golden_x=dont_care; fi; \
	sed -e "s|@TOP@|$(DESIGN_TOP)|g" -e "s|@LIBS@|$(call quoted,$(LIBS))|" -e "s|@GOLDEN_X@|$$golden_x|" \
	  -e "s|@CLOCKS@|$(call quoted,$(EQ_CLOCKS))|" -e "s|@SCAN_ENABLE@|$(SCAN_ENABLE_PORT)|" \
	  -e "s|@TAP_CELL@|$(TAP_CELL)|" -e "s|@WALL@|$(EQ_WALL)|" -e "s|@THREADS@|$(THREADS)|" \
	  $(EQ_JOB_TEMPLATE) > $(EQ_DIR)/job.yaml; \
	echo "eqcheck: $(EQ_DB) against the RTL, golden_x $$golden_x, in $(EQ_DIR)"; \
	cd $(EQ_DIR) && $(PINNED) $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -n 5 $(EQ_DIR)/run.log; \
	echo "eqcheck: exit $$status in $$(( $$(date +%s) - start )) s"; \
	exit $$status
