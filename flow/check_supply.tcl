source $::env(SCRIPTS_DIR)/util.tcl
if {[info exists ::env(CHECK_ODB)]} {
  read_db $::env(CHECK_ODB)
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
}
set block [ord::get_db_block]
set net_name $::env(CHECK_SUPPLY_NET)
set net [$block findNet $net_name]
if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
  error "$net_name is not a supply net of the design"
}
set type [$net getSigType]
set failures {}

# SUPPLY PINS
# Cells that placement added join the supplies here as they will before routing. Then every supply pin of this
# net's kind must be on a supply net of that kind. The other net's session counts the pins of the other kind.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne $type} {
      continue
    }
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] ne $type} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins are not on a supply net"
}

# GRID CONNECTIVITY
if {[catch {check_power_grid -net $net_name} message]} {
  lappend failures "check_power_grid $net_name: $message"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "[llength $failures] supply checks of $net_name failed"
}
puts "Supply checks of $net_name passed"
