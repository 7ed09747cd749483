source $::env(FLOW_ROOT)/flow/post_global_place.tcl
source $::env(FLOW_ROOT)/flow/fast/port_gates.tcl
