# REVISION 1.2 BENCH
# The bench with the status_error of revision 1.2 runs on the patched RTL, and on
# the release 1.1 RTL to show that the change is needed. Each design JSON gives
# the RTL, the bench's include folder (which picks the revision) and the runs.
REVISION_DESIGN  = designs/anthurium_irb_metal_eco.json
SIM_REVISION_DIR = $(CURDIR)/build/sim_revision
design_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(2)))' $(1))
design_runs = $(subst =,-,$(patsubst +%,%,$(call design_list,$(1),d["bench"]["plusargs"])))

# The bench's include folders for the targets below.
sim-revision revision-check: SIM_INCLUDE_DIRS = $(call design_list,$(REVISION_DESIGN),d["bench"]["inc"])

# Every run of the revision bench on the RTL of the design JSON $(1), logs in
# $(2). All runs go ahead, and the summary is left for the caller.
define revision_runs
	@rm -rf $(2) && mkdir -p $(2)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"] + json.load(open(sys.argv[2]))["bench"]["files"]))' \
	  $(1) $(REVISION_DESIGN) > $(2)/files.f
	@for run in $(call design_runs,$(REVISION_DESIGN)); do \
	  printf '%s: ' $$run; \
	  $(call run_simulation,$(2)/files.f,+$$(echo $$run | sed 's/-/=/'),$(2)/$$run.log); \
	done; true
endef

.PHONY: sim-revision revision-check

# Every run in four-state simulation with assertions, on the patched RTL.
sim-revision: patched-rtl
	$(call revision_runs,$(REVISION_DESIGN),$(SIM_REVISION_DIR)/patched)
	python3 tests/revision_check.py --logs $(SIM_REVISION_DIR)/patched $(call design_runs,$(REVISION_DESIGN))

# The same bench on the release 1.1 RTL must fail in exactly the runs that
# tests/revision_failures.txt lists, each with exactly its listed status_error
# misses, and pass in every other run.
revision-check: sim-revision
	$(call revision_runs,design.json,$(SIM_REVISION_DIR)/release_1_1)
	python3 tests/revision_check.py --logs $(SIM_REVISION_DIR)/release_1_1 --expected tests/revision_failures.txt \
	  $(call design_runs,$(REVISION_DESIGN))
