# CONSTRAINTS BEHIND THE TREE
# With the tree built, the port budgets count from the mean clock arrival at
# the registers, so the flow constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/flow.sdc

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
