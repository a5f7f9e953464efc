set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # SUPPLY PIN OPENED
  # One logic cell loses its pin on the net and is set dont_touch, so that global_connect passes over it.
  set damaged ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
      continue
    }
    set iterm [$inst findITerm $net_name]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      continue
    }
    $iterm disconnect
    $inst setDoNotTouch 1
    set damaged [$inst getName]
    break
  }
  if {$damaged eq ""} {
    error "no logic cell with a connected $net_name pin to open"
  }
  puts "$net_name of $damaged disconnected, cell set dont_touch"

  # RAIL REMOVED
  # The M1 and M2 rail of the net nearest the middle of the core is deleted with the vias on it, so that the
  # cells of the two rows beside it are on the net but off its grid. Abutting cells' pins touch, so the vias
  # must go too.
  set rails {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      }
    }
  }
  if {![llength $rails]} {
    error "no $net_name rail to remove"
  }
  set rail_y [lindex [lsort -integer -index 0 [lmap y $rails {list [expr {abs($y - $middle)}] $y}]] 0 1]
  set removed 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {([$sbox isVia] || [$sbox getWireShapeType] eq "FOLLOWPIN") && [$sbox yMin] <= $rail_y
          && [$sbox yMax] >= $rail_y} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
  puts "$net_name rail at y [ord::dbu_to_microns $rail_y] um removed with its vias ($removed shapes)"
}

file mkdir $root/build/cases/check_supply_open
write_db $root/build/cases/check_supply_open/3_place.odb
