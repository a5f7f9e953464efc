source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] .. eco common.tcl]

# SESSION
# A database and sign-off's parasitics of it, read as the ECO sessions read them, at the corners in CORNERS.
# ECO_COMPARE_LOAD=sdc_first reads the constraints ahead of the parasitics instead, as the rounds did before.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_COMPARE_ODB)
set spefs [dict create slow $::env(ECO_COMPARE_PARASITICS)/SS.spef fast $::env(ECO_COMPARE_PARASITICS)/FF.spef]
set load $::env(ECO_COMPARE_LOAD)
if {$load eq "signoff"} {
  read_signoff_timing $::env(FUNCTIONAL_SDC_FILE) $spefs
} elseif {$load eq "sdc_first"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc $::env(FUNCTIONAL_SDC_FILE)
  set_propagated_clock [all_clocks]
  read_corner_parasitics $spefs
} else {
  error "ECO_COMPARE_LOAD is signoff or sdc_first, not $load"
}
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "Port budgets of [lindex [split $key ,] 0] count from [get_full_name $pin]"
}

# SIGN-OFF'S READING
# The worst slack of each endpoint in ps, from the table of sign-off's session at that corner.
proc signoff_slacks {corner side} {
  set channel [open $::env(ECO_COMPARE_TIMING)/[dict get {slow SS fast FF} $corner]/sta.tsv]
  set slacks {}
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} {
      continue
    }
    set endpoint [lindex $fields 5]
    set slack [expr {[lindex $fields 4] * 1000.0}]
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
    }
  }
  close $channel
  if {![dict size $slacks]} {
    error "no $side slack in sign-off's table at $corner"
  }
  return $slacks
}

proc session_slack {corner side endpoint} {
  set pin [sta::find_pin $endpoint]
  if {$pin eq "NULL"} {
    set pin [get_ports $endpoint]
  }
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -to $pin -group_path_count 1 \
                      -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "$endpoint has no $side path at $corner in this session"
  }
  return $worst
}

# TWENTY WORST ENDPOINTS
# Sign-off's twenty worst and this session's twenty worst, each read both ways. The limit is in ps.
set count 20
set limit 1.0
set largest 0.0
set table_file $::env(REPORTS_DIR)/eco_compare_${load}_[join $::env(CORNERS) _].tsv
set table [open $table_file w]
puts $table [join {corner check endpoint session signoff difference} \t]
foreach {corner side check} {slow max setup slow min hold fast min hold} {
  if {$corner ni $::env(CORNERS)} {
    continue
  }
  set signoff [signoff_slacks $corner $side]
  set ranked [lsort -real -index 1 [lmap {name slack} $signoff {list $name $slack}]]
  set endpoints [lmap entry [lrange $ranked 0 [expr {$count - 1}]] {lindex $entry 0}]
  # The search gives twenty to each path group, sorted together, so the first twenty are the worst.
  foreach path_end [lrange [find_timing_paths -path_delay $side -corner $corner -group_path_count $count \
                              -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]] {
    set name [get_full_name [$path_end pin]]
    if {$name ni $endpoints} {
      lappend endpoints $name
    }
  }
  set rows {}
  foreach endpoint $endpoints {
    if {![dict exists $signoff $endpoint]} {
      error "$endpoint is not in sign-off's table at $corner"
    }
    set session [session_slack $corner $side $endpoint]
    set difference [expr {round(100 * ($session - [dict get $signoff $endpoint])) / 100.0}]
    set largest [expr {max($largest, abs($difference))}]
    lappend rows [list $endpoint $session [dict get $signoff $endpoint] $difference]
  }
  foreach row [lsort -real -index 2 $rows] {
    lassign $row endpoint session signoff_slack difference
    puts $table [join [list $corner $check $endpoint [format %.2f $session] [format %.2f $signoff_slack] \
      [format %+.2f $difference]] \t]
  }
  puts [format "%s %s at %s: %d endpoints, worst %.2f ps in this session and %.2f ps at sign-off" $load $check \
    $corner [llength $rows] [lindex [lsort -real -index 1 $rows] 0 1] [lindex [lsort -real -index 2 $rows] 0 2]]
}
close $table
puts [format "%s at %s: largest difference from sign-off %.2f ps, limit %.2f ps, table %s" $load \
  [join $::env(CORNERS) " and "] $largest $limit $table_file]
if {$largest > $limit} {
  error "this session reads [format %.2f $largest] ps away from sign-off"
}
