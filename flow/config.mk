export DESIGN_NAME     = anthurium_irb
export DESIGN_NICKNAME = anthurium_irb
export PLATFORM        = asap7

# NETLIST
# Synthesis runs before the flow (see the Makefile); the flow starts from its netlist.
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/anthurium_irb.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(FLOW_ROOT)/constraints/flow.sdc
# The hooks read it again after scan stitching and the clock tree, when the
# flow no longer sets SDC_FILE.
export FLOW_SDC_FILE       = $(FLOW_ROOT)/constraints/flow.sdc

# LIBRARIES
# The first threshold gives the flops, taps, ties and clock buffers.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Cells the flow may not pick. The platform's list, plus the flops without a
# scan twin, latches, asynchronous flops and the negative-edge flops; the RTL
# instantiates clock gates, lockup latches come from the scan script and the
# reset synchronizers from their wrapper. The platform overwrites
# DONT_USE_CELLS, so the Makefile passes this list on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ* DHL* DLL* DFFASRHQN*

# FLOORPLAN
# Fixed from the first synthesis of the full RTL (runs/r01): 12,188 um2 of
# standard cells with scan flops and 29,775 um2 of macros at 50% of the core,
# 1.6 times as wide as high, on a grid of 8 rows and 8 sites, with a 2.16 um
# margin (die_size.tcl prints the figure for every synthesis).
export DIE_AREA  = 0 0 374.544 235.440
export CORE_AREA = 2.160 2.160 372.384 233.280
export FOOTPRINT_TCL       = $(FLOW_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO    = 1 1
export TAPCELL_TCL         = $(FLOW_ROOT)/flow/tapcell.tcl
export PRE_PDN_TCL         = $(FLOW_ROOT)/flow/reserve_m7.tcl
export PDN_TCL             = $(FLOW_ROOT)/flow/pdn.tcl
export POST_PDN_TCL        = $(FLOW_ROOT)/flow/pdn_landings.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_ROOT)/flow/post_global_place.tcl
export POST_RESIZE_TCL        = $(FLOW_ROOT)/flow/place_repair.tcl
# Setup slack that timing repair aims at (ps): 5% of the period, which
# multiplier and broadcast paths must keep at sign-off for the kit update.
export SETUP_SLACK_MARGIN     = 47
# The flow drops SETUP_SLACK_MARGIN during placement, so the hook gets its own.
export PLACE_SETUP_MARGIN     = $(SETUP_SLACK_MARGIN)
export TNS_END_PERCENT        = 100

# SPARE CELLS
# Clusters of 16 spares after global placement (spare_cells.tcl), seeded on a
# 9 x 6 grid of bins with at least 50 logic cells and added until every logic
# cell has one within 27 um, which leaves 3 um of the 30 um reach for the
# legalizer.
export SPARE_SEED_COLUMNS   = 9
export SPARE_SEED_ROWS      = 6
export SPARE_SEED_MIN_CELLS = 50
export SPARE_REACH          = 27

# ROUTING LAYERS
# Signals on M2 to M7, one M7 track in three kept for the chip (reserve_m7.tcl).
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# LATER STAGES
# The clock tree and routing stages keep their settings in files of their own,
# so that a change there leaves the floorplan and placement as they are.
include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk
include $(dir $(lastword $(MAKEFILE_LIST)))route.mk
