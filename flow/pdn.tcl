add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M5 and M6 straps end at the core edge, 2 um short of the top-edge pins, and M7 carries only via stacks.
# M8 pairs sit midway between M6 pairs, because the M5 to M8 stacks would otherwise land M6 pads on
# straps of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_ring -grid core -layers {M8 M9} -widths {0.8 0.8} -spacings {0.2} -core_offsets {0.2}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 4.0 -extend_to_core_ring

# core connections
# The via stacks through M7 need a wider cut pitch than pdngen's default to meet the V6 spacing rule.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}
