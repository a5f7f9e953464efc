# Last step of the ECO, after the swaps: the clock cells are released and every supply pin is connected.
# Each round keeps clock gates and clock net drivers dont_touch for its repairs, and global_connect passes
# over dont_touch cells. The clock buffers whose supply pins the routed base had left unconnected (2,160
# cells in signoff_r5, whose grid check failed on them) so stayed unconnected through every round. The
# database, its DEF and its netlist are written again in place; no cell, wire or extraction changes.
source $::env(SCRIPTS_DIR)/util.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# Supply pins that are on no net, or on a net of another kind.
proc eco_open_supply_pins {block} {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
      }
    }
  }
  return $open
}

# CLOCK CELLS RELEASED
# The same cells as the rounds keep: clock gates and the drivers of clock nets.
set released 0
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {[$inst isDoNotTouch] && ([string match ICG* [[$inst getMaster] getName]]
      || ($output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"))} {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "Clock cells released from dont_touch: $released"

# SUPPLIES
puts "Supply pins not on a supply net of their kind, before: [eco_open_supply_pins $block]"
global_connect
set open [eco_open_supply_pins $block]
puts "Supply pins not on a supply net of their kind, after: $open"
if {$open} {
  error "ECO: $open supply pins are not on a supply net of their kind"
}

write_db $::env(RESULTS_DIR)/6_final.odb
# The GDS step reads the DEF, so the DEF and the netlist are written again as the final report wrote them.
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
