set results $::env(RESULTS_DIR)
set out $::env(HANDOFF_DIR)
set scratch $::env(HANDOFF_SCRATCH)
set view $::env(HANDOFF_VIEW)

proc fail {message} {
  puts "handoff: $message"
  exit 1
}

# the kit's Liberty files repeat STA-1212 thousands of times
suppress_message STA 1212

# abstract, netlists, pin table and parasitics
if {$view eq "layout"} {
  read_db $results/6_final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  write_abstract_lef -bloat_occupied_layers $out/perthite_itd.lef

  # Fill, decap and tap cells have only supply pins, so the netlist for timing and simulation leaves them out.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
      }]
      if {![llength $signals]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/perthite_itd.v
  write_verilog -include_pwr_gnd $out/perthite_itd_pg.v

  # pin table, each edge from left to right
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
      fail "[$bterm getName] has [llength $pins] pins, where one shape is expected"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [expr {$y > $middle ? "top" : "bottom"}]
    set direction [string tolower [$bterm getIoType]]
    lappend rows [list $edge $x [$bterm getName] $direction [[$box getTechLayer] getName] $y]
  }
  set file [open $out/perthite_itd_pins.csv w]
  puts $file "pin,direction,edge,order,layer,x_um,y_um"
  foreach edge {top bottom} {
    set order 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row edge x name direction layer y
      puts $file [format "%s,%s,%s,%d,%s,%.3f,%.3f" $name $direction $edge [incr order] $layer \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  close $file

  # parasitics
  # ASAP7 has one set of extraction rules, so one extraction serves the slow and the fast corner. The kit's via
  # resistances are given in the units of its Liberty files, which are read first for that reason.
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/perthite_itd_ss.spef
  file copy -force $out/perthite_itd_ss.spef $out/perthite_itd_ff.spef
  exit
}

# timing views of one mode at one corner
if {$view ne "timing"} {
  fail "HANDOFF_VIEW must be layout or timing, not $view"
}
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $results/6_final.odb
read_spef $out/perthite_itd_$corner.spef
set ::clock_tree_built 1

# mode constraints without driving cells and loads
# write_timing_model counts the SDC's driving cells and output loads into every arc, on top of the loads that
# index its tables, and the clock latency below is taken from the edge at the pin. Both are added back after.
set source_file [open constraints/perthite_itd_$mode.sdc]
set lines [split [read $source_file] \n]
close $source_file
set environment [lsearch -all -inline -regexp $lines {^\s*(set_driving_cell|set_load)\s}]
if {[llength [lsearch -all -regexp $environment {^\s*set_driving_cell}]] == 0
    || [llength [lsearch -all -regexp $environment {^\s*set_load}]] == 0} {
  fail "constraints/perthite_itd_$mode.sdc sets no driving cell or no load"
}
set model_sdc $scratch/model_${mode}_$corner.sdc
set file [open $model_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_load)\s}] \n]
close $file
read_sdc $model_sdc

# timing model of the functional mode
if {$mode eq "func"} {
  write_timing_model -library_name perthite_itd_$corner $out/perthite_itd_$corner.lib
}

# mean clock arrival at the registers, from the edge at the clock pin
set latencies {}
set clock_ports {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set latencies $name [mean_clock_arrival $name]
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
  puts [format "clock latency %s %s %s: %.1f ps" $mode $corner $name [dict get $latencies $name]]
}

foreach line $environment {
  eval $line
}
set written $scratch/written_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 4 $written

# constraints at the block's boundary
# Port delays that the timer holds against a reference register are moved to the clock pin by the mean arrival:
# an input budget starts that much later and an output budget ends that much later. No derate is written,
# because the SRAM derate names a cell that the model hides and the global derates belong to the top.
set file [open $written]
set text [string map [list "\\\n" ""] [read $file]]
close $file
set boundary {}
foreach line [split $text \n] {
  set line [regsub -all {\s+} [string trim $line] " "]
  if {$line eq "" || [regexp {^(#|current_design |set_timing_derate )} $line]} continue
  if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} continue
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} $line -> command value middle rest]} {
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $middle -> clock] || ![dict exists $latencies $clock]} {
      fail "no clock latency for: $line"
    }
    set shift [dict get $latencies $clock]
    set value [expr {$command eq "set_input_delay" ? $value + $shift : $value - $shift}]
    set line [format "%s %.4f %s%s" $command $value $middle $rest]
  }
  if {[regexp {get_pins|get_cells|get_nets|get_lib_cells|reference_pin} $line]} {
    fail "a constraint names an object inside the block: $line"
  }
  lappend boundary $line
}

set file [open $out/perthite_itd_${mode}_$corner.sdc w]
puts $file "# Written by make handoff (flow/handoff.tcl) from $results/6_final.odb and"
puts $file "# constraints/perthite_itd_$mode.sdc, mode $mode at corner $corner."
puts $file "# The port budgets count from the mean clock arrival at the block's registers, which is"
dict for {clock latency} $latencies {
  puts $file [format "# %.1f ps after the edge at the %s pin," $latency $clock]
}
puts $file "# and the port delays below include it. The reason for each exception is given in"
puts $file "# constraints/perthite_itd_$mode.sdc."
puts $file [join $boundary \n]
close $file
