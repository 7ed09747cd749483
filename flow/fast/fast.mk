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
doc/anthurium_irb_fast_floorplan.png: $(FAST_BUILD)/6_final.def flow/picture_floorplan.tcl
	DEF=$(FAST_BUILD)/6_final.def PNG=$@ $(run_picture_tcl) flow/picture_floorplan.tcl

# CHECKS
include flow/fast/checks.mk
