# LATE KIT UPDATE
# The release bans the adder cells of every Vt and the SLVT flops, and raises
# wire capacitance on M2 to M7. Both are derived from the installed kit into
# build/kit, which the ECO and its sign-off read. Nothing of the kit is committed.
KIT_BUILD    ?= $(CURDIR)/build/kit
BANNED_CELLS  = $(KIT_BUILD)/banned_cells.txt
KIT_RULES     = $(KIT_BUILD)/rcx_patterns.rules
KIT_SET_RC    = $(KIT_BUILD)/set_rc.tcl
TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

scale_rc = python3 flow/kit/scale_rc.py --rules $(PLATFORM_DIR)/rcx_patterns.rules \
	--set-rc $(PLATFORM_DIR)/setRC.tcl --lef $(TECH_LEF)

.PHONY: kit-update kit-update-bad eco-check eco-check-bad

kit-update:
	python3 flow/kit/banned_cells.py --lib-dir $(LIB_DIR) --out $(BANNED_CELLS)
	$(scale_rc) --out $(KIT_BUILD)

# The comparison must fail on a copy with M4 at 1.05 and on one scaled a layer
# too low (M1 to M4 in place of M2 to M5).
kit-update-bad:
	@mkdir -p $(KIT_BUILD)/bad
	@$(scale_rc) --out $(KIT_BUILD)/bad/factor --factor M4=1.05 > $(KIT_BUILD)/bad/factor.log; \
	  status=$$?; grep FAIL $(KIT_BUILD)/bad/factor.log; test $$status -eq 1
	@grep -q "FAIL rules capacitance of M4 scaled by 1.05, expected 1.1" $(KIT_BUILD)/bad/factor.log \
	  || { echo "comparison missed: M4 at 1.05"; exit 1; }
	@$(scale_rc) --out $(KIT_BUILD)/bad/layer --factor M1=1.10 --factor M5=1.0 > $(KIT_BUILD)/bad/layer.log; \
	  status=$$?; grep FAIL $(KIT_BUILD)/bad/layer.log; test $$status -eq 1
	@for expected in "rules capacitance of M1 scaled by 1.1, expected 1" \
	  "rules capacitance of M5 scaled by 1, expected 1.1"; do \
	  grep -q "FAIL $$expected" $(KIT_BUILD)/bad/layer.log || { echo "comparison missed: $$expected"; exit 1; }; done
	@echo "the RC comparison fails on a wrong factor and on a wrong layer, as it must"

# ECO CHECKS
# No banned cell in the ECO database, and its macros, spare cells, pins and
# supply wiring equal the frozen database's.
ECO_FROZEN_DEF ?= $(FINAL_DEF)
ECO_DEF        ?= $(CURDIR)/build/eco/6_final.def
ECO_BANNED     ?= $(BANNED_CELLS)
ECO_CHECK_DIR  ?= $(CURDIR)/build/eco_check
check_eco = python3 checks/check_eco.py --frozen $(1) --eco $(2) --banned $(3) --lef $(MACRO_LEFS)

eco-check:
	$(call check_eco,$(ECO_FROZEN_DEF),$(ECO_DEF),$(ECO_BANNED))

# Five copies of the frozen DEF, each with one fault: a banned cell that the
# frozen DEF lacks, a moved macro, a moved spare cell, a wider pin and a moved
# VSS wire. The frozen
# DEF must pass against the list of absent banned cells, and each copy must
# fail that one check alone.
eco-check-bad:
	@mkdir -p $(ECO_CHECK_DIR)
	python3 checks/check_eco.py --frozen $(ECO_FROZEN_DEF) --banned $(ECO_BANNED) --lef $(MACRO_LEFS) \
	  --plant $(ECO_CHECK_DIR)
	@$(call check_eco,$(ECO_FROZEN_DEF),$(ECO_FROZEN_DEF),$(ECO_CHECK_DIR)/banned_absent.txt) \
	  > $(ECO_CHECK_DIR)/frozen.log || { cat $(ECO_CHECK_DIR)/frozen.log; exit 1; }
	@for case in "banned:no banned cell remains" "macro:macro placement equals the frozen database" \
	  "spare:spare cells equal the frozen database" \
	  "pin:block pins equal the frozen database" "vss:VSS special wiring equals the frozen database"; do \
	  name=$${case%%:*}; expected=$${case#*:}; log=$(ECO_CHECK_DIR)/$$name.log; \
	  $(call check_eco,$(ECO_FROZEN_DEF),$(ECO_CHECK_DIR)/$$name.def,$(ECO_CHECK_DIR)/banned_absent.txt) > $$log; \
	  status=$$?; grep -A1 "^FAIL" $$log; test $$status -eq 1 || exit 1; \
	  grep -q "^FAIL $$expected" $$log || { echo "check missed: $$expected"; exit 1; }; \
	  test $$(grep -c "^FAIL" $$log) -eq 1 || { echo "$$name.def failed more than its own check"; exit 1; }; \
	done
	rm -f $(ECO_CHECK_DIR)/*.def
	@echo "the ECO check fails on each planted fault, as it must"
