# REVISION 1.2 LEVEL
# Revision 1.2 of the specification is one patch to the released RTL, applied
# to a copy in the build folder. The patched RTL runs the released flow in a
# folder of its own, with the settings of flow/revision_1_2/config.mk, and
# then the kit-update ECO, whose database in build/metal_eco the level
# anthurium_irb_metal_eco judges. make metal-TARGET runs any flow or ECO
# target on it, such as metal-finish or metal-eco.
METAL_BUILD ?= $(CURDIR)/build/metal_eco
# The ECO takes two rounds here. On the release 1.7 RTL the first round's
# route left one hold miss at FF (-3.0 ps, a weight-bank read register to
# the array's distribution register) and one clock gate at 61.6 ps of slew at
# TT, which the second round repairs with the routed parasitics.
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
