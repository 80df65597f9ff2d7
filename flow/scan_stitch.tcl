set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set chain_count 8

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

proc scan_input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the port or flop behind a net, looking through buffers and inverters
proc scan_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {![scan_is_repeater $inst]} {
      return [list cell $inst]
    }
    set net [[scan_input_pin $inst] getNet]
  }
}

# the clock port of a flop, through clock gates and clock buffers
proc scan_clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[scan_is_repeater $inst]} {
      set net [[scan_input_pin $inst] getNet]
    } else {
      break
    }
  }
  error "scan_stitch: no clock port found for [$flop getName]"
}

# the flop D pins that a net reaches through buffers and inverters, and whether anything else loads it
proc scan_loads {net} {
  set flops {}
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {$pin eq "D"} {
        lappend flops $inst
      } elseif {$pin ne "SI"} {
        incr other
      }
    } elseif {[scan_is_repeater $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lassign [scan_loads [$out getNet]] more more_other
          lappend flops {*}$more
          incr other $more_other
        }
      }
    } else {
      incr other
    }
  }
  incr other [llength [$net getBTerms]]
  return [list $flops $other]
}

proc scan_input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops and their clocks
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      error "scan_stitch: [$inst getName] is not placed; stitch after global placement"
    }
    lappend flops $inst
    set clock_of($inst) [scan_clock_of $inst]
  }
}
set total [llength $flops]
if {$total < $chain_count} {
  error "scan_stitch: only $total scan flops found"
}

# synchronizer first stages take data from a port or from a flop of the other clock
set first_stages {}
foreach flop $flops {
  lassign [scan_source [[$flop findITerm D] getNet]] kind source
  if {$kind eq "port" && $source in {rst_n hresetn}} {
    lappend first_stages $flop
  } elseif {$kind eq "cell" && [info exists clock_of($source)] && $clock_of($source) ne $clock_of($flop)} {
    lappend first_stages $flop
  }
}

# each synchronizer stays together as one unit, so no chain ends on a first stage
set in_unit {}
set units {}
foreach flop $first_stages {
  set unit [list $flop]
  set stage $flop
  while {1} {
    lassign [scan_loads [[$stage findITerm QN] getNet]] next other
    if {$other || [llength $next] != 1} break
    set next [lindex $next 0]
    if {$clock_of($next) ne $clock_of($flop) || [dict exists $in_unit $next] || $next in $unit} break
    lappend unit $next
    set stage $next
  }
  foreach member $unit {
    dict set in_unit $member 1
  }
  lappend units $unit
}
set synchronizers [llength $units]
foreach flop $flops {
  if {![dict exists $in_unit $flop]} {
    lappend units [list $flop]
  }
}

# the hclk registers form one segment
set core_units {}
set fabric {}
set fabric_units {}
foreach unit $units {
  if {$clock_of([lindex $unit 0]) eq "hclk"} {
    lappend fabric_units $unit
    lappend fabric {*}$unit
  } elseif {$clock_of([lindex $unit 0]) eq "clk"} {
    lappend core_units $unit
  } else {
    error "scan_stitch: [[lindex $unit 0] getName] is clocked by $clock_of([lindex $unit 0])"
  }
}
set fabric_x 0
foreach flop $fabric {
  set fabric_x [expr {$fabric_x + [lindex [scan_center $flop] 0]}]
}
if {[llength $fabric]} {
  set fabric_x [expr {$fabric_x / [llength $fabric]}]
}

# chain lengths differ by one flop at most
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
if {[llength $fabric] > $base} {
  error "scan_stitch: [llength $fabric] hclk flops do not fit one chain of $base"
}

# sort units by x and fill the chains from left to right
set sortable {}
foreach unit $core_units {
  lappend sortable [list [lindex [scan_center [lindex $unit 0]] 0] $unit [llength $unit] core]
}
if {[llength $fabric]} {
  lappend sortable [list $fabric_x $fabric_units [llength $fabric] fabric]
}
set sortable [lsort -real -index 0 $sortable]
set chains {}
set deferred {}
set chain {}
set room [expr {$base + ($extra > 0)}]
set index 0
while {[llength $sortable] || [llength $deferred]} {
  set taken 0
  foreach candidate $deferred {
    if {[lindex $candidate 2] <= $room} {
      set deferred [lsearch -all -inline -not -exact $deferred $candidate]
      set taken 1
      break
    }
  }
  if {!$taken} {
    if {![llength $sortable]} {
      error "scan_stitch: units do not pack into chains of $base and [expr {$base + 1}] flops"
    }
    set candidate [lindex $sortable 0]
    set sortable [lrange $sortable 1 end]
    if {[lindex $candidate 2] > $room} {
      lappend deferred $candidate
      continue
    }
  }
  lappend chain $candidate
  set room [expr {$room - [lindex $candidate 2]}]
  if {$room == 0} {
    lappend chains $chain
    set chain {}
    incr index
    set room [expr {$base + ($index < $extra)}]
  }
}

# order each chain up its left half and down its right half, ending with the hclk segment
set band [expr {5 * $micron}]
set ordered {}
foreach chain $chains {
  set members {}
  set segment {}
  foreach candidate $chain {
    if {[lindex $candidate 3] eq "fabric"} {
      set segment [lindex $candidate 1]
    } else {
      lappend members [lindex $candidate 1]
    }
  }
  # Flops behind one clock gate stay together, so that consecutive flops mostly share a branch of the tree.
  # Across branches the tree leaves up to 150 ps of skew, which scan hops turn into hold misses. The groups
  # follow each other up the chain's left half and down its right half, by their centres.
  set groups [dict create]
  foreach unit $members {
    dict lappend groups [[[[lindex $unit 0] findITerm CLK] getNet] getName] $unit
  }
  set centres {}
  dict for {key group} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach unit $group {
      lassign [scan_center [lindex $unit 0]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] $group]
  }
  set xs [lsort -real [lmap centre $centres {lindex $centre 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set group_band [expr {20 * $micron}]
  set up {}
  set down {}
  foreach centre $centres {
    lassign $centre x y group
    set row [expr {int($y / $group_band)}]
    if {$x < $middle || [llength $centres] == 1} {
      lappend up [list $row [expr {$row % 2 ? -$x : $x}] $group 1]
    } else {
      lappend down [list [expr {-$row}] [expr {$row % 2 ? $x : -$x}] $group -1]
    }
  }
  set sequence {}
  foreach list [list $up $down] {
    foreach item [lsort -real -index 0 [lsort -real -index 1 $list]] {
      lassign $item row key group direction
      set inner {}
      foreach unit $group {
        lassign [scan_center [lindex $unit 0]] x y
        set band_row [expr {$direction * int($y / $band)}]
        lappend inner [list $band_row [expr {$band_row % 2 ? -$direction * $x : $direction * $x}] $unit]
      }
      foreach entry [lsort -real -index 0 [lsort -real -index 1 $inner]] {
        lappend sequence {*}[lindex $entry 2]
      }
    }
  }
  set fabric_sequence {}
  foreach item [lsort -real -index 0 [lsort -real -index 1 [lmap unit $segment {
    lassign [scan_center [lindex $unit 0]] x y
    set row [expr {int($y / $band)}]
    list [expr {-$row}] [expr {$row % 2 ? $x : -$x}] $unit
  }]]] {
    lappend fabric_sequence {*}[lindex $item 2]
  }
  lappend ordered [list $sequence $fabric_sequence]
}

# scan ports in order of their place along the edge
set ports {}
for {set i 0} {$i < $chain_count} {incr i} {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  if {$bterm eq "NULL"} {
    error "scan_stitch: port scan_in\[$i\] is missing"
  }
  set box [$bterm getBBox]
  lappend ports [list [expr {[$box xMin] + [$box xMax]}] $i]
}
set ports [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ports]] {lindex $item 1}]

# the net behind an input port, after its port buffer
proc scan_port_net {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  set loads [scan_input_loads $net]
  if {[llength $loads] == 1 && [scan_is_repeater [[lindex $loads 0] getInst]]} {
    foreach out [[[lindex $loads 0] getInst] getITerms] {
      if {[$out isOutputSignal]} {
        return [$out getNet]
      }
    }
  }
  return $net
}

proc scan_new_buffer {block master name x y} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set vt [lindex [regexp -inline {_ASAP7_75t_\w+$} [[[lindex $flops 0] getMaster] getName]] 0]
set buffer_master [$db findMaster "BUFx2$vt"]
set latch_master [$db findMaster "DLLx1$vt"]
set clock_net [[$block findBTerm clk] getNet]

# stitch
set report {}
set removed 0
foreach chain $ordered port $ports {
  lassign $chain sequence fabric_sequence
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set previous [scan_port_net $block $scan_in]
  if {[llength [$previous getBTerms]]} {
    # a port without its own buffer gets one, so that the chain head does not hang on the pin
    set box [$scan_in getBBox]
    set buffer [scan_new_buffer $block $buffer_master "scan_in_buffer_$port" [$box xMin] [$box yMin]]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_in_buffered_$port"]
    [$buffer findITerm Y] connect $previous
  }
  set position 0
  foreach flop $sequence {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    incr position
    lappend report [list $port $position [$flop getName] [[$flop getMaster] getName] $clock_of($flop) [expr {$position % 2}]]
  }
  if {[llength $fabric_sequence]} {
    # the latch (DLLx1) is transparent while clk is low and holds the last clk bit while clk is high, so the hclk segment
    # follows at a skew between the clocks of less than half a period
    set latch [odb::dbInst_create $block $latch_master scan_lockup]
    lassign [scan_center [lindex $fabric_sequence 0]] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $clock_net
    set previous [odb::dbNet_create $block scan_lockup_q]
    [$latch findITerm Q] connect $previous
    lappend report [list $port $position scan_lockup [$latch_master getName] clk lockup]
    foreach flop $fabric_sequence {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      incr position
      lappend report [list $port $position [$flop getName] [[$flop getMaster] getName] $clock_of($flop) [expr {$position % 2}]]
    }
  }

  # the RTL ties scan_out low, so find that tie behind the port buffer and take its place
  set sink $scan_out
  set net [$scan_out getNet]
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      error "scan_stitch: scan_out\[$port\] has no driver"
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} break
    if {![scan_is_repeater $inst]} {
      error "scan_stitch: scan_out\[$port\] is driven by [$inst getName], not by a tie cell"
    }
    set sink [scan_input_pin $inst]
    set net [$sink getNet]
  }
  odb::dbInst_destroy $inst
  incr removed
  if {$sink eq $scan_out} {
    set box [$scan_out getBBox]
    set buffer [scan_new_buffer $block $buffer_master "scan_out_buffer_$port" [$box xMin] [$box yMin]]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $previous
  } else {
    $sink disconnect
    $sink connect $previous
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# chain table for the shift simulation
set path [file join $::env(RESULTS_DIR) scan_chains.tsv]
set file [open $path w]
puts $file "chain\tposition\tinstance\tmaster\tclock\tinverted"
foreach row $report {
  puts $file [join $row \t]
}
close $file

set lengths [lmap chain $ordered {expr {[llength [lindex $chain 0]] + [llength [lindex $chain 1]]}}]
puts "scan_stitch: $total flops in chains of $lengths, $synchronizers synchronizers kept whole, [llength $fabric] hclk flops behind scan_lockup, $removed tie cells removed, table in $path"
