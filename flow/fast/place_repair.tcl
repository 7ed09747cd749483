source $::env(FLOW_ROOT)/flow/place_repair.tcl
source $::env(FLOW_ROOT)/flow/fast/no_slvt_flops.tcl
