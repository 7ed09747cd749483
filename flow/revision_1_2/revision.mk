# REVISION 1.2 LEVEL
# Revision 1.2 of the specification is one patch to the released RTL, applied
# to a copy in the build folder. The patched RTL runs the released flow in a
# folder of its own, with the settings of flow/revision_1_2/config.mk, and
# then the kit-update ECO, whose database in build/metal_eco the level
# anthurium_irb_metal_eco judges. make metal-TARGET runs any flow or ECO
# target on it, such as metal-finish or metal-eco.
METAL_BUILD ?= $(CURDIR)/build/metal_eco
# The ECO takes two rounds here. On the release 1.7 RTL the first round's
# route leaves hold at FF 2.5 ps short, from the routed parasitics, and the
# second round repairs it from the routed database.
METAL_ECO_ROUNDS = 2
METAL_FLOW   = $(METAL_BUILD)/flow
RTL_PATCH    = eco/revision_1_2.patch
PATCHED_RTL  = $(METAL_BUILD)/rtl
METAL_VARS   = DESIGN_JSON=designs/anthurium_irb_metal_eco.json FLOW_CONFIG=flow/revision_1_2/config.mk \
               FLOW_BUILD=$(METAL_FLOW) ECO_ROUNDS=$(METAL_ECO_ROUNDS) \
               ECO_BUILD=$(METAL_BUILD) ECO_DEF=$(METAL_BUILD)/6_final.def \
               ECO_CHECK_DIR=$(CURDIR)/build/metal_eco_check

.PHONY: patched-rtl
patched-rtl: $(METAL_BUILD)/rtl.hash
$(METAL_BUILD)/rtl.hash: FORCE
	$(call content_stamp,,$(RTL_FILES) $(RTL_PATCH))
	@if [ ! -f $(PATCHED_RTL)/applied ] || [ $@ -nt $(PATCHED_RTL)/applied ]; then \
	  rm -rf $(PATCHED_RTL) && mkdir -p $(PATCHED_RTL) && cp rtl/*.sv $(PATCHED_RTL)/ && \
	  patch --quiet -p2 -d $(PATCHED_RTL) < $(RTL_PATCH) && touch $(PATCHED_RTL)/applied && \
	  echo "patched RTL in $(PATCHED_RTL)"; fi

metal-%: patched-rtl
	$(MAKE) --no-print-directory $* $(METAL_VARS)

# PICTURE
# The level's routed layout as the released floorplan picture shows it.
.PHONY: metal-floorplan-picture
metal-floorplan-picture: doc/anthurium_irb_metal_eco_floorplan.png
doc/anthurium_irb_metal_eco_floorplan.png: $(METAL_BUILD)/6_final.def flow/picture_floorplan.tcl
	DEF=$(METAL_BUILD)/6_final.def PNG=$@ $(run_picture_tcl) flow/picture_floorplan.tcl
