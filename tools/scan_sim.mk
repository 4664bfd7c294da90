# Scan shift through every chain of a netlist, and the four-state check of the
# control outputs after each reset, both in Poppy. A run passes only with exit 0
# and its PASS line.

POPPY            ?= poppy
SCAN_SIM_THREADS ?= 2
SCAN_SIM_SEED    ?= 1
SCAN_SIM_TIMEOUT ?= 600
POPPY_RUN         = timeout $(SCAN_SIM_TIMEOUT) $(POPPY) sim --timescale 1ns/1ps \
                    --threads $(SCAN_SIM_THREADS) --seed $(SCAN_SIM_SEED)

# netlist under test
# By default the netlist of the latest placed database. SCAN_NETLIST=FILE
# takes any other, such as the routed one.
SCAN_DIR     ?= build/scan
SCAN_DB      ?= $(lastword $(wildcard $(FLOW_DIR)/3_3_place_gp.odb $(FLOW_DIR)/3_5_place_dp.odb))
SCAN_NETLIST ?= $(SCAN_DIR)/punata_placed.v

# The kit has models of the RVT cells only. The other flavours behave the
# same, so they get renamed copies in the build folder.
SCAN_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
SCAN_VTS         = R L SL
SCAN_MACRO_MODELS = $(foreach macro,$(MACROS),sim/$(macro).sv)

# The bad case exchanges the scan inputs of flop 500 of chain 3 and flop 600
# of chain 9, which joins the head of each chain to the tail of the other.
SCAN_BAD_SWAP ?= 3:500 9:600

RESET_X_DIR  ?= build/reset_x
RESET_X_RTL  ?= $(RTL_FILES)
RESET_X_BAD  ?= tests/cases/reset_x_bad.patch
# models of the kit cells that the RTL instantiates
RESET_X_CELL_MODELS = $(filter-out $(SCAN_MACRO_MODELS),$(wildcard sim/*.sv))

.PHONY: scan-cells scan-sim scan-sim-bad scan-netlist reset-x reset-x-bad reset-x-netlist

$(SCAN_DIR)/punata_placed.v: $(SCAN_DB) flow/write_netlist.tcl
	@test -n "$(SCAN_DB)" || { echo "scan-sim: no placed database in $(FLOW_DIR)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@echo "scan-sim: netlist of $(SCAN_DB)"
	@NETLIST_DB=$(SCAN_DB) NETLIST_OUT=$@ NETLIST_DROP_PORTS= THREADS=$(SCAN_SIM_THREADS) \
	  $(run_check) flow/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 || { tail -n 20 $(SCAN_DIR)/netlist.log; exit 1; }

scan-netlist: $(SCAN_NETLIST)

scan-cells:
	@mkdir -p $(SCAN_DIR)/cells
	@for vt in $(SCAN_VTS); do \
	  for model in $(SCAN_CELL_MODELS)/asap7sc7p5t_*.v $(SCAN_CELL_MODELS)/empty.v; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model; \
	  done > $(SCAN_DIR)/cells/asap7_$$vt.v; \
	done

scan-sim: $(SCAN_NETLIST) scan-cells
	@start=$$(date +%s); status=0; rm -f $(SCAN_DIR)/scan_chains.svh; \
	python3 scripts/scan_chains.py trace $(SCAN_NETLIST) $(SCAN_DIR)/scan_chains.svh \
	  --domains "$(SCAN_DOMAINS)" > $(SCAN_DIR)/trace.log 2>&1 || status=1; \
	cat $(SCAN_DIR)/trace.log; \
	test -f $(SCAN_DIR)/scan_chains.svh || exit 1; \
	{ echo -nospecify; echo +incdir+$(SCAN_DIR); echo +incdir+tb; \
	  printf '%s\n' $(foreach vt,$(SCAN_VTS),$(SCAN_DIR)/cells/asap7_$(vt).v) $(SCAN_MACRO_MODELS) \
	    $(SCAN_NETLIST) tb/scan_shift_tb.sv; } > $(SCAN_DIR)/files.f; \
	if $(POPPY_RUN) -f $(SCAN_DIR)/files.f --top scan_shift_tb > $(SCAN_DIR)/sim.log 2>&1 && \
	   grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/sim.log; then :; else status=1; fi; \
	grep -vE '^\s+Time:' $(SCAN_DIR)/sim.log | tail -n 24; \
	echo "scan-sim: $(SCAN_NETLIST), $$(( $$(date +%s) - start )) s, $$([ $$status = 0 ] && echo pass || echo FAIL)"; \
	exit $$status

# The same check on a netlist copy with two chains crossed; it must fail
scan-sim-bad: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)/bad
	@python3 scripts/scan_chains.py swap $(SCAN_NETLIST) $(SCAN_DIR)/bad/punata_swapped.v $(SCAN_BAD_SWAP)
	@$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(SCAN_DIR)/bad \
	  SCAN_NETLIST=$(SCAN_DIR)/bad/punata_swapped.v > $(SCAN_DIR)/bad/check.log 2>&1; \
	grep -E '^FAIL|^ERROR|^SCAN SHIFT|^scan-sim' $(SCAN_DIR)/bad/check.log; \
	if grep -q '^SCAN SHIFT FAIL' $(SCAN_DIR)/bad/check.log && grep -q '^FAIL chain' $(SCAN_DIR)/bad/check.log; then \
	  echo "scan-sim-bad: the trace and the shift both fail on the crossed chains, as they must"; \
	else \
	  echo "scan-sim-bad: the check did not fail on the crossed chains"; exit 1; \
	fi

# four-state reset check of the RTL
reset-x:
	@mkdir -p $(RESET_X_DIR)
	@{ echo -DFUNCTIONAL; echo +incdir+tb; \
	  printf '%s\n' $(SCAN_MACRO_MODELS) $(RESET_X_CELL_MODELS) $(RESET_X_RTL) tb/reset_x_tb.sv; } \
	  > $(RESET_X_DIR)/files.f
	@start=$$(date +%s); status=0; \
	if $(POPPY_RUN) -f $(RESET_X_DIR)/files.f --top reset_x_tb > $(RESET_X_DIR)/sim.log 2>&1 && \
	   grep -q '^RESET X PASS' $(RESET_X_DIR)/sim.log; then :; else status=1; fi; \
	grep -vE '^\s+Time:' $(RESET_X_DIR)/sim.log | tail -n 30; \
	echo "reset-x: $$(( $$(date +%s) - start )) s, $$([ $$status = 0 ] && echo pass || echo FAIL)"; \
	exit $$status

# The same check on an RTL copy that lacks one reset assignment; it must fail
reset-x-bad:
	@rm -rf $(RESET_X_DIR)/bad && mkdir -p $(RESET_X_DIR)/bad
	@cp -r rtl $(RESET_X_DIR)/bad/rtl
	@patch -s -p1 -d $(RESET_X_DIR)/bad < $(RESET_X_BAD) || { echo "reset-x-bad: $(RESET_X_BAD) does not apply"; exit 1; }
	@$(MAKE) --no-print-directory reset-x RESET_X_DIR=$(RESET_X_DIR)/bad \
	  RESET_X_RTL="$(addprefix $(RESET_X_DIR)/bad/,$(RESET_X_RTL))" > $(RESET_X_DIR)/bad/check.log 2>&1; \
	grep -E '^ERROR|unknown in|^RESET X|^reset-x' $(RESET_X_DIR)/bad/check.log; \
	if grep -q '^RESET X FAIL' $(RESET_X_DIR)/bad/check.log; then \
	  echo "reset-x-bad: the check fails on the spoiled RTL, as it must"; \
	else \
	  echo "reset-x-bad: the check did not fail on the spoiled RTL"; exit 1; \
	fi

# The same reset check on a netlist (RESET_X_NETLIST, by default the one that
# scan-sim takes), with the kit's cell models
RESET_X_NETLIST ?= $(SCAN_NETLIST)
reset-x-netlist: $(RESET_X_NETLIST) scan-cells
	@mkdir -p $(RESET_X_DIR)/netlist
	@{ echo -nospecify; echo +incdir+tb; \
	  printf '%s\n' $(foreach vt,$(SCAN_VTS),$(SCAN_DIR)/cells/asap7_$(vt).v) $(SCAN_MACRO_MODELS) \
	    $(RESET_X_NETLIST) tb/reset_x_tb.sv; } > $(RESET_X_DIR)/netlist/files.f
	@start=$$(date +%s); status=0; \
	if $(POPPY_RUN) -f $(RESET_X_DIR)/netlist/files.f --top reset_x_tb > $(RESET_X_DIR)/netlist/sim.log 2>&1 && \
	   grep -q '^RESET X PASS' $(RESET_X_DIR)/netlist/sim.log; then :; else status=1; fi; \
	grep -vE '^\s+Time:' $(RESET_X_DIR)/netlist/sim.log | tail -n 30; \
	echo "reset-x-netlist: $(RESET_X_NETLIST), $$(( $$(date +%s) - start )) s, $$([ $$status = 0 ] && echo pass || echo FAIL)"; \
	exit $$status
