DESIGN    = anthurium_irb
NUM_CORES ?= 8
SIGNOFF   ?= signoff

include tools/tools.mk

# INPUTS
# The released grade by default. The 1,250 MHz grade runs the same targets
# with its own design file, flow settings, constraints and build folder
# (flow/fast/fast.mk).
DESIGN_JSON  ?= design.json
FLOW_CONFIG  ?= flow/config.mk
MODE_SDC_DIR ?= constraints
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
FLOW_SDC   = $(MODE_SDC_DIR)/flow.sdc
MODE_SDCS  = $(sort $(wildcard constraints/*.sdc $(MODE_SDC_DIR)/*.sdc))

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
VT           = RVT LVT SLVT
cell_libs    = $(foreach vt,$(VT),$(foreach family,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_2*.lib*)))
SLOW_CELL_LIBS = $(call cell_libs,SS)
MACRO_LIBS   = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib
CELL_LEFS    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS   = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

include $(FLOW_CONFIG)
SYNTH_DONT_USE = $(FLOW_DONT_USE)

# BUILD FOLDERS
FLOW_ROOT  = $(CURDIR)
FLOW_BUILD ?= $(CURDIR)/build/flow
SYNTH_DIR  = $(FLOW_BUILD)/synth
ORFS_WORK  = $(FLOW_BUILD)/orfs
STAMPS     = $(FLOW_BUILD)/stamps
EQ_DIR     = $(FLOW_BUILD)/equivalence
EQ_NETLIST = $(FLOW_BUILD)/3_place.v
export FLOW_ROOT FLOW_BUILD

SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN_DEF = $(FLOW_BUILD)/2_floorplan.def
PLACE_DEF     = $(FLOW_BUILD)/3_place.def
DIE_MK        = $(FLOW_BUILD)/die.mk

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: signoff sim model-check all synth floorplan place timing timing-cts cts route finish routed-picture floorplan-picture ci ci-flow verify check check-bad check-bad-spares early early-eco equivalence picture FORCE
all: place

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes: each stamp is
# rewritten only when the hash of those inputs differs from the last one.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; cat $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

SYNTH_INPUTS     = $(RTL_FILES) $(MODE_SDCS) tools/synth.tcl
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(MODE_SDCS) $(sort flow/config.mk $(FLOW_CONFIG)) $(FLOW_EXTRA_INPUTS) flow/die_size.tcl flow/pins.tcl flow/scan_replace.tcl \
                   flow/macros.tcl flow/tapcell.tcl flow/reserve_m7.tcl flow/pdn.tcl flow/pdn_landings.tcl
PLACE_INPUTS     = $(STAMPS)/floorplan.hash flow/post_global_place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl \
                   flow/place_repair.tcl

$(STAMPS)/synth.hash: FORCE
	$(call content_stamp,$(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_FIGURES) $(VT),$(SYNTH_INPUTS))

$(STAMPS)/floorplan.hash: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(FLOW_DONT_USE),$(FLOORPLAN_INPUTS))

$(STAMPS)/place.hash: $(STAMPS)/floorplan.done FORCE
	$(call content_stamp,,$(PLACE_INPUTS))

# SYNTHESIS
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMPS)/synth.hash
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) has no list"; exit 1; }
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(run_synthesis)

# FLOORPLAN
# die_size.tcl prints the outline that this netlist would get at 50%, for
# comparison with the fixed one in flow/config.mk.
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	rm -rf $(ORFS_WORK) && mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	DB=$(ORFS_RESULTS)/1_synth.odb OUT=$(DIE_MK) $(run_layout_tcl) flow/die_size.tcl
	$(ORFS) do-floorplan
	DB=$(ORFS_RESULTS)/2_floorplan.odb DEF=$(FLOORPLAN_DEF) $(run_layout_tcl) flow/export.tcl
	touch $@

# PLACEMENT
place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.hash
	$(ORFS) do-place
	DB=$(ORFS_RESULTS)/3_place.odb DEF=$(PLACE_DEF) NETLIST=$(EQ_NETLIST) $(run_layout_tcl) flow/export.tcl
	touch $@

picture: doc/anthurium_irb_placed.png
doc/anthurium_irb_placed.png: $(STAMPS)/place.done
	DEF=$(PLACE_DEF) PNG=$@ $(run_picture_tcl) flow/picture.tcl

# CLOCK TREE
CTS_DEF = $(FLOW_BUILD)/4_cts.def
cts: $(STAMPS)/cts.done
$(STAMPS)/cts.hash: $(STAMPS)/place.done FORCE
	$(call content_stamp,,$(STAMPS)/place.hash flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/hold_classes.tcl)
$(STAMPS)/cts.done: $(STAMPS)/cts.hash
	$(ORFS) do-cts
	DB=$(ORFS_RESULTS)/4_cts.odb DEF=$(CTS_DEF) $(run_layout_tcl) flow/export.tcl
	touch $@

# ROUTING
# Global route with its repair and antenna repair, detailed route and filler
# cells; a database after each step stays in the flow's results.
ROUTE_DEF = $(FLOW_BUILD)/5_route.def
route: $(STAMPS)/route.done
$(STAMPS)/route.hash: $(STAMPS)/cts.done FORCE
	$(call content_stamp,,$(STAMPS)/cts.hash flow/route.mk flow/pre_global_route.tcl)
$(STAMPS)/route.done: $(STAMPS)/route.hash
	$(ORFS) do-route
	DB=$(ORFS_RESULTS)/5_route.odb DEF=$(ROUTE_DEF) $(run_layout_tcl) flow/export.tcl
	touch $@

# FINISH
# Metal fill, the final report and the GDS merge. The routed netlist leaves
# out taps and fillers, so that the scan flush and equivalence read logic only.
FINAL_DEF     = $(FLOW_BUILD)/6_final.def
FINAL_GDS     = $(FLOW_BUILD)/6_final.gds
FINAL_NETLIST = $(FLOW_BUILD)/6_final.v
finish: $(STAMPS)/finish.done
$(STAMPS)/finish.hash: $(STAMPS)/route.done FORCE
	$(call content_stamp,,$(STAMPS)/route.hash flow/pre_final_report.tcl)
$(STAMPS)/finish.done: $(STAMPS)/finish.hash
	$(ORFS) do-finish
	$(ORFS) do-gds
	DB=$(ORFS_RESULTS)/6_final.odb DEF=$(FINAL_DEF) NETLIST=$(FINAL_NETLIST) $(run_layout_tcl) flow/export.tcl
	cp $(ORFS_RESULTS)/6_final.odb $(FLOW_BUILD)/6_final.odb
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL_GDS)
	touch $@

routed-picture: doc/anthurium_irb_routed.png
doc/anthurium_irb_routed.png: $(STAMPS)/finish.done
	DEF=$(FINAL_DEF) PNG=$@ $(run_picture_tcl) flow/picture_routed.tcl

floorplan-picture: doc/anthurium_irb_floorplan.png
doc/anthurium_irb_floorplan.png: $(STAMPS)/finish.done flow/picture_floorplan.tcl
	DEF=$(FINAL_DEF) PNG=$@ $(run_picture_tcl) flow/picture_floorplan.tcl

# CHECKS
check: $(STAMPS)/place.done
	python3 checks/check_layout.py --def $(PLACE_DEF) --floorplan $(FLOORPLAN_DEF) --config $(FLOW_CONFIG)

# The check must fail on a layout that breaks the targets: a turned macro,
# a pin on the wrong side and layer, an M7 strap, a plain flop, no chains.
BAD_LAYOUT = tests/cases/bad_layout/bad_layout.def
check-bad:
	@mkdir -p $(FLOW_BUILD)
	@python3 checks/check_layout.py --def $(BAD_LAYOUT) --config flow/config.mk > $(FLOW_BUILD)/check_bad.log; \
	  status=$$?; grep FAIL $(FLOW_BUILD)/check_bad.log; test $$status -eq 1
	@for expected in "macros in R0 or MY only" "pins on their sides" "supplies on M7 only" \
	  "every flop but the reset synchronizers" "32 chains run from scan_in"; do \
	  grep -q "FAIL $$expected" $(FLOW_BUILD)/check_bad.log || { echo "check missed: $$expected"; exit 1; }; done
	@echo "the layout check fails on the bad layout, as it must"

# The check must also fail on a copy of the placed layout without the spare
# cluster that is nearest to the most logic cells.
check-bad-spares: $(STAMPS)/place.done
	@mkdir -p $(FLOW_BUILD)
	python3 checks/remove_spare_cluster.py $(PLACE_DEF) $(FLOW_BUILD)/no_cluster.def
	@python3 checks/check_layout.py --def $(FLOW_BUILD)/no_cluster.def --config $(FLOW_CONFIG) \
	  > $(FLOW_BUILD)/check_bad_spares.log; status=$$?; grep FAIL $(FLOW_BUILD)/check_bad_spares.log; test $$status -eq 1
	@grep -q "FAIL every logic cell within 30 um of a spare cluster" $(FLOW_BUILD)/check_bad_spares.log \
	  || { echo "check missed: a spare cluster removed"; exit 1; }
	@test $$(grep -c "^FAIL" $(FLOW_BUILD)/check_bad_spares.log) -eq 1 || { echo "check failed on more than the cluster"; exit 1; }
	@echo "the layout check fails without a spare cluster, as it must"

early: $(STAMPS)/place.done
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(PLACE_DEF)

# The ECO level's corners read the updated extraction rules of make kit-update.
early-eco: $(STAMPS)/place.done kit-update
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml --early $(PLACE_DEF) --out build/signoff/$(DESIGN)_eco.early

# The 1,250 MHz grade's level on its placed layout, in a folder of its own.
early-fast:
	$(MAKE) --no-print-directory fast-place
	$(SIGNOFF) run signoff/$(DESIGN)_fast.toml --early $(FAST_BUILD)/3_place.def --out build/signoff/$(DESIGN)_fast.early

equivalence: $(STAMPS)/place.done
	$(run_equivalence)

# The activation source's FIFO count without its reset must equal the
# original in the pointwise unit from reset. It runs outside CI. The bad case
# drops the count's clear by the phase start, which a phase start with bytes
# still queued can show, and the proof must refuse it with a counterexample.
.PHONY: mutant-proof mutant-proof-bad
MUTANT_LOST ?= rst_n
mutant-proof:
	$(call run_mutant_proof,$(MUTANT_LOST))

mutant-proof-bad:
	@mkdir -p $(MUTANT_DIR)
	@$(MAKE) --no-print-directory mutant-proof MUTANT_LOST=init > $(MUTANT_DIR)/bad.log 2>&1; \
	  status=$$?; grep "DONE" $(MUTANT_DIR)/bad.log; \
	  test $$status -ne 0 || { echo "the proof passed a mutant that changes behaviour"; exit 1; }
	@grep -q "DONE (FAIL" $(MUTANT_DIR)/init/count.log || { echo "the proof stopped before its property"; exit 1; }
	@test -s $(MUTANT_DIR)/init/count/engine_0/trace.vcd || { echo "no counterexample trace"; exit 1; }
	@echo "the proof refuses the count without its clear by the phase start, as it must"

verify: $(STAMPS)/place.done
	DB=$(ORFS_RESULTS)/3_place.odb $(run_layout_tcl) flow/verify.tcl

# SIMULATION
# Every bench run of design.json, in four-state simulation with assertions.
SIM_DIR  = $(CURDIR)/build/sim
SIM_INCLUDE_DIRS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["inc"]))')
SIM_RUNS = $(shell python3 -c 'import json; print(" ".join(a.lstrip("+").replace("=", "-") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
sim:
	@rm -rf $(SIM_DIR) && mkdir -p $(SIM_DIR)
	@python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' > $(SIM_DIR)/files.f
	@for run in $(SIM_RUNS); do \
	  printf '%s: ' $$run; \
	  $(call run_simulation,$(SIM_DIR)/files.f,+$$(echo $$run | sed 's/-/=/'),$(SIM_DIR)/$$run.log) || exit 1; \
	done

model-check:
	python3 model/check_model.py

# CI
# The model's self-check, the revision 1.2 bench on the patched RTL and on
# the release 1.1 RTL, the FIFO's reset test, the kit update's comparison
# with its bad cases, the released flow through placement with its checks,
# the scan shift simulation of the placed netlist with its bad case, and the
# 1,250 MHz grade. The released levels' own bench, the sign-off command's
# function checks on their RTL, the equivalence of the placed netlist with
# the released RTL and the early sign-off of the released levels (make
# equivalence, make early, make early-eco) run in make signoff
# (signoff-frozen, signoff-eco, signoff-metal). The last line counts the
# steps.
#
# The steps run side by side on the cores that nproc gives (CI_CORES). Each
# layout flow takes half of them, and the grade's early sign-off, which comes
# last, takes them all.
CI_CORES      ?= $(shell nproc)
CI_FLOW_CORES  = $(shell echo $$(( ($(CI_CORES) + 1) / 2 )))

# The stock flow runs its stages as goals of one make, which must not run in
# parallel, so each layout flow gets a make without the job server.
serial_make = MAKEFLAGS='$(filter-out -j% --jobserver%,$(MAKEFLAGS))' $(MAKE) --no-print-directory

.PHONY: ci-kit ci-place ci-fast-lock ci-fast-layout ci-fast-early
ci:
	$(MAKE) --no-print-directory -j $(CI_CORES) --output-sync=target NUM_CORES=$(CI_FLOW_CORES) \
	  ci-kit ci-flow ci-fast model-check revision-check fifo-test
	@echo "9 passed, 0 failed"

# The kit update, once and before either flow reads it. make fast-TARGET
# would write it again for every target.
ci-kit:
	$(MAKE) --no-print-directory kit-update-bad
	$(MAKE) --no-print-directory kit-update

# RELEASED FLOW
# Synthesis, floorplan and placement of the released flow, whose scripts the
# grade shares, then its checks side by side: legality and supplies of the
# placed design, the ECO result check on planted faults in the placed
# layout, the layout check and its bad cases, and the
# scan shift simulation with its bad case. The checks share one make, because
# each would otherwise rewrite the stage stamps while the others read them.
CI_FLOW_CHECKS = verify eco-check-bad check check-bad check-bad-spares scan-flush scan-flush-bad
ci-place:
	$(serial_make) place

ci-flow: ci-place ci-kit
	$(MAKE) --no-print-directory $(CI_FLOW_CHECKS) ECO_FROZEN_DEF=$(PLACE_DEF)

# 1,250 MHZ GRADE
# The sign-off command's lock and design checks on its level, its bench at
# 0.8 ns and its flow through placement, then side by side the legality and
# supply check, the layout check against release 1.3's pins with its bad
# cases, the cell check's bad cases, the equivalence of the placed netlist
# with the grade's RTL, and its level's early sign-off.
CI_FAST_CHECKS = verify layout-check-placed check-bad-spares check-bad-floorplan check-bad-pins cells-bad equivalence
ci-fast: ci-fast-lock sim-fast ci-fast-layout

# The design check reads the grade's corners, whose extraction rules come
# from the kit update.
ci-fast-lock: ci-kit
	$(SIGNOFF) run signoff/$(DESIGN)_fast.toml --only lock,design -j $(NUM_CORES) --out build/signoff/ci_fast

ci-fast-layout: ci-kit
	$(serial_make) place $(FAST_VARS)
	$(MAKE) --no-print-directory $(CI_FAST_CHECKS) ci-fast-early $(FAST_VARS) CELL_DEFS=$(FAST_BUILD)/3_place.def

# make early-fast without its fast-place, which would run the kit update again.
ci-fast-early:
	$(SIGNOFF) run signoff/$(DESIGN)_fast.toml --early $(FAST_BUILD)/3_place.def -j $(CI_CORES) \
	  --out build/signoff/$(DESIGN)_fast.early

# TIMING
# Each mode at the slow corner after placement; each mode at both corners
# behind the clock tree.
MODES = func scan_shift scan_capture
TIMING_DIR = $(FLOW_BUILD)/timing
TIMING_SET_RC ?= $(PLATFORM_DIR)/setRC.tcl
# The fast corner ships a second RVT SIMPLE view (250407), which the flow does not read.
FAST_CELL_LIBS = $(filter-out %_250407.lib.gz,$(call cell_libs,FF))
MODE_SDC_FILES = constraints/clocks.sdc constraints/interfaces.sdc constraints/grade.sdc
timing: $(foreach mode,$(MODES),$(TIMING_DIR)/$(mode).rpt)
timing-cts: $(foreach mode,$(MODES),$(foreach corner,slow fast,$(TIMING_DIR)/cts_$(mode)_$(corner).rpt))

define report_timing
	@mkdir -p $(@D)
	@MODE=$(1) SDC=$(MODE_SDC_DIR)/$(1).sdc DB=$(2) REPORT=$@ CLOCK_TREE_BUILT=$(3) \
	LIBS='$(4) $(MACRO_LIBS)' SET_RC=$(TIMING_SET_RC) \
	$(run_layout_tcl) flow/report_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep "^timing" $@.log
endef
$(TIMING_DIR)/%.rpt: $(STAMPS)/place.done $(MODE_SDC_DIR)/%.sdc $(MODE_SDC_FILES)
	$(call report_timing,$*,$(ORFS_RESULTS)/3_place.odb,0,$(SLOW_CELL_LIBS))
$(TIMING_DIR)/cts_%_slow.rpt: $(STAMPS)/cts.done $(MODE_SDC_DIR)/%.sdc $(MODE_SDC_FILES)
	$(call report_timing,$*,$(ORFS_RESULTS)/4_cts.odb,1,$(SLOW_CELL_LIBS))
$(TIMING_DIR)/cts_%_fast.rpt: $(STAMPS)/cts.done $(MODE_SDC_DIR)/%.sdc $(MODE_SDC_FILES)
	$(call report_timing,$*,$(ORFS_RESULTS)/4_cts.odb,1,$(FAST_CELL_LIBS))

# SCAN SHIFT
# Every chain is traced in the netlist from scan_in to scan_out and shifted
# in the simulator at the shift period. SCAN_NETLIST can name a routed
# netlist in place of the placed one. The check runs on a copy, because the
# flow may rewrite the original meanwhile.
SCAN_DIR     = $(CURDIR)/build/scan
SCAN_NETLIST ?= $(EQ_NETLIST)
SCAN_CELLS   = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
               $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_MACROS  = tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v
scan_flush = python3 checks/scan_flush.py --netlist $(1) --work $(2) --cells '$(SCAN_CELLS)' \
	--macros '$(SCAN_MACROS)' --simulator '$(SCAN_SIMULATOR)'

.PHONY: scan-flush scan-flush-bad
scan-flush: $(STAMPS)/place.done
	@mkdir -p $(SCAN_DIR)
	cp $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v
	$(call scan_flush,$(SCAN_DIR)/netlist.v,$(SCAN_DIR)/run)

# The check must fail on a copy of the netlist whose chain 5 is cut in the
# middle: the chain does not reach its scan output, the flops behind the cut
# are on no chain, and scan_out[5] does not repeat its pattern. No other
# chain may fail.
scan-flush-bad: $(STAMPS)/place.done
	@mkdir -p $(SCAN_DIR)
	python3 checks/break_scan_chain.py $(SCAN_NETLIST) $(SCAN_DIR)/broken.v --chain 5
	@$(call scan_flush,$(SCAN_DIR)/broken.v,$(SCAN_DIR)/broken) > $(SCAN_DIR)/broken.log; \
	  status=$$?; grep FAIL $(SCAN_DIR)/broken.log; test $$status -eq 1
	@for expected in "chain 5 reaches nothing after" "scan flops on no chain" \
	  "scan_out\[5\] never repeats its pattern"; do \
	  grep -q "FAIL $$expected" $(SCAN_DIR)/broken.log || { echo "check missed: $$expected"; exit 1; }; done
	@test $$(grep -c "^FAIL" $(SCAN_DIR)/broken.log) -eq 3 || { echo "check failed on more than chain 5"; exit 1; }
	@echo "the scan flush fails on the broken chain, as it must"

# SCAN ENABLE
# The scan_en tree of a level's routed database in scan shift, at SS and FF,
# on the parasitics of the level's last sign-off run: the delay from the port
# to every scan and test enable, and the worst slack (make scan-en-timing
# SCAN_EN_LEVEL=anthurium_irb_fast).
SCAN_EN_LEVEL ?= $(DESIGN)
scan_en_db_anthurium_irb           = build/flow/6_final.odb
scan_en_db_anthurium_irb_eco       = build/eco/6_final.odb
scan_en_db_anthurium_irb_metal_eco = build/metal_eco/6_final.odb
scan_en_db_anthurium_irb_fast      = build/fast/eco/6_final.odb
scan_en_sdc = $(if $(filter %_fast,$(SCAN_EN_LEVEL)),constraints/fast,constraints)/scan_shift.sdc
scan_en_libs_SS = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
scan_en_libs_FF = $(FAST_CELL_LIBS) $(MACRO_LIBS)

.PHONY: scan-en-timing
scan-en-timing:
	@mkdir -p build/scan_en
	@for corner in SS FF; do \
	  spef=build/signoff/$(SCAN_EN_LEVEL)/parasitics/$$corner.spef; \
	  test -f $$spef || { echo "FAIL $$spef is missing: run the level's sign-off first"; exit 1; }; \
	  libs="$(scan_en_libs_SS)"; test $$corner = FF && libs="$(scan_en_libs_FF)"; \
	  MODE=scan_shift CORNER=$$corner DB=$(scan_en_db_$(SCAN_EN_LEVEL)) SDC=$(scan_en_sdc) SPEF=$$spef LIBS="$$libs" \
	  REPORT=build/scan_en/$(SCAN_EN_LEVEL)_$$corner.rpt $(run_layout_tcl) flow/report_scan_en.tcl \
	    > build/scan_en/$(SCAN_EN_LEVEL)_$$corner.log 2>&1 || { tail -5 build/scan_en/$(SCAN_EN_LEVEL)_$$corner.log; exit 1; }; \
	  grep "^scan_en" build/scan_en/$(SCAN_EN_LEVEL)_$$corner.log; \
	done

# SIGN-OFF
# From a clean checkout: every stage to the GDS, the layout check and the scan
# shift simulation on the routed layout, the four-state simulation and the
# whole sign-off run of the frozen database. Beside it the kit update and the
# ECO with its result checks and scan shift simulation and the ECO level's
# sign-off, then the revision 1.2 level, whose flow and ECO run with the same
# checks, and its sign-off. Last come the hand-off views of the databases.
# make -j 2 runs the frozen level beside the other two; the revision 1.2
# level's sign-off waits for the ECO's, because three sign-off runs at once
# took more than the machine's 47 GB and one was stopped for memory. Runs
# outside CI. SIGNOFF_ARGS passes options to every sign-off run (--record for
# a release).
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(NUM_CORES)
.PHONY: signoff-frozen signoff-eco signoff-metal signoff-fast eco-database metal-database early-fast ci-fast
signoff: signoff-frozen signoff-eco signoff-metal signoff-fast
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory handoff-fast

signoff-frozen: $(STAMPS)/finish.done
	python3 checks/check_layout.py --def $(FINAL_DEF) --floorplan $(FLOORPLAN_DEF) --config flow/config.mk
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory sim
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

eco-database: $(STAMPS)/finish.done
	$(MAKE) --no-print-directory kit-update
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory eco-check
	python3 checks/check_layout.py --def $(ECO_BUILD)/6_final.def --floorplan $(FLOORPLAN_DEF) --config flow/config.mk
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(ECO_BUILD)/6_final.v SCAN_DIR=$(CURDIR)/build/scan_eco

signoff-eco: eco-database
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

metal-database: eco-database
	$(MAKE) --no-print-directory metal-finish
	$(MAKE) --no-print-directory metal-eco
	$(MAKE) --no-print-directory metal-eco-check
	python3 checks/check_layout.py --def $(METAL_BUILD)/6_final.def --floorplan $(METAL_FLOW)/2_floorplan.def \
	  --config flow/config.mk
	$(MAKE) --no-print-directory metal-scan-flush SCAN_NETLIST=$(METAL_BUILD)/6_final.v SCAN_DIR=$(CURDIR)/build/scan_metal

signoff-metal: metal-database signoff-eco
	$(MAKE) --no-print-directory sim-revision
	$(SIGNOFF) run signoff/$(DESIGN)_metal_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The 1,250 MHz grade after the frozen level, beside the ECO and the
# revision 1.2 level: its flow to the GDS and its hold ECO, its checks on the
# ECO's layout, the scan shift simulation of its netlist, its bench at 0.8 ns
# and its sign-off.
signoff-fast: signoff-frozen
	$(MAKE) --no-print-directory fast-finish
	$(MAKE) --no-print-directory fast-hold-eco
	$(MAKE) --no-print-directory fast-checks FINAL_DEF=$(FAST_FINAL)/6_final.def FINAL_DB=$(FAST_FINAL)/6_final.odb
	$(MAKE) --no-print-directory fast-scan-flush SCAN_NETLIST=$(FAST_FINAL)/6_final.v SCAN_DIR=$(CURDIR)/build/scan_fast
	$(MAKE) --no-print-directory sim-fast
	$(SIGNOFF) run signoff/$(DESIGN)_fast.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# KIT UPDATE AND ECO CHECKS
include flow/kit/kit.mk
include flow/eco/eco.mk
include flow/revision_1_2/revision.mk

# HAND-OFF
include flow/handoff/handoff.mk

# REVISION 1.2 BENCH AND FIFO TEST
include tests/revision.mk
include tests/fifo.mk
include flow/fast/fast.mk
include tests/fast.mk
include tests/pace.mk
