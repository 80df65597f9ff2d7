set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_replace: port scan_en has no net"
}

# every flop must have a scan twin
set flops {}
set refused {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $name]} {
    lappend refused "[$inst getName] ($name)"
  }
}
if {[llength $refused]} {
  error "scan_replace: [llength $refused] sequential cells have no rising-edge scan twin: [lrange $refused 0 9]"
}

# swap each flop for its twin in place
foreach entry $flops {
  lassign $entry flop twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_replace: master $twin_name is not loaded"
  }
  set name [$flop getName]
  set module [$flop getModule]
  set location [$flop getLocation]
  set orient [$flop getOrient]
  set status [$flop getPlacementStatus]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_flop
  }
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # SI takes the flop's own output until the chains are stitched, so no tie net spans the die
  set output [[$scan_flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_qn"]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
}

puts "scan_replace: [llength $flops] flops replaced by scan flops"
