# Repair after the clock tree

# Count port budgets from the built tree at both corners
set ::clock_tree_built 1
read_sdc $::env(PCC_FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold at the slow and fast corners together
source $::env(PCC_ROOT)/flow/data_buffers.tcl
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
