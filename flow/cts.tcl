set block [ord::get_db_block]
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# SRAM clock pins that the pre-tree step detached, when this step runs alone on the saved tree
if { ![info exists ::sram_clock_pins] } {
  set ::sram_clock_pins {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $::env(SRAM_MASTER) && [[$inst findITerm clk] getNet] == "NULL" } {
      lappend ::sram_clock_pins [list $inst [$block findNet clk]]
    }
  }
}

proc sram_input_registers { inst } {
  set registers {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set nets [list [$iterm getNet]]
    for { set depth 0 } { $depth < 4 && $nets != {} } { incr depth } {
      set next {}
      foreach net $nets {
        foreach driver [$net getITerms] {
          if { ![$driver isOutputSignal] } {
            continue
          }
          set cell [$driver getInst]
          if { [[$cell getMaster] isSequential] } {
            lappend registers $cell
            continue
          }
          foreach input [$cell getITerms] {
            if { [$input isInputSignal] && [$input getNet] != "NULL" } {
              lappend next [$input getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return $registers
}

# SRAM clocks ahead of their registers
# Each SRAM gets a buffer of its own, fed from a net of the ungated register tree, so that its clock arrives
# about 20 ps before the earliest of its input registers. That covers part of the 50 ps input hold that the
# SRAM asks at every corner. The feed is chosen by the arrivals after the tree, and each choice is timed again,
# because the wire from the feed to the clock pin can add more than the buffer.
set dbu [$block getDbUnitsPerMicron]
set sram_lead 20.0
set clock_port_net [$block findNet clk]

# buffers of the ungated tree, found from the clock port through buffers only
set ungated {}
set nets [list $clock_port_net]
while { $nets != {} } {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      # the tree builder's dummy loads drive nothing
      set output [[$inst findITerm Y] getNet]
      if { $output == "NULL" } {
        continue
      }
      lappend ungated $inst
      lappend next $output
    }
  }
  set nets $next
}
puts "cts: [llength $ungated] buffers on the ungated clk tree"

proc pin_arrival { inst pin } {
  set sta_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name==$pin"]
  return [get_property $sta_pin arrival_max_rise]
}

estimate_parasitics -placement
set sram_plans {}
foreach entry $::sram_clock_pins {
  lassign $entry inst root
  set registers [sram_input_registers $inst]
  if { $registers == {} } {
    utl::error FLW 142 "cts: no input registers found for [$inst getName]"
  }
  set earliest 1e12
  foreach register $registers {
    set arrival [pin_arrival $register CLK]
    if { $arrival < $earliest } {
      set earliest $arrival
    }
  }
  set target [expr { $earliest - $sram_lead }]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y

  # candidates by predicted arrival: feed arrival, one buffer and the wire to the pin
  set candidates {}
  foreach buffer $ungated {
    lassign [$buffer getLocation] x y
    set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) }]
    if { $distance > 120 } {
      continue
    }
    set feed_arrival [pin_arrival $buffer Y]
    lappend candidates [list $buffer $feed_arrival $distance]
  }
  if { $candidates == {} } {
    utl::error FLW 143 "cts: no ungated tree buffer within 120 um of [$inst getName]"
  }
  regexp {(\d+)} [$inst getName] -> bank
  set buffer [odb::dbInst_create $block [[lindex $candidates 0 0] getMaster] sram_clock_buffer_$bank]
  set net [odb::dbNet_create $block sram_clock_$bank]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  # the buffer stands in the channel by the clock pin, which loads it far more than its input wire does
  set side [expr { [$inst getOrient] == "MY" ? 1 : -1 }]
  $buffer setLocation [expr { int($pin_x + $side * 4 * $dbu) }] $pin_y
  $buffer setPlacementStatus PLACED
  dict set sram_plans [$inst getName] [dict create inst $inst buffer $buffer target $target \
    candidates $candidates bias 0.0 tried {} best {} best_error 1e12]
}

proc predicted_arrival { candidate bias } {
  lassign $candidate feed arrival distance
  return [expr { $arrival + 25.0 + 0.3 * $distance + $bias }]
}

for { set round 0 } { $round < 6 } { incr round } {
  set open 0
  dict for {name plan} $sram_plans {
    if { [dict get $plan best_error] <= 8.0 } {
      continue
    }
    incr open
    set choice ""
    set choice_error 1e12
    foreach candidate [dict get $plan candidates] {
      if { [lsearch -exact [dict get $plan tried] [lindex $candidate 0]] >= 0 } {
        continue
      }
      set error [expr { abs([predicted_arrival $candidate [dict get $plan bias]] - [dict get $plan target]) }]
      if { $error < $choice_error } {
        set choice $candidate
        set choice_error $error
      }
    }
    if { $choice == "" } {
      continue
    }
    set buffer [dict get $plan buffer]
    set input [$buffer findITerm A]
    if { [$input getNet] != "NULL" } {
      $input disconnect
    }
    $input connect [[[lindex $choice 0] findITerm Y] getNet]
    dict set plan tried [concat [dict get $plan tried] [list [lindex $choice 0]]]
    dict set plan current $choice
    dict set sram_plans $name $plan
  }
  if { $open == 0 } {
    break
  }
  estimate_parasitics -placement
  dict for {name plan} $sram_plans {
    if { ![dict exists $plan current] } {
      continue
    }
    set choice [dict get $plan current]
    set actual [pin_arrival [dict get $plan inst] clk]
    set error [expr { abs($actual - [dict get $plan target]) }]
    dict set plan bias [expr { $actual - [predicted_arrival $choice 0.0] }]
    if { $error < [dict get $plan best_error] } {
      dict set plan best $choice
      dict set plan best_error $error
    }
    dict unset plan current
    dict set sram_plans $name $plan
  }
}

# best feed of each SRAM
dict for {name plan} $sram_plans {
  set buffer [dict get $plan buffer]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [[[lindex [dict get $plan best] 0] findITerm Y] getNet]
}
estimate_parasitics -placement
dict for {name plan} $sram_plans {
  set actual [pin_arrival [dict get $plan inst] clk]
  puts [format "cts: %s clocked at %.1f ps, target %.1f ps, fed from %s" $name $actual [dict get $plan target] \
    [[lindex [dict get $plan best] 0] getName]]
}

# timing repair against the built tree
global_connect
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
