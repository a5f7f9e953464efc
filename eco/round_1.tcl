source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join [file dirname [file normalize [info script]]] open_nets.tcl]

# START DATABASE
# A copy of the base's final database and of the parasitics that sign-off extracted from it, a SPEF for each
# corner. CORE_PERIOD sets the functional constraints to 1.0 GHz.
if {![info exists ::env(CORE_PERIOD)] || $::env(CORE_PERIOD) != 1000} {
  error "the round times the 1.0 GHz revision: set CORE_PERIOD to 1000"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {![llength [get_lib_cells -quiet *_ASAP7_75t_SL]]} {
  error "no SLVT Liberty: the round needs ASAP7_USE_VT with SLVT"
}
log_cmd read_db $::env(RESULTS_DIR)/eco_start.odb
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  log_cmd read_lef -library [lsearch -inline $::env(ADDITIONAL_LEFS) *_SL_1x_*.lef]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set start_spefs [corner_spefs $::env(RESULTS_DIR)/eco_start]
read_signoff_timing $::env(FUNCTIONAL_SDC_FILE) $start_spefs

set block [ord::get_db_block]
set clock_cells [clock_network_cells]
puts "Clock network cells: [dict size $clock_cells]"
timing_figures eco_before
vt_counts before

# NETLIST BEFORE
# Masters, places and the pins of each net are kept, to find the cells and nets that the round changes.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before {}
set standard_cells 0
foreach inst [$block getInsts] {
  set standard [is_standard_cell $inst]
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $standard]
  incr standard_cells $standard
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# The limit is a share of the start's standard cells and of the frozen netlist's, whichever is smaller, as
# the project's own check counts it.
set channel [open $::env(ECO_NETLIST)]
set netlist_cells [regexp -all -line {^\s*\S+_ASAP7_75t_(R|L|SL)\s} [read $channel]]
close $channel
set touch_limit [expr {int(floor(min($standard_cells, $netlist_cells) * $::env(ECO_TOUCH_LIMIT_PCT) / 100.0))}]
puts "Standard cells at the start: $standard_cells, in the frozen netlist: $netlist_cells,\
  at most $touch_limit added or moved"

# INCREMENTAL ROUTING START
# The incremental global route starts only ahead of a repair that may add or resize cells. Once it runs, the
# end of it takes the wires off every net on a changed cell, threshold swaps included, so the detailed route
# must follow: in the round's first run at 1.0 GHz, 2,428 swaps with no detailed route after them left 6,042
# nets without wires.
source $::env(DESIGN_DIR)/global_route.tcl
log_cmd remove_fillers
set ::incremental_route 0
proc start_incremental_route {} {
  if {!$::incremental_route} {
    log_cmd global_route -start_incremental
    set ::incremental_route 1
  }
}

# The repair estimates the nets that it changes from placement and keeps the extracted values of the rest.
estimate_parasitics -placement
read_corner_parasitics $start_spefs
set_dont_use $::env(DONT_USE_CELLS)

# THRESHOLD VOLTAGE ON THE FAILING CONES
# The cells on the worst path to each endpoint under the margin go one threshold lower: RVT to LVT while the
# failing paths still hold RVT cells, and then LVT to SLVT while SLVT stays under its share. A threshold swap
# keeps the footprint and the pins, so the cell neither moves nor needs new wires.
set margin $::env(ECO_SETUP_MARGIN)
set slvt_limit [expr {int(floor($standard_cells * $::env(ECO_SLVT_LIMIT_PCT) / 100.0))}]
set slvt_cells [dict get [vt_counts vt_start] SL]
set threshold_before {}
for {set pass 1} {$pass <= $::env(ECO_VT_PASSES)} {incr pass} {
  set cone {}
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max $margin] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port]} {
        set cell [$pin instance]
        dict set cone [[sta::sta_to_db_inst $cell] getName] $cell
      }
    }
  }
  set swappable {R {} L {}}
  dict for {name cell} $cone {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $clock_cells $name] || ![is_standard_cell $inst]} {
      continue
    }
    set master [$inst getMaster]
    set faster [faster_master $master]
    if {$faster ne "NULL"} {
      dict lappend swappable [vt_flavour [$master getName]] [list $cell $faster]
    }
  }
  set flavour [expr {[llength [dict get $swappable R]] ? "R" : "L"}]
  set swapped {R 0 L 0}
  foreach entry [dict get $swappable $flavour] {
    lassign $entry cell faster
    if {$flavour eq "L"} {
      if {$slvt_cells >= $slvt_limit} {
        continue
      }
      incr slvt_cells
    }
    set name [get_full_name $cell]
    if {![dict exists $threshold_before $name]} {
      dict set threshold_before $name [get_full_name [get_lib_cells -of_objects $cell]]
    }
    replace_cell $cell [lindex [get_lib_cells [$faster getName]] 0]
    dict incr swapped $flavour
  }
  if {[dict get $swapped R] + [dict get $swapped L] == 0} {
    break
  }

  # A swap leaves the nets of its cell without parasitics, which times them too fast, so the parasitics are
  # set up again before the next pass looks for failing paths.
  estimate_parasitics -placement
  read_corner_parasitics $start_spefs
  puts "Threshold pass $pass: [dict size $cone] cells on failing paths, [dict get $swapped R] RVT to LVT,\
    [dict get $swapped L] LVT to SLVT, setup [sta::worst_slack -max -corner slow]\
    tns [sta::total_negative_slack -max -corner slow]"
}

# SIZING
# SLVT stays with the threshold passes, so that its share is chosen there alone.
set slvt_lib_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_lib_cells
if {[sta::worst_slack -max -corner slow] < $margin} {
  start_incremental_route
  log_cmd repair_timing -setup -setup_margin $margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -max_iterations $::env(ECO_SIZING_ITERATIONS) -verbose
}

# BUFFERING
if {[sta::worst_slack -max -corner slow] < $margin} {
  start_incremental_route
  log_cmd repair_timing -setup -setup_margin $margin -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
    -skip_vt_swap -skip_crit_vt_swap -max_buffer_percent $::env(ECO_BUFFER_LIMIT_PCT) \
    -max_iterations $::env(ECO_SIZING_ITERATIONS) -verbose
}

# HOLD REPAIR
# Lower thresholds shorten the early paths too. The HB delay cells are allowed here as in the base's hold
# ECO. Both modes are repaired, shift with its own constraints. The hold margin covers the estimated nets,
# so a round that has added or resized no cell by now repairs to ECO_SWAP_HOLD_MARGIN, which covers the
# two-corner session's reading: on signoff_r6's database it read hold 0.37 ps better at FF and 0.73 ps better
# at SS than sign-off's one-corner sessions (eco_timing_r1).
set hold_cells [get_lib_cells $::env(ECO_HOLD_CELLS)]
unset_dont_use $hold_cells
set hold_margin $::env(ECO_SWAP_HOLD_MARGIN)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [regsub {_ASAP7_75t_(R|L|SL)$} [lindex [dict get $cells_before $name] 0] {}]
         ne [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
    break
  }
}
puts "Hold margin: $hold_margin ps"

# The least slack of a cell's signal pins, setup at the slow corner or hold at any.
proc cell_slack {cell side} {
  set least 1e30
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ni {input output}} {
      continue
    }
    if {$side eq "max"} {
      set slack [get_property $pin slack_max]
    } else {
      set slack [get_property $pin slack_min]
    }
    if {[string is double -strict $slack]} {
      set least [expr {min($least, $slack)}]
    }
  }
  return $least
}

# A cell that this round made faster and that lies on a path under the hold margin goes back to its threshold
# before, where setup keeps the margin and hold gets better. Unlike a hold buffer, it needs no wire.
proc hold_threshold_back {threshold_before hold_margin setup_margin} {
  # The paths are read in full first, since a swap leaves the timer's paths stale.
  set cells {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $hold_margin] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port]} {
        set cell [$pin instance]
        if {[dict exists $threshold_before [get_full_name $cell]]} {
          dict set cells [get_full_name $cell] $cell
        }
      }
    }
  }
  set restored 0
  dict for {name cell} $cells {
    set now [lindex [get_lib_cells -of_objects $cell] 0]
    if {[get_full_name $now] eq [dict get $threshold_before $name]} {
      continue
    }
    set hold_now [cell_slack $cell min]
    replace_cell $cell [lindex [get_lib_cells [dict get $threshold_before $name]] 0]
    if {[cell_slack $cell max] < $setup_margin || [cell_slack $cell min] <= $hold_now} {
      replace_cell $cell $now
    } else {
      incr restored
    }
  }
  return $restored
}

foreach sdc [list $::env(FUNCTIONAL_SDC_FILE) $::env(SHIFT_SDC_FILE)] {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  puts "Hold by threshold, [file tail $sdc]: [hold_threshold_back $threshold_before $hold_margin $margin]\
    cells back to their threshold before, hold [sta::worst_slack -min]"
  # A swap leaves its nets on the estimator's list of changed nets, where the repair refuses to start
  # (EST-0104), so the parasitics are set up again.
  estimate_parasitics -placement
  read_corner_parasitics $start_spefs
  if {[sta::worst_slack -min] < $hold_margin} {
    start_incremental_route
    log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_passes 200000 -verbose
  }
}
read_sdc $::env(FUNCTIONAL_SDC_FILE)
set_propagated_clock [all_clocks]

# HOLD BY DELAY CELL
# The hold repair can stop short of the margin on an endpoint whose setup has room (RSZ-0064). On
# signoff_r7's round, u_fill.beat_data_q[231] D stayed at +0.80 ps in this session's view, with 131.7 ps of
# setup at SS, and sign-off read -0.92 ps at FF: sign-off's session takes the input delays of the AXI ports
# from the register nearest the mean at FF alone, and its choice had moved from the 960 MHz revision's
# (+1.52 ps on the same path). Each register pin still under the margin whose setup keeps at least
# ECO_HOLD_INSERT_SETUP ps gets one ECO_HOLD_INSERT_CELL on its pin (insert_buffer -load_pins); a cell that
# leaves setup under the round's margin stops the round. In a one-corner session at FF, HB1 there gave
# +36.0 ps. Times are in the SDC's unit, ps.
set delay_cells 0
set short_pins {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $hold_margin] {
  set pin [get_property $path_end endpoint]
  if {![$pin is_top_level_port]} {
    lappend short_pins $pin
  }
}
foreach pin $short_pins {
  if {[get_property $pin slack_min] >= $hold_margin || [get_property $pin slack_max] < $::env(ECO_HOLD_INSERT_SETUP)} {
    continue
  }
  start_incremental_route
  set cell [insert_buffer -buffer_cell [lindex [get_lib_cells $::env(ECO_HOLD_INSERT_CELL)] 0] -load_pins $pin \
              -buffer_name eco_hold_delay -net_name eco_hold_delay_net]
  set inst [sta::sta_to_db_inst $cell]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      est::estimate_parasitic_net [[sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] net]
    }
  }
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$setup < $margin} {
    error [format "Hold by delay cell: %s leaves %s at %.2f ps of setup, under the margin" [$inst getName] \
      [get_full_name $pin] $setup]
  }
  puts [format "Hold by delay cell: %s %s on %s, hold %.2f ps, setup %.2f ps" $::env(ECO_HOLD_INSERT_CELL) \
    [$inst getName] [get_full_name $pin] $hold $setup]
  incr delay_cells
}
puts "Hold by delay cell: $delay_cells cells, hold [sta::worst_slack -min]"
set_dont_use $hold_cells
unset_dont_use $slvt_lib_cells
timing_figures eco_repaired
vt_counts repaired

# LEGALIZATION
# Cells that keep their footprint and place are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [dict get $cells_before $name] master location
  set old [[ord::get_db] findMaster $master]
  if {[$old getWidth] == [[$inst getMaster] getWidth] && $location eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGES
# A standard cell is added, moved (its place or orientation changed), resized (another cell) or swapped (the
# same cell at another threshold). Fill and decap come back after routing and are not counted. Nets on added,
# moved and resized cells, and nets whose pins changed, are routed again.
set changes {added 0 moved 0 resized 0 swapped 0 removed 0}
set changed_nets {}
set added_masters {}
set standard_now {}
foreach inst [$block getInsts] {
  if {![is_standard_cell $inst]} {
    continue
  }
  set name [$inst getName]
  dict set standard_now $name 1
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    dict incr changes added
    dict incr added_masters $master
    set reroute 1
  } else {
    lassign [dict get $cells_before $name] old_master location orient
    set moved [expr {$location ne [$inst getLocation] || $orient ne [$inst getOrient]}]
    set reroute $moved
    if {$moved} {
      dict incr changes moved
    }
    if {$old_master ne $master} {
      if {[regsub {_ASAP7_75t_(R|L|SL)$} $old_master {}] eq [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]} {
        dict incr changes swapped
      } else {
        dict incr changes resized
        set reroute 1
      }
    }
  }
  if {$reroute} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
dict for {name before} $cells_before {
  if {[lindex $before 3] && ![dict exists $standard_now $name]} {
    dict incr changes removed
  }
}
puts "Round cells: [dict get $changes added] added, [dict get $changes moved] moved,\
  [dict get $changes resized] resized, [dict get $changes swapped] threshold swaps,\
  [dict get $changes removed] removed, of $standard_cells standard cells"
dict for {master count} $added_masters {
  puts "Round added $master: $count"
}
set touched [expr {[dict get $changes added] + [dict get $changes moved]}]
puts [format "Round added or moved: %d, %.2f%% of the start's standard cells (limit %d)" $touched \
  [expr {100.0 * $touched / $standard_cells}] $touch_limit]
if {$touched > $touch_limit} {
  error "the round adds or moves $touched cells, over the limit of $touch_limit"
}
puts "Round nets rerouted: [dict size $changed_nets]"
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# INCREMENTAL ROUTING END
# Threshold swaps alone change no wire, so a round without other changes keeps its routing as it is. That
# holds too when a repair started the incremental route and then changed nothing: a hold repair that ends on
# RSZ-0064 with no cell added. The route is then left unfinished instead of ending it, since its end takes the
# wires off the nets of every swapped cell and a detailed route of the whole design follows (26.9 GB in
# hold_route_r1's 1.0 GHz round, beside the 960 MHz sign-off). The open net check below still reads every net.
if {[dict size $changed_nets] && !$::incremental_route} {
  error "nets changed outside the incremental global route"
}
if {$::incremental_route && ![dict size $changed_nets]} {
  puts "Round routing: the incremental route started, but no net changed; routing kept as it is"
} elseif {$::incremental_route} {
  log_cmd global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  # The router can stop with DRT-1231 on a pin beside a new cell that lost its access point. The wires of every
  # net on that cell are then destroyed and the routing run again, as in the base's hold ECO.
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter 64 -verbose 1]
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set attempt 0
  while {[catch {log_cmd detailed_route {*}$route_args} message]} {
    set log [open $log_file]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
    close $log
    if {$message ne "DRT-1231" || ![llength $pins] || [incr attempt] > $::env(ECO_ROUTE_ATTEMPTS)} {
      error $message
    }
    foreach {line pin_name} $pins {
      # The message gives the name as the database holds it, with its brackets escaped.
      set inst [$block findInst [file dirname $pin_name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} [file dirname $pin_name]]]
      }
      if {$inst eq "NULL"} {
        error "DRT-1231 on $pin_name, no such cell"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          puts "Wires of [$net getName] destroyed for $pin_name"
        }
      }
    }
  }
}

# FILL
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# OPEN NETS
set open_nets [nets_without_wires $block]
puts "Round nets without wires: $open_nets"
if {$open_nets} {
  error "$open_nets nets are left without wires"
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
