set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# scan flops
if { [file exists flow/scan_replace.tcl] } {
  source flow/scan_replace.tcl
} else {
  utl::error FLW 121 "flow/scan_replace.tcl not found: scan is not inserted"
}

# decoder instance
# Synthesis keeps itd_decode as the only hierarchy, so its cells are named after its instance.
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set decoder_names [regexp -all -inline -line {^\s*\\?itd_decode\S*\s+\\?(\S+)\s*\(} [read $netlist]]
close $netlist
if { [llength $decoder_names] != 2 } {
  utl::error FLW 122 "floorplan: one itd_decode instance expected in the netlist, found [expr { [llength $decoder_names] / 2 }]"
}
set decoder [lindex $decoder_names 1]

# decoder fence
# The fence takes the right strip beside bank group 4 to 7 up to the top band, about 80 x 150 um,
# so that the decoder sits at about half density.
set fence_left [expr { [$core xMin] + round(242.0 * $dbu) }]
set fence_top [expr { [$core yMin] + round(150.0 * $dbu) }]
set region [odb::dbRegion_create $block decoder]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $fence_left [$core yMin] [$core xMax] $fence_top
set group [odb::dbGroup_create $region decoder]
set members 0
# The fill response ready register stays out of the fence, so that it can be placed under its pin.
set port_registers 0
foreach inst [$block getInsts] {
  if { [string match "$decoder/fill_ready_port*" [$inst getName]] } {
    incr port_registers
    continue
  }
  if { [string first "$decoder/" [$inst getName]] == 0 } {
    $group addInst $inst
    incr members
  }
}
if { $port_registers != 1 } {
  utl::error FLW 124 "floorplan: one fill_ready_port register expected in $decoder, found $port_registers"
}
puts "floorplan: $members cells of $decoder in the decoder fence"
if { $members == 0 } {
  utl::error FLW 123 "floorplan: no cell named $decoder/*"
}
