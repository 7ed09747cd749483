# METAL-ONLY FIX
# Revision 1.2 of the specification as one patch to the frozen RTL, applied to
# a copy in the build folder. rtl/ keeps building the base layers.
METAL_BUILD   ?= $(CURDIR)/build/metal_eco
RTL_PATCH      = patches/revision_1_2.patch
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
# The edits of flow/metal_eco/patch.tcl on the kit-update database, then an
# incremental route of the nets that they touch.
METAL_START_DB ?= $(ECO_BUILD)/6_final.odb
METAL_DB        = $(METAL_BUILD)/patch.odb

$(METAL_BUILD)/patch.hash: FORCE
	$(call content_stamp,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER),$(METAL_START_DB) flow/metal_eco/patch.tcl flow/pre_global_route.tcl)

$(METAL_DB): $(METAL_BUILD)/patch.hash
	START_DB=$(METAL_START_DB) OUT_DB=$@ ROUTE_DRC=$(METAL_BUILD)/route_drc.rpt \
	USED_SPARES=$(METAL_BUILD)/used_spares.txt TOUCHED_NETS=$(METAL_BUILD)/touched_nets.txt \
	NUM_CORES=$(NUM_CORES) /usr/bin/time -f '%e s, %M KB' -o $(METAL_BUILD)/patch.time \
	  $(run_layout_tcl) flow/metal_eco/patch.tcl > $(METAL_BUILD)/patch.log 2>&1 \
	  || { tail -20 $(METAL_BUILD)/patch.log; exit 1; }
	grep "^metal eco" $(METAL_BUILD)/patch.log
	@echo "patch: $$(cat $(METAL_BUILD)/patch.time)"
