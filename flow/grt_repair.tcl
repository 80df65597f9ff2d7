source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_unrepaired.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc report_stage {label} {
  puts "grt repair: $label"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# repair on global-route parasitics, both corners loaded
# Slew, capacitance and fanout come first, then setup, then hold. Every step is legalized and routed again
# incrementally, so that the next one sees the wires that it will get.
estimate_parasitics -global_routing
report_stage "before"

# the global router's layers and reserves, as in the global route stage
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_design.rpt
estimate_parasitics -global_routing
report_stage "after repair_design"

global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_setup.rpt
estimate_parasitics -global_routing
report_stage "after setup repair"

global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_hold.rpt
estimate_parasitics -global_routing
report_stage "after hold repair"

check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
