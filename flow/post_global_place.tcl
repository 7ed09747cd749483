source $::env(FLOW_ROOT)/flow/scan_stitch.tcl
source $::env(FLOW_ROOT)/flow/spare_cells.tcl
