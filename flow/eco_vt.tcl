# Last step of the ECO: threshold swaps on the finished, routed database of the last round, timed with that
# database's own extraction. The database is written back in place; the extraction stays valid, since no wire
# or cell outline changes, and the stock GDS step follows.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(DESIGN_DIR)/eco_electrical.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The least hold slack on any signal pin of a cell, so that a register's own data pin counts as well as the
# paths that it starts.
proc eco_cell_hold {inst} {
  set least 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [eco_sta_pin $iterm] slack_min]
    if {[string is double -strict $slack]} {
      set least [expr {min($least, $slack)}]
    }
  }
  return $least
}

# THRESHOLD SWAPS ON THE ROUTED DATABASE
# An RVT cell and its LVT twin share one layout but for the threshold implant, so a swap needs no placement
# or routing, and the extraction stays that of the routed wires. On every endpoint that misses setup by the
# margin, the RVT cells of its worst path become LVT, from the endpoint back, until it meets the margin; a swap
# that leaves a path through the cell under the hold margin is taken back. Returns the cells swapped, each
# with its master before.
proc eco_vt_swap {setup_margin hold_margin} {
  set work {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max $setup_margin -sort_by_slack] {
    set end_iterm [sta::sta_to_db_pin [$path_end pin]]
    if {$end_iterm eq "NULL"} {
      continue
    }
    set names {}
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set name [[$iterm getInst] getName]
      if {[string match *_ASAP7_75t_R [[[$iterm getInst] getMaster] getName]] && $name ni $names} {
        lappend names $name
      }
    }
    lappend work [list [[$end_iterm getInst] getName]/[[$end_iterm getMTerm] getName] $names]
  }
  set block [ord::get_db_block]
  set swapped {}
  foreach item $work {
    lassign $item end_name names
    foreach name $names {
      if {[get_property [sta::find_pin $end_name] slack_max] >= $setup_margin} {
        break
      }
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_R $master]} {
        continue
      }
      set twin [string range $master 0 end-1]L
      if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        continue
      }
      set hold_before [eco_cell_hold $inst]
      replace_cell $name $twin
      set hold_after [eco_cell_hold $inst]
      if {$hold_after < $hold_margin && $hold_after < $hold_before} {
        replace_cell $name $master
        continue
      }
      dict set swapped $name $master
    }
  }
  return $swapped
}

# A swapped cell goes back to its master before where the mode now loaded leaves less than the hold margin on
# a path through it. Returns the number taken back.
proc eco_check_swapped {swapped hold_margin} {
  set restored 0
  set block [ord::get_db_block]
  dict for {name before} $swapped {
    set inst [$block findInst $name]
    set swapped_master [[$inst getMaster] getName]
    set hold_swapped [eco_cell_hold $inst]
    if {$hold_swapped >= $hold_margin} {
      continue
    }
    replace_cell $name $before
    if {[eco_cell_hold $inst] > $hold_swapped} {
      incr restored
    } else {
      replace_cell $name $swapped_master
    }
  }
  return $restored
}

proc report_vt_timing {stage} {
  foreach corner $::env(CORNERS) {
    puts "$stage $corner: setup [sta::worst_slack -max -corner $corner]\
      tns [sta::total_negative_slack -max -corner $corner],\
      hold [sta::worst_slack -min -corner $corner] tns [sta::total_negative_slack -min -corner $corner]"
  }
}
report_vt_timing before

set swapped [eco_vt_swap $::env(ECO_VT_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
puts "Cells swapped to LVT: [dict size $swapped]"
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
puts "Cells taken back for hold in shift: [eco_check_swapped $swapped $::env(ECO_HOLD_MARGIN)]"
read_sdc $::env(FUNCTIONAL_SDC_FILE)
set_propagated_clock [all_clocks]
report_vt_timing after
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

write_db $::env(RESULTS_DIR)/6_final.odb
# The GDS step reads the DEF, so the DEF and the netlist are written again as the final report wrote them.
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
