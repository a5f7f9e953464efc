# Electrical repairs of the ECO stage on the routed database, ahead of its setup and hold repair, so that those
# time the result. Sourced by flow/eco.tcl once the extracted parasitics are loaded. Slews are read at the slow
# corner, in ps, from the flow's extraction.

proc eco_sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc eco_slew {iterm} {
  set slew [get_property [eco_sta_pin $iterm] slew_max]
  if {![string is double -strict $slew]} {
    return 0
  }
  return $slew
}

proc eco_distance {x1 y1 x2 y2} {
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# A name PREFIX_N for a new buffer, with PREFIX_N_net for its output net, that no cell or net holds yet: a
# later ECO round finds the earlier rounds' buffers.
proc eco_free_name {prefix} {
  set block [ord::get_db_block]
  set n 0
  while {[$block findInst ${prefix}_$n] ne "NULL" || [$block findNet ${prefix}_${n}_net] ne "NULL"} {
    incr n
  }
  return ${prefix}_$n
}

# CLOCK PIN SLEW
# Every clock pin of a register or clock gate whose slew passes the limit is served by a buffer near it.
# Over-limit pins are taken farthest from their net's driver first; each gathers the register and gate clock
# pins of its net that lie within the group distance of it and nearer to it than to the driver. A pin that
# earlier groups have brought under the limit is passed over.
#
# Where the net's driver is a buffer, the new buffer is its twin: it hangs on the driver's input net, at the
# same level of the tree, so the group is clocked about when it was. signoff_r3 put the new buffer in series
# instead, which clocked its group about 40 ps later at the slow corner, and a second round then gathered
# the first round's buffer into a group of its own: the fill unit's port registers came two buffers late and
# passed the port register window (64.6 ps from the mean against 52.08). Where a clock gate or an inverter
# drives the net, the buffer goes in series, as there.
#
# The tree's own buffer cell is used, so that the new stage scales across corners as the rest of the tree
# does. Returns the number of buffers added.
# A clock gate that an earlier round kept from its repairs is still dont_touch in the round's database, and
# odb refuses to disconnect its pins (eco2 of signoff_r8 stopped on ODB-0370 when a slow clock net fed one).
# The flag is lifted for the move and set again.
proc eco_move_clock_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  if {$kept} {
    $inst setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  if {$kept} {
    $inst setDoNotTouch 1
  }
}

proc eco_clock_slew_repair {limit group_um master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$group_um * $dbu}]
  set buffer_master [[ord::get_db] findMaster $master]
  if {$buffer_master eq "NULL"} {
    error "no cell $master for the clock slew repair"
  }
  set over {}
  set pins 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    dict lappend over [$net getName] $iterm
    incr pins
  }
  puts "Clock pins over [format %.0f $limit] ps at the slow corner: $pins on [dict size $over] nets"

  set added 0
  dict for {net_name seeds} $over {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "Clock net $net_name: no cell drives it, left as it is"
      continue
    }
    set driver_inst [$driver getInst]
    set driver_input [$driver_inst findITerm A]
    set twin [expr {[string match BUF* [[$driver_inst getMaster] getName]] && $driver_input ne "NULL"
                    && [$driver_input getNet] ne "NULL"}]
    lassign [$driver getAvgXY] found dx dy
    # Register and clock gate clock pins alone: a buffer that an earlier round added is never gathered.
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    set ordered {}
    foreach seed $seeds {
      lassign [$seed getAvgXY] found x y
      lappend ordered [list [eco_distance $x $y $dx $dy] $seed $x $y]
    }
    set assigned {}
    foreach entry [lsort -integer -decreasing -index 0 $ordered] {
      lassign $entry distance seed sx sy
      if {[dict exists $assigned $seed]} {
        continue
      }
      set now [eco_slew $seed]
      if {$now <= $limit} {
        puts [format "Clock net %s: %s now at %.1f ps, passed over" $net_name \
          [[$seed getInst] getName] $now]
        continue
      }
      set group {}
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        lassign $load iterm x y
        if {[dict exists $assigned $iterm]} {
          continue
        }
        set to_seed [eco_distance $x $y $sx $sy]
        if {$to_seed <= $reach && $to_seed < [eco_distance $x $y $dx $dy]} {
          lappend group $iterm
          dict set assigned $iterm 1
          incr sum_x $x
          incr sum_y $y
        }
      }
      if {![llength $group]} {
        continue
      }
      set cx [expr {$sum_x / [llength $group]}]
      set cy [expr {$sum_y / [llength $group]}]
      set worst [tcl::mathfunc::max {*}[lmap iterm $group {eco_slew $iterm}]]
      set name [eco_free_name eco_clock_slew]
      # Made by hand rather than by the resizer's insert_buffer, which leaves the estimator's state
      # inconsistent for the nets estimated below (EST-0104).
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set out_net [odb::dbNet_create $block ${name}_net]
      if {$buffer eq "NULL" || $out_net eq "NULL"} {
        error "Clock net $net_name: $name could not be made"
      }
      lappend ::eco_clock_nets $net_name ${name}_net
      if {$twin} {
        [$buffer findITerm A] connect [$driver_input getNet]
        lappend ::eco_clock_nets [[$driver_input getNet] getName]
        set how "beside [$driver_inst getName]"
      } else {
        [$buffer findITerm A] connect $net
        set how "in series"
      }
      [$buffer findITerm Y] connect $out_net
      foreach iterm $group {
        eco_move_clock_pin $iterm $out_net
      }
      set width [[$buffer getMaster] getWidth]
      $buffer setLocation [expr {$cx - $width / 2}] $cy
      $buffer setPlacementStatus PLACED
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      # The nets that the buffer joins are estimated from its site, in place of their extracted values.
      foreach pin_iterm [$buffer getITerms] {
        if {[$pin_iterm getNet] ne "NULL" && ![[$pin_iterm getNet] isSpecial]} {
          est::estimate_parasitic_net [[eco_sta_pin $pin_iterm] net]
        }
      }
      est::estimate_parasitic_net [[eco_sta_pin $driver] net]
      puts [format "Clock net %s: %s %s for %d loads %.1f um from the driver, worst slew %.1f ps" $net_name \
        [$buffer getName] $how [llength $group] [expr {double($distance) / $dbu}] $worst]
      incr added
    }
  }
  return $added
}

# CLOCK BUFFER INPUT SLEW
# The clock pin repair above reads register and clock gate pins alone, and the design repair leaves clock nets
# to the tree, so a clock buffer's input over the slew limit is left by both. signoff_r8 missed the limit
# (320 ps at SS, 331 ps at FF) on six leaf buffer inputs under the gate of net _097350_: one buffer of the
# tree drove ten leaf buffers 112 to 146 um away and one at 141 um elsewhere, and the far end of that wire
# read 298 to 326 ps at SS on the sign-off extraction.
#
# For each clock net with a buffer or inverter input over the limit, the loads within the group distance of
# an over-limit input, and nearer to it than to the driver, move to a repeater in series, of the tree's own
# cell, halfway between the driver and the group's centre, so that each half of the wire carries about a
# quarter of the old wire's delay. Where that point lies on a macro, the point moves along the line toward the
# group until it is clear. The group is clocked one repeater later, and the sharper edge at the leaf inputs
# takes back part of that; the round's timing repair that follows times the result. On signoff_r8's database
# and extraction (a trial at SS, not a round), the two gates' far groups went from 298 to 326 ps at the leaf
# inputs to 105 to 131 ps by estimate, and their leaves were clocked about 20 ps earlier. Returns the number
# of repeaters added.
proc eco_clock_input_slew_repair {limit group_um master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$group_um * $dbu}]
  set buffer_master [[ord::get_db] findMaster $master]
  if {$buffer_master eq "NULL"} {
    error "no cell $master for the clock buffer input repair"
  }
  set halo [expr {2 * $dbu}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set over {}
  set pins 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} {
        continue
      }
      set output [[$iterm getInst] getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
      }
      if {[eco_slew $iterm] > $limit} {
        dict lappend over [$net getName] $iterm
        incr pins
      }
    }
  }
  puts "Clock buffer inputs over [format %.0f $limit] ps: $pins on [dict size $over] nets"

  set added 0
  dict for {net_name seeds} $over {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net $net_name has buffer inputs over the slew limit and no driver"
    }
    lassign [$driver getAvgXY] found dx dy
    set group {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      foreach seed $seeds {
        lassign [$seed getAvgXY] found sx sy
        set to_seed [eco_distance $x $y $sx $sy]
        if {$iterm eq $seed || ($to_seed <= $reach && $to_seed < [eco_distance $x $y $dx $dy])} {
          lappend group [list $iterm $x $y]
          break
        }
      }
    }
    set cx [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    set worst [tcl::mathfunc::max {*}[lmap seed $seeds {eco_slew $seed}]]
    # Halfway, or the first point clear of every macro from there toward the group's centre.
    set placed 0
    foreach share {0.5 0.55 0.6 0.65 0.7 0.75 0.8 0.85 0.9 0.95 1.0} {
      set x [expr {round($dx + $share * ($cx - $dx))}]
      set y [expr {round($dy + $share * ($cy - $dy))}]
      set clear 1
      foreach box $macros {
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo
            && $y < [$box yMax] + $halo} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "clock net $net_name: no point clear of the macros between its driver and its far group"
    }
    set name [eco_free_name eco_clock_repeater]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set out_net [odb::dbNet_create $block ${name}_net]
    if {$buffer eq "NULL" || $out_net eq "NULL"} {
      error "clock net $net_name: $name could not be made"
    }
    lappend ::eco_clock_nets $net_name ${name}_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $out_net setSigType CLOCK
    foreach load $group {
      eco_move_clock_pin [lindex $load 0] $out_net
    }
    set row [eco_nearest_row $x $y]
    set site_width [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    set x [expr {$row_x + (($x - [[$buffer getMaster] getWidth] / 2 - $row_x) / $site_width) * $site_width}]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x $row_y
    $buffer setPlacementStatus PLACED
    foreach pin_iterm [$buffer getITerms] {
      if {[$pin_iterm getNet] ne "NULL" && ![[$pin_iterm getNet] isSpecial]} {
        est::estimate_parasitic_net [[eco_sta_pin $pin_iterm] net]
      }
    }
    puts [format "Clock net %s: %s in series at %.1f %.1f for %d loads, %d over the limit, centre %.1f um from the driver, worst slew %.1f ps" \
      $net_name $name [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}] [llength $group] [llength $seeds] \
      [expr {double([eco_distance $cx $cy $dx $dy]) / $dbu}] $worst]
    incr added
  }
  return $added
}

# PORT REGISTER LATENCY
# Sign-off holds the clock latency of each register on a port path within 5% of the period (52.08 ps) of the
# mean latency of all registers, at every corner. The port registers are those that a data port reaches or
# that reach one; the scan enable and the clocks are left out. signoff_r2's tree left them from 49.8 ps early
# (axi_arvalid, on a short branch of the fill unit's tree) to 44.9 ps late at the slow and fast corners, and
# signoff_r3's ECO pushed both ends out. This session's two-corner timer reads the slow mean about 5 ps later
# than sign-off's one-corner session does, and each register's latency alike.
#
# Returns {offsets means}: offsets maps each port register's clock pin to {corner offset_ps}.
proc eco_port_register_offsets {clock} {
  set data_in {}
  foreach port [get_ports -filter "direction == input"] {
    if {![regexp {^(core_clk|reg_clk|scan_en)$} [get_full_name $port]]} {
      lappend data_in $port
    }
  }
  set registers {}
  foreach inst [get_fanout -from $data_in -endpoints_only -flat -only_cells] {
    dict set registers [get_full_name $inst] 1
  }
  foreach inst [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -flat -only_cells] {
    dict set registers [get_full_name $inst] 1
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set offsets {}
  dict for {pin corners} $pins {
    if {![dict exists $registers [get_full_name [$pin instance]]]} {
      continue
    }
    dict for {corner time} $corners {
      dict set offsets $pin $corner [expr {($time - [dict get $means $corner]) * 1e12}]
    }
  }
  return [list $offsets $means]
}

# Prints the earliest and latest port register at each loaded corner and returns the widest offset in ps.
proc eco_port_register_offset {clock} {
  lassign [eco_port_register_offsets $clock] offsets means
  set widest 0
  dict for {corner mean} $means {
    set early {0 ""}
    set late {0 ""}
    dict for {pin corners} $offsets {
      set offset [dict get $corners $corner]
      if {$offset < [lindex $early 0]} {
        set early [list $offset [get_full_name $pin]]
      }
      if {$offset > [lindex $late 0]} {
        set late [list $offset [get_full_name $pin]]
      }
    }
    puts [format "Port registers of %s at %s: %d, mean latency %.1f ps, earliest %.1f ps (%s), latest %.1f ps (%s)" \
      $clock $corner [dict size $offsets] [expr {$mean * 1e12}] {*}$early {*}$late]
    set widest [expr {max($widest, -[lindex $early 0], [lindex $late 0])}]
  }
  return $widest
}

# Port registers clocked earlier than the bound (ps, negative) at some loaded corner get one buffer of the
# tree's cell in series ahead of their clock pins, one for those of each net, which clocks them about 23 ps
# later (signoff_r3's series buffers at the slow corner). Returns the number of buffers added.
proc eco_port_register_balance {clock bound master} {
  lassign [eco_port_register_offsets $clock] offsets means
  set early {}
  dict for {pin corners} $offsets {
    set offset [tcl::mathfunc::min {*}[dict values $corners]]
    if {$offset < $bound} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend early [[$iterm getNet] getName] $iterm
      puts [format "Port register %s: %.1f ps early" [get_full_name $pin] $offset]
    }
  }
  set added 0
  dict for {net_name group} $early {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set name [eco_free_name eco_port_clock]
    # Made by hand, as the twins are: the resizer's insert_buffer leaves the estimator's state inconsistent
    # after those (EST-0104).
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    set out_net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    if {$buffer eq "NULL" || $out_net eq "NULL"} {
      error "Clock net $net_name: $name could not be made"
    }
    [$buffer findITerm A] connect [[lindex $group 0] getNet]
    [$buffer findITerm Y] connect $out_net
    lappend ::eco_clock_nets $net_name ${name}_net
    foreach iterm $group {
      eco_move_clock_pin $iterm $out_net
    }
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr {$sum_x / [llength $group] - $width / 2}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    foreach pin_iterm [$buffer getITerms] {
      if {[$pin_iterm getNet] ne "NULL" && ![[$pin_iterm getNet] isSpecial]} {
        est::estimate_parasitic_net [[eco_sta_pin $pin_iterm] net]
      }
    }
    puts "Clock net $net_name: [$buffer getName] in series for [llength $group] early port registers"
    incr added
  }
  return $added
}

# Late port registers are the other side of the window, and a series buffer can't make a register earlier.
# On tree_r7's base, signoff_r7 failed both revisions' port register window on data SRAM 13's chip enable
# register: 68.1 ps after the mean at SS against 52.08 and 50.0 ps. It and the SRAM 13 and 15 write and chip
# enable registers sit at the south edge on the assembler gate's leaf 23, behind the builder's nine delay
# buffers and a 270 um wire (BUFx24 and BUFx12f repeaters, 133 ps), the latest leaf of that gate. A port
# register later than the bound (ps after the mean at some loaded corner) moves to a leaf net of the same
# clock gate and inversion whose registers' mean lies within three quarters of the bound at every loaded
# corner, the nearest whose setup pays for the move; it is placed on that leaf's nearest register and
# legalized with the round's other moved cells, and its data nets are rerouted and repaired like any other. A
# register that no leaf takes stays, and the line says so; sign-off then judges it.
#
# Returns the number of registers moved.
proc eco_clock_domain {net} {
  # The clock gate (or the clock's port) above a clock net, and the number of inverters on the way.
  set inversions 0
  set depth 0
  while {$depth < 200} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list port:[$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list [$inst getName] $inversions]
    }
    if {[string match *INV* $master]} {
      incr inversions
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} {
      return [list cell:[$inst getName] $inversions]
    }
    set net [$input getNet]
    incr depth
  }
  error "clock net [$net getName]: no gate or port within 200 cells"
}

proc eco_port_register_late {clock bound} {
  set block [ord::get_db_block]
  lassign [eco_port_register_offsets $clock] offsets means
  lassign [::clock_arrival::measure $clock] name pins means
  # Leaf nets of the clock: their register pins and each corner's mean offset from the clock's mean.
  set leaves {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    dict lappend leaves [[$iterm getNet] getName] $pin
  }
  set moved 0
  dict for {pin corners} $offsets {
    set late [tcl::mathfunc::max {*}[dict values $corners]]
    if {$late <= $bound} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set own_net [$iterm getNet]
    set domain [eco_clock_domain $own_net]
    lassign [$inst getLocation] x y
    # Candidate leaves: the same gate and inversion, every corner's mean offset within three quarters of the
    # bound, nearest first.
    set candidates {}
    dict for {leaf leaf_pins} $leaves {
      if {$leaf eq [$own_net getName]} {
        continue
      }
      set net [$block findNet $leaf]
      if {[eco_clock_domain $net] ne $domain} {
        continue
      }
      set worst 0
      set shift 1e30
      foreach corner [dict keys $means] {
        set sum 0
        foreach leaf_pin $leaf_pins {
          set sum [expr {$sum + [dict get $pins $leaf_pin $corner]}]
        }
        set offset [expr {($sum / [llength $leaf_pins] - [dict get $means $corner]) * 1e12}]
        set worst [expr {max($worst, abs($offset))}]
        set shift [expr {min($shift, [dict get $corners $corner] - $offset)}]
      }
      if {$worst > 0.75 * $bound} {
        continue
      }
      set nearest ""
      foreach leaf_pin $leaf_pins {
        set sink [[sta::sta_to_db_pin $leaf_pin] getInst]
        lassign [$sink getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $sink $sx $sy]
        }
      }
      lappend candidates [list {*}$nearest $net $worst $shift]
    }
    if {![llength $candidates]} {
      puts [format "Port register %s: %.1f ps late, left: no leaf of %s within %.1f ps of the mean" \
        [get_full_name $pin] $late [lindex $domain 0] [expr {0.75 * $bound}]]
      continue
    }
    # The move lengthens the register's data nets, and clocks it earlier, which its data input pays for. In fix1's
    # first round the fill unit's two AXI response registers, 35.1 ps late behind a slew buffer of that round,
    # moved 124 um from their port paths, and setup at SS fell to -121.6 ps on u_fill.beat_resp_q[1]. A register
    # moves only where the setup slack (ps) at its D pin covers the clock's shift and 0.5 ps for each um of the
    # move, what the tree's own repeated long wire to SRAM 13's registers cost (133 ps over 270 um), and the
    # slack at its outputs covers the move alone; the scan input, timed in shift at 100 MHz, is left out. The
    # nearest leaf that passes takes it, and the round's setup repair follows.
    set best {}
    set refused ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance sink sx sy net worst shift
      set um [expr {double($distance) / [$block getDbUnitsPerMicron]}]
      set short 1e30
      foreach pin_iterm [$inst getITerms] {
        set mterm [[$pin_iterm getMTerm] getName]
        if {$mterm eq "D"} {
          set need [expr {max(0.0, $shift) + 0.5 * $um}]
        } elseif {[$pin_iterm isOutputSignal]} {
          set need [expr {0.5 * $um}]
        } else {
          continue
        }
        set value [get_property [eco_sta_pin $pin_iterm] slack_max]
        if {[string is double -strict $value]} {
          set short [expr {min($short, $value - $need)}]
        }
      }
      if {$short >= 0} {
        set best $candidate
        break
      }
      if {$refused eq ""} {
        set refused [format "%.1f ps short of the setup for the nearest, %.1f um away" [expr {-$short}] $um]
      }
    }
    if {![llength $best]} {
      puts [format "Port register %s: %.1f ps late, left: %s, and no other leaf passes" [get_full_name $pin] \
        $late $refused]
      continue
    }
    lassign $best distance sink sx sy net worst shift
    set um [expr {double($distance) / [$block getDbUnitsPerMicron]}]
    lappend ::eco_clock_nets [$own_net getName] [$net getName]
    eco_move_clock_pin $iterm $net
    $inst setLocation $sx $sy
    $inst setPlacementStatus PLACED
    puts [format "Port register %s: %.1f ps late on %s; moved %.1f um to %s beside %s (leaf within %.1f ps of the mean, clock %.1f ps earlier)" \
      [get_full_name $pin] $late [$own_net getName] $um [$net getName] [$sink getName] $worst $shift]
    incr moved
  }
  return $moved
}

# The named nets estimated again from placement, in place of whatever extraction was read for them.
proc eco_estimate_nets {names} {
  set block [ord::get_db_block]
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name to estimate is gone"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "net $name to estimate has no driver"
    }
    est::estimate_parasitic_net [[eco_sta_pin $driver] net]
  }
  puts "Clock nets estimated again: [llength [lsort -unique $names]]"
}

# The row nearest a point, by its origin's height.
proc eco_nearest_row {x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] row_x row_y
    set bbox [$row getBBox]
    if {$x < [$bbox xMin] || $x > [$bbox xMax]} {
      continue
    }
    if {$best eq "" || abs($row_y - $y) < $best_distance} {
      set best $row
      set best_distance [expr {abs($row_y - $y)}]
    }
  }
  if {$best eq ""} {
    error "no row reaches x = $x"
  }
  return $best
}

# PORT BUFFERS
# The placer pulls a port's buffer toward the port's loads. Where the port's wire reaches its buffer with more
# slew than the limit, the buffer moves beside its pin, inside the core; its own output then drives the wire.
# Returns the number of buffers moved.
proc eco_port_buffer_repair {limit} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set slew [eco_slew $iterm]
    if {$slew <= $limit} {
      continue
    }
    set box [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    # The site is that of the nearest row, in its orientation, for the legalizer to start from: it leaves a
    # cell that is off the site grid where it stands.
    set row [eco_nearest_row $x $y]
    set site_width [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
    set y $row_y
    lassign [$inst getLocation] old_x old_y
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # The extracted parasitics of the buffer's two nets describe the old site: both are estimated again.
    foreach pin_iterm [$inst getITerms] {
      if {[$pin_iterm getNet] ne "NULL" && ![[$pin_iterm getNet] isSpecial]} {
        est::estimate_parasitic_net [[eco_sta_pin $pin_iterm] net]
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "Port %s: buffer %s moved %.1f um to its pin, input slew was %.1f ps" [$bterm getName] \
      [$inst getName] [expr {double([eco_distance $x $y $old_x $old_y]) / $dbu}] $slew]
    incr moved
  }
  return $moved
}

# Pins over a slew limit at the slow corner: all pins, or the clock pins of registers and clock gates alone.
# The worst pin is named.
proc eco_count_slew {limit clock_only} {
  if {$clock_only} {
    set pins [get_pins -hierarchical */CLK]
  } else {
    set pins [get_pins -hierarchical *]
  }
  set count 0
  set worst 0
  set worst_pin ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $limit} {
      incr count
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  return [list $count [format %.1f $worst] $worst_pin]
}

# HOLD CELLS ON SETUP MISSES
# The hold repair takes the HB cell of the most delay for its area and judges the setup room by the fast
# corner's delay, so a cell of 50 ps at the fast corner can take 117 ps at the slow one. On every endpoint
# that misses setup afterwards, the delay cells on its path step down one size at a time, the largest first,
# while the endpoint still misses setup and every path through the cell keeps the hold margin; a step that
# breaks the margin is taken back. Returns the cells stepped down, each with its size before.
proc eco_trim_hold_cells {sizes hold_margin} {
  # The paths are read first and then let go: a cell change makes the timer's path objects stale.
  set work {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max 0 -sort_by_slack] {
    set end_iterm [sta::sta_to_db_pin [$path_end pin]]
    if {$end_iterm eq "NULL"} {
      continue
    }
    set ranked {}
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set name [[$iterm getInst] getName]
      set index [lsearch -exact $sizes [[[$iterm getInst] getMaster] getName]]
      if {$index >= 0 && [lsearch -exact -index 1 $ranked $name] < 0} {
        lappend ranked [list $index $name]
      }
    }
    if {[llength $ranked]} {
      lappend work [list [[$end_iterm getInst] getName]/[[$end_iterm getMTerm] getName] \
        [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]]
    }
  }
  set block [ord::get_db_block]
  set trimmed {}
  foreach item $work {
    lassign $item end_name names
    foreach name $names {
      while {[get_property [sta::find_pin $end_name] slack_max] < 0} {
        set master [[[$block findInst $name] getMaster] getName]
        set index [lsearch -exact $sizes $master]
        if {$index < 0 || $index + 1 >= [llength $sizes]} {
          break
        }
        replace_cell $name [lindex $sizes [expr {$index + 1}]]
        if {[get_property [sta::find_pin $name/Y] slack_min] < $hold_margin} {
          replace_cell $name $master
          break
        }
        if {![dict exists $trimmed $name]} {
          dict set trimmed $name $master
        }
      }
    }
  }
  return $trimmed
}

# A cell stepped down in one mode steps back up, one size at a time toward its size before, where it leaves
# less than the hold margin in the mode now loaded. Returns the number of cells that stepped back.
proc eco_check_trimmed {trimmed sizes hold_margin} {
  set restored 0
  dict for {name before} $trimmed {
    set stepped 0
    while {[get_property [sta::find_pin $name/Y] slack_min] < $hold_margin} {
      set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
      if {$master eq $before} {
        break
      }
      replace_cell $name [lindex $sizes [expr {[lsearch -exact $sizes $master] - 1}]]
      set stepped 1
    }
    incr restored $stepped
  }
  return $restored
}
