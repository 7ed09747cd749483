# CONSTRAINTS
# The lockup latches came with the scan chains after global placement, so the
# constraints are read again for their exceptions to find them.
read_sdc $::env(FLOW_SDC_FILE)

# SETUP REPAIR
# Sizing, buffering and threshold swaps on the placed netlist, ahead of the
# detailed placement that legalizes them, aiming at the flow's setup margin.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -verbose
