# scan chains by location
if { [file exists flow/scan_stitch.tcl] } {
  source flow/scan_stitch.tcl
} else {
  utl::error FLW 131 "flow/scan_stitch.tcl not found: scan is not inserted"
}

# decoder fence released
# The fence only shapes global placement. With it in place the legalizer failed (DPL-0036) on the resizer's
# buffers inside it, which belong to no group and find no rows within reach beside the SRAMs, so it is removed
# once the decoder sits in its strip.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
  }
  puts "place: fence [$region getName] released"
  odb::dbRegion_destroy $region
}
