# 1,250 MHZ GRADE BENCH
# Every run of the grade's design file in four-state simulation with
# assertions, at the core clock period that the design file gives. All runs
# go ahead, and the target fails when any of them does not end in BENCH PASS.
FAST_DESIGN  = designs/anthurium_irb_fast.json
SIM_FAST_DIR = $(CURDIR)/build/sim_fast
fast_design  = $(shell python3 -c 'import json; d = json.load(open("$(FAST_DESIGN)")); print($(1))')
FAST_PERIOD  = $(call fast_design,[c["period_ns"] for c in d["clocks"] if c["port"] == "core_clk"][0])
FAST_RUNS    = $(call fast_design," ".join(a.lstrip("+").replace("=", "-") for a in d["bench"]["plusargs"]))

sim-fast: SIM_INCLUDE_DIRS = $(call fast_design," ".join(d["bench"]["inc"]))

.PHONY: sim-fast
sim-fast:
	@rm -rf $(SIM_FAST_DIR) && mkdir -p $(SIM_FAST_DIR)
	@python3 -c 'import json; d = json.load(open("$(FAST_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  > $(SIM_FAST_DIR)/files.f
	@failed=""; \
	for run in $(FAST_RUNS); do \
	  printf '%s: ' $$run; \
	  $(call run_simulation,$(SIM_FAST_DIR)/files.f,+$$(echo $$run | sed 's/-/=/'),$(SIM_FAST_DIR)/$$run.log,$(FAST_PERIOD)) \
	    || failed="$$failed $$run"; \
	done; \
	grep -h "FIGURE layer_cycles" $(SIM_FAST_DIR)/test-workload.log || true; \
	test -z "$$failed" || { echo "failed at $(FAST_PERIOD) ns:$$failed"; exit 1; }
