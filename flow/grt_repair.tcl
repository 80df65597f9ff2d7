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
# Slew, capacitance and fanout come first, then setup, then hold. The resizer routes the nets that it changes
# itself; after each step the cells are legalized and the nets that legalization moved are routed again
# incrementally, so that the next step sees the wires that it will get. Repair inside an incremental window of
# its own stopped on GRT-0228 (run J).
# the global router's layers and reserves, as in the global route stage
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# The incremental route may end with overflow and hand it on to the detailed router, as the main route does: on
# run L the one after setup repair stopped on GRT-0116. It writes no congestion report, so what it leaves shows
# only as GRT-0115 in the log.
proc legalize {label} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -verbose
  estimate_parasitics -global_routing
  report_stage "after $label"
}

estimate_parasitics -global_routing
report_stage "before"

# Slew, capacitance and setup are repaired with margins, since the detailed route reads worse than the global
# route that repair sees (see GRT_SLEW_MARGIN, GRT_CAP_MARGIN and GRT_SETUP_MARGIN in the flow's configuration).
repair_design -verbose -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
legalize design

repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -verbose
legalize setup

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
legalize hold

check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
