# METAL FIX CHECKS
# A metal fix starts from the kit-update ECO database and may change only the
# wiring from M1 to M7. The masks are compared flat with the start, the fixed
# layout is checked with its used spares, and every component must keep the
# master, place and orientation that it has in the start.
METAL_START_DEF      ?= $(ECO_BUILD)/6_final.def
METAL_START_GDS      ?= $(ECO_BUILD)/6_final.gds
METAL_DEF            ?= $(CURDIR)/build/metal_eco/6_final.def
METAL_GDS            ?= $(CURDIR)/build/metal_eco/6_final.gds
METAL_USED_SPARES    ?= $(CURDIR)/build/metal_eco/used_spares.txt
METAL_MASKS          ?= $(CURDIR)/build/metal_eco/masks.txt
METAL_CHECK_DIR      ?= $(CURDIR)/build/metal_check
KIT_LAYER_PROPERTIES ?= $(PLATFORM_DIR)/KLayout/asap7.lyp
KLAYOUT_PYTHON       ?= $(PYTHON_EXE)

compare_masks = $(KLAYOUT_PYTHON) checks/compare_masks.py --layer-properties $(KIT_LAYER_PROPERTIES) \
	--start $(1) --fix $(2) --masks $(3)
check_metal_layout = python3 checks/check_layout.py --def $(1) --config flow/config.mk --used-spares $(2)
check_metal_eco = python3 checks/check_eco.py --frozen $(METAL_START_DEF) --eco $(1) --banned $(3) \
	--lef $(MACRO_LEFS) --metal-only --used-spares $(2)
expect = python3 checks/expect_failures.py
planted = $(METAL_CHECK_DIR)
no_spares = $(planted)/no_spares.txt
used_spare = $(planted)/used_spare.txt
banned_absent = $(planted)/banned_absent.txt

.PHONY: mask-compare mask-compare-bad metal-check metal-check-bad klayout-python

klayout-python:
	@$(KLAYOUT_PYTHON) -c 'import klayout.db' 2>/dev/null \
	  || { echo "KLAYOUT_PYTHON ($(KLAYOUT_PYTHON)) must be a Python with the klayout module"; exit 1; }

# MASKS
# Writes the list of changed masks on a pass.
mask-compare: klayout-python
	$(call compare_masks,$(METAL_START_GDS),$(METAL_GDS),$(METAL_MASKS))

# The start must pass against itself with no mask changed, and a copy with one
# cell moved by a site must fail on the layers below M1.
mask-compare-bad: klayout-python
	@mkdir -p $(METAL_CHECK_DIR)
	@$(expect) $(METAL_CHECK_DIR)/masks_same.log \
	  -- $(call compare_masks,$(METAL_START_GDS),$(METAL_START_GDS),$(METAL_CHECK_DIR)/masks_same.txt)
	@test -f $(METAL_CHECK_DIR)/masks_same.txt && test ! -s $(METAL_CHECK_DIR)/masks_same.txt \
	  || { echo "the start against itself lists changed masks"; exit 1; }
	$(KLAYOUT_PYTHON) checks/move_gds_instance.py $(METAL_START_GDS) $(METAL_CHECK_DIR)/moved_cell.gds
	@$(expect) $(METAL_CHECK_DIR)/masks_moved.log --fail "no layer changed outside M1 to M7" \
	  --shows "changed V0 drawing (18/0)" \
	  -- $(call compare_masks,$(METAL_START_GDS),$(METAL_CHECK_DIR)/moved_cell.gds,$(METAL_CHECK_DIR)/masks_moved.txt)
	@test ! -e $(METAL_CHECK_DIR)/masks_moved.txt || { echo "a failed comparison left a mask list"; exit 1; }
	rm -f $(METAL_CHECK_DIR)/moved_cell.gds
	@echo "the mask comparison fails on a moved cell, as it must"

# LAYOUT AND COMPONENTS
metal-check:
	python3 checks/check_layout.py --def $(METAL_DEF) --floorplan $(FLOORPLAN_DEF) --config flow/config.mk \
	  --used-spares $(METAL_USED_SPARES)
	$(call check_metal_eco,$(METAL_DEF),$(METAL_USED_SPARES),$(ECO_BANNED))

# Copies of the start with one fault each, every copy run through both checks:
# a spare input moved from its tie net onto a logic net and a listed spare
# left unused fail the layout check alone, a used spare moved by a site and a
# logic cell swapped to another drive of the same footprint fail the ECO check
# alone. The start, and a copy in which that spare buffers a logic net as a
# fix would, pass both. The moved spare fails the spare comparison as well as
# the component comparison, since it is a spare.
metal-check-bad:
	@mkdir -p $(METAL_CHECK_DIR)
	python3 checks/plant_metal_faults.py $(METAL_START_DEF) $(METAL_CHECK_DIR) --banned $(ECO_BANNED)
	@$(expect) $(planted)/layout_start.log -- $(call check_metal_layout,$(METAL_START_DEF),$(no_spares))
	@$(expect) $(planted)/eco_start.log -- $(call check_metal_eco,$(METAL_START_DEF),$(no_spares),$(banned_absent))
	@$(expect) $(planted)/layout_fix.log -- $(call check_metal_layout,$(planted)/spare_fix.def,$(used_spare))
	@$(expect) $(planted)/eco_fix.log -- $(call check_metal_eco,$(planted)/spare_fix.def,$(used_spare),$(banned_absent))
	@$(expect) $(planted)/layout_spare_input.log --fail "every input of an unused spare on its cluster's tie cell" \
	  -- $(call check_metal_layout,$(planted)/spare_input.def,$(no_spares))
	@$(expect) $(planted)/layout_spare_input_unlisted.log --fail "every spare input on its cluster's tie cell" \
	  -- python3 checks/check_layout.py --def $(planted)/spare_input.def --config flow/config.mk
	@$(expect) $(planted)/eco_spare_input.log \
	  -- $(call check_metal_eco,$(planted)/spare_input.def,$(no_spares),$(banned_absent))
	@$(expect) $(planted)/layout_unused_listed.log --fail "every listed spare is used" \
	  -- $(call check_metal_layout,$(METAL_START_DEF),$(used_spare))
	@$(expect) $(planted)/eco_unused_listed.log \
	  -- $(call check_metal_eco,$(METAL_START_DEF),$(used_spare),$(banned_absent))
	@$(expect) $(planted)/layout_spare_moved.log -- $(call check_metal_layout,$(planted)/spare_moved.def,$(no_spares))
	@$(expect) $(planted)/eco_spare_moved.log --fail "every component keeps its master, place and orientation" \
	  --fail "spare cells equal the frozen database" \
	  -- $(call check_metal_eco,$(planted)/spare_moved.def,$(used_spare),$(banned_absent))
	@$(expect) $(planted)/layout_resized.log -- $(call check_metal_layout,$(planted)/resized.def,$(no_spares))
	@$(expect) $(planted)/eco_resized.log --fail "every component keeps its master, place and orientation" \
	  -- $(call check_metal_eco,$(planted)/resized.def,$(no_spares),$(banned_absent))
	rm -f $(planted)/*.def
	@echo "the layout and ECO checks fail on each planted fault of a metal fix, each on its own, as they must"

# DRC COVERAGE OF THE FIX
# The windows of the deck that hold the fix's changed wiring or a used spare,
# against the windows drawn by the DRC runs named in FIX_DRC_RUNS (sign-off
# output folders, such as build/signoff/r31_drc_seed1). It fails until the
# drawn windows cover them all, and on any marker in a changed window.
FIX_DRC_RUNS ?= $(CURDIR)/build/signoff/$(DESIGN)_metal_eco
.PHONY: fix-windows
fix-windows:
	python3 flow/metal_eco/fix_windows.py --start $(METAL_START_DEF) --fix $(METAL_DEF) \
	  --touched $(CURDIR)/build/metal_eco/touched_nets.txt --used $(METAL_USED_SPARES) \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --cell-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(foreach run,$(FIX_DRC_RUNS),--drc $(run))
