# CLOCK TREE
# Skew is bounded at 20 ps, tree and routing reserve together, because the
# hold repair on the direct scan paths between neighbouring flops grows with it.
export PRE_CTS_TCL            = $(FLOW_ROOT)/flow/pre_cts.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_ROOT)/flow/post_cts.tcl

# Hold slack that repair aims at (ps), beyond the 8 ps of hold uncertainty in
# the constraints. The fakeram inputs carry their own 50 ps hold in Liberty.
export HOLD_SLACK_MARGIN      = 10
