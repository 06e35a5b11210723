global_connect
detailed_placement

# The SDC again with the tree built, since its port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# the partitions' clock pins against the top's registers
source $::env(DESIGN_DIR)/balance.tcl
detailed_placement
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# setup and hold at both corners, with the partitions' views
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(DESIGN_DIR)/tree_report.tcl
source $::env(DESIGN_DIR)/../common/dont_use_check.tcl
