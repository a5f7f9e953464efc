# Deliberate test bug: damages a copy of a placed or final database, given by openroad -db, so that every
# target of scripts/check_targets.tcl fails, and writes it to build/cases/check_targets_bad.odb.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# OUTLINE
# Sixteen rows off the top of the core make it 1.327:1 and no longer the sized core
set core [$block getCoreArea]
set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set row_height [[[lindex $rows 0 1] getBBox] dy]
foreach entry [lrange $rows 0 15] {
  odb::dbRow_destroy [lindex $entry 1]
}
set smaller [odb::Rect]
$smaller init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 16 * $row_height}]
$block setCoreArea $smaller

# SLVT
# Every third logic cell turned SLVT
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[incr count] % 3 == 0} {
    set slvt [[ord::get_db] findMaster [regsub {_(R|L)$} [$master getName] _SL]]
    if {$slvt ne "NULL"} {
      $inst swapMaster $slvt
    }
  }
}

# PINS
# Two candidate data bits trade places, and an AXI pin moves to the south edge
proc pin_box {name} {
  set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set first [pin_box {cand_data[3]}]
set second [pin_box {cand_data[4]}]
foreach pin [list $first $second] other [list $second $first] {
  set bpin [lindex $pin 0]
  foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
  }
  odb::dbBox_create $bpin {*}[lrange $other 1 end]
}
set last [pin_box axi_rlast]
set bpin [lindex $last 0]
lassign [lrange $last 2 end] x0 y0 x1 y1
foreach box [$bpin getBoxes] {
  odb::dbBox_destroy $box
}
set die [$block getDieArea]
odb::dbBox_create $bpin [lindex $last 1] $x0 [$die yMin] $x1 [expr {[$die yMin] + $y1 - $y0}]

file mkdir $root/build/cases
write_db $root/build/cases/check_targets_bad.odb
