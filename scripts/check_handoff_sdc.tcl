source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set spef $::env(RESULTS_DIR)/6_final.spef
set step $::env(CHECK_SDC_STEP)
set source_sdc $::env(CHECK_SDC_SOURCE)
set corner [lindex $::env(CORNERS) 0]
set figures_file $::env(OBJECTS_DIR)/[file rootname [file tail $source_sdc]]_$corner.figures

# PORT DELAYS AS SET
# Every port delay that a file sets passes the timer's own command, which is wrapped here to note it, one
# entry for each edge and side, in ps.
namespace eval ::port_delays {
  variable set_delays {}
}

proc ::port_delays::note {kind pin rf clock clock_rf reference min_max delay} {
  variable set_delays
  set clock_name [expr {$clock eq "NULL" ? "none" : [sta::get_name $clock]}]
  set reference_name [expr {$reference eq "NULL" ? "none" : [sta::get_full_name $reference]}]
  set edges [expr {$rf eq "rise_fall" ? {rise fall} : [list $rf]}]
  set sides [expr {$min_max eq "min_max" ? {min max} : [list $min_max]}]
  foreach edge $edges {
    foreach side $sides {
      dict set set_delays [list $kind [sta::get_full_name $pin] $edge $side $clock_name $clock_rf] \
        [list [format %.4f [sta::time_sta_ui $delay]] $reference_name]
    }
  }
}

foreach kind {input output} {
  rename ::sta::set_${kind}_delay_cmd ::port_delays::set_$kind
  proc ::sta::set_${kind}_delay_cmd {pin rf clock clock_rf reference source network min_max add delay} \
    [string map [list KIND $kind] {
      ::port_delays::note KIND $pin $rf $clock $clock_rf $reference $min_max $delay
      ::port_delays::set_KIND $pin $rf $clock $clock_rf $reference $source $network $min_max $add $delay
    }]
}

# FIGURES
# Clocks, port delays, the worst slack through each port and the design's worst slack and total negative
# slack, setup and hold, in ps.
proc figures {} {
  set clocks {}
  foreach clock [all_clocks] {
    dict set clocks [get_name $clock] [list [get_property $clock period] [$clock is_propagated]]
  }
  set slacks {}
  foreach port [concat [all_inputs] [all_outputs]] {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  set design {}
  foreach side {max min} {
    dict set design worst_$side [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    dict set design tns_$side [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  }
  return [dict create clocks $clocks delays $::port_delays::set_delays slacks $slacks design $design]
}

proc port_count {delays kind side} {
  set ports {}
  dict for {key value} $delays {
    if {[lindex $key 0] eq $kind && [lindex $key 3] eq $side} {
      dict set ports [lindex $key 1] 1
    }
  }
  return [dict size $ports]
}

# REFERENCE
# The committed constraints, read as sign-off reads them: parasitics, constraints with the helper that they
# source, parasitics again, since a load set after the helper's timing update is timed wrongly until then.
if {$step eq "reference"} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $source_sdc
  read_spef $spef
  set found [figures]
  set stream [open $figures_file w]
  puts $stream $found
  close $stream
  set delays [dict get $found delays]
  puts "check_handoff_sdc: reference of $source_sdc at $corner: [port_count $delays input max] of\
    [llength [all_inputs]] inputs and [port_count $delays output max] of [llength [all_outputs]] outputs with a\
    maximum delay, [port_count $delays input min] and [port_count $delays output min] with a minimum"
  exit 0
}

# DELIVERED FILE ALONE
# The delivered file must read in a session that has no helper and no environment: no source, no helper
# procedure, no environment variable.
set delivered $::env(CHECK_SDC_DELIVERED)
set failures {}
set stream [open $delivered]
set number 0
foreach line [split [read $stream] "\n"] {
  incr number
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {^\s*source\M|at_mean_arrival|mean_clock_arrival|clock_arrival|env\(} $line]} {
    lappend failures "line $number needs the helper or the environment: [string range $line 0 100]"
  }
}
close $stream

rename ::source ::port_delays::source
proc ::source {args} {
  error "source [lindex $args end]: no helper in a stand-alone session"
}
set environment [array get ::env]
array unset ::env
set ::sta_continue_on_error 0
set read_error [catch {read_sdc $delivered} message]
array set ::env $environment
rename ::source {}
rename ::port_delays::source ::source
if {$read_error} {
  foreach failure $failures {
    puts "  $failure"
  }
  puts "check_handoff_sdc: FAIL, $delivered does not read stand-alone: $message"
  exit 1
}
read_spef $spef

# COMPARISON
set stream [open $figures_file]
set expected [read $stream]
close $stream
set found [figures]
set stream [open [file rootname $figures_file]_delivered.figures w]
puts $stream $found
close $stream

dict for {name clock} [dict get $expected clocks] {
  if {![dict exists $found clocks $name]} {
    lappend failures "clock $name missing"
  } elseif {[dict get $found clocks $name] ne $clock} {
    lappend failures "clock $name: period and propagation [dict get $found clocks $name], expected $clock"
  }
}
foreach name [dict keys [dict get $found clocks]] {
  if {![dict exists $expected clocks $name]} {
    lappend failures "clock $name not in the constraints"
  }
}

set expected_delays [dict get $expected delays]
set found_delays [dict get $found delays]
dict for {key value} $expected_delays {
  if {![dict exists $found_delays $key]} {
    lappend failures "missing $key"
  } elseif {[dict get $found_delays $key] ne $value} {
    lappend failures "$key: [dict get $found_delays $key], expected $value"
  }
}
dict for {key value} $found_delays {
  if {![dict exists $expected_delays $key]} {
    lappend failures "$key not in the constraints"
  }
  lassign $key kind port edge side clock
  if {[dict exists $found clocks $clock] && [lindex [dict get $found clocks $clock] 1]
      && [lindex $value 1] eq "none"} {
    lappend failures "$key: no reference pin on a propagated clock"
  }
}

# Port slacks agree to the 4 decimals that write_sdc keeps of each value.
set tolerance 0.01
set compared 0
set worst_difference -1.0
set worst_port ""
dict for {port slack} [dict get $expected slacks] {
  if {![dict exists $found slacks $port]} {
    lappend failures "port $port missing"
    continue
  }
  foreach side {max min} want $slack have [dict get $found slacks $port] {
    if {$want eq "INF" || $have eq "INF"} {
      if {$want ne $have} {
        lappend failures "$port $side slack $have, expected $want"
      }
      continue
    }
    incr compared
    set difference [expr {abs($have - $want)}]
    if {$difference > $worst_difference} {
      set worst_difference $difference
      set worst_port "$port $side"
    }
    if {$difference > $tolerance} {
      lappend failures "$port $side slack [format %.3f $have], expected [format %.3f $want]"
    }
  }
}
if {!$compared} {
  lappend failures "no port has a finite slack to compare"
}
dict for {name value} [dict get $expected design] {
  set have [dict get $found design $name]
  if {abs($have - $value) > $tolerance} {
    lappend failures "design $name [format %.3f $have], expected [format %.3f $value]"
  }
}

# REPORT
puts "check_handoff_sdc: $delivered against $source_sdc"
foreach kind {input output} {
  foreach side {max min} {
    puts "  ${kind}s with a $side delay: [port_count $found_delays $kind $side] delivered,\
      [port_count $expected_delays $kind $side] in the constraints, of [llength [all_${kind}s]] ports"
  }
}
puts "  port delay entries: [dict size $found_delays] delivered, [dict size $expected_delays] in the constraints"
set pins {}
dict for {key value} $found_delays {
  dict set pins [lindex $key 4] [lindex $value 1] 1
}
dict for {clock names} $pins {
  puts "  $clock reference pins: [join [dict keys $names] {, }]"
}
puts "  port slacks: $compared compared, largest difference [format %.4f $worst_difference] ps ($worst_port)"
dict for {name value} [dict get $found design] {
  puts "  design $name: [format %.3f $value] ps delivered, [format %.3f [dict get $expected design $name]] ps\
    in the constraints"
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  puts "check_handoff_sdc: FAIL, [llength $failures] difference(s)"
  exit 1
}
puts "check_handoff_sdc: PASS"
