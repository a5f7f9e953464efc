set db [ord::get_db]
set block [ord::get_db_block]

# Groups of at most size items {x y payload}, split in halves across their wider side.
proc split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

# SCAN ENABLE TREE
# Every open scan enable and clock gate test enable joins scan_en through four levels of inverters, so the
# polarity holds: leaves of 24 loads that lie together, then 8 inverters a level. Each inverter starts at the
# centre of its loads, and detailed placement legalizes it.
set scan_enable [$block findNet scan_en]
set inverter_master [$db findMaster INVx4_ASAP7_75t_R]
set loads {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name] && ![string match ICG* $master_name]} {
    continue
  }
  set pin [$inst findITerm SE]
  if {[$pin getNet] eq "NULL"} {
    lassign [$inst getLocation] x y
    lappend loads [list $x $y $pin]
  }
}
puts "Scan enable loads: [llength $loads]"

set level 0
foreach group_size {24 8 8 8} {
  set next {}
  foreach group [split_groups $loads $group_size] {
    set name scan_enable_${level}_[llength $next]
    set inverter [odb::dbInst_create $block $inverter_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inverter findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $group {
      [lindex $load 2] connect $net
      set x [expr {$x + [lindex $load 0]}]
      set y [expr {$y + [lindex $load 1]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    lappend next [list $x $y [$inverter findITerm A]]
  }
  puts "Scan enable level $level: [llength $next] inverters"
  set loads $next
  incr level
}
foreach load $loads {
  [lindex $load 2] connect $scan_enable
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
