set database $::env(CLOCK_TREE_DB)
set corner $::env(CLOCK_TREE_CORNER)
set failures 0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "clock tree at $::corner: $::failures failed"
    exit 1
  }
  puts "clock tree at $::corner: passed"
  exit 0
}

# bounds at global route, in ps
# Slew is judged at the typical corner and the rest at the slow one. Skew is held at the fast corner too, where
# hold is judged and where padding cells shrink more than the wires that they balance.
set bounds {
  ss {insertion 350.0 skew 50.0 gate_lead 30.0}
  tt {slew 60.0}
  ff {skew 50.0}
}
if {![dict exists $bounds $corner]} {
  fail "unknown corner $corner"
  finish
}
set bound [dict get $bounds $corner]

# a script error counts as a failed check
try {
  if {![file isfile $database]} {
    fail "$database does not exist"
    finish
  }

  # design and parasitics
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
  } elseif {[info exists ::env(CLOCK_TREE_PLACEMENT)] && $::env(CLOCK_TREE_PLACEMENT) eq "1"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics: estimated from placement, clock wires as M5, as asked"
  } else {
    fail "$database has neither global routes nor a SPEF beside it"
    finish
  }

  # arrivals are midway between early and late, so the 5% derates cancel
  proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      return ""
    }
    return [expr {($early + $late) / 2}]
  }

  proc name_of {pin} {
    return [string map {\\ ""} [get_full_name $pin]]
  }

  # sinks of each clock
  set register_pins {}
  set memory_pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      fail "[name_of $pin] has [llength $clocks] clocks"
      continue
    }
    set clock [get_name $clocks]
    if {[[$inst getMaster] isBlock]} {
      dict lappend memory_pins $clock $pin
    } else {
      dict lappend register_pins $clock $pin
    }
  }

  # insertion delay and skew
  puts [format "%-5s %-6s %8s %8s %8s %8s %8s" clock corner sinks earliest latest skew insertion]
  foreach clock {clk hclk} {
    if {![dict exists $register_pins $clock]} {
      fail "$clock reaches no register"
      continue
    }
    set times {}
    set missing 0
    foreach pin [dict get $register_pins $clock] {
      set time [arrival $pin]
      if {$time eq ""} {
        incr missing
        continue
      }
      lappend times [list $time $pin]
    }
    if {$missing} {
      fail "$clock: $missing register clock pins have no arrival"
    }
    set times [lsort -real -index 0 $times]
    set earliest [lindex $times 0]
    set latest [lindex $times end]
    set insertion [lindex $latest 0]
    if {[dict exists $memory_pins $clock]} {
      foreach pin [dict get $memory_pins $clock] {
        set time [arrival $pin]
        if {$time eq ""} {
          fail "$clock: [name_of $pin] has no arrival"
        } elseif {$time > $insertion} {
          set insertion $time
        }
      }
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    puts [format "%-5s %-6s %8d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $times] [lindex $earliest 0] \
      [lindex $latest 0] $skew $insertion]
    puts [format "      earliest %s, latest %s" [name_of [lindex $earliest 1]] [name_of [lindex $latest 1]]]
    if {[dict exists $bound insertion] && $insertion > [dict get $bound insertion]} {
      fail [format "%s insertion delay %.1f ps over %.1f ps" $clock $insertion [dict get $bound insertion]]
    }
    if {$clock eq "clk" && [dict exists $bound skew] && $skew > [dict get $bound skew]} {
      fail [format "%s skew among registers %.1f ps over %.1f ps" $clock $skew [dict get $bound skew]]
    }
  }

  # registers behind a clock gate, through the buffers of its subtree
  proc clock_sinks_behind {inst} {
    set pins {}
    set nets [list [[lindex [lmap iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }] 0] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        set master [$sink getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          lappend pins [get_pins "[$sink getName]/[[$iterm getMTerm] getName]"]
          continue
        }
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    return $pins
  }

  # clock gates ahead of their registers
  # The lead beyond the gate's own delay is the time from the gate's output to its latest register.
  set worst_lead -1e9
  set worst_gate ""
  set over 0
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set output [get_pins "[$inst getName]/GCLK"]
    set output_time [arrival $output]
    if {$output_time eq ""} {
      fail "[$inst getName] has no clock arrival at its output"
      continue
    }
    set latest ""
    foreach pin [clock_sinks_behind $inst] {
      set time [arrival $pin]
      if {$time ne "" && ($latest eq "" || $time > $latest)} {
        set latest $time
      }
    }
    if {$latest eq ""} {
      fail "[$inst getName] reaches no register"
      continue
    }
    set lead [expr {$latest - $output_time}]
    if {$lead > $worst_lead} {
      set worst_lead $lead
      set worst_gate [string map {\\ ""} [$inst getName]]
    }
    if {[dict exists $bound gate_lead] && $lead > [dict get $bound gate_lead]} {
      incr over
    }
  }
  puts [format "gates %d, worst lead beyond the gate's delay %.1f ps at %s" $gates $worst_lead $worst_gate]
  if {$over} {
    fail [format "%d clock gates lead their registers by more than their delay and %.1f ps" $over [dict get $bound gate_lead]]
  }

  # slew at register clock pins
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  set gate_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gate_pins [get_pins "[$inst getName]/CLK"]
    }
  }
  dict for {clock pins} [dict merge $register_pins [dict create gates $gate_pins] \
      [dict create memories [concat {*}[dict values $memory_pins]]]] {
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [name_of $pin]
      }
      if {[dict exists $bound slew] && $slew > [dict get $bound slew]} {
        incr over
      }
    }
  }
  puts [format "worst slew at a register, clock gate or SRAM clock pin %.1f ps at %s" $worst_slew $worst_pin]
  if {$over} {
    fail [format "%d clock pins over %.1f ps of slew" $over [dict get $bound slew]]
  }
} on error {message} {
  fail "could not measure $database: $message"
}
finish
