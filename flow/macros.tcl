set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Instances of one SRAM, ordered by the indices in their names (bank, then way pair).
proc sram_instances {master_name} {
  set keyed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set key ""
    foreach index [regexp -all -inline {\d+} [$inst getName]] {
      append key [format %05d $index]
    }
    lappend keyed [list $key $inst]
  }
  set ordered {}
  foreach pair [lsort -index 0 $keyed] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# place_macro moves each SRAM by up to half an M4 track to put its pins on track, so every request keeps that
# much room from the core's edge and from the next SRAM in a stack.
proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# DATA SRAMS
# SRAM s holds tile column s/2 and row parity s%2. Even rows fill the north row and odd rows the south row,
# with both parities of a column at the same x. Columns pair up face to face around a channel that holds
# the SRAM input flops. North pairs are MY then R0 and south pairs R180 then MX, so that the pins face the
# channel and the read data (the lower 18 um in R0) faces the central band in both rows.
set data_srams [sram_instances fakeram_256x64]
if {[llength $data_srams] != 16} {
  error "expected 16 fakeram_256x64 instances, found [llength $data_srams]"
}
set data_master [[lindex $data_srams 0] getMaster]
set data_width [ord::dbu_to_microns [$data_master getWidth]]
set data_height [ord::dbu_to_microns [$data_master getHeight]]
set channel [expr {floor(($core_right - $core_left - 8 * $data_width) / 4 / 0.048) * 0.048}]
if {$channel < 14 + 2 * $::env(MACRO_ROWS_HALO_X)} {
  error "data SRAM channels of $channel um leave rows under 14 um"
}
puts "Data SRAM channel: $channel um"

for {set column 0} {$column < 8} {incr column} {
  set pair_left [expr {$core_left + ($column / 2) * (2 * $data_width + $channel)}]
  if {$column % 2 == 0} {
    set x $pair_left
    set north_orientation MY
    set south_orientation R180
  } else {
    set x [expr {$pair_left + $data_width + $channel}]
    set north_orientation R0
    set south_orientation MX
  }
  place_sram [lindex $data_srams [expr {2 * $column}]] $x [expr {$core_top - $data_height - 0.048}] $north_orientation
  place_sram [lindex $data_srams [expr {2 * $column + 1}]] $x $core_bottom $south_orientation
}

# TAG SRAMS
# The eight tag SRAMs stand at the west end of the band beside the candidate unit, in two columns of four
# (ways 0 and 1 west, ways 2 and 3 east) that face each other around their own channel. Bank 0 is north.
set tag_srams [sram_instances fakeram_32x46]
if {[llength $tag_srams] != 8} {
  error "expected 8 fakeram_32x46 instances, found [llength $tag_srams]"
}
set tag_master [[lindex $tag_srams 0] getMaster]
set tag_width [ord::dbu_to_microns [$tag_master getWidth]]
set tag_height [ord::dbu_to_microns [$tag_master getHeight]]
set tag_west [expr {$core_left + 20}]
set tag_channel [expr {14 + 2 * $::env(MACRO_ROWS_HALO_X) + 2}]
set tag_pitch [expr {$tag_height + 0.048}]
set tag_top [expr {($core_bottom + $core_top) / 2 + 2 * $tag_pitch}]

for {set bank 0} {$bank < 4} {incr bank} {
  set y [expr {$tag_top - ($bank + 1) * $tag_pitch}]
  place_sram [lindex $tag_srams [expr {2 * $bank}]] $tag_west $y MY
  place_sram [lindex $tag_srams [expr {2 * $bank + 1}]] [expr {$tag_west + $tag_width + $tag_channel}] $y R0
}
