# HAND-OFF VIEWS
# GDS, abstract, netlist, SPEF and Liberty at each corner, and the SDC of each
# mode, for the frozen database, the ECO database, the metal fix and the
# 1,250 MHz grade, each in a folder of its own under HANDOFF_DIR.
HANDOFF_FROZEN ?= $(CURDIR)/build/flow
HANDOFF_ECO    ?= $(CURDIR)/build/eco
HANDOFF_METAL  ?= $(CURDIR)/build/metal_eco
HANDOFF_FAST   ?= $(if $(FAST_FINAL),$(FAST_FINAL),$(CURDIR)/build/fast/eco)
HANDOFF_DIR    ?= $(CURDIR)/build/handoff
FROZEN_RULES   ?= $(PLATFORM_DIR)/rcx_patterns.rules
ECO_RULES      ?= $(KIT_RULES)
STA            ?= sta
TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES   = func scan_shift scan_capture
HANDOFF_CLOCKS  = core_clk noc_clk

# The kit holds two releases of the RVT FF SIMPLE library. The platform's
# corner list takes the 211120 one, so the views do too.
handoff_libs = $(filter-out %_nldm_250407.lib.gz,$(call cell_libs,$(1))) $(MACRO_LIBS)

.PHONY: handoff handoff-frozen handoff-eco handoff-metal handoff-fast handoff-check-bad handoff-derates

handoff: handoff-frozen handoff-eco handoff-metal

handoff_inputs = 6_final.odb 6_final.def 6_final.v 6_final.gds

# The ECO views need the updated extraction rules as well as the database.
# Without either the target stops here, so that a hand-off never goes out
# with the ECO part missing.
handoff-eco:
	@test -f $(ECO_RULES) || { echo "handoff-eco: $(ECO_RULES) is missing; make kit-update writes it"; exit 1; }
	@for file in $(addprefix $(HANDOFF_ECO)/,$(handoff_inputs)); do \
	  test -f $$file || { echo "handoff-eco: $$file is missing; the ECO database is not built"; exit 1; }; done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-views-eco

handoff-metal:
	@test -f $(ECO_RULES) || { echo "handoff-metal: $(ECO_RULES) is missing; make kit-update writes it"; exit 1; }
	@for file in $(addprefix $(HANDOFF_METAL)/,$(handoff_inputs)); do \
	  test -f $$file || { echo "handoff-metal: $$file is missing; the metal fix is not built"; exit 1; }; done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-views-metal_eco

# The grade's views come from its own database and mode files, with the
# updated rules.
handoff-fast:
	@test -f $(ECO_RULES) || { echo "handoff-fast: $(ECO_RULES) is missing; make kit-update writes it"; exit 1; }
	@for file in $(addprefix $(HANDOFF_FAST)/,$(handoff_inputs)); do \
	  test -f $$file || { echo "handoff-fast: $$file is missing; make fast-finish builds it"; exit 1; }; done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-views-fast

handoff-frozen:
	@for file in $(addprefix $(HANDOFF_FROZEN)/,$(handoff_inputs)); do \
	  test -f $$file || { echo "handoff-frozen: $$file is missing; make finish builds it"; exit 1; }; done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-views-frozen

# ONE DATABASE
# $(1) names the folder under HANDOFF_DIR, $(2) is the database's folder, $(3)
# the extraction rules and $(4) the folder of the mode constraints.
define handoff_views
$(1)_out = $(HANDOFF_DIR)/$(1)

.PHONY: handoff-views-$(1)
handoff-views-$(1): $$($(1)_out)/$(DESIGN).gds $$($(1)_out)/$(DESIGN).v $$($(1)_out)/$(DESIGN).lef \
  $$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_out)/lib/$(DESIGN)_$$(corner).lib $$($(1)_out)/spef/$(DESIGN)_$$(corner).spef) \
  $$(foreach mode,$(HANDOFF_MODES),$$($(1)_out)/sdc/$$(mode).sdc) \
  $$($(1)_out)/work/views.checked $$($(1)_out)/work/derates.checked
	@echo "hand-off views of $(2) in $$($(1)_out)"

# Every view also depends on the content of the database's files, so that
# views of one database are never mixed with those of another that the same
# folder name pointed at before (FAST_BUILD).
$(1)_database = $$($(1)_out)/work/database.hash
$$($(1)_database): FORCE
	$$(call content_stamp,$(2),$(addprefix $(2)/,$(handoff_inputs)))

$$($(1)_out)/$(DESIGN).gds: $(2)/6_final.gds $$($(1)_database)
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_out)/$(DESIGN).v: $(2)/6_final.v $$($(1)_database)
	@mkdir -p $$(@D)
	cp $$< $$@

# ABSTRACT
# Written to the work folder and moved into place only once the check of the
# reserved M7 tracks has passed.
$$($(1)_out)/$(DESIGN).lef: $(2)/6_final.odb $(2)/6_final.def $$($(1)_database) flow/handoff/abstract.tcl \
  checks/check_abstract.py
	@mkdir -p $$($(1)_out)/work
	@echo "abstract of $(2)"
	@DB=$(2)/6_final.odb LEF=$$($(1)_out)/work/$(DESIGN).lef \
	  $(run_layout_tcl) flow/handoff/abstract.tcl > $$($(1)_out)/work/abstract.log 2>&1 \
	  || { tail -20 $$($(1)_out)/work/abstract.log; exit 1; }
	python3 checks/check_abstract.py --lef $$($(1)_out)/work/$(DESIGN).lef --def $(2)/6_final.def --tech $(TECH_LEF)
	mv $$($(1)_out)/work/$(DESIGN).lef $$@

# PARASITICS
# The kit's rules hold one model, so the three corners' files carry the same
# RC; each is extracted in a session of its own all the same.
$$($(1)_out)/spef/$(DESIGN)_%.spef: $(2)/6_final.odb $(3) $$($(1)_database) flow/handoff/parasitics.tcl
	@mkdir -p $$(@D) $$($(1)_out)/work
	@echo "parasitics of $(2) at $$*, rules $(3)"
	@DB=$(2)/6_final.odb RULES=$(3) SPEF=$$@.part \
	  $(run_layout_tcl) flow/handoff/parasitics.tcl > $$($(1)_out)/work/spef_$$*.log 2>&1 \
	  || { tail -20 $$($(1)_out)/work/spef_$$*.log; exit 1; }
	mv $$@.part $$@

# CONSTRAINTS
# Each mode is read with the sign-off helper at hand and written out plain.
# write_sdc names the first corner's library on every set_driving_cell, which
# chip integration does not load at the other corners, so the name is
# dropped and the cell is found by its own name.
$$($(1)_out)/sdc/%.sdc: $(4)/%.sdc constraints/%.sdc $(MODE_SDC_FILES) $(2)/6_final.odb $(2)/6_final.v $$($(1)_database) \
  $$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_out)/spef/$(DESIGN)_$$(corner).spef) \
  flow/handoff/constraints.tcl flow/handoff/read_back.tcl checks/check_sdc.py
	@mkdir -p $$(@D) $$($(1)_out)/work
	@echo "constraints of $$* on $(2)"
	@MODE=$$* SDC=$(4)/$$*.sdc DB=$(2)/6_final.odb OUT=$$($(1)_out)/work/$$*.written.sdc \
	  $$(foreach corner,$(HANDOFF_CORNERS),LIBS_$$(corner)='$$(call handoff_libs,$$(corner))' \
	  SPEF_$$(corner)=$$($(1)_out)/spef/$(DESIGN)_$$(corner).spef) \
	  $(run_layout_tcl) flow/handoff/constraints.tcl > $$($(1)_out)/work/sdc_$$*.log 2>&1 \
	  || { tail -20 $$($(1)_out)/work/sdc_$$*.log; exit 1; }
	sed -e '/^set_driving_cell/s/ -library [^ ]*//' $$($(1)_out)/work/$$*.written.sdc > $$($(1)_out)/work/$$*.sdc
	@python3 checks/check_sdc.py --sdc $$($(1)_out)/work/$$*.sdc --netlist $(2)/6_final.v --design $(DESIGN) \
	  --libs '$$(call handoff_libs,FF)' --clocks $(HANDOFF_CLOCKS) --sta $(STA) \
	  --log $$($(1)_out)/work/read_back_$$*.log
	mv $$($(1)_out)/work/$$*.sdc $$@

# TIMING MODELS
# Each corner's view is written in a session with that corner alone, and
# from the functional constraints without their input drivers. With several
# corners loaded, every view gets the slow clock-to-output, and a driver on
# the clock port is counted into every arc.
$$($(1)_out)/work/view.sdc: $$($(1)_out)/sdc/func.sdc
	grep -v '^set_driving_cell' $$< > $$@
	! grep -q set_driving_cell $$@

$$($(1)_out)/lib/$(DESIGN)_%.lib: $$($(1)_out)/spef/$(DESIGN)_%.spef $$($(1)_out)/work/view.sdc $(2)/6_final.odb \
  $$($(1)_database) flow/handoff/timing_model.tcl
	@mkdir -p $$(@D)
	@echo "timing model of $(2) at $$*"
	@DB=$(2)/6_final.odb SPEF=$$< SDC=$$($(1)_out)/work/view.sdc LIBS='$$(call handoff_libs,$$*)' \
	  DESIGN=$(DESIGN) LIBRARY=$(DESIGN)_$$* LIB=$$@.part \
	  $(run_layout_tcl) flow/handoff/timing_model.tcl > $$($(1)_out)/work/lib_$$*.log 2>&1 \
	  || { tail -20 $$($(1)_out)/work/lib_$$*.log; exit 1; }
	mv $$@.part $$@

$$($(1)_out)/work/views.checked: $$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_out)/lib/$(DESIGN)_$$(corner).lib) \
  checks/check_views.py
	python3 checks/check_views.py --slow $$($(1)_out)/lib/$(DESIGN)_SS.lib \
	  --typical $$($(1)_out)/lib/$(DESIGN)_TT.lib --fast $$($(1)_out)/lib/$(DESIGN)_FF.lib > $$@.log \
	  || { cat $$@.log; exit 1; }
	cat $$@.log
	touch $$@

# DERATES
# A second view of each corner is written from view.sdc without its
# set_timing_derate lines and compared value by value with the shipped one.
# In the release 1.0 views the derates move every setup, hold, pulse width
# and period check and no delay arc, and the check holds the views to that.
.PHONY: handoff-derates-$(1)
handoff-derates-$(1): $$($(1)_out)/work/derates.checked

$$($(1)_out)/work/no_derate.sdc: $$($(1)_out)/work/view.sdc
	grep -v '^set_timing_derate' $$< > $$@
	! grep -q set_timing_derate $$@

$$($(1)_out)/work/no_derate/$(DESIGN)_%.lib: $$($(1)_out)/spef/$(DESIGN)_%.spef $$($(1)_out)/work/no_derate.sdc \
  $(2)/6_final.odb $$($(1)_database) flow/handoff/timing_model.tcl
	@mkdir -p $$(@D)
	@echo "timing model of $(2) at $$* without the derates"
	@DB=$(2)/6_final.odb SPEF=$$< SDC=$$($(1)_out)/work/no_derate.sdc LIBS='$$(call handoff_libs,$$*)' \
	  DESIGN=$(DESIGN) LIBRARY=$(DESIGN)_$$* LIB=$$@.part \
	  $(run_layout_tcl) flow/handoff/timing_model.tcl > $$($(1)_out)/work/no_derate_lib_$$*.log 2>&1 \
	  || { tail -20 $$($(1)_out)/work/no_derate_lib_$$*.log; exit 1; }
	mv $$@.part $$@

$$($(1)_out)/work/derates.checked: \
  $$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_out)/lib/$(DESIGN)_$$(corner).lib $$($(1)_out)/work/no_derate/$(DESIGN)_$$(corner).lib) \
  checks/compare_views.py checks/check_views.py
	python3 checks/compare_views.py --delays none --checks derated --sdc $$($(1)_out)/work/view.sdc \
	  --bare-sdc $$($(1)_out)/work/no_derate.sdc \
	  $$(foreach corner,$(HANDOFF_CORNERS),--corner $$(corner) $$($(1)_out)/lib/$(DESIGN)_$$(corner).lib \
	  $$($(1)_out)/work/no_derate/$(DESIGN)_$$(corner).lib) > $$@.log || { cat $$@.log; exit 1; }
	cat $$@.log
	touch $$@
endef

$(eval $(call handoff_views,frozen,$(HANDOFF_FROZEN),$(FROZEN_RULES),constraints))
$(eval $(call handoff_views,eco,$(HANDOFF_ECO),$(ECO_RULES),constraints))
$(eval $(call handoff_views,metal_eco,$(HANDOFF_METAL),$(ECO_RULES),constraints))
$(eval $(call handoff_views,fast,$(HANDOFF_FAST),$(ECO_RULES),constraints/fast))

handoff-derates: handoff-derates-frozen handoff-derates-eco handoff-derates-metal_eco

# BAD CASES
# Each check must fail on a spoiled copy of the frozen views: an abstract
# whose M7 obstruction covers the reserved tracks, the slow view given in
# place of the typical one, a slow view with every table scaled by 1.05 as a
# derate would, and a mode SDC that still sources the helper.
handoff-check-bad: handoff-frozen
	@mkdir -p $(frozen_out)/bad
	@python3 checks/fill_m7_obstruction.py $(frozen_out)/$(DESIGN).lef $(frozen_out)/bad/$(DESIGN).lef
	@python3 checks/check_abstract.py --lef $(frozen_out)/bad/$(DESIGN).lef --def $(HANDOFF_FROZEN)/6_final.def \
	  --tech $(TECH_LEF) > $(frozen_out)/bad/abstract.log; \
	  status=$$?; grep FAIL $(frozen_out)/bad/abstract.log; test $$status -eq 1
	@grep -q "FAIL every reserved track is free" $(frozen_out)/bad/abstract.log \
	  || { echo "check missed: reserved tracks blocked"; exit 1; }
	@python3 checks/check_views.py --slow $(frozen_out)/lib/$(DESIGN)_SS.lib --typical $(frozen_out)/lib/$(DESIGN)_SS.lib \
	  --fast $(frozen_out)/lib/$(DESIGN)_FF.lib > $(frozen_out)/bad/views.log; \
	  status=$$?; grep FAIL $(frozen_out)/bad/views.log; test $$status -eq 1
	@grep -q "FAIL clock-to-output ordered" $(frozen_out)/bad/views.log \
	  || { echo "check missed: slow view given twice"; exit 1; }
	@python3 checks/compare_views.py --scale 1.05 $(frozen_out)/lib/$(DESIGN)_SS.lib $(frozen_out)/bad/$(DESIGN)_SS.lib
	@python3 checks/compare_views.py --delays none --checks derated --sdc $(frozen_out)/work/view.sdc \
	  --bare-sdc $(frozen_out)/work/no_derate.sdc --corner SS $(frozen_out)/bad/$(DESIGN)_SS.lib \
	  $(frozen_out)/work/no_derate/$(DESIGN)_SS.lib > $(frozen_out)/bad/derates.log; \
	  status=$$?; grep FAIL $(frozen_out)/bad/derates.log; test $$status -eq 1
	@grep -q "FAIL SS: the delay arcs carry the derates" $(frozen_out)/bad/derates.log \
	  || { echo "check missed: slow view scaled by 1.05"; exit 1; }
	@python3 checks/check_sdc.py --sdc constraints/func.sdc --netlist $(HANDOFF_FROZEN)/6_final.v --design $(DESIGN) \
	  --libs '$(call handoff_libs,FF)' --clocks $(HANDOFF_CLOCKS) --sta $(STA) \
	  --log $(frozen_out)/bad/read_back.log > $(frozen_out)/bad/sdc.log; \
	  status=$$?; grep FAIL $(frozen_out)/bad/sdc.log; test $$status -eq 1
	@grep -q "FAIL no source command" $(frozen_out)/bad/sdc.log || { echo "check missed: source of the helper"; exit 1; }
	@echo "the hand-off checks fail on the spoiled views, as they must"
