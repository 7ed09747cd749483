# CHECKS OF A LAYOUT ON THE UPDATED KIT
# The grade's own checks beside sign-off, run as make fast-TARGET on the
# grade's build folder: the layout and floorplan check on the routed DEF,
# the cell rules of the kit update and the clock figures at the grade's
# period. They read the files that the flow left and build nothing, so a
# missing file fails the check.
CHECK_DIR     = $(FLOW_BUILD)/checks
CHECK_RULES  ?= $(KIT_RULES)
CELL_DEFS    ?= $(FINAL_DEF) $(PLACE_DEF)
CELL_LIMIT   ?= $(ECO_SLVT_LIMIT)

# The grade keeps the die, ports, pin shapes and pin order of release 1.3, so
# that it keeps its slot on the chip. The list was written by checks/pin_list.py
# from release 1.3's routed database, and its placed one gives the same list.
PIN_LIST     ?= flow/fast/pins_release_1_3.txt

# Port registers within 5% of the clock's period of the mean arrival, or
# 30 ps where that is more; clock-pin slew at the typical corner.
CLOCK_PORT_SKEW_PCT   ?= 5
CLOCK_PORT_SKEW_FLOOR ?= 30
CLOCK_SLEW_LIMIT      ?= $(ECO_CLOCK_SLEW_LIMIT)
CLOCK_CORNERS          = SS TT FF
clock_libs_SS = $(ECO_SLOW_LIBS)
clock_libs_TT = $(ECO_TYPICAL_LIBS)
clock_libs_FF = $(ECO_FAST_LIBS)

.PHONY: checks layout-check-routed layout-check-placed check-bad-floorplan check-bad-pins cells cells-bad clock-parasitics clock-check clock-check-bad

check_files = @for file in $(1); do test -f $$file || { echo "FAIL cannot read $$file"; exit 1; }; done

# ALL THREE
# Every check runs, and the target fails if any of them did.
checks:
	@status=0; \
	$(MAKE) --no-print-directory layout-check-routed || status=1; \
	$(MAKE) --no-print-directory cells || status=1; \
	$(MAKE) --no-print-directory clock-check || status=1; \
	if [ $$status -eq 0 ]; then echo "checks of $(FLOW_BUILD) passed"; else echo "checks of $(FLOW_BUILD) failed"; fi; \
	exit $$status

# LAYOUT AND FLOORPLAN
layout-check-routed:
	$(call check_files,$(FINAL_DEF) $(FLOORPLAN_DEF) $(FLOW_CONFIG) $(PIN_LIST))
	@mkdir -p $(CHECK_DIR)
	python3 checks/check_layout.py --def $(FINAL_DEF) --floorplan $(FLOORPLAN_DEF) --config $(FLOW_CONFIG) \
	  --pins $(PIN_LIST) > $(CHECK_DIR)/layout.log; status=$$?; grep -v "^note: spare" $(CHECK_DIR)/layout.log; exit $$status

# The same check on the placed DEF, as CI runs it.
layout-check-placed:
	$(call check_files,$(PLACE_DEF) $(FLOORPLAN_DEF) $(FLOW_CONFIG) $(PIN_LIST))
	python3 checks/check_layout.py --def $(PLACE_DEF) --floorplan $(FLOORPLAN_DEF) --config $(FLOW_CONFIG) \
	  --pins $(PIN_LIST)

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

# The check must fail on a copy of the placed layout with act_in_tdata[5]
# moved three M5 tracks east along the south edge: the pin comparison fails,
# naming that pin, and nothing else.
check-bad-pins:
	$(call check_files,$(PLACE_DEF) $(FLOORPLAN_DEF) $(FLOW_CONFIG) $(PIN_LIST))
	@mkdir -p $(CHECK_DIR)/bad
	python3 checks/move_pin.py $(PLACE_DEF) $(CHECK_DIR)/bad/moved_pin.def --pin 'act_in_tdata[5]' --tracks 3
	@python3 checks/check_layout.py --def $(CHECK_DIR)/bad/moved_pin.def --floorplan $(FLOORPLAN_DEF) \
	  --config $(FLOW_CONFIG) --pins $(PIN_LIST) > $(CHECK_DIR)/bad/pins.log; \
	  status=$$?; grep FAIL $(CHECK_DIR)/bad/pins.log; test $$status -eq 1
	@grep -q "^FAIL die and pins as in $(PIN_LIST) .*: 1 differ \['act_in_tdata\[5\] moved to " $(CHECK_DIR)/bad/pins.log \
	  || { echo "check missed: the moved pin"; exit 1; }
	@test $$(grep -c "^FAIL" $(CHECK_DIR)/bad/pins.log) -eq 1 || { echo "check failed on more than the moved pin"; exit 1; }
	rm -f $(CHECK_DIR)/bad/moved_pin.def
	@echo "the layout check fails on the moved pin, as it must"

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

# CLOCKS
# Parasitics of the routed database from the given rules, then each corner
# in a session of its own with the functional mode at the grade's period.
define clock_check
	@DB=$(FINAL_DB) SPEF=$(CHECK_DIR)/6_final.spef SDC=$(MODE_SDC_DIR)/func.sdc SET_RC=$(TIMING_SET_RC) \
	  LIBS='$(clock_libs_$(1))' CORNER=$(1) REPORT=$(CHECK_DIR)/$(2)_$(1).rpt SLEW_JUDGED=$(if $(filter TT,$(1)),1,0) \
	  PORT_SKEW_PCT=$(CLOCK_PORT_SKEW_PCT) PORT_SKEW_FLOOR=$(CLOCK_PORT_SKEW_FLOOR) \
	  CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) PLANT=$(3) \
	  $(run_layout_tcl) flow/clock_check.tcl > $(CHECK_DIR)/$(2)_$(1).log 2>&1; status=$$?; \
	  test -s $(CHECK_DIR)/$(2)_$(1).rpt || { tail -20 $(CHECK_DIR)/$(2)_$(1).log; echo "FAIL clock check at $(1) did not run"; }; \
	  cat $(CHECK_DIR)/$(2)_$(1).rpt 2>/dev/null; exit $$status
endef
FINAL_DB = $(FLOW_BUILD)/6_final.odb

clock-parasitics:
	$(call check_files,$(FINAL_DB) $(CHECK_RULES) $(TIMING_SET_RC))
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/6_final.spef $(CHECK_DIR)/clock_*.rpt
	@echo "parasitics of $(FINAL_DB), rules $(CHECK_RULES)"
	@DB=$(FINAL_DB) RULES=$(CHECK_RULES) SPEF=$(CHECK_DIR)/6_final.spef \
	  $(run_layout_tcl) flow/handoff/parasitics.tcl > $(CHECK_DIR)/parasitics.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/parasitics.log; exit 1; }

clock-check: clock-parasitics
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  $(MAKE) --no-print-directory clock-check-$$corner || status=1; \
	done; exit $$status

clock-check-%:
	$(call clock_check,$*,clock)

# A weak delay cell planted in front of the leaf net of one core_clk port
# register, in the session and not in the database: core_clk's port skew and
# the clock-pin slew at the typical corner must fail, and noc_clk pass.
clock-check-bad: clock-parasitics
	@$(MAKE) --no-print-directory clock-bad-TT; test $$? -ne 0 || { echo "check passed the planted buffer"; exit 1; }
	@for expected in "FAIL port skew core_clk TT" "FAIL clock-pin slew TT" "PASS port skew noc_clk TT"; do \
	  grep -q "^$$expected" $(CHECK_DIR)/planted_TT.rpt || { echo "check missed: $$expected"; exit 1; }; done
	@echo "the clock check fails on the planted clock buffer, as it must"

clock-bad-%:
	$(call clock_check,$*,planted,HB1xp67_ASAP7_75t_R)
