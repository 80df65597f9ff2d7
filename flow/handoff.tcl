
set results $::env(RESULTS_DIR)
set out $::env(HANDOFF_DIR)
set stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "6_final"}]
read_db $results/$stage.odb

# abstract and pin order
if {$::env(HANDOFF_VIEW) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/perthite_itd.lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set edge [expr {$y > ([$die yMin] + [$die yMax]) / 2 ? "top" : "bottom"}]
      lappend rows [list $edge $x $y [$bterm getName] [[$box getTechLayer] getName]]
    }
  }
  set file [open $out/perthite_itd_pins.csv w]
  puts $file "order,pin,edge,layer,x_um,y_um"
  set order 0
  foreach row [lsort -index 0 -decreasing [lsort -integer -index 1 $rows]] {
    lassign $row edge x y name layer
    puts $file [format "%d,%s,%s,%s,%.3f,%.3f" [incr order] $name $edge $layer [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  close $file
  exit
}

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1

# timing model
# The model is written from the functional SDC without its driving cell, because write_timing_model counts that
# cell's delay into every arc.
if {$::env(HANDOFF_VIEW) eq "lib"} {
  set model_sdc $out/model_$::env(HANDOFF_CORNER).sdc
  exec grep -v {^set_driving_cell} constraints/perthite_itd_func.sdc > $model_sdc
  read_sdc $model_sdc
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name perthite_itd_$::env(HANDOFF_CORNER) $out/perthite_itd_$::env(HANDOFF_CORNER).lib
  file delete $model_sdc
}

# constraints by mode, with every value resolved
if {$::env(HANDOFF_VIEW) eq "sdc"} {
  read_sdc constraints/perthite_itd_$::env(HANDOFF_MODE).sdc
  write_sdc $out/perthite_itd_$::env(HANDOFF_MODE).sdc
}
