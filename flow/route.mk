# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL        = $(FLOW_ROOT)/flow/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export SKIP_REPORT_METRICS         = 1

# FINISH
# The fake macros have no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY     = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/pre_final_report.tcl
