# Threshold-voltage swaps on the routed database, with no change to placement or wiring
#
# ASAP7's LVT, RVT and SLVT cells of one name share their outline, pins and obstructions; they differ only in the
# threshold implant layers. Swapping between them therefore leaves every wire valid, and the extracted parasitics
# stay those of the route. The passes below run after the ECO's detailed route, on its own extraction, so that what
# they repair is what sign-off reads: setup at SS by faster cells, then hold at both corners by slower ones, then
# data slew at SS by faster drivers.
#
# Each swap is checked against the other side: a swap for setup is undone where it leaves a pin of its cell under
# the hold floor at either corner, and a swap for hold where it leaves a pin under the setup floor at SS. Clock-tree
# cells (every driver of a clock net, clock gates included) are never swapped, so the tree's balance stays as
# routed. SLVT is held under VT_SLVT_CAP of all cells.
#
# This session only decides: it writes the swaps to 5_5_vt_swaps.tsv, and flow/vt_apply.tcl applies them to the
# routed database in a session of its own. Extraction orders the wires of the database it reads (on run M's routed
# database the DEF fell from 198 MB to 107 MB), and a routed database saved after it broke DRC and LVS at sign-off
# (runs/trial15.rst), so no database is written here.
namespace eval vt_swap {
  variable suffixes {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}
  variable clock_insts {}
  variable swapped 0
  variable undone 0
  variable original [dict create]
}

# the name of a master at the next faster (step 1) or slower (step -1) threshold, or "" at the end of the range
proc vt_swap::neighbour {master step} {
  variable suffixes
  for { set i 0 } { $i < [llength $suffixes] } { incr i } {
    set suffix [lindex $suffixes $i]
    if { [string match "*$suffix" $master] } {
      set j [expr { $i + $step }]
      if { $j < 0 || $j >= [llength $suffixes] } {
        return ""
      }
      return "[string range $master 0 end-[string length $suffix]][lindex $suffixes $j]"
    }
  }
  return ""
}

# true where two masters have the same outline and the same pin shapes on every layer
proc vt_swap::same_layout {a b} {
  if { [$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight] } {
    return 0
  }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if { $other == "NULL" } {
      return 0
    }
    set shapes_a {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes_a [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set shapes_b {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes_b [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if { [lsort $shapes_a] != [lsort $shapes_b] } {
      return 0
    }
  }
  return [expr { [llength [$a getMTerms]] == [llength [$b getMTerms]] }]
}

proc vt_swap::slvt_count {} {
  set count 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] || [$master getType] != "CORE" } {
      continue
    }
    incr total
    if { [string match "*_ASAP7_75t_SL" [$master getName]] } {
      incr count
    }
  }
  return [list $count $total]
}

# instances that drive a clock net, or take a clock at a pin other than a register's clock input
proc vt_swap::find_clock_insts {} {
  variable clock_insts
  set clock_insts [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        dict set clock_insts [[$iterm getInst] getName] 1
      }
    }
  }
  return [dict size $clock_insts]
}

# a cell that may be swapped: a standard cell outside the clock tree whose twin at the step has its layout
proc vt_swap::twin {sta_inst step} {
  variable clock_insts
  set inst [sta::sta_to_db_inst $sta_inst]
  if { $inst == "NULL" || [dict exists $clock_insts [$inst getName]] } {
    return ""
  }
  set master [$inst getMaster]
  if { [$master getType] != "CORE" || [$master isFiller] } {
    return ""
  }
  set name [vt_swap::neighbour [$master getName] $step]
  if { $name == "" } {
    return ""
  }
  set other [[ord::get_db] findMaster $name]
  if { $other == "NULL" || ![vt_swap::same_layout $master $other] } {
    return ""
  }
  return $name
}

# cells are handled as timing objects: instance names hold brackets, which a name pattern would read as a class
proc vt_swap::swap {inst master_name {count 1}} {
  variable swapped
  variable undone
  variable original
  if { ![dict exists $original [get_full_name $inst]] } {
    dict set original [get_full_name $inst] [list $inst [get_property $inst ref_name]]
  }
  set libcell [get_lib_cells -quiet */$master_name]
  if { [llength $libcell] == 0 } {
    error "vt swap: no Liberty cell for $master_name"
  }
  replace_cell $inst [lindex $libcell 0]
  if { $count } {
    incr swapped
  } else {
    incr undone
  }
}

# the worst slack over a cell's pins, max (setup) or min (hold), over the loaded corners; clock pins, whose slack
# stands for the clock paths through them, are left out
proc vt_swap::cell_slack {inst kind} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin is_register_clock] } {
      continue
    }
    set slack [get_property $pin slack_$kind]
    if { $slack != "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# the data-path cells of the worst paths, by endpoint, under a slack
proc vt_swap::path_cells {kind corner slack_max count} {
  set cells [dict create]
  set ends [find_timing_paths -path_delay $kind -corner $corner -group_path_count $count -endpoint_path_count 1 \
              -slack_max $slack_max -sort_by_slack]
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      if { [get_property $pin is_port] } {
        continue
      }
      set inst [$pin instance]
      dict set cells [get_full_name $inst] $inst
    }
  }
  return [list [llength $ends] $cells]
}

proc vt_swap::report {label} {
  puts "vt swap: $label"
  foreach corner {slow fast} {
    puts "vt swap: $label: $corner setup [format %.1f [worst_slack -max -corner $corner]] ps,\
          TNS [format %.1f [total_negative_slack -max -corner $corner]] ps, hold [format %.1f [worst_slack -min -corner $corner]] ps"
  }
  report_check_types -max_slew -max_capacitance -violators
}

# parasitics read again after a batch of swaps
# A swap through the timing engine can drop the parasitics of the nets on the cell's pins: on placement estimates,
# slack read after 260 swaps differed from slack read after estimating again by up to 68 ps. Every decision is
# therefore taken on parasitics read afresh: the stage's own SPEF at both corners (VT_SPEF), or placement estimates
# where none is given.
proc vt_swap::refresh {} {
  if { [info exists ::env(VT_SPEF)] && $::env(VT_SPEF) != "" } {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(VT_SPEF)
    }
  } else {
    estimate_parasitics -placement
  }
}

# swaps in one batch, then parasitics read again; each entry is {instance master}
proc vt_swap::apply {entries {count 1}} {
  foreach entry $entries {
    vt_swap::swap {*}$entry $count
  }
  if { [llength $entries] > 0 } {
    vt_swap::refresh
  }
}

# setup at SS: cells on the worst paths one step faster, undone where a pin falls under the hold floor
proc vt_swap::setup_pass {margin hold_floor cap rounds} {
  for { set round 1 } { $round <= $rounds } { incr round } {
    lassign [vt_swap::path_cells max slow $margin 2000] ends cells
    if { $ends == 0 } {
      puts "vt swap: setup round $round: no endpoint under $margin ps"
      break
    }
    lassign [vt_swap::slvt_count] slvt total
    set limit [expr { int($cap * $total) }]
    set batch {}
    set undo {}
    set hold_before [dict create]
    dict for {inst_name inst} $cells {
      set name [vt_swap::twin $inst 1]
      if { $name == "" } {
        continue
      }
      if { [string match "*_ASAP7_75t_SL" $name] } {
        if { $slvt >= $limit } {
          continue
        }
        incr slvt
      }
      dict set hold_before $inst_name [vt_swap::cell_slack $inst min]
      lappend batch [list $inst $name]
      lappend undo [list $inst [get_property $inst ref_name]]
    }
    vt_swap::apply $batch
    set back {}
    foreach entry $undo {
      set inst [lindex $entry 0]
      set before [dict get $hold_before [get_full_name $inst]]
      set after [vt_swap::cell_slack $inst min]
      if { $after < $hold_floor && $after < $before } {
        lappend back $entry
      }
    }
    vt_swap::apply $back 0
    lassign [vt_swap::slvt_count] slvt total
    puts "vt swap: setup round $round: $ends endpoints under $margin ps, [dict size $cells] cells on their paths,\
          [llength $batch] swapped faster, [llength $back] undone for hold; SLVT $slvt of $total"
    if { [llength $batch] == [llength $back] } {
      break
    }
  }
}

# hold at both corners: cells on the worst paths one step slower, undone where a pin falls under the setup floor
proc vt_swap::hold_pass {margin setup_floor rounds} {
  for { set round 1 } { $round <= $rounds } { incr round } {
    set cells [dict create]
    set ends 0
    foreach corner {fast slow} {
      lassign [vt_swap::path_cells min $corner $margin 2000] n found
      incr ends $n
      set cells [dict merge $cells $found]
    }
    if { $ends == 0 } {
      puts "vt swap: hold round $round: no endpoint under $margin ps"
      break
    }
    set batch {}
    set undo {}
    dict for {inst_name inst} $cells {
      set name [vt_swap::twin $inst -1]
      if { $name == "" || [vt_swap::cell_slack $inst max] < $setup_floor } {
        continue
      }
      lappend batch [list $inst $name]
      lappend undo [list $inst [get_property $inst ref_name]]
    }
    vt_swap::apply $batch
    set back {}
    foreach entry $undo {
      if { [vt_swap::cell_slack [lindex $entry 0] max] < $setup_floor } {
        lappend back $entry
      }
    }
    vt_swap::apply $back 0
    puts "vt swap: hold round $round: $ends endpoint paths under $margin ps, [dict size $cells] cells on them,\
          [llength $batch] swapped slower, [llength $back] undone for setup"
    if { [llength $batch] == [llength $back] } {
      break
    }
  }
}

# data slew at SS: the driver of each input pin over the limit one step faster, undone where a pin of the driver
# falls under the hold floor
proc vt_swap::slew_pass {hold_floor cap rounds} {
  for { set round 1 } { $round <= $rounds } { incr round } {
    set drivers [dict create]
    set pins 0
    foreach pin [get_pins -hierarchical * -filter "direction==input"] {
      set slew [get_property $pin slew_max]
      if { $slew != "" && $slew > $::env(VT_SLEW_LIMIT) } {
        incr pins
        set net [get_nets -quiet -of_objects $pin]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
          if { [get_property $driver is_port] } {
            continue
          }
          set inst [$driver instance]
          dict set drivers [get_full_name $inst] $inst
        }
      }
    }
    if { $pins == 0 } {
      puts "vt swap: slew round $round: no input pin over the limit"
      break
    }
    lassign [vt_swap::slvt_count] slvt total
    set limit [expr { int($cap * $total) }]
    set batch {}
    set undo {}
    set hold_before [dict create]
    dict for {inst_name inst} $drivers {
      set name [vt_swap::twin $inst 1]
      if { $name == "" } {
        continue
      }
      if { [string match "*_ASAP7_75t_SL" $name] } {
        if { $slvt >= $limit } {
          continue
        }
        incr slvt
      }
      dict set hold_before $inst_name [vt_swap::cell_slack $inst min]
      lappend batch [list $inst $name]
      lappend undo [list $inst [get_property $inst ref_name]]
    }
    vt_swap::apply $batch
    set back {}
    foreach entry $undo {
      set inst [lindex $entry 0]
      set before [dict get $hold_before [get_full_name $inst]]
      set after [vt_swap::cell_slack $inst min]
      if { $after < $hold_floor && $after < $before } {
        lappend back $entry
      }
    }
    vt_swap::apply $back 0
    puts "vt swap: slew round $round: $pins pins over the limit, [dict size $drivers] drivers,\
          [llength $batch] swapped faster, [llength $back] undone for hold"
    if { [llength $batch] == [llength $back] } {
      break
    }
  }
}

# every instance keeps its place, orientation and outline
proc vt_swap::geometry {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict set state [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$master getWidth] [$master getHeight]]
  }
  return $state
}

# worst setup at SS and worst hold over both corners
proc vt_swap::worst {} {
  return [list [worst_slack -max -corner slow] [expr { min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) }]]
}

proc vt_swap_run {} {
  set before [vt_swap::geometry]
  puts "vt swap: [vt_swap::find_clock_insts] clock-tree cells left as they are"
  vt_swap::report "before"
  lassign [vt_swap::worst] setup_start hold_start
  vt_swap::setup_pass $::env(VT_SETUP_MARGIN) $::env(VT_HOLD_FLOOR) $::env(VT_SLVT_CAP) 4
  vt_swap::report "after setup"
  vt_swap::hold_pass $::env(VT_HOLD_MARGIN) $::env(VT_SETUP_FLOOR) 4
  vt_swap::report "after hold"
  vt_swap::slew_pass $::env(VT_HOLD_FLOOR) $::env(VT_SLVT_CAP) 2
  vt_swap::report "after slew"
  # the passes are kept only where they leave setup and hold no worse than they found them
  lassign [vt_swap::worst] setup_end hold_end
  if { $setup_end < $setup_start - 1.0 || ($hold_end < 0 && $hold_end < $hold_start - 1.0) } {
    set restore {}
    foreach entry [dict values $::vt_swap::original] {
      if { [get_property [lindex $entry 0] ref_name] != [lindex $entry 1] } {
        lappend restore $entry
      }
    }
    vt_swap::apply $restore 0
    puts "vt swap: setup [format %.1f $setup_end] ps and hold [format %.1f $hold_end] ps against\
          [format %.1f $setup_start] and [format %.1f $hold_start] before, so all [llength $restore] swaps are undone"
    vt_swap::report "restored"
  }
  set after [vt_swap::geometry]
  set moved 0
  dict for {name state} $before {
    if { ![dict exists $after $name] || [dict get $after $name] != $state } {
      incr moved
    }
  }
  if { $moved != 0 || [dict size $after] != [dict size $before] } {
    error "vt swap: $moved instances changed place or outline, [dict size $before] before and [dict size $after] after"
  }
  lassign [vt_swap::slvt_count] slvt total
  puts "vt swap: $::vt_swap::swapped swaps, $::vt_swap::undone of them undone, no instance moved; SLVT [format %.1f [expr { 100.0 * $slvt / $total }]]% ($slvt of $total)"
}

# the stage, unless flow/vt_apply.tcl sources this file for its checks
if { ![info exists ::vt_swap_library] } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 5_4_eco.odb 1_synth.sdc

  set ::clock_tree_built 1
  source $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set ::env(VT_SPEF) $::env(RESULTS_DIR)/5_5_vt.spef
  write_spef $::env(VT_SPEF)
  vt_swap::refresh

  vt_swap_run

  set list [open $::env(RESULTS_DIR)/5_5_vt_swaps.tsv w]
  set count 0
  foreach entry [dict values $::vt_swap::original] {
    lassign $entry inst master
    set now [get_property $inst ref_name]
    if { $now != $master } {
      puts $list "[[sta::sta_to_db_inst $inst] getName]\t$master\t$now"
      incr count
    }
  }
  close $list
  puts "vt swap: $count cells in 5_5_vt_swaps.tsv"
}
