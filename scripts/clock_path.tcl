# Clock tree study: the clock path to each pin in PINS, cell by cell, on global-route parasitics
# (runs/trial18.rst). DB=, LIB_FILES=, FLOW_HOME= as for scripts/clock_levels.tcl.
suppress_message STA 1212
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/perthite_itd_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
proc arr {pin} { return [expr {([get_property $pin arrival_max_rise]+[get_property $pin arrival_min_rise])/2}] }
proc trace {name} {
  set pin [get_pins $name]
  set out {}
  while 1 {
    set net [get_nets -of_objects $pin]
    set drv [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $drv]==0} break
    set inst [get_cells -of_objects $drv]
    set in [get_pins -of_objects $inst -filter "direction==input"]
    foreach p $in { if {[get_property $p is_clock]} { } }
    set cin ""
    foreach p $in { set n [get_property $p lib_pin_name]; if {$n eq "A" || $n eq "CLK"} { set cin $p } }
    set dbi [sta::sta_to_db_inst $inst]
    set loc [$dbi getLocation]
    lappend out [format "%-40s %-22s %7.1f in %7.1f out  slew %5.1f  at (%5.1f,%5.1f)" [get_full_name $inst] [get_property $inst ref_name] [arr $cin] [arr $drv] [get_property $cin slew_max] [expr [lindex $loc 0]/1000.0] [expr [lindex $loc 1]/1000.0]]
    set pin $cin
  }
  foreach l [lreverse $out] { puts $l }
  puts [format "  sink %s %.1f slew %.1f" $name [arr [get_pins $name]] [get_property [get_pins $name] slew_max]]
}
foreach n $::env(PINS) { puts "== $n"; trace $n }
