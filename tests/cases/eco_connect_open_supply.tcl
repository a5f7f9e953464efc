# Deliberate test bug: damages a copy of a final database, given by openroad -db, so that the ECO's last step
# (flow/eco_connect.tcl) must fail: one logic cell, which is no clock gate and drives no clock net, loses its
# VDD connection and is set dont_touch. global_connect passes over it, and the step releases only clock
# cells, so its supply pin stays open. Writes build/cases/eco_connect_open_supply/6_final.odb.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set block [ord::get_db_block]

set damaged ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
    continue
  }
  set vdd [$inst findITerm VDD]
  if {$vdd eq "NULL" || [$vdd getNet] eq "NULL"} {
    continue
  }
  $vdd disconnect
  $inst setDoNotTouch 1
  set damaged [$inst getName]
  break
}
if {$damaged eq ""} {
  error "no logic cell with a connected VDD pin to damage"
}
puts "VDD of $damaged disconnected, cell set dont_touch"

file mkdir $root/build/cases/eco_connect_open_supply
write_db $root/build/cases/eco_connect_open_supply/6_final.odb
