source $::env(SCRIPTS_DIR)/load.tcl
# constraints from synthesis, with the port budgets taken again from the routed tree below
# With the routed stage's SDC loaded, whose input delays already name a reference register, sourcing the flow's
# SDC again named another and the first timing update crashed (ORD-2018, a segmentation fault in
# enqueueRefPinInputDelays) at both corners. The synthesis SDC names no reference register.
load_design 5_3_route_before_eco.odb 1_synth.sdc

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# the platform's barred cells, as in every other repair (run K's ECO took 848 of them)
set_dont_use $::env(DONT_USE_CELLS)

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
# one extraction rule set serves both corners, and each corner reads it, as sign-off does
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

puts "eco: before"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# instances as routed
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# repair on the extracted parasitics
# Unchanged cells are locked around legalization, so that only new and resized cells move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    lappend locked $inst
  }
}
# the global router's layers and reserves, as in the global route stage
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

global_route -start_incremental

# clock pins over the slew limit
# Repair leaves clock nets alone, so a tree driver whose clock pins see more than 72 ps at SS takes the next size
# of its own kind. Sign-off holds them to 60 ps at TT, and the stage loads only SS and FF. On run J's extracted
# parasitics, clock-pin slew at SS was 1.09 to 1.53 times that at TT (median 1.42, 1,735 drivers), and every driver
# over 57 ps at TT was over 76 ps at SS. A bound of 60 ps at SS sized 188 drivers and cost 9 ps of setup.
set sizes {
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx24_ASAP7_75t_L
  ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}
# A driver takes one size a round, and the rounds go on until no driver over the bound can grow: on run K, sized
# one step only, 15 clock pins still read 81.9 ps at TT. A driver over the bound that has no larger size of its
# own kind, or is of no kind listed, is named in the log.
set resized 0
for { set round 1 } { $round <= 4 } { incr round } {
  set grown 0
  set stuck {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" || [$net getFirstOutput] == "NULL" } {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
    if { $worst <= 72.0 } {
      continue
    }
    set position [lsearch -exact $sizes $master]
    set next [lindex $sizes [expr { $position + 1 }]]
    if { $position < 0 || $next == "" || [string range $next 0 2] != [string range $master 0 2] } {
      lappend stuck "[$driver getName] ($master, [format %.1f $worst] ps)"
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster $next]
    incr grown
  }
  incr resized $grown
  puts "eco: clock round $round: $grown drivers sized up, [llength $stuck] over 72 ps at SS at their largest size or of no listed kind"
  if { $grown == 0 } {
    break
  }
}
foreach entry $stuck {
  puts "eco: clock driver over 72 ps at SS that can't grow: $entry"
}
puts "eco: $resized clock drivers sized up for slew"

repair_design -verbose
# margins for the route that follows: on run K, repair reached +0.8 ps setup and +10.0 ps hold on the extracted
# parasitics, and the routed database read -3.6 ps hold at FF on one endpoint (a loss of 13.6 ps)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
foreach inst $locked {
  if { [dict exists $before [$inst getName]] \
         && [lindex [dict get $before [$inst getName]] 1] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $locked {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# nets whose pins were added, resized or moved get new global routes
set touched [dict create]
foreach inst [$block getInsts] {
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if { [dict exists $before [$inst getName]] && [dict get $before [$inst getName]] == $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again globally"
# as in flow/grt_repair.tcl, overflow that the incremental route leaves goes on to the detailed router
global_route -end_incremental -allow_congestion

# every wire is routed again from the guides
# The detailed router reads the guides of every net whether or not it has wires. On run J, with the wires of
# the untouched nets left in place, it laid new wires over them (5.8 million violations in its first iteration)
# and stopped on DRT-1231. Destroying every signal wire and keeping the guides routes the design once, from
# the guides, with the arguments of the detailed route stage.
set destroyed 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets destroyed, guides kept"

set_thread_count $::env(DETAILED_ROUTE_THREADS)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1 -drc_report_iter_step 5
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
