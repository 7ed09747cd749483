# KIT UPDATE ECO
# The frozen routed database takes the kit update in rounds on a copy: SLVT
# flops to their LVT twins, adders to allowed gates, repair at the new RC and
# an incremental route. The frozen flow and its results stay as they are.
ECO_BUILD   ?= $(CURDIR)/build/eco
KIT_BUILD   ?= $(CURDIR)/build/kit
ECO_START   ?= $(FLOW_BUILD)/6_final.odb
ECO_ROUNDS  ?= 1
KIT_FILES    = $(KIT_BUILD)/banned_cells.txt $(KIT_BUILD)/set_rc.tcl $(KIT_BUILD)/rcx_patterns.rules
ECO_SCRIPTS  = flow/eco/round.tcl flow/eco/extract.tcl flow/eco/report.tcl
ECO_WORK     = $(ECO_BUILD)/orfs
ECO_RESULTS  = $(ECO_WORK)/results/asap7/$(DESIGN)/eco
ECO_DB       = $(ECO_BUILD)/eco_$(ECO_ROUNDS).odb

# LIBRARIES
# The kit's fast corner ships a second RVT SIMPLE view (250407) beside the
# one that the flow reads, so it is left out here as in the flow.
ECO_SLOW_LIBS   = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
ECO_FAST_LIBS   = $(filter-out %_250407.lib.gz,$(FAST_CELL_LIBS)) $(MACRO_LIBS)
ECO_TYPICAL_LIBS = $(call cell_libs,TT) $(MACRO_LIBS)
# Clock-pin slew limit at the typical corner (ps) and SLVT share of the cells (%).
ECO_CLOCK_SLEW_LIMIT = 60
ECO_SLVT_LIMIT       = 35
# Hold slack that the ECO's repair aims at (ps). The constraints already hold
# 8 ps of uncertainty and sign-off asks for a slack of zero, so the ECO adds
# hold buffers only where an endpoint misses that. At exactly zero the repair
# still pads the endpoints that meet hold narrowly (1,266 endpoints and 946
# buffers in the r29 trial); 0.01 ps below zero repairs the misses alone.
ECO_HOLD_MARGIN      = -0.01
# Setup slack that the repair aims at, the flow's by default (ps).
ECO_SETUP_MARGIN ?= $(SETUP_SLACK_MARGIN)
# Pins that get a hold buffer of their own, and its cell.
ECO_HOLD_PINS   ?=
ECO_HOLD_BUFFER  = BUFx2_ASAP7_75t_R
ECO_SDC         ?= $(FLOW_SDC)
ECO_FILL_CELLS  = $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

.PHONY: eco eco-timing eco-picture
eco: $(ECO_BUILD)/6_final.gds eco-timing

# ROUNDS
# Round 1 starts from the frozen database and each later round from the one
# before. Every round logs its run time and peak memory beside its database.
# The rounds rerun when the content of the start database, the kit files or
# the scripts changes, since make kit-update rewrites its files every time.
$(ECO_BUILD)/inputs.hash: FORCE
	$(call content_stamp,$(ECO_ROUNDS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_HOLD_PINS),$(ECO_START) $(ECO_SDC) $(KIT_FILES) $(ECO_SCRIPTS))

$(ECO_DB): $(ECO_BUILD)/inputs.hash
	@mkdir -p $(@D)
	@for file in $(KIT_FILES); do test -s $$file || { echo "missing kit file $$file"; exit 1; }; done
	@start=$(ECO_START); \
	for round in $$(seq $(ECO_ROUNDS)); do \
	  stem=$(ECO_BUILD)/eco_$$round; \
	  START_DB=$$start OUT_DB=$$stem.odb ROUND_SPEF=$$stem.spef ROUTE_DRC=$${stem}_drc.rpt KIT_DIR=$(KIT_BUILD) \
	  SLOW_LIBS='$(ECO_SLOW_LIBS)' FAST_LIBS='$(ECO_FAST_LIBS)' DONT_USE='$(FLOW_DONT_USE)' \
	  TYPICAL_LIBS='$(ECO_TYPICAL_LIBS)' CLOCK_SLEW_LIMIT=$(ECO_CLOCK_SLEW_LIMIT) SLVT_LIMIT=$(ECO_SLVT_LIMIT) \
	  FILL_CELLS='$(ECO_FILL_CELLS)' SETUP_MARGIN=$(ECO_SETUP_MARGIN) HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  SDC=$(ECO_SDC) HOLD_PINS='$(ECO_HOLD_PINS)' HOLD_BUFFER=$(ECO_HOLD_BUFFER) \
	  NUM_CORES=$(NUM_CORES) /usr/bin/time -f '%e s, %M KB' -o $$stem.time \
	    $(run_layout_tcl) flow/eco/round.tcl > $$stem.log 2>&1 \
	    || { tail -20 $$stem.log; exit 1; }; \
	  grep "^eco" $$stem.log; \
	  echo "round $$round: $$(cat $$stem.time)"; \
	  start=$$stem.odb; \
	done

# FINAL VIEWS
# DEF and netlist of the last round; the GDS comes from the stock merge step
# of the flow, in a work folder and variant of its own. The platform sets its
# RC files with a plain assignment, so the kit's are given on the command line.
$(ECO_BUILD)/6_final.odb: $(ECO_DB)
	@mkdir -p $(ECO_RESULTS)
	DB=$< DEF=$(ECO_RESULTS)/6_final.def NETLIST=$(ECO_BUILD)/6_final.v $(run_layout_tcl) flow/export.tcl \
	  > $(ECO_BUILD)/export.log 2>&1 || { tail -20 $(ECO_BUILD)/export.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/6_final.def
	cp $< $@

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb
	@mkdir -p $(ECO_WORK)/logs/asap7/$(DESIGN)/eco
	$(ORFS) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco SET_RC_TCL=$(KIT_SET_RC) RCX_RULES=$(KIT_RULES) \
	  do-gds > $(ECO_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $@

# TIMING
# Parasitics extracted with the kit's new rules, one set for every corner,
# then each mode at the slow and fast corners and the functional mode at the
# typical one for the clock-pin slew.
$(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.odb $(KIT_BUILD)/rcx_patterns.rules
	DB=$< SPEF=$@ KIT_DIR=$(KIT_BUILD) $(run_layout_tcl) flow/eco/extract.tcl > $(ECO_BUILD)/extract.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/extract.log; exit 1; }

ECO_TIMING = $(foreach mode,$(MODES),$(foreach corner,slow fast,$(ECO_BUILD)/timing/$(mode)_$(corner).rpt)) \
             $(ECO_BUILD)/timing/func_typical.rpt
define eco_report
	@mkdir -p $(@D)
	@MODE=$(1) CORNER=$(2) LIBS='$(3)' SDC=$(MODE_SDC_DIR)/$(1).sdc DB=$(ECO_BUILD)/6_final.odb \
	SPEF=$(ECO_BUILD)/6_final.spef REPORT=$@ \
	$(run_layout_tcl) flow/eco/report.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
endef
$(ECO_BUILD)/timing/%_slow.rpt: $(ECO_BUILD)/6_final.spef flow/eco/report.tcl
	$(call eco_report,$*,slow,$(ECO_SLOW_LIBS))
$(ECO_BUILD)/timing/%_fast.rpt: $(ECO_BUILD)/6_final.spef flow/eco/report.tcl
	$(call eco_report,$*,fast,$(ECO_FAST_LIBS))
$(ECO_BUILD)/timing/%_typical.rpt: $(ECO_BUILD)/6_final.spef flow/eco/report.tcl
	$(call eco_report,$*,typical,$(ECO_TYPICAL_LIBS))

eco-timing: $(ECO_TIMING)
	@cat $(addsuffix .summary,$(ECO_TIMING))

# PICTURE
eco-picture: doc/anthurium_irb_eco_routed.png
doc/anthurium_irb_eco_routed.png: $(ECO_BUILD)/6_final.def
	DEF=$< PNG=$@ $(run_picture_tcl) flow/picture_routed.tcl
