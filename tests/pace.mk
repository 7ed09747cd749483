# POINTWISE PACE
# Single-layer cases of the shapes in model/pace_cases.py through the bench's
# workload settings, with a probe that prints the cycle of every activation
# transfer, at the released core clock and in the grade at its own. The
# report gives the expansion and projection paces beside their group times.
# It is a measurement, not a check of the paces: it fails only when a run
# does not pass or its log lacks the transfers.
PACE_DIR = $(CURDIR)/build/pace
pace_files = python3 -c 'import json; d = json.load(open("$(1)")); print("\n".join(d["files"] + d["bench"]["files"] + ["tb/anthurium_pace_probe.sv"]))'

pace-released pace-grade: SIM_TOP = anthurium_pace_probe
pace-grade: SIM_INCLUDE_DIRS = $(call fast_design," ".join(d["bench"]["inc"]))

.PHONY: pace pace-cases pace-released pace-grade
pace: pace-released pace-grade
	@echo "released RTL, core_clk 0.9375 ns"; python3 model/pace_cases.py report $(PACE_DIR)/released
	@echo "grade RTL, core_clk $(FAST_PERIOD) ns"; python3 model/pace_cases.py report $(PACE_DIR)/grade

pace-cases:
	@rm -rf $(PACE_DIR) && mkdir -p $(PACE_DIR)/released $(PACE_DIR)/grade
	@python3 model/pace_cases.py write $(PACE_DIR)/cases > $(PACE_DIR)/shapes.txt

pace-released: pace-cases
	@$(call pace_files,design.json) > $(PACE_DIR)/released/files.f
	@for shape in $$(cat $(PACE_DIR)/shapes.txt); do \
	  printf '%s, released: ' $$shape; \
	  $(call run_simulation,$(PACE_DIR)/released/files.f,+test=workload +cases=$(PACE_DIR)/cases/$$shape,$(PACE_DIR)/released/$$shape.log) || exit 1; \
	done

pace-grade: pace-cases
	@$(call pace_files,$(FAST_DESIGN)) > $(PACE_DIR)/grade/files.f
	@for shape in $$(cat $(PACE_DIR)/shapes.txt); do \
	  printf '%s, grade: ' $$shape; \
	  $(call run_simulation,$(PACE_DIR)/grade/files.f,+test=workload +cases=$(PACE_DIR)/cases/$$shape,$(PACE_DIR)/grade/$$shape.log,$(FAST_PERIOD)) || exit 1; \
	done
