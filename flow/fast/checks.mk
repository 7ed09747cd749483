# CHECKS OF A LAYOUT ON THE UPDATED KIT
# The grade's own checks beside sign-off, run as make fast-TARGET on the
# grade's build folder: the layout and floorplan check on the routed DEF,
# the cell rules of the kit update and the clock figures at the grade's
# period. They read the files that the flow left and build nothing, so a
# missing file fails the check.
CHECK_DIR     = $(FLOW_BUILD)/checks

.PHONY: layout-check-routed check-bad-floorplan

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
