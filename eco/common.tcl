# PARASITICS
# SPEFS gives the SPEF of each corner. Sign-off's extraction keeps a slash of a flat name as part of the name and
# states another divider in the header, so the divider is taken from there.
proc read_corner_parasitics {spefs} {
  foreach corner $::env(CORNERS) {
    if {![dict exists $spefs $corner] || ![file exists [dict get $spefs $corner]]} {
      error "no parasitics for the $corner corner"
    }
    set spef [dict get $spefs $corner]
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    log_cmd read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}

# PREFIX_CORNER.spef for each corner.
proc corner_spefs {prefix} {
  set spefs {}
  foreach corner $::env(CORNERS) {
    dict set spefs $corner ${prefix}_$corner.spef
  }
  return $spefs
}

# TIMING AS SIGN-OFF READS IT
# Parasitics, constraints, parasitics again. The constraints count the port budgets from the register nearest
# the clock's mean arrival, which they choose as they are read. Read ahead of the parasitics, they chose one
# that put port hold paths at FF 8.2 ps worse than sign-off's on signoff_r5's database. A load that they set
# is timed wrongly until the parasitics are read again.
#
# With both corners loaded, one register serves both, where sign-off chooses one for each corner, so port
# paths can still read a little apart from sign-off. Sessions that judge a round load one corner.
proc read_signoff_timing {sdc spefs} {
  read_corner_parasitics $spefs
  set ::clock_tree_built 1
  log_cmd read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_corner_parasitics $spefs
}

# STANDARD CELLS
# Taps, fill and decap have no function and do not count as standard cells.
proc is_standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}]
}

proc vt_flavour {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

# The same cell one threshold lower, or NULL.
proc faster_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> cell flavour]} {
    return NULL
  }
  set next [dict get {R L L SL} $flavour]
  return [[ord::get_db] findMaster ${cell}_ASAP7_75t_$next]
}

# CLOCK NETWORK
# Every cell between a clock source and the registers and macros that it clocks, the clock gates included.
# These belong to the frozen clock tree and are never swapped, sized or moved.
proc clock_network_cells {} {
  set block [ord::get_db_block]
  set registers {}
  foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      dict set registers [$inst getName] 1
    }
  }
  set found {}
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend nets [$block findNet [get_full_name $source]]
    }
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $registers $name]
            || [dict exists $found $name]} {
          continue
        }
        dict set found $name 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# TIMING FIGURES
# Setup by path group at the slow corner and hold at each loaded corner, in ps, in the log and in a report.
proc timing_figures {stage} {
  set report_file $::env(REPORTS_DIR)/${stage}_timing_[join $::env(CORNERS) _].rpt
  set report [open $report_file w]
  set slow [expr {"slow" in $::env(CORNERS)}]
  foreach group [expr {$slow ? [sta::path_group_names] : {}}] {
    if {$group eq "unconstrained"} {
      continue
    }
    # A search frees the path ends of the one before it, so the worst slack is taken at once.
    set worst [find_timing_paths -path_delay max -corner slow -path_group [list $group] -group_path_count 1]
    if {![llength $worst]} {
      continue
    }
    set wns [get_property [lindex $worst 0] slack]
    set tns 0.0
    set failing 0
    foreach end [find_timing_paths -path_delay max -corner slow -path_group [list $group] \
                   -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $end slack]}]
      incr failing
    }
    set line [format "%s setup slow %-12s wns %8.1f tns %10.1f failing %d" $stage [string map {" " _} $group] \
      $wns $tns $failing]
    puts $line
    puts $report $line
  }
  foreach corner $::env(CORNERS) {
    set line [format "%s hold %-4s wns %8.1f tns %10.1f" $stage $corner [sta::worst_slack -min -corner $corner] \
      [sta::total_negative_slack -min -corner $corner]]
    puts $line
    puts $report $line
  }
  close $report
  if {$slow} {
    report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report_file
    report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
      >> $report_file
  }
  foreach corner $::env(CORNERS) {
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $report_file
  }
}

# CELL COUNTS
proc vt_counts {stage} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_standard_cell $inst]} {
      dict incr counts [vt_flavour [[$inst getMaster] getName]]
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "%s cells %d RVT %d LVT %d SLVT %d (%.2f%%)" $stage $cells [dict get $counts R] [dict get $counts L] \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
  return $counts
}
