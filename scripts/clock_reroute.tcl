# Clock tree experiment (runs/trial18.rst): the tree's nets above the leaves marked for routing again inside an
# incremental window of the global router, with no capacity limit when REROUTE_INFINITE=1. Run by ORFS's run target
# on a global-route database: REROUTE_INPUT= and REROUTE_OUTPUT= in the results folder. On run P's global route
# it left every guide as it was.
# experiment: the tree's nets above the leaves routed again, alone, with no capacity limit
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REROUTE_INPUT) 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_(root|arm\d+_\d+|group\d+|r\d+_tap\d+|r\d+_branch\d+)(_pad\d*)?$} $name]} {
    lappend cells $inst
  }
}
puts "reroute: [llength $cells] tree cells above the leaves"
if {$::env(REROUTE_INFINITE) eq "1"} { grt::set_infinite_cap 1 }
global_route -start_incremental
foreach inst $cells {
  set m [$inst getMaster]
  set other [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  if {[$m getName] eq "BUFx2_ASAP7_75t_L"} { set other [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] }
  $inst swapMaster $other
  $inst swapMaster $m
}
global_route -end_incremental -allow_congestion
orfs_write_db $::env(RESULTS_DIR)/$::env(REROUTE_OUTPUT)
