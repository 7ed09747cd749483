set_thread_count $::env(NUM_CORES)

# SCRATCH DESIGN
# Read from DEF, since the held nets' special wiring is built there.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(SCRATCH_DEF)

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_LAYER)
source $::env(FLOW_ROOT)/flow/pre_global_route.tcl
global_route -verbose
detailed_route -output_drc $::env(ROUTE_DRC) -droute_end_iter 64 -verbose 1
check_antennas

write_def $::env(ROUTED_DEF)
