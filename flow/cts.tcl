set block [ord::get_db_block]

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
# Each SRAM gets a buffer of its own, fed from the net ahead of the tree buffer one level above the leaf
# buffer that clocks its nearest input register. Skipping a level is meant to clock the SRAM about 20 ps before
# those registers, which covers most of the 50 ps input hold that the SRAM asks at FF. A pin hung straight on
# a tree net was clocked up to 300 ps late by the wire from a distant tree buffer.
set dbu [$block getDbUnitsPerMicron]
set ::sram_tree_leaves {}
set sram_root [lindex $::sram_clock_pins 0 1]
foreach buffer [$block getInsts] {
  if { ![string match BUF* [[$buffer getMaster] getName]] } {
    continue
  }
  set output [[$buffer findITerm Y] getNet]
  if { $output == "NULL" || ![regexp {^clknet(?:_\d+)+_(?:_leaf_)?(.*)$} [$output getName] -> tree] } {
    continue
  }
  if { $tree == [$sram_root getName] || $tree == "[$sram_root getName]_regs" } {
    lappend ::sram_tree_leaves $buffer
  }
}
foreach entry $::sram_clock_pins {
  lassign $entry inst root
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e12
  # only registers on the SRAM's own ungated tree qualify, because a leaf behind a clock gate (the write-data
  # registers) would stop the SRAM clock between writes; the tree builder names its nets after the root net
  foreach register [sram_input_registers $inst] {
    set leaf_net [[$register findITerm CLK] getNet]
    if { $leaf_net == "NULL" } {
      continue
    }
    set tree [$leaf_net getName]
    regexp {^clknet(?:_\d+)+_(?:_leaf_)?(.*)$} $tree -> tree
    if { $tree != [$root getName] && $tree != "[$root getName]_regs" } {
      continue
    }
    foreach iterm [$leaf_net getITerms] {
      if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
        if { $distance < $nearest_distance } {
          set nearest [$iterm getInst]
          set nearest_distance $distance
        }
      }
    }
  }
  # input registers behind a gate of their own: the nearest leaf buffer of the ungated tree instead
  if { $nearest == "" } {
    foreach buffer $::sram_tree_leaves {
      lassign [$buffer getLocation] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $distance < $nearest_distance } {
        set nearest $buffer
        set nearest_distance $distance
      }
    }
  }
  if { $nearest == "" } {
    utl::warn FLW 141 "cts: no buffer of the ungated tree found for [$inst getName], left on [$root getName]"
    $clock_pin connect $root
    continue
  }
  set anchor $nearest
  set upper [[[$nearest findITerm A] getNet] getFirstOutput]
  if { $upper != "NULL" && [string match BUF* [[[$upper getInst] getMaster] getName]] } {
    set anchor [$upper getInst]
  }
  set feed [[$anchor findITerm A] getNet]
  regexp {(\d+)} [$inst getName] -> bank
  set buffer [odb::dbInst_create $block [$anchor getMaster] sram_clock_buffer_$bank]
  set net [odb::dbNet_create $block sram_clock_$bank]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net

  # the buffer stands in the channel by the clock pin, which loads it far more than its input wire does
  set side [expr { [$inst getOrient] == "MY" ? 1 : -1 }]
  $buffer setLocation [expr { $pin_x + $side * 4 * $dbu }] $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] clocked from [$feed getName], in parallel with [$anchor getName]"
}

# timing repair against the built tree
global_connect
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
