# 1,250 MHZ GRADE
# The grade runs the released targets with its own design file, constraints,
# flow settings and build folder, on the updated kit: make fast-TARGET, such
# as fast-place or fast-finish.
FAST_BUILD = $(CURDIR)/build/fast
FAST_VARS  = DESIGN_JSON=designs/anthurium_irb_fast.json FLOW_CONFIG=flow/fast/config.mk \
             MODE_SDC_DIR=constraints/fast FLOW_BUILD=$(FAST_BUILD) TIMING_SET_RC=$(KIT_SET_RC) \
             ORFS_ARGS='SET_RC_TCL=$(KIT_SET_RC) RCX_RULES=$(KIT_RULES)'

fast-%: kit-update
	$(MAKE) --no-print-directory $* $(FAST_VARS)

# HOLD ECO
# The grade's routed database takes one round of the ECO on a copy, in
# build/fast/eco, whose database the level's sign-off, checks and views read.
# Each pin of FAST_HOLD_PINS gets a buffer of its own, and the repair takes
# hold misses only. r38's sign-off found u_ingress.skid_data[7] short of hold
# at FF by 9 fs, from noc_tdata[7], where the round's own timer saw it met.
FAST_FINAL     = $(FAST_BUILD)/eco
FAST_HOLD_PINS = u_ingress.skid_data[7]*/D

.PHONY: fast-hold-eco
fast-hold-eco:
	$(MAKE) --no-print-directory fast-eco ECO_BUILD=$(FAST_FINAL) ECO_SETUP_MARGIN=0 ECO_HOLD_PINS='$(FAST_HOLD_PINS)'

# POWER TABLES
# Each level's [power] table lists the chip's bumps over its core, written by
# flow/bumps.py from the core area of its flow settings. The check writes them
# afresh and compares them with the committed ones.
core_of = $(shell $(MAKE) --no-print-directory -s -f $(1) -f flow/fast/print_core.mk print-core FLOW_ROOT=$(CURDIR))
released_core = the released core
fast_core = the 1,250 MHz grade's core
power_table = python3 flow/bumps.py --core $(1) --note "Written by flow/bumps.py for $(2), $(1) um (make power-tables)."
.PHONY: power-tables power-tables-check
power-tables:
	$(call power_table,$(call core_of,flow/config.mk),$(released_core)) > signoff/anthurium_irb.power.toml
	$(call power_table,$(call core_of,flow/fast/config.mk),$(fast_core)) > signoff/anthurium_irb_fast.power.toml
power-tables-check:
	@mkdir -p build/power_tables
	@$(call power_table,$(call core_of,flow/config.mk),$(released_core)) > build/power_tables/released.toml
	@$(call power_table,$(call core_of,flow/fast/config.mk),$(fast_core)) > build/power_tables/fast.toml
	@cmp build/power_tables/released.toml signoff/anthurium_irb.power.toml \
	  && cmp build/power_tables/fast.toml signoff/anthurium_irb_fast.power.toml \
	  && echo "the power tables are those of the cores in the flow settings"

# PICTURE
# The grade's routed layout as the released floorplan picture shows it.
.PHONY: fast-floorplan-picture
fast-floorplan-picture: doc/anthurium_irb_fast_floorplan.png
doc/anthurium_irb_fast_floorplan.png: $(FAST_FINAL)/6_final.def flow/picture_floorplan.tcl
	DEF=$(FAST_FINAL)/6_final.def PNG=$@ $(run_picture_tcl) flow/picture_floorplan.tcl

# CHECKS
include flow/fast/checks.mk

# MACROS IN THE DATA FLOW
# Each macro's read and write paths on the routed database at SS, with the
# parasitics of the clock check, for the floorplan record (make
# fast-macro-paths).
.PHONY: macro-paths
macro-paths:
	@DB=$(FINAL_DB) SPEF=$(CHECK_DIR)/6_final.spef SDC=$(MODE_SDC_DIR)/func.sdc SET_RC=$(TIMING_SET_RC) \
	  LIBS='$(clock_libs_SS)' REPORT=$(CHECK_DIR)/macro_paths.rpt \
	  $(run_layout_tcl) flow/fast/report/macro_paths.tcl > $(CHECK_DIR)/macro_paths.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/macro_paths.log; exit 1; }
	@cat $(CHECK_DIR)/macro_paths.rpt

# SRAM CLOCK LEAD
# The macro clock pins' lead on the registers, their gates' delay and the
# macro inputs' hold at SS and FF, each in a session of its own, on a stage's
# database with placement parasitics (make fast-sram-lead LEAD_STAGE=4_cts),
# or with LEAD_SPEF's (the clock check's for 6_final).
LEAD_STAGE ?= 4_cts
LEAD_SPEF  ?=
lead_libs_SS = $(clock_libs_SS)
lead_libs_FF = $(clock_libs_FF)
.PHONY: sram-lead
sram-lead:
	$(call check_files,$(ORFS_RESULTS)/$(LEAD_STAGE).odb)
	@mkdir -p $(CHECK_DIR)
	@for corner in SS FF; do \
	  DB=$(ORFS_RESULTS)/$(LEAD_STAGE).odb SPEF=$(LEAD_SPEF) SDC=$(MODE_SDC_DIR)/func.sdc SET_RC=$(TIMING_SET_RC) \
	    LIBS="$$(test $$corner = SS && echo '$(lead_libs_SS)' || echo '$(lead_libs_FF)')" CORNER=$$corner \
	    HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) REPORT=$(CHECK_DIR)/sram_lead_$(LEAD_STAGE)_$$corner.rpt \
	    $(run_layout_tcl) flow/fast/report/sram_lead.tcl > $(CHECK_DIR)/sram_lead_$$corner.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/sram_lead_$$corner.log; exit 1; }; \
	  tail -n 3 $(CHECK_DIR)/sram_lead_$(LEAD_STAGE)_$$corner.rpt; \
	done

# POWER AND DROP BEFORE ROUTING
# The power run of the placed grade at TT on the updated RC, without vectors,
# and each rail's static drop fed at the chip's bumps (make fast-grid-power),
# then the grid's target from it (flow/fast/grid_target.py).
GRID_ACTIVITY ?= 0.1
GRID_STAGE    ?= 4_cts
GRID_POWER_DIR = $(FLOW_BUILD)/grid_power
GRID_LIMITS    = signoff/anthurium_irb_fast.limits.toml
GRID_STATED_MW = $(shell python3 -c 'import tomllib; p = tomllib.load(open("$(GRID_LIMITS)", "rb"))["power"]["macro_mw"]; print(" ".join(f"{k}={v}" for k, v in p.items()))')
.PHONY: grid-power
grid-power:
	$(call check_files,$(ORFS_RESULTS)/$(GRID_STAGE).odb)
	@rm -rf $(GRID_POWER_DIR) && mkdir -p $(GRID_POWER_DIR)
	@for net in VDD VSS; do \
	  python3 flow/bumps.py --core $(call core_of,$(FLOW_CONFIG)) --vsrc $$net > $(GRID_POWER_DIR)/$$net.vsrc || exit 1; \
	done
	@DB=$(ORFS_RESULTS)/$(GRID_STAGE).odb SDC=$(MODE_SDC_DIR)/func.sdc SET_RC=$(TIMING_SET_RC) LIBS='$(clock_libs_TT)' \
	  ACTIVITY=$(GRID_ACTIVITY) STAGE=$(GRID_STAGE) OUT=$(GRID_POWER_DIR) STATED_MW='$(GRID_STATED_MW)' \
	  $(run_layout_tcl) flow/fast/report/grid_power.tcl > $(GRID_POWER_DIR)/run.log 2>&1 \
	  || { tail -20 $(GRID_POWER_DIR)/run.log; exit 1; }
	python3 flow/fast/grid_target.py --dir $(GRID_POWER_DIR) --def $(FLOW_BUILD)/$(GRID_STAGE).def \
	  --limits $(GRID_LIMITS) --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
