# CLOCK TREE
# Skew is bounded at 20 ps, tree and routing reserve together, because the
# hold repair on the direct scan paths between neighbouring flops grows with it.
# The slew aim holds at the slow corner for every net of the tree, so that the
# clock pins stay under the 60 ps limit at the typical one.
export PRE_CTS_TCL            = $(FLOW_ROOT)/flow/pre_cts.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 20 -max_slew 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_ROOT)/flow/post_cts.tcl

# Hold slack that repair aims at (ps), beyond the 8 ps of hold uncertainty in
# the constraints. The fakeram inputs carry their own 50 ps hold in Liberty.
export HOLD_SLACK_MARGIN      = 10

# SRAM CLOCK LEAD
# Buffers between the clock root and the SRAMs' own tree (post_cts.tcl). Three
# put the SRAMs 107 to 118 ps ahead of the registers' mean at the slow corner
# and 62 to 69 ps at the fast one, which the hold of their inputs and of their
# reads both allow. Five brought SRAM inputs back under the margin (runs/r23).
export SRAM_CLOCK_DELAY_STAGES = 3
