# CHECKS OF A LAYOUT ON THE UPDATED KIT
# The grade's own checks beside sign-off, run as make fast-TARGET on the
# grade's build folder: the layout and floorplan check on the routed DEF,
# the cell rules of the kit update and the clock figures at the grade's
# period. They read the files that the flow left and build nothing, so a
# missing file fails the check.
CHECK_DIR     = $(FLOW_BUILD)/checks
CELL_DEFS    ?= $(FINAL_DEF) $(PLACE_DEF)
CELL_LIMIT   ?= $(ECO_SLVT_LIMIT)

.PHONY: layout-check-routed check-bad-floorplan cells cells-bad

check_files = @for file in $(1); do test -f $$file || { echo "FAIL cannot read $$file"; exit 1; }; done

# LAYOUT AND FLOORPLAN
layout-check-routed:
	$(call check_files,$(FINAL_DEF) $(FLOORPLAN_DEF) $(FLOW_CONFIG))
	@mkdir -p $(CHECK_DIR)
	python3 checks/check_layout.py --def $(FINAL_DEF) --floorplan $(FLOORPLAN_DEF) --config $(FLOW_CONFIG) \
	  > $(CHECK_DIR)/layout.log; status=$$?; grep -v "^note: spare" $(CHECK_DIR)/layout.log; exit $$status

# The check must fail on a copy of the placed layout whose first weight bank
# is mirrored, against a configuration that includes the real one and then
# sets the die with width and height swapped: the die, the bank's place and
# its facing fail, and nothing else.
check-bad-floorplan:
	$(call check_files,$(PLACE_DEF) $(FLOORPLAN_DEF) $(FLOW_CONFIG))
	@mkdir -p $(CHECK_DIR)/bad
	python3 checks/turn_macro.py $(PLACE_DEF) $(CHECK_DIR)/bad/turned_bank.def --macro 'u_wbank.g_macro[0].u_sram.u_macro'
	@printf '%s\n' "include $(CURDIR)/$(FLOW_CONFIG)" "export DIE_AREA = 0 0 $(word 4,$(DIE_AREA)) $(word 3,$(DIE_AREA))" > $(CHECK_DIR)/bad/config.mk
	@python3 checks/check_layout.py --def $(CHECK_DIR)/bad/turned_bank.def --floorplan $(FLOORPLAN_DEF) \
	  --config $(CHECK_DIR)/bad/config.mk > $(CHECK_DIR)/bad/floorplan.log; \
	  status=$$?; grep FAIL $(CHECK_DIR)/bad/floorplan.log; test $$status -eq 1
	@for expected in "layout die area as the config sets it" "floorplan die area as the config sets it" \
	  "macros where the floorplan put them" "weight banks face the array"; do \
	  grep -q "^FAIL $$expected" $(CHECK_DIR)/bad/floorplan.log || { echo "check missed: $$expected"; exit 1; }; done
	@test $$(grep -c "^FAIL" $(CHECK_DIR)/bad/floorplan.log) -eq 4 || { echo "check failed on more than the planted faults"; exit 1; }
	rm -f $(CHECK_DIR)/bad/turned_bank.def
	@echo "the layout check fails on the mirrored bank and the other die, as it must"

# CELLS
# No cell of the kit update's banned list, and the SLVT share counted over
# the cells that the ECO round counts.
cells:
	$(call check_files,$(CELL_DEFS) $(BANNED_CELLS))
	python3 checks/check_cells.py --def $(CELL_DEFS) --banned $(BANNED_CELLS) --slvt-limit $(CELL_LIMIT)

# Two copies of the first layout: one with an SLVT scan flop, one with the
# SLVT share one cell over the limit. Each must fail its own rule alone.
cells-bad:
	$(call check_files,$(firstword $(CELL_DEFS)) $(BANNED_CELLS))
	@mkdir -p $(CHECK_DIR)/bad
	python3 checks/check_cells.py --def $(firstword $(CELL_DEFS)) --banned $(BANNED_CELLS) \
	  --slvt-limit $(CELL_LIMIT) --plant $(CHECK_DIR)/bad
	@for case in "banned:no banned cell" "slvt:SLVT"; do \
	  name=$${case%%:*}; expected=$${case#*:}; log=$(CHECK_DIR)/bad/$$name.log; \
	  python3 checks/check_cells.py --def $(CHECK_DIR)/bad/$$name.def --banned $(BANNED_CELLS) \
	    --slvt-limit $(CELL_LIMIT) > $$log; \
	  status=$$?; grep -A2 "^FAIL" $$log; test $$status -eq 1 || exit 1; \
	  grep -q "^FAIL .*: $$expected" $$log || { echo "check missed: $$name"; exit 1; }; \
	  test $$(grep -c "^FAIL" $$log) -eq 1 || { echo "$$name.def failed more than its own check"; exit 1; }; \
	done
	rm -f $(CHECK_DIR)/bad/banned.def $(CHECK_DIR)/bad/slvt.def
	@echo "the cell check fails on the SLVT flop and on the SLVT share, as it must"
