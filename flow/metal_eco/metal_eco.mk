# METAL-ONLY FIX
# Revision 1.2 of the specification as one patch to the frozen RTL, applied to
# a copy in the build folder. rtl/ keeps building the base layers.
METAL_BUILD   ?= $(CURDIR)/build/metal_eco
RTL_PATCH      = eco/revision_1_2.patch
PATCHED_RTL    = $(METAL_BUILD)/rtl

.PHONY: patched-rtl
patched-rtl: $(METAL_BUILD)/rtl.hash
$(METAL_BUILD)/rtl.hash: FORCE
	$(call content_stamp,,$(RTL_FILES) $(RTL_PATCH))
	@if [ ! -f $(PATCHED_RTL)/applied ] || [ $@ -nt $(PATCHED_RTL)/applied ]; then \
	  rm -rf $(PATCHED_RTL) && mkdir -p $(PATCHED_RTL) && cp rtl/*.sv $(PATCHED_RTL)/ && \
	  patch --quiet -p2 -d $(PATCHED_RTL) < $(RTL_PATCH) && touch $(PATCHED_RTL)/applied && \
	  echo "patched RTL in $(PATCHED_RTL)"; fi

# SYNTHESIS
# The patched RTL through the flow's own synthesis script. The netlist is the
# new level's synthesized design, and the patch is derived from it.
METAL_SYNTH_DIR = $(METAL_BUILD)/synth
METAL_SYNTH     = $(METAL_SYNTH_DIR)/$(DESIGN).v
PATCHED_FILES   = $(patsubst rtl/%,$(PATCHED_RTL)/%,$(RTL_FILES))

$(METAL_BUILD)/synth.hash: $(METAL_BUILD)/rtl.hash FORCE
	$(call content_stamp,$(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_FIGURES) $(VT),$(METAL_BUILD)/rtl.hash $(MODE_SDCS) tools/synth.tcl)

$(METAL_SYNTH): $(METAL_BUILD)/synth.hash
	rm -rf $(METAL_SYNTH_DIR) && mkdir -p $(METAL_SYNTH_DIR)
	$(call run_synthesis,$(PATCHED_FILES),$(METAL_SYNTH_DIR))

# PATCH
# The edits of flow/metal_eco/patch.tcl on the kit-update database. The nets
# that they touch lose their wires and are routed in a scratch design in which
# every other net is special wiring, then spliced back, so that no other net
# moves.
METAL_START_DB ?= $(ECO_BUILD)/6_final.odb
# Highest layer of the new wiring. The longest new net runs 93 um upright, which
# M3 carries, so M5 to M7 keep their masks.
METAL_TOP_LAYER ?= M4
METAL_RESULTS   = $(METAL_BUILD)/orfs/results/asap7/$(DESIGN)/metal_eco
TECH_LEF        = $(firstword $(CELL_LEFS))

$(METAL_BUILD)/patch.hash: FORCE
	$(call content_stamp,$(MIN_ROUTING_LAYER) $(METAL_TOP_LAYER),$(METAL_START_DB) flow/metal_eco/patch.tcl \
	  flow/metal_eco/route.tcl flow/metal_eco/hold_nets.py flow/pre_global_route.tcl)

$(METAL_BUILD)/patched.def: $(METAL_BUILD)/patch.hash
	START_DB=$(METAL_START_DB) OUT_DEF=$@ USED_SPARES=$(METAL_BUILD)/used_spares.txt \
	TOUCHED_NETS=$(METAL_BUILD)/touched_nets.txt NUM_CORES=$(NUM_CORES) \
	  $(run_layout_tcl) flow/metal_eco/patch.tcl > $(METAL_BUILD)/patch.log 2>&1 \
	  || { tail -20 $(METAL_BUILD)/patch.log; exit 1; }
	grep "^metal eco" $(METAL_BUILD)/patch.log

$(METAL_BUILD)/scratch_routed.def: $(METAL_BUILD)/patched.def
	python3 flow/metal_eco/hold_nets.py scratch --patched $< --touched $(METAL_BUILD)/touched_nets.txt \
	  --tech-lef $(TECH_LEF) --out $(METAL_BUILD)/scratch.def
	SCRATCH_DEF=$(METAL_BUILD)/scratch.def ROUTED_DEF=$@ ROUTE_DRC=$(METAL_BUILD)/route_drc.rpt \
	LEF_FILES='$(CELL_LEFS) $(MACRO_LEFS)' TOP_LAYER=$(METAL_TOP_LAYER) NUM_CORES=$(NUM_CORES) /usr/bin/time -f '%e s, %M KB' \
	  -o $(METAL_BUILD)/route.time $(run_layout_tcl) flow/metal_eco/route.tcl > $(METAL_BUILD)/route.log 2>&1 \
	  || { tail -20 $(METAL_BUILD)/route.log; exit 1; }
	@echo "route: $$(cat $(METAL_BUILD)/route.time)"

# FINAL VIEWS
# The spliced DEF is the layout; the database is read back from it for
# extraction and timing, and the GDS comes from the flow's merge step.
$(METAL_BUILD)/6_final.def: $(METAL_BUILD)/scratch_routed.def
	python3 flow/metal_eco/hold_nets.py splice --patched $(METAL_BUILD)/patched.def \
	  --touched $(METAL_BUILD)/touched_nets.txt --routed $< --out $@

$(METAL_BUILD)/6_final.odb: $(METAL_BUILD)/6_final.def
	DEF=$< OUT_DB=$@ NETLIST=$(METAL_BUILD)/6_final.v LEF_FILES='$(CELL_LEFS) $(MACRO_LEFS)' \
	  $(run_layout_tcl) flow/metal_eco/read_back.tcl > $(METAL_BUILD)/read_back.log 2>&1 \
	  || { tail -20 $(METAL_BUILD)/read_back.log; exit 1; }

$(METAL_BUILD)/6_final.gds: $(METAL_BUILD)/6_final.odb
	@mkdir -p $(METAL_RESULTS) $(METAL_BUILD)/orfs/logs/asap7/$(DESIGN)/metal_eco
	cp $(METAL_BUILD)/6_final.def $(METAL_RESULTS)/6_final.def
	$(ORFS) WORK_HOME=$(METAL_BUILD)/orfs FLOW_VARIANT=metal_eco SET_RC_TCL=$(KIT_SET_RC) RCX_RULES=$(KIT_RULES) \
	  do-gds > $(METAL_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(METAL_BUILD)/gds.log; exit 1; }
	cp $(METAL_RESULTS)/6_final.gds $@

# TIMING
# Parasitics with the updated kit's rules; each mode at the slow and fast
# corners and the functional mode at the typical one, as for the kit update.
$(METAL_BUILD)/6_final.spef: $(METAL_BUILD)/6_final.odb $(KIT_BUILD)/rcx_patterns.rules
	DB=$< SPEF=$@ KIT_DIR=$(KIT_BUILD) $(run_layout_tcl) flow/eco/extract.tcl > $(METAL_BUILD)/extract.log 2>&1 \
	  || { tail -20 $(METAL_BUILD)/extract.log; exit 1; }

METAL_TIMING = $(foreach mode,$(MODES),$(foreach corner,slow fast,$(METAL_BUILD)/timing/$(mode)_$(corner).rpt)) \
               $(METAL_BUILD)/timing/func_typical.rpt
define metal_report
	@mkdir -p $(@D)
	@MODE=$(1) CORNER=$(2) LIBS='$(3)' SDC=constraints/$(1).sdc DB=$(METAL_BUILD)/6_final.odb \
	SPEF=$(METAL_BUILD)/6_final.spef REPORT=$@ \
	$(run_layout_tcl) flow/eco/report.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
endef
$(METAL_BUILD)/timing/%_slow.rpt: $(METAL_BUILD)/6_final.spef flow/eco/report.tcl
	$(call metal_report,$*,slow,$(ECO_SLOW_LIBS))
$(METAL_BUILD)/timing/%_fast.rpt: $(METAL_BUILD)/6_final.spef flow/eco/report.tcl
	$(call metal_report,$*,fast,$(ECO_FAST_LIBS))
$(METAL_BUILD)/timing/%_typical.rpt: $(METAL_BUILD)/6_final.spef flow/eco/report.tcl
	$(call metal_report,$*,typical,$(ECO_TYPICAL_LIBS))

# CHANGED PATHS
# Setup at the slow corner and hold at the fast one through the fix's nets and
# at its two registers, before (kit-update database) and after.
define changed_paths
	@mkdir -p $(@D)
	DB=$(1) SPEF=$(2) SLOW_LIBS='$(ECO_SLOW_LIBS)' FAST_LIBS='$(ECO_FAST_LIBS)' SDC=constraints/func.sdc \
	NETS='$(3)' REPORT=$@ $(run_layout_tcl) flow/metal_eco/changed_paths.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
endef
METAL_JOINED_NETS = _056550_ _037738_ _020356_ _069921_ _064193_ _069928_ _069929_ _010321_ _010322_ _036502_ _054556_ \
                    _069860_ _055916_ _036503_ _019499_ _069930_
$(METAL_BUILD)/timing/changed_before.rpt: $(ECO_BUILD)/6_final.spef flow/metal_eco/changed_paths.tcl
	$(call changed_paths,$(ECO_BUILD)/6_final.odb,$<,$(METAL_JOINED_NETS))
$(METAL_BUILD)/timing/changed_after.rpt: $(METAL_BUILD)/6_final.spef flow/metal_eco/changed_paths.tcl
	$(call changed_paths,$(METAL_BUILD)/6_final.odb,$<,$(METAL_JOINED_NETS) eco_ahead_n eco_lost_packet eco_new_error_n eco_status_enable eco_write_take eco_word_past_end)

.PHONY: metal-eco metal-timing
metal-timing: $(METAL_TIMING) $(METAL_BUILD)/timing/changed_before.rpt $(METAL_BUILD)/timing/changed_after.rpt
	@cat $(addsuffix .summary,$(METAL_TIMING))
	@cat $(METAL_BUILD)/timing/changed_before.rpt.summary $(METAL_BUILD)/timing/changed_after.rpt.summary
metal-eco: $(METAL_BUILD)/6_final.gds $(METAL_SYNTH) metal-timing metal-match

# The fix's netlist against the patched synthesis, register by register on
# random patterns: a quick guard that the edits joined the intended nets.
.PHONY: metal-match
metal-match: $(METAL_BUILD)/6_final.odb $(METAL_SYNTH)
	python3 flow/metal_eco/match_nets.py --libs $(SLOW_CELL_LIBS) $(MACRO_LIBS) --layout $(METAL_BUILD)/6_final.v \
	  --synth $(METAL_SYNTH) --registers none --all --equal

# The kit-update netlist, without the fix, must differ from the patched
# synthesis in the two error registers.
.PHONY: metal-match-bad
metal-match-bad: $(METAL_SYNTH)
	@python3 flow/metal_eco/match_nets.py --libs $(SLOW_CELL_LIBS) $(MACRO_LIBS) --layout $(ECO_BUILD)/6_final.v \
	  --synth $(METAL_SYNTH) --registers none --all --equal > $(METAL_BUILD)/match_bad.log; \
	  status=$$?; cat $(METAL_BUILD)/match_bad.log; test $$status -eq 1
	@grep -q "^u_decoder.status_error: D differs" $(METAL_BUILD)/match_bad.log \
	  && grep -q "^u_decoder.packet_error: D differs" $(METAL_BUILD)/match_bad.log \
	  && grep -q "^2 of [0-9]* registers differ" $(METAL_BUILD)/match_bad.log \
	  || { echo "check missed: the netlist without the fix"; exit 1; }
	@echo "the register comparison fails without the fix, as it must"

# PICTURE
# Wiring added (red) and removed (orange) against the ECO database, over the
# cell outlines, with the used spares in blue.
.PHONY: metal-picture
metal-picture: doc/anthurium_irb_metal_fix.png
doc/anthurium_irb_metal_fix.png: $(METAL_BUILD)/6_final.gds flow/picture_metal_fix.py
	$(KLAYOUT_PYTHON) flow/picture_metal_fix.py --start $(ECO_BUILD)/6_final.gds --fix $< --def $(METAL_BUILD)/6_final.def \
	  --used $(METAL_BUILD)/used_spares.txt --area 140 15 172 142 --png $@
