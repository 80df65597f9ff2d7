# the swaps of flow/vt_swap.tcl, applied to the routed database as its route left it
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 1_synth.sdc

set ::vt_swap_library 1
source $::env(VT_SWAP_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set before [vt_swap::geometry]

# wires of the nets on the swapped cells, as encoded, to show that none changed
proc wire_code {net} {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  set code {}
  for { set i 0 } { $i < [$wire length] } { incr i } {
    lappend code [$wire getOpcode $i] [$wire getData $i]
  }
  return $code
}

set list [open $::env(RESULTS_DIR)/5_5_vt_swaps.tsv]
set swaps [split [string trim [read $list]] \n]
close $list

set wires [dict create]
set applied 0
foreach line $swaps {
  lassign [split $line \t] name old new
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "vt apply: no instance $name"
  }
  if { [[$inst getMaster] getName] != $old } {
    error "vt apply: $name is [[$inst getMaster] getName], not $old"
  }
  set master [$db findMaster $new]
  if { $master == "NULL" || ![vt_swap::same_layout [$inst getMaster] $master] } {
    error "vt apply: $new is missing or has another layout than $old"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![dict exists $wires [$net getName]] } {
      dict set wires [$net getName] [list $net [wire_code $net]]
    }
  }
  $inst swapMaster $master
  incr applied
}

set changed 0
dict for {name entry} $wires {
  lassign $entry net shapes
  if { [wire_code $net] != $shapes } {
    incr changed
  }
}
set after [vt_swap::geometry]
set moved 0
dict for {name state} $before {
  if { ![dict exists $after $name] || [dict get $after $name] != $state } {
    incr moved
  }
}
if { $changed != 0 || $moved != 0 } {
  error "vt apply: $changed nets changed their wires and $moved instances their place or outline"
}
puts "vt apply: $applied cells swapped; the wires of [dict size $wires] nets on them and every instance's place unchanged"

orfs_write_db $::env(RESULTS_DIR)/5_5_vt.odb
