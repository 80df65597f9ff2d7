source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_tree.odb 3_place.sdc

# timing repair against the built tree
# The port budgets count from the mean clock arrival, so the constraints are read again now that the tree exists.
global_connect
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
