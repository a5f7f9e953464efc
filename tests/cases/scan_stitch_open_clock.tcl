# Deliberately broken: one scan flop loses its clock before the chains are stitched, so the stitch must stop.
# Run from the repository root with SCAN_CASE_IN set to a globally placed database before stitching.
read_db $::env(SCAN_CASE_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    puts "[$inst getName] has no clock"
    break
  }
}

source flow/scan_stitch.tcl
