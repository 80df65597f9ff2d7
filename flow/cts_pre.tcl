# clock wires on M5 and above
# The platform estimates clock wires at 51 ohm/um, far above the upper layers that the tree is routed on.
set_wire_rc -clock -layer M5

# tree buffers, also when CTS_ARGS replaces the stock arguments
set_cts_config -buf_list $::env(CTS_BUF_LIST)

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the bank registers.
# Their clock pins are detached here and hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != $::env(SRAM_MASTER) } {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list $inst [$pin getNet]]
  $pin disconnect
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins detached"
