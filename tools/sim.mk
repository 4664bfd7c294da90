# Testbench runs in Poppy: the runs that design.json gives sign-off's Verilator
# bench, then those of each extra bench in the base's sign-off configuration.
# A run passes only with exit 0 and its BENCH PASS line.

POPPY     ?= poppy
SIM_DIR   ?= build/sim
SIM_SEED  ?= 1
SIM_THREADS ?= 2
SIM_CONFIG ?= signoff/punata.toml

# A file list for each bench, cell models first, and runs.txt with one line a
# run: top, file list, timescale and plusargs
define SIM_LISTS
import json, tomllib
design = json.load(open("design.json"))
extra = tomllib.load(open("$(SIM_CONFIG)", "rb")).get("extra_bench", [])
with open("$(SIM_DIR)/runs.txt", "w") as runs:
    for index, bench in enumerate([design["bench"]] + extra):
        models = [f for f in bench["files"] if f.startswith("sim/")]
        files = ["-DFUNCTIONAL"] + ["+incdir+" + folder for folder in bench.get("inc", [])] + models + design["files"]
        files += [f for f in bench["files"] if f not in models]
        name = "files.f" if index == 0 else "files_" + bench["top"] + ".f"
        with open("$(SIM_DIR)/" + name, "w") as listed:
            print("\n".join(files), file=listed)
        for run in bench["plusargs"]:
            print(bench["top"], name, bench.get("timescale", "1ns/1ps"), run, file=runs)
endef
export SIM_LISTS

.PHONY: sim sim-lists sim-closes-bad
sim-lists:
	@mkdir -p $(SIM_DIR)
	@python3 -c "$$SIM_LISTS"

sim: sim-lists
	@status=0; index=0; \
	while read -r top files timescale run; do \
	  index=$$((index + 1)); log=$(SIM_DIR)/run$$index.log; \
	  if timeout 300 $(POPPY) sim -f $(SIM_DIR)/$$files --top $$top --timescale $$timescale \
	       --seed $(SIM_SEED) --threads $(SIM_THREADS) $$run > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then \
	    echo "sim pass: $$top $$run"; \
	  else \
	    echo "sim FAIL: $$top $$run (see $$log)"; tail -n 5 $$log; status=1; \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	test $$index -gt 0 || { echo "sim FAIL: no runs listed"; status=1; }; \
	exit $$status

# Bad case of the extra bench: with the patch applied to a copy of the RTL,
# each run of punata_closes_tb must end in BENCH FAIL
SIM_BAD ?= tests/cases/closes_bad.patch

sim-closes-bad:
	@rm -rf $(SIM_DIR)/bad && mkdir -p $(SIM_DIR)/bad
	@cp -r rtl $(SIM_DIR)/bad/rtl
	@patch -s -p1 -d $(SIM_DIR)/bad < $(SIM_BAD) || { echo "sim-closes-bad: $(SIM_BAD) does not apply"; exit 1; }
	@$(MAKE) --no-print-directory sim-lists SIM_DIR=$(SIM_DIR)/bad
	@sed -i 's|^rtl/|$(SIM_DIR)/bad/rtl/|' $(SIM_DIR)/bad/files_punata_closes_tb.f
	@status=0; count=0; \
	while read -r top files timescale run; do \
	  [ "$$top" = punata_closes_tb ] || continue; \
	  count=$$((count + 1)); log=$(SIM_DIR)/bad/run$$count.log; \
	  timeout 300 $(POPPY) sim -f $(SIM_DIR)/bad/$$files --top $$top --timescale $$timescale \
	    --seed $(SIM_SEED) --threads $(SIM_THREADS) $$run > $$log 2>&1; \
	  grep -m 2 '^BENCH FAIL' $$log; \
	  if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log; then \
	    echo "sim-closes-bad: $$run did not fail (see $$log)"; status=1; \
	  fi; \
	done < $(SIM_DIR)/bad/runs.txt; \
	test $$count -gt 0 || { echo "sim-closes-bad: no run of punata_closes_tb listed"; status=1; }; \
	if [ $$status = 0 ]; then echo "sim-closes-bad: every run fails on the spoiled write path, as it must"; fi; \
	exit $$status
