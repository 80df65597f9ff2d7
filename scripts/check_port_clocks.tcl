set database $::env(PORT_CLOCKS_DB)
set corner $::env(PORT_CLOCKS_CORNER)
set failures 0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "port clocks at $::corner: $::failures failed"
    exit 1
  }
  puts "port clocks at $::corner: passed"
  exit 0
}

# a script error counts as a failed check
try {
  if {![file isfile $database]} {
    fail "$database does not exist"
    finish
  }

  # design and parasitics
  # the kit's Liberty files repeat STA-1212 thousands of times, which would bury the result
  suppress_message STA 1212
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
  read_db $database
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set ::clock_tree_built 1
  read_sdc constraints/perthite_itd_func.sdc
  set_propagated_clock [all_clocks]
  set spef [file rootname $database].spef
  if {[file isfile $spef]} {
    read_spef $spef
    puts "parasitics: $spef"
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    puts "parasitics: global route"
  } else {
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
  }

  # registers and their clock pins
  # A clock gate is no register here and stops the search like any sequential cell, and so does an SRAM.
  set block [ord::get_db_block]
  set clock_pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} {
      dict set clock_pins [$inst getId] $pin
    }
  }

  proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock]}]
  }

  proc data_registers {net group} {
    set nets [list $net]
    set seen [dict create [$net getId] 1]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[sequential $inst]} {
          if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && [dict exists $::clock_pins [$inst getId]]} {
            register $inst $group
          }
          continue
        }
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getId]]} {
            dict set seen [$next getId] 1
            lappend nets $next
          }
        }
      }
    }
  }

  proc launching_registers {net group} {
    set nets [list $net]
    set seen [dict create [$net getId] 1]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[sequential $inst]} {
          if {[dict exists $::clock_pins [$inst getId]]} {
            register $inst $group
          }
          continue
        }
        foreach input [$inst getITerms] {
          set next [$input getNet]
          if {[$input isInputSignal] && $next ne "NULL" && ![dict exists $seen [$next getId]]} {
            dict set seen [$next getId] 1
            lappend nets $next
          }
        }
      }
    }
  }

  proc register {inst group} {
    if {![dict exists $::port_registers [$inst getId]]} {
      dict set ::port_registers [$inst getId] [list $inst $group]
    }
  }

  # port registers
  # Clock ports and ports held by case analysis (scan_en) carry no port path in the functional mode.
  # The resets enter synchronizers and scan_out is a false path in this mode, so registers reached only from them
  # have no budget that counts from the mean arrival. They are traced last and listed, but not judged.
  set unbudgeted {rst_n hresetn scan_out}
  set port_registers {}
  set ports 0
  foreach pass {budgeted unbudgeted} {
    foreach port [get_ports *] {
      set bterm [sta::sta_to_db_port $port]
      if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
      set pin [sta::get_port_pin $port]
      if {[sta::is_clock_src $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
      regsub {\[\d+\]$} [get_full_name $port] "" group
      if {($group in $unbudgeted) != ($pass eq "unbudgeted")} continue
      incr ports
      if {[$bterm getIoType] eq "INPUT"} {
        data_registers [$bterm getNet] $group
      } else {
        launching_registers [$bterm getNet] $group
      }
    }
  }
  puts "ports traced: $ports, port registers: [dict size $port_registers]"
  if {![dict size $port_registers]} {
    fail "no register found on a port path"
    finish
  }

  # clock edges and arrivals
  # The arrival is midway between the early and the late latency, like the mean that the port budgets count from,
  # so the 5% derates cancel.
  set edges {}
  proc active_edge {pin} {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[dict exists $::edges [$master getName]]} {
      return [dict get $::edges [$master getName]]
    }
    set active ""
    set iterator [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$iterator has_next]} {
      set edge [$iterator next]
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $iterator finish
    dict set ::edges [$master getName] $active
    return $active
  }

  set arrivals {}
  set aside {}
  dict for {id entry} $port_registers {
    lassign $entry inst group
    set pin [dict get $clock_pins $id]
    set name [string map {\\ ""} [$inst getName]]
    set clocks [get_property $pin clocks]
    set edge [active_edge $pin]
    if {[llength $clocks] != 1 || $edge eq ""} {
      fail "$name ($group) has [llength $clocks] clocks and active edge '$edge' at its clock pin"
      continue
    }
    set clock [get_name $clocks]
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      fail "$name ($group) has no $clock arrival at its clock pin"
      continue
    }
    set source [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
    set entry [list [expr {($early + $late) / 2 - $source}] $name $group $pin]
    if {$group in $unbudgeted} {
      dict lappend aside $clock $entry
    } else {
      dict lappend arrivals $clock $entry
    }
  }

  # the clock path back to its port, with any gate on the way
  proc clock_path {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set stages 0
    set gates {}
    set leaf ""
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && $stages < 64} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {$leaf eq ""} {
        lassign [$inst getLocation] x y
        lassign [[$iterm getInst] getLocation] register_x register_y
        set distance [expr {(abs($x - $register_x) + abs($y - $register_y)) / $::micron}]
        set leaf [format "%s %.0f um away" [string map {\\ ""} [$inst getName]] $distance]
      }
      incr stages
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend gates [string map {\\ ""} [$inst getName]]
      }
      set next "NULL"
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
          set next [$input getNet]
        }
      }
      set net $next
    }
    set text "$stages stages, leaf $leaf"
    if {[llength $gates]} {
      append text ", behind [join $gates {, }]"
    }
    return $text
  }

  proc show {entries mean} {
    set ranked [lsort -real -decreasing -index 0 [lmap entry $entries {list [expr {abs([lindex $entry 0] - $mean)}] {*}$entry}]]

    # the worst twenty, then the worst of every other port
    set shown {}
    foreach entry $ranked {
      lassign $entry offset time name group pin
      if {[llength $shown] >= 20 && $group in $shown} continue
      lappend shown $group
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      puts [format "      %+7.1f  %-44s %-18s at (%.1f, %.1f) um, %s" [expr {$time - $mean}] $name $group \
        [expr {$x / $::micron}] [expr {$y / $::micron}] [clock_path $pin]]
    }
    set groups {}
    foreach entry $entries {
      dict incr groups [lindex $entry 2]
    }
    puts "      by port: [join [lmap {group count} $groups {format "%s %d" $group $count}] {, }]"
  }

  # spread and offset per clock
  # registers on port paths may lie 5% of the period or 30 ps from the mean, whichever is larger
  set margin_pct 5.0
  set floor_ps 30.0
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set fixed_bound [expr {[info exists ::env(PORT_CLOCKS_BOUND_PS)] && $::env(PORT_CLOCKS_BOUND_PS) ne ""}]
  puts "arrivals in ps at the port registers' clock pins, and the mean over every register of the clock"
  puts [format "%-5s %-6s %9s %7s %7s %7s %7s %10s %7s %7s" clock corner registers min mean max spread clock_mean worst bound]
  foreach clock {clk hclk} {
    if {![dict exists $arrivals $clock]} {
      fail "$clock reaches no port register"
      continue
    }

    # a built tree leaves no register or clock gate on the port's own net
    set root [$block findBTerm [get_full_name [lindex [[sta::find_clock $clock] sources] 0]]]
    set sinks [lmap iterm [[$root getNet] getITerms] {
      if {![sequential [$iterm getInst]]} continue
      set iterm
    }]
    if {[llength $sinks]} {
      fail "$clock has no clock tree: its port drives [llength $sinks] registers, clock gates or SRAMs directly"
      continue
    }

    set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
    set bound [expr {max($margin_pct / 100 * $period, $floor_ps)}]
    if {$fixed_bound} {
      set bound $::env(PORT_CLOCKS_BOUND_PS)
    }
    set mean [mean_clock_arrival $clock]
    set entries [lsort -real -index 0 [dict get $arrivals $clock]]
    set times [lmap entry $entries {lindex $entry 0}]
    set first [lindex $times 0]
    set last [lindex $times end]
    set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $entries {list [expr {abs([lindex $entry 0] - $mean)}] {*}$entry}]] 0]
    puts [format "%-5s %-6s %9d %7.1f %7.1f %7.1f %7.1f %10.1f %+7.1f %7.1f" $clock $corner [llength $times] \
      $first $average $last [expr {$last - $first}] $mean [expr {[lindex $worst 1] - $mean}] $bound]

    set outside [lmap entry $entries {
      if {abs([lindex $entry 0] - $mean) <= $bound} continue
      set entry
    }]
    if {[llength $outside]} {
      fail [format "%s at %s: %d port registers more than %.1f ps from the mean arrival %.1f ps" \
        $clock $corner [llength $outside] $bound $mean]
      show $outside $mean
    }

    if {[dict exists $aside $clock]} {
      puts "$clock registers reached only from [join $unbudgeted {, }], not judged:"
      show [dict get $aside $clock] $mean
    }
  }
  if {$fixed_bound} {
    puts "bound: $::env(PORT_CLOCKS_BOUND_PS) ps from the mean arrival over every register of the clock, as given"
  } else {
    puts [format "bound: %.0f%% of the clock period, at least %.0f ps, from the mean arrival over every register of the clock" \
      $margin_pct $floor_ps]
  }
} on error {message} {
  fail "could not measure $database: $message"
}
finish
