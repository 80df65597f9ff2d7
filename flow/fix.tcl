# Last repairs on the routed database: a few cells added or clock pins moved, and only their nets routed again
#
# After the threshold swaps (flow/vt_swap.tcl), what remains is a handful of endpoints (run N: setup -17.1 ps at SS
# on seven clock-gate enables, all launched by one register; hold -6.1 ps on two scan inputs; data slew of 351 ps
# on two pins at the far end of one long net). Each class is repaired here by one rule, decided on the route's own
# extraction, and the changed nets are routed again incrementally, every other wire kept as routed:
#
# - setup: a register that launches paths under FIX_SETUP_MARGIN at SS takes its clock from the input of its leaf
#   buffer instead of the buffer's output, so that it launches earlier by that buffer's delay. Only where the leaf
#   driver is a plain buffer (never a clock gate), the register is on no port path (its scan pins aside), its own
#   data inputs keep FIX_SKEW_SETUP_FLOOR of setup after the move, and every endpoint that it launches to and that
#   would fall under FIX_HOLD_MARGIN of hold has the setup for hold buffers, which it then takes as below.
# - hold: an endpoint under FIX_HOLD_MARGIN at SS or FF, with FIX_HOLD_SETUP_FLOOR of setup, gets buffers of
#   FIX_HOLD_BUFFER in front of its pin, one for each FIX_HOLD_BUFFER_PS that it lacks at FF.
# - slew: a net with an input pin over VT_SLEW_LIMIT at SS gets a buffer of FIX_SLEW_BUFFER halfway between its
#   driver and its far loads (those at 60% of the farthest load's distance or more, with 60 ps of setup), which the
#   buffer then drives. The slew was the far end's wire, not the driver: it read 351 ps at SS and 334 ps at FF.
#
# The stage is part of the flow to GDS: the final stage reads its database. On run O its route stopped on DRT-1231
# at a scan-enable pin of a register that no change touched, and a retry in the same session then ripped up the
# design (42,826 violations at 80% of its first iteration) and was stopped (runs/trial16.rst); a retry now runs in a
# fresh session with that pin's net routed again too, and the fourth such run on run O routed clean. The three nets
# that it found are listed in flow/fix_reroute.txt, from which each run of the stage starts.
#
# Every decision is taken before any change, on the extraction of the threshold stage (5_5_vt.spef, the wires of
# the ECO's route, which the swaps didn't change). No extraction runs before the database is written: extraction
# orders the database's wires (runs/trial15.rst). After it is written, the stage extracts once to report slack.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_vt.odb 1_synth.sdc

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_vt.spef
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fix_report {label} {
  foreach corner {slow fast} {
    puts "fix: $label: $corner setup [format %.1f [worst_slack -max -corner $corner]] ps,\
          TNS [format %.1f [total_negative_slack -max -corner $corner]] ps, hold [format %.1f [worst_slack -min -corner $corner]] ps"
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc db_inst {pin} {
  return [sta::sta_to_db_inst [$pin instance]]
}

proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" } {
    return {}
  }
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    error "fix: no shape for pin [get_full_name $pin]"
  }
  return [list $x $y]
}

# worst slack of the paths through a pin, setup (max) or hold (min), over the corners loaded (ps)
proc pin_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  if { ![string is double -strict $slack] } {
    return 1e9
  }
  return $slack
}

# a path's slack in ps (path ends report seconds)
proc path_slack {path} {
  return [expr { [$path slack] * 1e12 }]
}

# true where a path runs from an input port to the pin, or from the pin to an output port
proc on_port_path {pin direction} {
  if { $direction == "input" } {
    set paths [find_timing_paths -path_delay max -from [all_inputs] -to $pin -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay max -from $pin -to [all_outputs] -group_path_count 1]
  }
  return [expr { [llength $paths] > 0 }]
}

fix_report "before"

# ---- decisions ----
set margin_setup $::env(FIX_SETUP_MARGIN)
set margin_hold $::env(FIX_HOLD_MARGIN)

# setup: launch registers of the paths under the margin
set launchers [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin_setup -group_path_count 1000 \
                -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if { [get_property $start is_port] } {
    continue
  }
  set inst [$start instance]
  if { ![dict exists $launchers [get_full_name $inst]] } {
    dict set launchers [get_full_name $inst] [list $inst [path_slack $path]]
  }
}
set skew_moves {}
set skew_short [dict create]
dict for {name entry} $launchers {
  lassign $entry inst worst
  set clock_pin ""
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if { [get_property $pin is_clock] } {
      set clock_pin $pin
    }
  }
  if { $clock_pin == "" } {
    puts "fix: setup: $name launches at $worst ps but has no clock pin; left"
    continue
  }
  set leaf_net [get_nets -of_objects $clock_pin]
  set leaf_driver [get_pins -of_objects $leaf_net -filter "direction==output"]
  set leaf_inst [$leaf_driver instance]
  set leaf_cell [get_property $leaf_inst ref_name]
  if { ![string match "BUF*" $leaf_cell] } {
    puts "fix: setup: $name is clocked by $leaf_cell [get_full_name $leaf_inst], not a buffer; left"
    continue
  }
  set leaf_input [get_pins -of_objects $leaf_inst -filter "direction==input"]
  set gain [expr { [get_property $clock_pin arrival_max_rise] - [get_property $leaf_input arrival_max_rise] }]
  # scan enable and scan input are left out: the scan enable port reaches every register
  set ports 0
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if { $pin != $clock_pin && [lsearch -exact {SE SI} [get_property $pin lib_pin_name]] < 0 && [on_port_path $pin input] } {
      puts "fix: setup: [get_full_name $pin] is reached from an input port"
      incr ports
    }
  }
  set capture 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if { $pin != $clock_pin } {
      set capture [expr { min($capture, [pin_slack $pin max]) }]
    }
  }
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    if { [on_port_path $pin output] } {
      puts "fix: setup: [get_full_name $pin] reaches an output port"
      incr ports
    }
  }
  # endpoints of the paths it launches that would fall under the hold margin take hold buffers below, where they
  # have the setup for them; the gain at SS is taken at FF too, where it is smaller
  set short [dict create]
  set blocked {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -from $inst -slack_max [expr { $margin_hold + $gain }] \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set end [$path pin]
      set after [expr { [path_slack $path] - $gain }]
      if { [pin_slack $end max] < $::env(FIX_HOLD_SETUP_FLOOR) + $gain } {
        lappend blocked [get_full_name $end]
      } elseif { ![dict exists $short [get_full_name $end]] || [dict get $short [get_full_name $end]] > $after } {
        dict set short [get_full_name $end] $after
      }
    }
  }
  set verdict "moved"
  if { $ports > 0 } {
    set verdict "left: on a port path"
  } elseif { $capture - $gain < $::env(FIX_SKEW_SETUP_FLOOR) } {
    set verdict "left: its inputs would keep [format %.1f [expr { $capture - $gain }]] ps of setup"
  } elseif { [llength $blocked] > 0 } {
    set verdict "left: paths it launches to [lsort -unique $blocked] would miss hold and have no setup for buffers"
  } else {
    lappend skew_moves [list [sta::sta_to_db_pin $clock_pin] [sta::sta_to_db_net [get_nets -of_objects $leaf_input]]]
    set skew_short [dict merge $skew_short $short]
    set verdict "moved; [dict size $short] endpoints it launches take hold buffers"
  }
  puts "fix: setup: $name launches at [format %.1f $worst] ps through leaf [get_full_name $leaf_inst] ($leaf_cell),\
        [format %.1f $gain] ps earlier from its input; inputs [format %.1f $capture] ps setup; $verdict"
}

# hold: endpoints under the margin at either corner, and those that the moves above bring under it
set hold_ends $skew_short
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin_hold -group_path_count 1000 \
                  -endpoint_path_count 1] {
    set name [get_full_name [$path pin]]
    if { ![dict exists $hold_ends $name] || [dict get $hold_ends $name] > [path_slack $path] } {
      dict set hold_ends $name [path_slack $path]
    }
  }
}
set hold_moves {}
dict for {name slack} $hold_ends {
  set pin [get_pins $name]
  set setup [pin_slack $pin max]
  set count [expr { int(ceil(($margin_hold - $slack) / $::env(FIX_HOLD_BUFFER_PS))) }]
  if { $setup < $::env(FIX_HOLD_SETUP_FLOOR) } {
    puts "fix: hold: $name at [format %.1f $slack] ps has [format %.1f $setup] ps of setup; left"
    continue
  }
  lappend hold_moves [list [sta::sta_to_db_pin $pin] $count]
  puts "fix: hold: $name at [format %.1f $slack] ps, [format %.1f $setup] ps setup: $count buffers"
}

# slew: nets with an input pin over the limit at SS
set slew_nets [dict create]
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
  set slew [get_property $pin slew_max]
  if { $slew != "" && $slew > $::env(VT_SLEW_LIMIT) } {
    set net [get_nets -of_objects $pin]
    dict set slew_nets [get_full_name $net] $net
  }
}
set slew_moves {}
dict for {name net} $slew_nets {
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if { [llength $driver] != 1 } {
    puts "fix: slew: net $name has [llength $driver] drivers; left"
    continue
  }
  lassign [pin_xy $driver] dx dy
  set loads {}
  set far 0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lassign [pin_xy $pin] x y
    set distance [expr { abs($x - $dx) + abs($y - $dy) }]
    set far [expr { max($far, $distance) }]
    lappend loads [list $pin $distance $x $y]
  }
  set group {}
  set sx 0
  set sy 0
  foreach entry $loads {
    lassign $entry pin distance x y
    if { $distance >= 0.6 * $far && [pin_slack $pin max] >= 60.0 } {
      lappend group [sta::sta_to_db_pin $pin]
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
  }
  if { [llength $group] == 0 || [llength $group] == [llength $loads] } {
    puts "fix: slew: net $name: [llength $group] of [llength $loads] loads are far; left"
    continue
  }
  set bx [expr { int(($dx + $sx / [llength $group]) / 2) }]
  set by [expr { int(($dy + $sy / [llength $group]) / 2) }]
  lappend slew_moves [list [sta::sta_to_db_net $net] $group $bx $by]
  puts "fix: slew: net $name, driven by [get_full_name $driver] at ([expr { $dx / $dbu }], [expr { $dy / $dbu }]) um:\
        [llength $group] of [llength $loads] loads behind a buffer at ([expr { $bx / $dbu }], [expr { $by / $dbu }]) um"
}

set moves [expr { [llength $skew_moves] + [llength $hold_moves] + [llength $slew_moves] }]
puts "fix: [llength $skew_moves] clock pins moved, [llength $hold_moves] hold endpoints buffered, [llength $slew_moves] nets split"

# ---- changes ----
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set touched [dict create]
proc touch {net} {
  if { $net != "NULL" && ![$net isSpecial] } {
    dict set ::touched [$net getName] $net
  }
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
remove_fillers

set serial 0
proc new_buffer {master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    error "fix: no master $master_name"
  }
  set name "fix_buf_$::serial"
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set net [odb::dbNet_create [ord::get_db_block] "fix_net_$::serial"]
  incr ::serial
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $inst $net]
}
proc buffer_pins {inst} {
  set in ""
  set out ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set in $iterm
    } elseif { [$iterm isOutputSignal] } {
      set out $iterm
    }
  }
  return [list $in $out]
}

foreach move $skew_moves {
  lassign $move iterm parent
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $parent
  touch $parent
}

foreach move $hold_moves {
  lassign $move iterm count
  set net [$iterm getNet]
  touch $net
  lassign [$iterm getAvgXY] found x y
  for { set i 0 } { $i < $count } { incr i } {
    lassign [new_buffer $::env(FIX_HOLD_BUFFER) $x $y] inst new
    lassign [buffer_pins $inst] in out
    $in connect $net
    $out connect $new
    set net $new
    touch $new
  }
  $iterm disconnect
  $iterm connect $net
}

foreach move $slew_moves {
  lassign $move net group x y
  touch $net
  lassign [new_buffer $::env(FIX_SLEW_BUFFER) $x $y] inst new
  lassign [buffer_pins $inst] in out
  $in connect $net
  $out connect $new
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $new
  }
  touch $new
}

global_connect

# only the new cells move: every other cell is locked around legalization
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  } elseif { [dict get $before $name] != [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]] } {
    incr moved
  }
}
if { $moved != 0 } {
  error "fix: $moved instances of the routed database moved or changed"
}

if { [info exists ::fix_dry_run] } {
  return
}

# nets that an earlier run of the stage found without pin access (see below) are routed again too
set reroute_file $::env(RESULTS_DIR)/5_6_fix_reroute.txt
if { [file exists $reroute_file] } {
  set list [open $reroute_file]
  foreach name [split [string trim [read $list]] \n] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "fix: $reroute_file names $name, which is not a net of the design"
    }
    touch $net
  }
  close $list
}

# the changed nets' wires go, and they are routed again, globally and then in detail
proc mark_changed {net} {
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
foreach net [dict values $touched] {
  # a net whose pins didn't change is marked changed for the incremental global route
  mark_changed $net
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "fix: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental -allow_congestion

# An incremental detailed route can stop on a pin without an access point (DRT-1231) on a net that wasn't changed.
# The stage then writes that net's name to 5_6_fix_reroute.txt and fails, and the Makefile runs it again in a fresh
# session, which routes the listed nets again too. (Retrying in the same session, after the aborted route, ripped up
# the design on run O: 42,826 violations at 80% of its first iteration.)
set_thread_count $::env(DETAILED_ROUTE_THREADS)
set drc_report $::env(REPORTS_DIR)/5_6_fix_drc.rpt
if { [catch { detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 } err] } {
  if { ![string match "*DRT-1231*" $err] } {
    error "fix: detailed route: $err"
  }
  # the newest log of this stage holds the router's message
  set logs [lsort -command { apply {{a b} { expr { [file mtime $a] - [file mtime $b] } }} } \
              [glob -nocomplain $::env(LOG_DIR)/5_6_fix*.log]]
  set pin_name ""
  if { [llength $logs] > 0 } {
    set log [open [lindex $logs end]]
    foreach line [split [read $log] \n] {
      if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> name] } {
        set pin_name $name
      }
    }
    close $log
  }
  # the router names the pin as instance/terminal, with the instance's name as the database holds it
  set iterm "NULL"
  set slash [string last "/" $pin_name]
  if { $slash > 0 } {
    set inst [$block findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
    if { $inst != "NULL" } {
      set iterm [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]]
    }
  }
  if { $pin_name == "" || $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "fix: detailed route stopped on DRT-1231, and no pin of the design is named in [lindex $logs end] ($pin_name)"
  }
  set net [$iterm getNet]
  if { [dict exists $touched [$net getName]] } {
    error "fix: detailed route stopped on DRT-1231 at $pin_name, on a net already routed again"
  }
  set list [open $::env(RESULTS_DIR)/5_6_fix_reroute.txt a]
  puts $list [$net getName]
  close $list
  error "fix: no access point on $pin_name; net [$net getName] is listed to be routed again in the next run of the stage"
}
set violations 0
if { [file exists $drc_report] } {
  set report [open $drc_report]
  foreach line [split [read $report] \n] {
    if { [string match "violation type:*" $line] } {
      incr violations
    }
  }
  close $report
}
if { $violations != 0 } {
  error "fix: the detailed route left $violations violations ($drc_report)"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_6_fix.odb
puts "fix: written with $moves repairs and no routing violation"

# slack as routed, read after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_fix.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_6_fix.spef
}
fix_report "after"
