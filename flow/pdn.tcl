add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# core grid
# M5 and M6 straps end at the core edge, 2 um short of the top-edge pins, and M7 carries only via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_ring -grid core -layers {M8 M9} -widths {0.8 0.8} -spacings {0.2} -core_offsets {0.2}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 offset keeps every strap at least 1 um from the sides of every SRAM (1.6 um here), which also clears the
# M4 pin ends. At 1.2 um a pair sat on the sides that face the centre column, where wires leaving M4 climb within
# a micron of the macro, and the M6 pads of its M5 to M8 stacks left run J's six M6 faults there.
set m5_offset 4.08
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset

# decoder straps
# The decoder's multipliers draw several times the mean current density, so a wider M5 pair sits midway
# between the core pairs over its fence. That halves the rail length that each M2 to M5 stack feeds there.
set region [$block findRegion decoder]
if { $region == "NULL" } {
  utl::error FLW 151 "pdn: no decoder fence to place the decoder straps over"
}
set fence [lindex [$region getBoundaries] 0]
set fence_left [expr { double([$fence xMin] - [$core xMin]) / $dbu }]
set fence_right [expr { double([$fence xMax] - [$core xMin]) / $dbu }]
set first [expr { int(ceil(($fence_left - $m5_offset - 2.7) / 5.4)) }]
set last [expr { int(floor(($fence_right - $m5_offset - 2.7 - 0.504) / 5.4)) }]
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 \
  -offset [expr { $m5_offset + 2.7 + 5.4 * $first }] -number_of_straps [expr { $last - $first + 1 }]

# upper straps
# M8 and M9 carry no signals, so each net covers about a third of both layers. The M8 offset puts every
# M6 pair inside a 1 um gap between M8 straps, so that no M5 to M8 stack lands its M6 pad on an M6 strap
# of the other net.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 0.892 -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_core_ring

# core connections
# The via stacks through M7 need a wider cut pitch than pdngen's default to meet the V6 spacing rule, and
# at most 8 rows under an M8 strap, because their M6 pads may be no taller than 0.64 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}
