source $::env(SCRIPTS_DIR)/util.tcl

# ONE CORNER
# Each corner is read in a session of its own, so that no latency mixes two corners.
set corner $::env(CLOCK_REPORT_CORNER)
define_corners $corner
# The flow loads no typical corner, so the typical report takes the platform's typical Liberty.
if {$corner eq "typical"} {
  set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set libraries $::env([string toupper $corner]_LIB_FILES)
}
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/$::env(CLOCK_REPORT_STAGE).odb
read_sdc $::env(RESULTS_DIR)/$::env(CLOCK_REPORT_STAGE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_REPORT_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # the timer sees extracted parasitics only through a SPEF
  set spef $::env(OBJECTS_DIR)/clock_$::env(CLOCK_REPORT_STAGE)_$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/clock_$::env(CLOCK_REPORT_STAGE)_$corner.rpt
set report [open $report_file w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}

# Early or late arrival of the rising clock edge at a clock pin, in ps.
proc latency {pin clock side} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name] || $name ne $clock} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%7.1f %7.1f %7.1f %7.1f" [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# LATENCY AT THE SINKS
sta::worst_slack_cmd max
set source [expr {[info exists ::env(CLOCK_REPORT_EXTRACT)] ? "extracted" : "placement estimate"}]
say "Clock latency at the $corner corner, ps ($source)"
say [format "%-10s %-10s %-6s %6s %7s %7s %7s %7s" clock sinks side count min mean max spread]
set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set groups {registers {} srams {}}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set group [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "srams" : "registers"}]
    dict lappend groups $group $pin
  }
  dict for {group pins} $groups {
    if {![llength $pins]} {
      continue
    }
    foreach side {min max} {
      set values {}
      foreach pin $pins {
        set time [latency $pin $name $side]
        if {$time eq ""} {
          say "ERROR: [get_full_name $pin] has no propagated arrival of $name"
          incr failures
          continue
        }
        lappend values $time
      }
      if {[llength $values]} {
        say [format "%-10s %-10s %-6s %6d %s" $name $group [expr {$side eq "min" ? "early" : "late"}] \
          [llength $values] [summary $values]]
      }
    }
    # clock pin slew, rising or falling, whichever is slower
    set slews [lmap pin $pins {get_property $pin slew_max}]
    say [format "%-10s %-10s %-6s %6d %s" $name $group slew [llength $slews] [summary $slews]]
  }
}

# TREE CELLS
# Everything between a clock's source and its sinks, found by walking the nets from the source port.
say ""
say "Clock tree cells"
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
set total 0
set buffers 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set cells {}
  set nets {}
  foreach source [get_property $clock sources] {
    lappend nets [$block findNet [get_full_name $source]]
  }
  set depth 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[dict exists $registers [$inst getName]]} {
          continue
        }
        dict incr cells [[$inst getMaster] getName]
        set inputs 0
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            incr inputs
          }
        }
        if {$inputs == 1} {
          incr buffers
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
    if {[llength $nets]} {
      incr depth
    }
  }
  set count 0
  dict for {master number} $cells {
    say [format "%-10s %-28s %6d" $name $master $number]
    incr count $number
  }
  say [format "%-10s %-28s %6d (levels %d)" $name total $count $depth]
  incr total $count
}
if {!$buffers} {
  say "ERROR: no buffer or inverter between a clock source and its sinks, the tree is not built"
  incr failures
}

# SKEW BETWEEN LAUNCH AND CAPTURE
say ""
report_clock_skew -setup -digits 1 >> $report_file.skew
report_clock_skew -hold -digits 1 >> $report_file.skew
close $report
exec cat $report_file.skew >> $report_file
file delete $report_file.skew
puts [exec tail -n 20 $report_file]
if {$failures} {
  error "clock report: $failures failures"
}
