set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_CHECK_DIR)
set side $::env(HANDOFF_CHECK_SIDE)
set corner $::env(HANDOFF_CHECK_CORNER)
set mode $::env(HANDOFF_CHECK_MODE)

# the kit's Liberty files repeat STA-1212 thousands of times
suppress_message STA 1212

# a warning while a view is read means that a name or a value was not taken
proc read_quietly {command} {
  set log [file join $::work read_${::side}_${::mode}_$::corner.log]
  tee -quiet -file $log $command
  set file [open $log]
  set warnings [lsearch -all -inline -regexp [split [read $file] \n] {^\[(WARNING|ERROR)}]
  close $file
  foreach warning $warnings {
    puts "FAIL  [lrange $command 0 end-1] [file tail [lindex $command end]]: $warning"
  }
  if {[llength $warnings]} {
    exit 1
  }
}

# the boundary constraints without driving cells, as the models were written
proc read_boundary_sdc {} {
  set file [open $::views/perthite_itd_${::mode}_$::corner.sdc]
  set lines [split [read $file] \n]
  close $file
  set stripped [file join $::work boundary_${::side}_${::mode}_$::corner.sdc]
  set file [open $stripped w]
  puts $file [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] \n]
  close $file
  read_quietly [list read_sdc $stripped]
}

# Slack and arrival at every port. A port that reaches no constrained endpoint has a slack that is infinite, or
# that equals its own arrival because the required time is left at zero, and is written as none.
proc write_port_timing {path} {
  set file [open $path w]
  puts $file "port\tdirection\tquantity\tvalue"
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
  }
  foreach name [lsort [dict keys $ports]] {
    set port [dict get $ports $name]
    set pin [sta::get_port_pin_error port $port]
    if {[sta::is_clock_src $pin]} continue
    set direction [get_property $port direction]
    foreach quantity {slack_max_rise slack_max_fall slack_min_rise slack_min_fall arrival_max_rise arrival_max_fall
                      arrival_min_rise arrival_min_fall} {
      set value [get_property $pin $quantity]
      if {![string is double -strict $value] || [regexp -nocase {inf|nan} $value]} {
        set value none
      } elseif {[string match slack_* $quantity]} {
        set arrival [get_property $pin [string map {slack arrival} $quantity]]
        set required [expr {[string match *_max_* $quantity] ? $value + $arrival : $arrival - $value}]
        if {abs($required) < 1e-6} {
          set value none
        }
      }
      if {$value ne "none"} {
        set value [format %.3f $value]
      }
      puts $file "$name\t$direction\t$quantity\t$value"
    }

    # arrival at the driver of an output's net, where the model's lumped load sits
    if {$direction eq "output" && $::side eq "block"} {
      set drivers [get_pins -quiet -of_objects [[$pin term] net] -filter "direction == output"]
      foreach edge {rise fall} {
        set value none
        if {[llength $drivers] == 1} {
          set value [format %.3f [get_property $drivers arrival_max_$edge]]
        }
        puts $file "$name\t$direction\tdriver_max_$edge\t$value"
      }
    }
  }
  close $file
}

read_quietly [list read_lef $::env(TECH_LEF)]

# block: the netlist and parasitics at this corner
if {$side eq "block"} {
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
  read_quietly [list read_verilog $views/perthite_itd.v]
  link_design perthite_itd

  # loads set after the parasitics are read are timed wrongly, so the constraints come first
  read_boundary_sdc
  read_spef $views/perthite_itd_$corner.spef

  # every driver without parasitics must drive nothing
  report_parasitic_annotation -report_unannotated > $work/annotation_$corner.txt
  set file [open $work/annotation_$corner.txt]
  set lines [split [read $file] \n]
  close $file
  if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> count]} {
    puts "FAIL  report_parasitic_annotation: unread first line '[lindex $lines 0]'"
    exit 1
  }
  set file [open $work/annotation_$corner.tsv w]
  puts $file "unannotated\t$count"
  foreach line [lrange $lines 1 end] {
    if {![string match " *" $line]} break
    set name [string trim $line]
    if {[set port [get_ports -quiet $name]] ne ""} {
      set net [[[sta::get_port_pin_error port $port] term] net]
    } elseif {[set pin [get_pins -quiet $name]] ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      puts $file "unresolved\t$name"
      continue
    }
    if {$net ne "NULL" && $net ne ""} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {$loads} {
        puts $file "loaded\t$name"
      }
    }
  }
  close $file

  write_port_timing $work/block_${mode}_$corner.tsv

  # clock arrival at the registers, against the model's clock tree paths
  set file [open $work/block_clock_$corner.tsv w]
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      set source [sta::time_sta_ui [$clock time $edge]]
      set early {}
      set late {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        lappend early [expr {[get_property $pin arrival_min_$edge] - $source}]
        lappend late [expr {[get_property $pin arrival_max_$edge] - $source}]
      }
      puts $file [format "%s\tmin\t%s\t%.3f" [get_name $clock] $edge [tcl::mathfunc::min {*}$early]]
      puts $file [format "%s\tmax\t%s\t%.3f" [get_name $clock] $edge [tcl::mathfunc::max {*}$late]]
    }
  }
  close $file
  exit
}

# top: the abstract and the model in a small top that instantiates the block
read_quietly [list read_lef $views/perthite_itd.lef]
read_quietly [list read_liberty $views/perthite_itd_$corner.lib]
read_quietly [list read_verilog $work/top.v]
link_design handoff_top

# the abstract as the database holds it
set master [[ord::get_db] findMaster perthite_itd]
set file [open $work/lef_${mode}_$corner.tsv w]
puts $file [format "size\t%.3f\t%.3f" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $file [format "pin\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$mterm getName] [$mterm getSigType] \
        [$mterm getIoType] [[$box getTechLayer] getName] [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}
foreach box [$master getObstructions] {
  puts $file [format "obstruction\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [[$box getTechLayer] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] \
    [ord::dbu_to_microns [$box yMax]]]
}
close $file

read_boundary_sdc
write_port_timing $work/top_${mode}_$corner.tsv
check_setup -verbose > $work/check_setup_${mode}_$corner.txt
