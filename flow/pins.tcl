set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc port_bits { block name } {
  set scalar [$block findBTerm $name]
  if { $scalar != "NULL" } {
    return [list $scalar]
  }
  set bits {}
  for { set i 0 } { [set bit [$block findBTerm "$name\[$i\]"]] != "NULL" } { incr i } {
    lappend bits $bit
  }
  if { $bits == {} } {
    utl::error FLW 101 "pins: port $name not found"
  }
  return $bits
}

proc place_row { block terms layers left right y } {
  set dbu [$block getDbUnitsPerMicron]
  set grids {}
  foreach layer $layers {
    set tracks [[$block findTrackGrid $layer] getGridX]
    set origin [lindex $tracks 0]
    lappend grids [list [$layer getName] $origin [expr { [lindex $tracks 1] - $origin }] \
      [expr { double([$layer getWidth]) / $dbu }]]
  }

  # pins go on the nearest track of their layer, alternating layers
  set count [llength $terms]
  set step [expr { double($right - $left) / $count }]
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $grids [expr { $i % [llength $grids] }]] layer origin pitch width
    set x [expr { $left + ($i + 0.5) * $step }]
    set x [expr { $origin + round(($x - $origin) / $pitch) * $pitch }]
    place_pin -pin_name [[lindex $terms $i] getName] -layer $layer \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -pin_size [list $width 0.192] -force_to_die_boundary
  }
}

set vertical_layers [list [$tech findLayer M5] [$tech findLayer M7]]

# top edge: lanes 0 to 3, then the fill interface
set top_terms {}
foreach lane {0 1 2 3} {
  foreach port {req_valid req_id req_tag req_ready rsp_valid rsp_tag rsp_data} {
    lappend top_terms {*}[port_bits $block lane${lane}_$port]
  }
}
foreach port {fill_req_valid fill_req_id fill_req_ready fill_rsp_valid fill_rsp_format fill_rsp_data fill_rsp_ready} {
  lappend top_terms {*}[port_bits $block $port]
}
place_row $block $top_terms $vertical_layers [$core xMin] [$core xMax] [$die yMax]

# bottom edge under the centre column
# The AHB pins flank the clocks and resets, which sit in the middle of the column where the tree starts.
set bottom_terms {}
foreach port {scan_en scan_in hsel haddr htrans hwrite hsize hwdata hready} {
  lappend bottom_terms {*}[port_bits $block $port]
}
foreach port {clk rst_n hclk hresetn} {
  lappend bottom_terms {*}[port_bits $block $port]
}
foreach port {hreadyout hresp hrdata scan_out} {
  lappend bottom_terms {*}[port_bits $block $port]
}
set centre_left [expr { [$core xMin] + round(104.0 * $dbu) }]
set centre_right [expr { [$core xMin] + round(136.0 * $dbu) }]
place_row $block $bottom_terms $vertical_layers $centre_left $centre_right [$die yMin]

# every port placed
set placed [expr { [llength $top_terms] + [llength $bottom_terms] }]
set total [llength [$block getBTerms]]
puts "pins: [llength $top_terms] on the top edge, [llength $bottom_terms] on the bottom edge"
if { $placed != $total || [llength $top_terms] != 2249 } {
  utl::error FLW 102 "pins: $placed of $total ports placed, [llength $top_terms] on the top edge (2249 expected)"
}
