# Last step of the ECO: threshold swaps on the finished, routed database of the last round, timed with that
# database's own extraction. The database is written back in place; the extraction stays valid, since no wire
# or cell outline changes, and the stock GDS step follows.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(DESIGN_DIR)/../eco/common.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(DESIGN_DIR)/eco_electrical.tcl
set spefs {}
foreach corner $::env(CORNERS) {
  dict set spefs $corner $::env(RESULTS_DIR)/6_final.spef
}
read_signoff_timing $::env(FUNCTIONAL_SDC_FILE) $spefs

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
      # The path from the clock source runs through the tree: clock gates and the buffers that drive clock
      # nets are left as they are (signoff_r4, where a clock gate swapped to LVT moved the mean latency).
      set output [[$iterm getInst] getFirstOutput]
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]
          || ($output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK")} {
        continue
      }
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

# HOLD BY THE LAUNCH CLOCK
# A hold miss whose data path is already RVT and whose capture flop only holds worse as LVT or larger (seen
# on signoff_r3's data SRAM write registers) is mended without a cell: the LVT leaf buffer that clocks the
# launching register becomes its RVT twin, which clocks that leaf's registers a few ps later. The swap stays
# only where the worst setup slack keeps above the lesser of its value before and the margin, and the worst
# hold slack gets better. Returns the leaf buffers swapped, each with its master before.
proc eco_hold_clock_swap {setup_margin} {
  set block [ord::get_db_block]
  set swapped {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max 0 -sort_by_slack] {
    # The path's pins run from the endpoint back, through the launching register to its clock's source.
    set launch ""
    foreach pin [lreverse [[$path_end path] pins]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set launch $iterm
        break
      }
    }
    if {$launch eq ""} {
      continue
    }
    set clock_pin [[$launch getInst] findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lappend leaves [[$driver getInst] getName]
  }
  if {![info exists leaves]} {
    return $swapped
  }
  foreach name [lsort -unique $leaves] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![string match BUF*_ASAP7_75t_L $master]} {
      continue
    }
    set setup_before [sta::worst_slack -max]
    set hold_before [sta::worst_slack -min]
    replace_cell $name [string range $master 0 end-1]R
    set setup_after [sta::worst_slack -max]
    set hold_after [sta::worst_slack -min]
    if {$setup_after < min($setup_before, $setup_margin) || $hold_after <= $hold_before} {
      replace_cell $name $master
      puts [format "Leaf %s kept as %s: setup %.1f to %.1f ps, hold %.1f to %.1f ps" $name $master \
        $setup_before $setup_after $hold_before $hold_after]
      continue
    }
    puts [format "Leaf %s to RVT: setup %.1f to %.1f ps, hold %.1f to %.1f ps" $name \
      $setup_before $setup_after $hold_before $hold_after]
    dict set swapped $name $master
  }
  return $swapped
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
# The leaf swaps serve the last round alone (ECO_VT_HOLD_CLOCK=1), whose hold misses no later round repairs.
set leaves {}
if {[info exists ::env(ECO_VT_HOLD_CLOCK)] && $::env(ECO_VT_HOLD_CLOCK)} {
  set leaves [eco_hold_clock_swap $::env(ECO_VT_SETUP_MARGIN)]
  puts "Leaf clock buffers swapped to RVT for hold: [dict size $leaves]"
}
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
puts "Cells taken back for hold in shift: [eco_check_swapped $swapped $::env(ECO_HOLD_MARGIN)]"
# A leaf swap goes back where the shift mode then misses hold and the swap's undoing improves it.
dict for {name before} $leaves {
  set hold_swapped [sta::worst_slack -min]
  if {$hold_swapped >= 0} {
    break
  }
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  replace_cell $name $before
  if {[sta::worst_slack -min] > $hold_swapped} {
    puts "Leaf $name taken back for hold in shift"
  } else {
    replace_cell $name $master
  }
}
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
