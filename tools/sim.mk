# Testbench runs in Poppy, the same runs that design.json gives sign-off's
# Verilator bench. A run passes only with exit 0 and its BENCH PASS line.

POPPY     ?= poppy
SIM_DIR   ?= build/sim
SIM_SEED  ?= 1
SIM_THREADS ?= 2

.PHONY: sim
sim:
	@mkdir -p $(SIM_DIR)
	@python3 -c 'import json; d = json.load(open("design.json")); b = d["bench"]; \
	  models = [f for f in b["files"] if f.startswith("sim/")]; \
	  print("\n".join(["-DFUNCTIONAL"] + models + d["files"] + [f for f in b["files"] if f not in models]))' > $(SIM_DIR)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(SIM_DIR)/runs.txt
	@status=0; index=0; \
	while read -r run; do \
	  index=$$((index + 1)); log=$(SIM_DIR)/run$$index.log; \
	  if timeout 300 $(POPPY) sim -f $(SIM_DIR)/files.f --top punata_tb --timescale 1ns/1ps \
	       --seed $(SIM_SEED) --threads $(SIM_THREADS) $$run > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then \
	    echo "sim pass: $$run"; \
	  else \
	    echo "sim FAIL: $$run (see $$log)"; tail -n 5 $$log; status=1; \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$status
