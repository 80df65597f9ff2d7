# Clock tree study: register clock pins below each clk tap, with their mean, earliest and latest mid arrival
# (runs/trial18.rst). Same environment as scripts/clock_levels.tcl.
suppress_message STA 1212
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/perthite_itd_func.sdc
set_propagated_clock [all_clocks]
if {$::env(PAR) eq "grt"} { estimate_parasitics -global_routing } else { set_wire_rc -clock -layer M5; estimate_parasitics -placement }
proc arr {pin} { return [expr {([get_property $pin arrival_max_rise]+[get_property $pin arrival_min_rise])/2}] }
proc below {outpin} {
  # register clock pins below an output pin
  set res {}
  set net [get_nets -of_objects $outpin]
  foreach l [get_pins -of_objects $net -filter "direction==input"] {
    set c [get_cells -of_objects $l]
    set ref [get_property $c ref_name]
    if {[string match BUF* $ref]} { set res [concat $res [below [get_pins [get_full_name $c]/Y]]] } \
    elseif {[string match ICG* $ref]} { set res [concat $res [below [get_pins [get_full_name $c]/GCLK]]] } \
    else { lappend res $l }
  }
  return $res
}
foreach inst [lsort -dictionary [get_cells -filter "name=~clk_r*_tap*"]] {
  set n [get_full_name $inst]
  if {![regexp {^clk_r\d+_tap\d+$} $n]} continue
  set regs [below [get_pins $n/Y]]
  set s 0; set mx -1; set mn 1e9
  foreach r $regs { set a [arr $r]; set s [expr $s+$a]; if {$a>$mx} {set mx $a}; if {$a<$mn} {set mn $a} }
  set dbi [sta::sta_to_db_inst $inst]; set loc [$dbi getLocation]
  puts [format "REG %-14s tapout %6.1f sinks %5d mean %6.1f min %6.1f max %6.1f at (%5.1f,%5.1f)" $n [arr [get_pins $n/Y]] [llength $regs] [expr $s/[llength $regs]] $mn $mx [expr [lindex $loc 0]/1000.0] [expr [lindex $loc 1]/1000.0]]
}
