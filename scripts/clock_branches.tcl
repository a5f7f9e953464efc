# Run as: openroad -no_init -no_splash -threads 1 -exit scripts/clock_branches.tcl, with BRANCH_DB (a stage's
# database), BRANCH_CORNER (slow, typical or fast), BRANCH_MODE (func or shift), BRANCH_REPORT, and BRANCH_SPEF
# for a routed database (else the placement estimate of the tree step).
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(BRANCH_CORNER)
set mode $::env(BRANCH_MODE)

# ONE CORNER
# One corner a session, as sign-off reads the layout.
set letters [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${letters}_nldm_211120.lib.gz INVBUF_${vt}_${letters}_nldm_220122.lib.gz \
                  OA_${vt}_${letters}_nldm_211120.lib.gz SIMPLE_${vt}_${letters}_nldm_211120.lib.gz \
                  SEQ_${vt}_${letters}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_32x46.lib
read_db $::env(BRANCH_DB)

# Parasitics, then the constraints, then the parasitics again, since the port budgets take their reference
# register from the extracted tree.
set sdc [dict get {func constraints/edisto_rfe_func.sdc shift constraints/edisto_rfe_shift.sdc} $mode]
set ::clock_tree_built 1
if {[info exists ::env(BRANCH_SPEF)] && $::env(BRANCH_SPEF) ne ""} {
  set source "extracted"
  read_spef $::env(BRANCH_SPEF)
  read_sdc $root/$sdc
  read_spef $::env(BRANCH_SPEF)
} else {
  set source "placement estimate"
  read_sdc $root/$sdc
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set report [open $::env(BRANCH_REPORT) w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Latest rising clock arrival at a pin, in seconds, or "" where none arrives
proc late_latency {pin} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return ""
  }
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\(clock prop} [$path tag]]} {
      continue
    }
    set time [$path arrival]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}
proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc distance {a b} {
  global microns
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / $microns}]
}
proc summary {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} {
    return [format "%6d %7s %7s %7s %7s" 0 - - - -]
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%6d %7.1f %7.1f %7.1f %7.1f" [llength $values] [ps [lindex $sorted 0]] [ps $mean] \
    [ps [lindex $sorted end]] [ps [expr {[lindex $sorted end] - [lindex $sorted 0]}]]]
}

# WALK OF THE TREE
# From each clock's source port down to its sinks. Each cell on the way records the clock gate above it (or
# the root), the buffers since the root and since that gate, and the hop distance from the root.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
set gates {}
set sinks {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set queue [list [list $net root 0 0 0.0 [$box xMin] [$box yMin]]]
    dict set gates $clock_name/root [dict create clock $clock_name parent "" depth 0 wire 0.0 kind root \
      arrival 0.0 sinks {} srams {} sink_depths {}]
    while {[llength $queue]} {
      set next {}
      foreach item $queue {
        lassign $item net gate depth below wire x y
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set name [$inst getName]
          lassign [$inst getLocation] ix iy
          set hop [expr {$wire + (abs($ix - $x) + abs($iy - $y)) / $microns}]
          set key $clock_name/$gate
          if {[[$inst getMaster] isBlock]} {
            dict with gates $key {
              lappend srams [list $name [late_latency [sta_pin $iterm]] $below]
            }
            continue
          }
          if {[dict exists $registers $name]} {
            dict with gates $key {
              lappend sinks [late_latency [sta_pin $iterm]]
              lappend sink_depths $below
            }
            continue
          }
          set master [[$inst getMaster] getName]
          set output ""
          foreach candidate [$inst getITerms] {
            if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
              set output [$candidate getNet]
            }
          }
          if {$output eq ""} {
            continue
          }
          if {[string match ICG* $master]} {
            set kind [expr {[string match *_gate.icg $name] ? "unit" : "leaf"}]
            dict set gates $clock_name/$name [dict create clock $clock_name parent $gate depth $depth \
              wire $hop kind $kind arrival [late_latency [sta_pin $iterm]] sinks {} srams {} sink_depths {}]
            lappend next [list $output $name $depth 0 $hop $ix $iy]
          } else {
            lappend next [list $output $gate [expr {$depth + 1}] [expr {$below + 1}] $hop $ix $iy]
          }
        }
      }
      set queue $next
    }
  }
}

# BRANCHES
# A unit gate is one of the RTL's own clock gates, a leaf gate one that synthesis inferred. The sinks of a
# branch are the registers whose clock passes that gate and no other below it.
say "Clock branches at the $corner corner, $mode mode, ps ($source)"
say "Each gate: parent, buffers from the root to the gate, hop wire from the root in um, clock arrival at the"
say "gate, and its own registers' count, min, mean, max and spread of latency, and their buffers below the gate."
say ""
say [format "%-8s %-52s %-5s %-28s %5s %7s %7s %6s %7s %7s %7s %7s %9s" clock gate kind parent depth wire \
  arrival count min mean max spread below]
set all {}
dict for {key entry} $gates {
  dict with entry {
    set depths [lsort -integer $sink_depths]
    set below_text [expr {[llength $depths] ? "[lindex $depths 0]..[lindex $depths end]" : "-"}]
    say [format "%-8s %-52s %-5s %-28s %5d %7.1f %7.1f %s %9s" $clock [lindex [split $key /] end] $kind \
      [string range $parent 0 27] $depth $wire [ps $arrival] [summary $sinks] $below_text]
    dict lappend all $clock {*}$sinks
  }
}
say ""
say "Registers of each clock"
dict for {clock values} $all {
  say [format "%-8s %s" $clock [summary $values]]
}

# BRANCHES BY UNIT
# Every register counted under the unit gate (or root) above it, leaf gates included.
say ""
say "Registers under each unit gate or the root, leaf branches included"
set units {}
dict for {key entry} $gates {
  set owner $key
  while {[dict get $gates $owner parent] ne "" && [dict get $gates $owner kind] eq "leaf"} {
    set owner [dict get $gates $owner clock]/[dict get $gates $owner parent]
  }
  dict lappend units $owner {*}[dict get $entry sinks]
}
dict for {owner values} $units {
  say [format "%-60s %s" $owner [summary $values]]
}

# SRAM CLOCK PINS
# Each SRAM against the registers that drive its inputs, through buffers and inverters alone.
proc register_behind {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
say ""
say "SRAM clock pins: latency, slew, and the mean latency of the registers behind its inputs, ps"
say [format "%-40s %-18s %8s %8s %8s %8s %7s" sram master latency slew inputs registers ahead]
set leads {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_iterm ""
  set times {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta_pin $iterm]
    if {[get_property $pin is_clock]} {
      set clock_iterm $iterm
      continue
    }
    set register [register_behind [$iterm getNet]]
    if {$register ne ""} {
      set time [late_latency [sta::find_pin [$register getName]/CLK]]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  if {$clock_iterm eq ""} {
    say "ERROR: [$inst getName] has no clock pin"
    continue
  }
  set pin [sta_pin $clock_iterm]
  set latency [late_latency $pin]
  set slew [get_property $pin slew_max]
  set master [[$inst getMaster] getName]
  if {[llength $times]} {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set ahead [expr {$mean - $latency}]
    dict lappend leads $master $ahead
    say [format "%-40s %-18s %8.1f %8.1f %8d %8.1f %7.1f" [$inst getName] $master [ps $latency] \
      $slew [llength $times] [ps $mean] [ps $ahead]]
  } else {
    say [format "%-40s %-18s %8.1f %8.1f %8d %8s %7s" [$inst getName] $master [ps $latency] \
      $slew 0 - -]
  }
}
dict for {master values} $leads {
  say [format "SRAMs %-18s ahead of their input registers: %s" $master [summary $values]]
}

# HOLD CELLS BY CLASS
# Cells that hold repair inserted (named hold*), grouped by what their chain feeds through buffers and
# inverters: a data or tag SRAM input, a scan input (SI), a register's data input, or other logic. Each class also gives the capture clock's latency
# minus the launch clock's on its worst hold path, which is the clock difference that calls for the cells.
set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_cells $inst
  }
}
proc chain_loads {inst} {
  set loads {}
  set queue [list $inst]
  while {[llength $queue]} {
    set next {}
    foreach cell $queue {
      set output [$cell findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[string match hold* [$load_inst getName]] || [regexp {^(BUF|INV|HB)} [[$load_inst getMaster] getName]]} {
          lappend next $load_inst
        } else {
          lappend loads $load
        }
      }
    }
    set queue $next
  }
  return $loads
}
proc load_class {load} {
  set master [[[$load getInst] getMaster] getName]
  set pin [[$load getMTerm] getName]
  if {$master eq "fakeram_256x64"} {
    return data_sram
  } elseif {$master eq "fakeram_32x46"} {
    return tag_sram
  } elseif {[string match SDF* $master] && $pin eq "SI"} {
    return scan
  } elseif {[string match SDF* $master] || [string match DFF* $master]} {
    return register
  } elseif {[string match ICG* $master]} {
    return clock_gate
  }
  return logic
}
set classes {data_sram 0 tag_sram 0 scan 0 register 0 clock_gate 0 logic 0 none 0}
set endpoints {}
foreach inst $hold_cells {
  set order {data_sram tag_sram scan register clock_gate logic}
  set found none
  foreach load [chain_loads $inst] {
    set class [load_class $load]
    if {[lsearch $order $class] < [lsearch $order $found] || $found eq "none"} {
      set found $class
    }
    if {$class ne "logic"} {
      dict set endpoints $class [sta_pin $load] 1
    }
  }
  dict incr classes $found
}
say ""
say "Hold cells: [llength $hold_cells]"
dict for {class count} $classes {
  say [format "  %-12s %6d" $class $count]
}

# Clock difference on the worst hold path to each endpoint that a class of hold cells feeds
say ""
say "Worst hold path to each fed endpoint in $mode mode: capture minus launch clock latency, and slack, ps"
say [format "%-12s %6s %7s %7s %7s %7s   %s" class paths min mean max spread "slack min/mean"]
dict for {class pins} $endpoints {
  set differences {}
  set slacks {}
  foreach pin [dict keys $pins] {
    set path_end [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
    if {$path_end eq ""} {
      continue
    }
    # the startpoint is the launching register's output; its clock pin gives the launch latency
    set start [get_property $path_end startpoint]
    set start_inst [get_full_name [$start instance]]
    set launch_pin [sta::find_pin $start_inst/CLK]
    if {$launch_pin eq "NULL" || $launch_pin eq ""} {
      set launch_pin [sta::find_pin $start_inst/clk]
    }
    if {$launch_pin eq "NULL" || $launch_pin eq ""} {
      continue
    }
    set launch [late_latency $launch_pin]
    set capture_pin [get_property $path_end endpoint_clock_pin]
    if {$capture_pin eq "" || $launch eq ""} {
      continue
    }
    set capture [late_latency $capture_pin]
    if {$capture eq ""} {
      continue
    }
    lappend differences [expr {$capture - $launch}]
    lappend slacks [get_property $path_end slack]
  }
  if {[llength $slacks]} {
    set slack_text [format "%.1f/%.1f" [lindex [lsort -real $slacks] 0] \
      [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]]
  } else {
    set slack_text -
  }
  say [format "%-12s %s   %s" $class [summary $differences] $slack_text]
}
close $report
