# CONSTRAINTS
# The lockup latches came with the scan chains after global placement, so the
# constraints are read again for their exceptions to find them.
read_sdc $::env(FLOW_ROOT)/constraints/flow.sdc

# SETUP REPAIR
# Sizing, buffering and threshold swaps on the placed netlist, ahead of the
# detailed placement that legalizes them.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
