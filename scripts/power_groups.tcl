# Run as: openroad -no_init -no_splash -threads 1 -exit scripts/power_groups.tcl, with POWER_DATABASE,
# POWER_SPEF, POWER_ACTIVITY (a window's SAIF written by scripts/idle_power.sh) and POWER_REPORT.
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES AT THE TYPICAL CORNER
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                  OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_32x46.lib

# DESIGN, CONSTRAINTS, PARASITICS AND ACTIVITY
read_db $::env(POWER_DATABASE)
set ::clock_tree_built 1
read_sdc $root/constraints/edisto_rfe_func.sdc
read_spef $::env(POWER_SPEF)
read_saif -scope power_top/bench/dut $::env(POWER_ACTIVITY)
report_activity_annotation
report_power

# GROUPS
# The timer's own groups split further: registers, clock gates and the other cells of the clock network
# (found by walking the tree from each clock's source port), hold cells (named hold* by the repairs), the
# remaining standard cells, and the SRAMs. Each instance counts once, in that order.
set block [ord::get_db_block]
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
set clock_cells {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $registers [$inst getName]]} {
            continue
          }
          if {[dict exists $clock_cells [$inst getName]]} {
            continue
          }
          dict set clock_cells [$inst getName] [expr {[string match ICG* [[$inst getMaster] getName]] ? "clock_gates" : "clock_buffers"}]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
}

set names {registers clock_gates clock_buffers hold_cells combinational macros}
set groups {}
foreach name $names {
  dict set groups $name [list 0 0.0 0.0 0.0 0.0]
}
set scene [sta::cmd_scene]
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set group macros
  } elseif {[dict exists $registers $name]} {
    set group registers
  } elseif {[dict exists $clock_cells $name]} {
    set group [dict get $clock_cells $name]
  } elseif {[string match hold* $name]} {
    set group hold_cells
  } else {
    set group combinational
  }
  lassign [dict get $groups $group] count internal switching leakage total
  lassign [sta::instance_power $cell $scene] cell_internal cell_switching cell_leakage cell_total
  dict set groups $group [list [incr count] [expr {$internal + $cell_internal}] \
    [expr {$switching + $cell_switching}] [expr {$leakage + $cell_leakage}] [expr {$total + $cell_total}]]
}

set report [open $::env(POWER_REPORT) w]
set line [format "%-14s %7s %10s %10s %10s %10s %6s" group cells internal switching leakage total share]
puts $line
puts $report "Power by group at the typical corner, mW, activity [file tail $::env(POWER_ACTIVITY)]"
puts $report $line
set standard 0.0
foreach name $names {
  if {$name ne "macros"} {
    set standard [expr {$standard + [lindex [dict get $groups $name] 4]}]
  }
}
foreach name $names {
  lassign [dict get $groups $name] count internal switching leakage total
  set share [expr {$name eq "macros" ? "-" : [format "%.1f%%" [expr {100.0 * $total / $standard}]]}]
  set line [format "%-14s %7d %10.4f %10.4f %10.4f %10.4f %6s" $name $count [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] $share]
  puts $line
  puts $report $line
}
set line [format "%-14s %7s %10s %10s %10s %10.4f" "standard cells" "" "" "" "" [expr {$standard * 1e3}]]
puts $line
puts $report $line
close $report
