set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr { double([$core xMin]) / $dbu }]
set core_y [expr { double([$core yMin]) / $dbu }]

# bank groups
# Banks 0 to 3 fill the left group and 4 to 7 the right one, two columns of two in each, bottom row first.
# The outer column is mirrored so that both columns face the channel between them with their pins.
set column_x {0.0 70.75 136.0 206.75}
set column_orient {MY R0 MY R0}
# The upper row starts 4.032 um above the lower one, so that both halos fit between them and the upper
# SRAM's M4 pins stay on the 48 nm track grid.
set row_y {0.0 50.832}

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(SRAM_MASTER) } {
    continue
  }
  if { ![regexp {(\d+)} [$inst getName] -> bank] } {
    utl::error FLW 111 "macros: no bank number in [$inst getName]"
  }
  dict lappend banks $bank $inst
}
if { [lsort -integer [dict keys $banks]] != {0 1 2 3 4 5 6 7} } {
  utl::error FLW 112 "macros: banks found [lsort [dict keys $banks]], 0 to 7 expected"
}

dict for {bank insts} $banks {
  if { [llength $insts] != 1 } {
    utl::error FLW 113 "macros: bank $bank has [llength $insts] SRAMs"
  }
  set inst [lindex $insts 0]
  set column [expr { 2 * ($bank / 4) + ($bank % 4) / 2 }]
  set row [expr { $bank % 2 }]
  set x [expr { $core_x + [lindex $column_x $column] }]
  set y [expr { $core_y + [lindex $row_y $row] }]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [lindex $column_orient $column]
  $inst setPlacementStatus FIRM
  puts "macros: bank $bank [$inst getName] at ($x, $y) [$inst getOrient]"
}
