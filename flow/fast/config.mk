# The 1,250 MHz grade keeps the released flow and changes what follows.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export SDC_FILE      = $(FLOW_ROOT)/constraints/fast/flow.sdc
export FLOW_SDC_FILE = $(FLOW_ROOT)/constraints/fast/flow.sdc

# LIBRARIES
# The updated kit bans the adders of every Vt and the SLVT flops, in synthesis
# and in every repair (make kit-update writes the list).
FLOW_DONT_USE += $(shell cat $(FLOW_ROOT)/build/kit/banned_cells.txt)

# FLOORPLAN
# From the grade's first synthesis at 0.8 ns (runs/fast_floorplan.rst): 14,017 um2
# of standard cells with scan flops and 29,775 um2 of macros at 50% of the core,
# 1.6 times as wide as high, on the released grid of 8 rows and 8 sites. The
# die is 3.7% larger than the released one, so the grade has its own slot.
export DIE_AREA   = 0 0 381.456 239.760
export CORE_AREA  = 2.160 2.160 379.296 237.600
export RESET_PINS = streams
# The pooling store moves onto a VSS bump row (macros.tcl).
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/fast/macros.tcl

# POWER GRID
# The released grid with more M5, M6 and landings over the parameter and
# pooling stores, and a margin of 5 um around them (runs/fast_floorplan.rst).
export PDN_TCL           = $(FLOW_ROOT)/flow/fast/pdn.tcl
export POST_PDN_TCL      = $(FLOW_ROOT)/flow/fast/pdn_landings.tcl
export GRID_STORE_MARGIN = 5

# PLACEMENT
# Setup slack that timing repair aims at (ps): 5% of the 800 ps period.
export SETUP_SLACK_MARGIN = 40
export PLACE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
# Repair after placement, the clock tree and global routing ends by swapping
# SLVT flops to LVT (no_slvt_flops.tcl).
export POST_RESIZE_TCL       = $(FLOW_ROOT)/flow/fast/place_repair.tcl
export POST_CTS_TCL          = $(FLOW_ROOT)/flow/fast/post_cts.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/fast/no_slvt_flops.tcl
FLOW_EXTRA_INPUTS = $(wildcard $(FLOW_ROOT)/flow/fast/*.tcl)

# SPARE CELLS
# The clusters' sites are reserved before global placement (spare_sites.tcl)
# and filled after it (spare_cells.tcl). The reserved clusters cover the free
# core area to 25 um, since the points stand up to 1.5 um from a placed cell
# and the cover after placement still adds a cluster for any logic cell beyond
# 27 um. Seeds need a bin with 50 free points.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/fast/spare_sites.tcl
# After global placement: scan stitching, spares and the handshake gates at
# their pins (port_gates.tcl).
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/fast/post_global_place.tcl
export SPARE_SITES           = $(FLOW_BUILD)/spare_sites.txt
export SPARE_SITE_REACH      = 25
export SPARE_SEED_MIN_POINTS = 50

# CLOCK TREE
# The SRAM tree's sinks are the clock pins of the macros' own clock gates
# (pre_cts.tcl), which sit beside the macro pins and add 49 to 57 ps at SS and
# 28 to 29 ps at FF. Two buffers stay between the root and the SRAM tree: in
# the tree-only trials on one placement with the gates, none, one and two
# gave the SRAM pins a lead of 124 to 135, 110 to 121 and 96 to 108 ps at SS
# and 2,011 scan plus 1,254, 953 and 948 functional endpoints under the hold
# margin before repair, for 4,627, 3,077 and 2,967 hold buffers after the
# tree. No macro input was under the margin in any of them
# (runs/fast_power.rst).
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/fast/pre_cts.tcl
export SRAM_CLOCK_DELAY_STAGES = 2
