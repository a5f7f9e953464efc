source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(CHECK_ODB)]} {
  read_db $::env(CHECK_ODB)
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
}
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/3_place_check.rpt
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Every object query of the SDC must find something, so a renamed port, pin or cell stops the flow.
foreach command {get_cells get_clocks get_lib_cells get_nets get_pins get_ports} {
  rename ::sta::$command ::sta::${command}_unchecked
  proc ::sta::$command {args} [string map [list COMMAND $command] {
    set found [::sta::COMMAND_unchecked {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
  rename ::$command {}
  interp alias {} ::$command {} ::sta::$command
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# UNCONSTRAINED ENDPOINTS
# check_setup lists what is untimed. Only the asynchronous reset inputs may lack an input delay, since
# set_max_delay bounds them.
set asynchronous_inputs {core_rst_n reg_rst_n}
check_setup -verbose > $::env(REPORTS_DIR)/3_place_check_setup.rpt
set setup_file [open $::env(REPORTS_DIR)/3_place_check_setup.rpt]
set warning ""
foreach line [split [read $setup_file] \n] {
  if {[string match "Warning:*" $line]} {
    set warning $line
    if {![string match "*input ports missing set_input_delay*" $line]} {
      lappend failures "check_setup: $line"
    }
  } elseif {[string match "*input ports missing set_input_delay*" $warning] && [string trim $line] ne ""} {
    if {[string trim $line] ni $asynchronous_inputs} {
      lappend failures "check_setup: input [string trim $line] has no input delay"
    }
  }
}
close $setup_file

# MACROS
# Each macro is fixed, inside the core, on the manufacturing grid with its pins on track, and clear of every
# other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    }
    set pin [$iterm getBBox]
    set tracks [[$block findTrackGrid $layer] getGridY]
    if {[$layer getDirection] eq "HORIZONTAL" && ([$pin yMin] + [$pin yMax]) / 2 ni $tracks} {
      lappend failures "macro $name has pin [[$iterm getMTerm] getName] off the [$layer getName] tracks"
      break
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# PLACED TIMING
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format summary > $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_paths.rpt
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
puts [exec cat $report]

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "[llength $failures] placement checks failed"
}
puts "Placement checks passed"
