# Clock tree study: arrival in and out of every top-level and tap driver of clk (runs/trial18.rst).
# DB= database, PAR=grt for global-route parasitics or place for placement estimates (clock wires as M5),
# LIB_FILES= one corner's Liberty files, FLOW_HOME= the ORFS flow folder; run from the project's root.
suppress_message STA 1212
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/perthite_itd_func.sdc
set_propagated_clock [all_clocks]
if {$::env(PAR) eq "grt"} { estimate_parasitics -global_routing } else { set_wire_rc -clock -layer M5; estimate_parasitics -placement }
proc arr {pin} { return [expr {([get_property $pin arrival_max_rise]+[get_property $pin arrival_min_rise])/2}] }
set block [ord::get_db_block]
foreach inst [lsort -dictionary [get_cells -filter "name=~clk_*"]] {
  set n [get_full_name $inst]
  if {![regexp {^clk_(root|arm|group|r\d+_tap)} $n]} continue
  set a [get_pins $n/A]; set y [get_pins $n/Y]
  set net [get_nets -of_objects $y]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set la {}; foreach l $loads { lappend la [arr $l] }
  set la [lsort -real $la]
  set dbi [sta::sta_to_db_inst $inst]; set loc [$dbi getLocation]
  puts [format "%-18s %-20s in %6.1f out %6.1f  loads %2d arr %6.1f..%6.1f slew %5.1f  at (%5.1f,%5.1f)" $n [get_property $inst ref_name] [arr $a] [arr $y] [llength $loads] [lindex $la 0] [lindex $la end] [get_property [lindex $loads 0] slew_max] [expr [lindex $loc 0]/1000.0] [expr [lindex $loc 1]/1000.0]]
}
