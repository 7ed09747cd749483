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
