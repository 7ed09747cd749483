source $::env(FLOW_ROOT)/flow/post_cts.tcl
source $::env(FLOW_ROOT)/flow/fast/no_slvt_flops.tcl
