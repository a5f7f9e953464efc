source $::env(SCRIPTS_DIR)/util.tcl
source $::env(DESIGN_DIR)/../eco/common.tcl

# ROUTED DATABASE
# The routed database of the source variant is read with the parasitics extracted from it, at each corner.
set source_dir $::env(ECO_SOURCE_DIR)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $source_dir/5_route.odb

# CLOCK NETWORK KEPT
# The repairs leave the clock network as the tree built it. In signoff_r4's second round the clock gate of the
# lock table went from RVT to LVT, which clocked about 9,000 registers 17.5 ps earlier at SS and moved the
# registers' mean latency 8 ps; the fill unit's port registers were then 52.1 ps after the mean. A clock gate
# that an earlier round made LVT is RVT again here (the two share a layout), and the repairs below do not
# touch clock gates or the buffers that drive clock nets.
set clock_gates_restored 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG*_ASAP7_75t_L $master] || [string match ICG*_ASAP7_75t_SL $master]} {
    regsub {_ASAP7_75t_S?L$} $master _ASAP7_75t_R rvt
    $inst swapMaster [[ord::get_db] findMaster $rvt]
    puts "Clock gate [$inst getName]: $master back to $rvt"
    incr clock_gates_restored
  }
}
puts "Clock gates restored to RVT: $clock_gates_restored"
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# ASAP7 has one set of extraction rules, so one extraction serves every corner: the one that the source's own
# finishing steps made. Where this session extracted an unfinished source itself (the first start of
# signoff_r9's last round), the detailed route below began with 3,784,564 markers, reported thousands of
# broken nets and crashed; the cause inside the tools was not traced, and no round from a finished source
# has shown it.
set spef $source_dir/6_final.spef
if {![file exists $spef]} {
  error "no extraction of the source database: $spef"
}
set spefs {}
foreach corner $::env(CORNERS) {
  dict set spefs $corner $spef
}
read_signoff_timing $::env(FUNCTIONAL_SDC_FILE) $spefs

set block [ord::get_db_block]

# HOLD MISSES BEFORE
proc report_eco_timing {stage} {
  set file $::env(REPORTS_DIR)/eco_${stage}.rpt
  foreach corner $::env(CORNERS) {
    report_checks -path_delay min -corner $corner -group_path_count 3 \
      -fields {slew capacitance fanout} -digits 1 >> $file
    report_checks -path_delay max -corner $corner -group_path_count 1 -digits 1 >> $file
  }
  foreach corner $::env(CORNERS) {
    puts "$stage $corner: setup [sta::worst_slack -max -corner $corner]\
      tns [sta::total_negative_slack -max -corner $corner],\
      hold [sta::worst_slack -min -corner $corner] tns [sta::total_negative_slack -min -corner $corner]"
  }
}

# Each hold miss at the fast corner is counted by the kind of pin it ends on, with the setup slack at that pin:
# a buffer fits only where setup leaves room for its delay.
proc classify_hold_misses {stage} {
  set file [open $::env(REPORTS_DIR)/eco_${stage}_hold_kinds.rpt w]
  set kinds {}
  foreach pin [sta::endpoints] {
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold >= 0} {
      continue
    }
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    if {[string match *.memory/* $name]} {
      set kind sram
    } elseif {[regexp {/SI$} $name]} {
      set kind scan
    } elseif {[regexp {/(ENA|SE)$} $name]} {
      set kind gate
    } else {
      set kind data
    }
    dict incr kinds $kind
    puts $file [format "%-6s %8.1f %8.1f %s" $kind $hold $setup $name]
  }
  close $file
  dict for {kind count} $kinds {
    puts "$stage: $count hold misses on $kind pins"
  }
}
report_eco_timing before
classify_hold_misses before

# INCREMENTAL ROUTING START
source $::env(DESIGN_DIR)/global_route.tcl
log_cmd remove_fillers

# NETLIST BEFORE
# Masters, locations and the pins on each net are kept, so that the nets whose pins changed or moved can be
# found after the repair.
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
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

log_cmd global_route -start_incremental

# The repair estimates the nets that it changes from placement and keeps the extracted values of the rest.
estimate_parasitics -placement
read_corner_parasitics $spefs

# ELECTRICAL REPAIR
# signoff_r2 missed the clock pin slew limit (60 ps at the typical corner, about 65 ps at the slow one on those
# nets) on 24 registers: the tree builder's H-tree under the fill unit's gate stopped at one level, so one
# buffer drove eleven leaf buffers and a register across 170 um, and a few upper nets of the tree reached
# registers 60 um from their driver. It missed the slew limit of 320 ps at the slow corner on 20 pins: a port
# buffer 173 um from its pin, and the net of a gate enable with 15 loads. The flow's extraction gave the same
# slews as sign-off's on those pins. The clock pins are served first, then the port registers clocked too
# early get a buffer (signoff_r3 missed the port register window on both sides), then the port buffers move,
# then the design repair buffers and sizes what is left over the limit less its margin, all before the timing
# repair.
#
# The clock buffers are made by odb, and each net that they change is estimated at once. The resizer then
# refuses to run while those nets stand on the estimator's list of changed nets (EST-0104); estimating every
# net from placement clears the list, so that is done again once the clock buffers are in, followed by the
# extraction and the changed clock nets' estimates.
source $::env(DESIGN_DIR)/eco_electrical.tcl
set_dont_use $::env(DONT_USE_CELLS)
puts "Slew before: clock pins over $::env(ECO_CLOCK_SLEW) ps [eco_count_slew $::env(ECO_CLOCK_SLEW) 1],\
  pins over $::env(ECO_SLEW_LIMIT) ps [eco_count_slew $::env(ECO_SLEW_LIMIT) 0] (count, worst)"
puts "Port register offset before: [format %.1f [eco_port_register_offset core_clk]] ps"
set ::eco_clock_nets {}
set clock_buffers [eco_clock_slew_repair $::env(ECO_CLOCK_SLEW) $::env(ECO_CLOCK_GROUP) $::env(ECO_CLOCK_BUFFER)]
puts "Clock slew buffers added: $clock_buffers"
set port_clock_buffers [eco_port_register_balance core_clk $::env(ECO_PORT_EARLY) $::env(ECO_CLOCK_BUFFER)]
puts "Port register clock buffers added: $port_clock_buffers"
set port_registers_moved [eco_port_register_late core_clk $::env(ECO_PORT_LATE)]
puts "Late port registers moved to an earlier leaf: $port_registers_moved"

# CLOCK BUFFER INPUTS
# A pass of its own (ECO_CLOCK_INPUT_REPAIR=1) ahead of the last round, on the database that the rounds before
# it left: clock buffer inputs over ECO_CLOCK_INPUT_SLEW get a repeater (flow/eco_electrical.tcl), the port
# registers that this clocks too early get a series buffer, and the pass ends routed, with no timing repair.
# The last round then starts from that database and its own extraction. A trial on signoff_r8's database
# showed why: once the extraction is read again after the repeaters are made, as below, the estimator left
# their nets timed as if they had no wire (31 ps of slew at a leaf input that the estimate before the read
# put at 131 ps), and the repair refuses to run without that read (EST-0104). The port registers are read
# before it, while the repeaters' estimates hold: the buffers that stay on the driver's net are clocked
# earlier too (43 ps at SS on that trial, which put a port register of the fill unit 55 ps before the mean).
set timing_repair 1
if {$::env(ECO_CLOCK_INPUT_REPAIR)} {
  set timing_repair 0
  set clock_repeaters [eco_clock_input_slew_repair $::env(ECO_CLOCK_INPUT_SLEW) $::env(ECO_CLOCK_GROUP) \
    $::env(ECO_CLOCK_BUFFER)]
  puts "Clock buffer input repeaters added: $clock_repeaters"
  set port_clock_buffers [eco_port_register_balance core_clk $::env(ECO_PORT_EARLY) $::env(ECO_CLOCK_BUFFER)]
  puts "Port register clock buffers added after the repeaters: $port_clock_buffers"
  puts "Port register offset after the repeaters: [format %.1f [eco_port_register_offset core_clk]] ps"
}

estimate_parasitics -placement
read_corner_parasitics $spefs
eco_estimate_nets $::eco_clock_nets
puts "Port register offset after: [format %.1f [eco_port_register_offset core_clk]] ps"

set port_buffers [eco_port_buffer_repair [expr {$::env(ECO_SLEW_LIMIT) * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]]
puts "Port buffers moved to their pins: $port_buffers"
log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
puts "Slew after: clock pins over $::env(ECO_CLOCK_SLEW) ps [eco_count_slew $::env(ECO_CLOCK_SLEW) 1],\
  pins over $::env(ECO_SLEW_LIMIT) ps [eco_count_slew $::env(ECO_SLEW_LIMIT) 0] (count, worst)"

# CELL CHOICE
# The platform bars the HB delay cells with every *xp* cell. Here they are allowed for hold repair alone: one
# HB4 gives the delay of several buffers in one site, so a late SRAM or scan input needs fewer cells.
set_dont_use $::env(DONT_USE_CELLS)
set hold_cells [get_lib_cells $::env(ECO_HOLD_CELLS)]
unset_dont_use $hold_cells

set clock_cells {}
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {[string match ICG* [[$inst getMaster] getName]]
      || ($output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK")} {
    lappend clock_cells [$inst getName]
  }
}
set_dont_touch [get_cells $clock_cells]
puts "Clock gates and clock buffers kept from the repairs: [llength $clock_cells]"

# TIMING REPAIR
# Not in the clock buffer input pass, whose result the last round times on its own extraction.
if {$timing_repair} {
  # SETUP REPAIR
  # Ahead of the hold repair, which then keeps what it gains. signoff_r2's repair, with sizing and threshold swaps
  # alone over 30 moves, stopped at -16.8 ps on the lock counts, whose path runs through a buffer of 38 loads and
  # a dozen RVT cells: buffering, cloning and pin swaps are open here, with a few ps of margin for the estimated
  # nets. Buffers are not removed, since the routed tree and port buffers stay as they are.
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_SETUP_TNS) \
    -max_iterations $::env(ECO_SETUP_ITERATIONS) -skip_buffer_removal -verbose

  # HOLD REPAIR
  # The repair counts each endpoint that it visits as a pass. With thousands of late SRAM and scan inputs, the
  # default of 10,000 ended the repair after the tree (RSZ-0064) with 2,000 endpoints still short.
  log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_passes 200000 -verbose
  read_sdc $::env(SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
  log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_passes 200000 -verbose
  read_sdc $::env(FUNCTIONAL_SDC_FILE)
  set_propagated_clock [all_clocks]

  # LEFTOVER HOLD MISSES
  # repair_timing can stop with a few endpoints still short (RSZ-0064). Each of those gets a delay cell on its
  # own pin, where setup leaves room for it.
  set delay_cell [lindex [get_lib_cells $::env(ECO_DELAY_CELL)] 0]
  set added 0
  foreach pass {1 2} {
    if {[sta::worst_slack -min] >= 0} {
      break
    }
    set added_before $added
    foreach pin [sta::endpoints] {
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {![string is double -strict $hold] || $hold >= 0 || ![string is double -strict $setup] || $setup < 60} {
        continue
      }
      if {$added >= $::env(ECO_MAX_DELAY_CELLS)} {
        break
      }
      insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
        -buffer_name eco_hold_delay_$added -net_name eco_hold_delay_net_$added
      incr added
    }
    if {$added == $added_before} {
      break
    }
  }
  puts "Delay cells on leftover hold misses: $added"
  set_dont_use $hold_cells
  set trimmed [eco_trim_hold_cells $::env(ECO_HOLD_SIZES) $::env(ECO_HOLD_MARGIN)]
  puts "Delay cells stepped down on setup misses: [dict size $trimmed]"
  read_sdc $::env(SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
  puts "Delay cells stepped back for hold in shift: [eco_check_trimmed $trimmed $::env(ECO_HOLD_SIZES) $::env(ECO_HOLD_MARGIN)]"
  read_sdc $::env(FUNCTIONAL_SDC_FILE)
  set_propagated_clock [all_clocks]
  report_eco_timing repaired
} else {
  puts "Timing repair: left to the round after this pass"
}

# LEGALIZATION
# Cells that the repair left alone stay where they are, so only new, resized and moved cells move. A port
# buffer that the repair moved to its pin counts as moved: on tree_r7's base, input308 went 173 um to the
# pin of axi_rdata[98] and landed on the repeater beside data SRAM 14's clock pin, and with both held in
# place the placement check stopped the round (DPL-0033).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [lindex [dict get $cells_before $name] 1] eq [$inst getLocation]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
set added_cells 0
set added_masters {}
set resized_cells 0
set threshold_swaps 0
set moved_cells 0
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added_cells
    dict incr added_masters [[$inst getMaster] getName]
  } else {
    lassign [dict get $cells_before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr resized_cells
      # An RVT cell and its LVT twin share one layout: where the cell stands where it stood, its wires stay.
      # signoff_r4's second round rerouted clock nets for threshold swaps of the registers on them.
      regsub {_ASAP7_75t_(R|L|SL)$} $master "" before_footprint
      regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "" after_footprint
      if {$before_footprint eq $after_footprint && $location eq [$inst getLocation]} {
        incr threshold_swaps
        continue
      }
    } elseif {$location ne [$inst getLocation]} {
      incr moved_cells
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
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
set removed_cells [expr {[dict size $cells_before] + $added_cells - [llength [$block getInsts]]}]
puts "ECO cells: $added_cells added, $resized_cells resized ($threshold_swaps threshold swaps in place, wires kept), $moved_cells moved, $removed_cells removed"
dict for {master count} $added_masters {
  puts "ECO added $master: $count"
}
puts "ECO nets rerouted: [dict size $changed_nets]"
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# INCREMENTAL ROUTING END
# The hold cells crowd the SRAM input pins, where the incremental global route ends with a few congested
# cells (GRT-0116). The detailed router resolves those from the guides it is given.
log_cmd global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# PIN CONTACTS OFF THE ACCESS POINTS
# The router that made the database can join an M2 pin bar (SI, SE and D of the scan flops) with a wire that
# ends on a gcell line, while the pin's access point lies across the line. A worker of this route whose box
# starts there holds the wire's end but no access point, and the router stops with DRT-1231 (70 such nets in
# the routed base, the three lock count pins of every earlier stop among them). Those wires go, and the nets
# are routed again with the changed ones.
set tech [ord::get_db_tech]
set lowest_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set routed_pins {}
foreach library [[$block getDb] getLibs] {
  foreach master [$library getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] >= $lowest_level} {
            dict set routed_pins [$master getName]/[$mterm getName] 1
          }
        }
      }
    }
  }
}
set off_access_nets {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set shapes {}
  foreach iterm [$net getITerms] {
    if {![dict exists $routed_pins [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list $iterm [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  if {![llength $shapes]} {
    continue
  }
  # Wire points on a gcell line: path points on their layer, vias on both of theirs.
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend points [list $x $y $layer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
      if {[llength $points]} {
        lassign [lindex $points end] x y
        lappend points [list $x $y $layer]
      }
    }
  }
  foreach point [lsort -unique $points] {
    lassign $point x y layer
    set on_x [expr {($x - [lindex $grid_x 0]) % $step_x == 0}]
    set on_y [expr {($y - [lindex $grid_y 0]) % $step_y == 0}]
    if {!$on_x && !$on_y} {
      continue
    }
    foreach shape $shapes {
      lassign $shape iterm shape_layer x_min y_min x_max y_max
      if {$shape_layer ne $layer || $x < $x_min || $x > $x_max || $y < $y_min || $y > $y_max} {
        continue
      }
      # The point is safe where an access point of the pin lies on the same line.
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      set safe 0
      foreach access [$iterm getPrefAccessPoints] {
        lassign [$access getPoint] access_x access_y
        if {(!$on_x || $access_x + $inst_x == $x) && (!$on_y || $access_y + $inst_y == $y)} {
          set safe 1
        }
      }
      if {!$safe && [llength [$iterm getPrefAccessPoints]]} {
        dict set off_access_nets [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
dict for {name pin} $off_access_nets {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
puts "Nets joined to a pin off its access point across a gcell line, wires destroyed: [dict size $off_access_nets]"

write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb

# A restart after DRT-1231 destroys the wire of the net on the pin that stopped the router and routes again.
# The markers of the stopped attempt stay in the router's count: no worker of the restart sees them, so the
# count stops at that figure to the last iteration (5,220 in signoff_r5's first round, 99 in its second).
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
set log_file $::env(LOG_DIR)/5_4_eco.log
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
    set net [[$inst findITerm [file tail $pin_name]] getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "Wires of [$net getName] destroyed for $pin_name"
    }
  }
  set log [open $log_file]
  set carried [lindex [regexp -all -inline {Completing \d+% with (\d+) violations} [read $log]] end]
  close $log
  puts "ECO route restart $attempt: $carried markers of the stopped attempt stay in the router's count"
}

# FILL
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  log_cmd filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
