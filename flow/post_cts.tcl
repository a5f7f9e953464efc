set block [ord::get_db_block]

# GATED BRANCH BALANCE
# The tree builder balances the branches behind clock gates coarsely, with 226 ps between the registers'
# latencies at the slow corner. Each gate whose registers see the clock early against the mean of their clock
# gets buffers in front of its clock input, one for each buffer delay short. A late gate loses single-load
# buffers that all its registers pass through. Two passes, since a buffer's delay is only estimated.
proc clock_driver_chain {net} {
  set chain {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] > 1} {
      lappend chain $inst
    }
    set net NULL
    foreach iterm $inputs {
      if {[$iterm isClocked] || [llength $inputs] == 1} {
        set net [$iterm getNet]
      }
    }
  }
  return $chain
}

proc late_latency {pin} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc balance_gated_branches {pass buffer_master buffer_delay} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  foreach clock [all_clocks] {
    set gates {}
    set ancestors {}
    set chains {}
    set total 0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set time [late_latency $pin]
      if {$time eq ""} {
        continue
      }
      set total [expr {$total + $time}]
      incr count
      set chain [clock_driver_chain [$iterm getNet]]
      if {![llength $chain]} {
        continue
      }
      set name [[lindex $chain 0] getName]
      dict lappend gates $name $time
      dict set ancestors $name [lmap inst [lrange $chain 1 end] {$inst getName}]
      # single-load buffers between the gate and this register
      set net [$iterm getNet]
      while 1 {
        set inst [[$net getFirstOutput] getInst]
        if {$inst eq [lindex $chain 0]} {
          break
        }
        if {[llength [$net getITerms]] == 2} {
          dict incr chains $name,[$inst getName]
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set net [$input getNet]
          }
        }
      }
    }
    if {!$count} {
      continue
    }
    set target [expr {$total / $count}]
    puts "[get_name $clock]: mean clock latency of the registers [sta::format_time $target 1] ps"
    set added {}
    # gates nearest the root first, so that a gate knows what its ancestors were given
    set depths [lmap name [dict keys $gates] {list $name [llength [dict get $ancestors $name]]}]
    foreach name [lmap entry [lsort -integer -index 1 $depths] {lindex $entry 0}] {
      set times [dict get $gates $name]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set before 0
      foreach ancestor [dict get $ancestors $name] {
        if {[dict exists $added $ancestor]} {
          incr before [dict get $added $ancestor]
        }
      }
      set needed [expr {int(round(($target - $mean) / $buffer_delay)) - $before}]
      set gate [$block findInst $name]
      if {$needed < 0} {
        # late branch: drop single-load buffers that every register of the gate passes
        set removed 0
        foreach key [dict keys $chains $name,*] {
          if {$removed >= -$needed || [dict get $chains $key] != [llength $times]} {
            continue
          }
          set buffer [$block findInst [lindex [split $key ,] 1]]
          foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
              set input [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
              set output [$iterm getNet]
            }
          }
          foreach load [$output getITerms] {
            if {[$load getInst] ne $buffer} {
              $load disconnect
              $load connect $input
            }
          }
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $output
          incr removed
        }
        dict set added $name [expr {-$removed}]
        puts "Clock gate $name: [llength $times] registers at [sta::format_time $mean 1] ps,\
          $removed buffers removed"
        continue
      }
      if {$needed == 0} {
        continue
      }
      dict set added $name $needed
      set clock_iterm ""
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm isClocked]} {
          set clock_iterm $iterm
        }
      }
      set net [$clock_iterm getNet]
      $clock_iterm disconnect
      for {set index 0} {$index < $needed} {incr index} {
        set buffer [odb::dbInst_create $block $buffer_master ${name}_balance_${pass}_$index]
        # a net named as its driver would share that name's entry in the extracted parasitics
        set output [odb::dbNet_create $block ${name}_balance_${pass}_${index}_clock]
        $output setSigType CLOCK
        foreach iterm [$buffer getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
          }
        }
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        set net $output
      }
      $clock_iterm connect $net
      puts "Clock gate $name: [llength $times] registers at [sta::format_time $mean 1] ps,\
        $needed buffers ahead"
    }
  }
}

# DELAY CHAINS
# The tree builder matches each unit gate's register branch to its leaf gate branch with chains of delay
# buffers, which left whole unit branches about 300 ps apart at the slow corner. A chain buffer goes when the
# registers behind it are later, on average, than their clock's mean by more than a buffer delay. One buffer a
# chain goes in each pass, and the tree is timed again before the next.
proc trim_delay_chains {buffer_delay} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set removed 0
  foreach clock [all_clocks] {
    set total 0
    set count 0
    set below {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set time [late_latency $pin]
      if {$time eq ""} {
        continue
      }
      set total [expr {$total + $time}]
      incr count
      set net [$iterm getNet]
      set chain {}
      while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[string match delaybuf_* [$inst getName]]} {
          lappend chain [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
          set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
          break
        }
        set net [$input getNet]
      }
      # the chain buffer nearest the register stands for its chain
      if {[llength $chain]} {
        dict lappend below [lindex $chain 0] $time
      }
    }
    if {!$count} {
      continue
    }
    set target [expr {$total / $count}]
    dict for {name times} $below {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$mean - $buffer_delay < $target} {
        continue
      }
      set buffer [$block findInst $name]
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load getInst] ne $buffer} {
          $load disconnect
          $load connect $input
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }
  return $removed
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
for {set pass 0} {$pass < 10} {incr pass} {
  set removed [trim_delay_chains 20e-12]
  puts "Delay chain pass $pass: $removed buffers removed"
  if {!$removed} {
    break
  }
  estimate_parasitics -placement
}

# One BUFx12f with a light load delays the clock by about 20 ps at the slow corner.
foreach pass {1 2} {
  balance_gated_branches $pass [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] 20e-12
  estimate_parasitics -placement
}

# EARLY SUBTREES
# The fill unit's subtrees stay early after the gated branches are balanced: on release 1.1's routed base its
# leaf nets reached their registers at 472 to 582 ps at SS against a mean of 559 ps, 773 registers sat on
# leaves earlier than 510 ps, and each leaf net's own registers were within 1 to 3 ps of each other. From the
# root down, a tree cell whose registers are all earlier than the clock's mean by at least one buffer delay
# gets buffers ahead of its input, one for each buffer delay by which its latest register stays under the
# mean, and its subtree is then left alone.
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc lift_early_subtrees {pass buffer_master buffer_delay} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
  }
  set inserted 0
  foreach clock [all_clocks] {
    # the tree below each cell: its child cells and its own register latencies
    set children {}
    set own {}
    set top {}
    set queue {}
    foreach source [get_property $clock sources] {
      lappend queue [list [[$block findBTerm [get_full_name $source]] getNet] ""]
    }
    while {[llength $queue]} {
      set next {}
      foreach item $queue {
        lassign $item net parent
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
            continue
          }
          if {[dict exists $registers [$inst getName]]} {
            set time [late_latency [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]
            if {$time ne "" && $parent ne ""} {
              dict lappend own $parent $time
            }
            continue
          }
          if {$parent eq ""} {
            lappend top $inst
          } else {
            dict lappend children $parent $inst
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] $inst]
            }
          }
        }
      }
      set queue $next
    }

    # latest register and count below each cell, children first
    set latest {}
    set all {}
    set order {}
    set stack $top
    while {[llength $stack]} {
      set inst [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      lappend order $inst
      if {[dict exists $children $inst]} {
        lappend stack {*}[dict get $children $inst]
      }
    }
    foreach inst [lreverse $order] {
      set times [expr {[dict exists $own $inst] ? [dict get $own $inst] : {}}]
      if {[dict exists $children $inst]} {
        foreach child [dict get $children $inst] {
          if {[dict exists $all $child]} {
            lappend times {*}[dict get $all $child]
          }
        }
      }
      if {[llength $times]} {
        dict set all $inst $times
      }
    }
    set everything {}
    foreach inst $top {
      if {[dict exists $all $inst]} {
        lappend everything {*}[dict get $all $inst]
      }
    }
    if {![llength $everything]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}]

    # from the root down
    set stack $top
    while {[llength $stack]} {
      set inst [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {![dict exists $all $inst]} {
        continue
      }
      set times [dict get $all $inst]
      set needed [expr {int(($mean - [tcl::mathfunc::max {*}$times]) / $buffer_delay)}]
      if {$needed < 1} {
        if {[dict exists $children $inst]} {
          lappend stack {*}[dict get $children $inst]
        }
        continue
      }
      set input [clock_input $inst]
      set net [$input getNet]
      $input disconnect
      for {set index 0} {$index < $needed} {incr index} {
        set name [$inst getName]_lift_${pass}_$index
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set output [odb::dbNet_create $block ${name}_clock]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        set net $output
        incr inserted
      }
      $input connect $net
    }
  }
  puts "Early subtree pass $pass: $inserted buffers inserted"
}

# A register that hangs on a trunk net beside tree cells is not a subtree of its own. In tree_r2 one such
# register of the fill unit (on clknet_1_0_0_fill_clk_regs) stayed at 509.8 ps at SS while every other
# register reached 549 ps or more. An early register of that kind gets its buffers ahead of its clock pin.
proc lift_early_registers {buffer_master buffer_delay} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set inserted 0
  foreach clock [all_clocks] {
    set pins {}
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set time [late_latency $pin]
      if {$time ne ""} {
        lappend pins [list $iterm $time]
        lappend times $time
      }
    }
    if {![llength $times]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach entry $pins {
      lassign $entry iterm time
      set needed [expr {int(($mean - $time) / $buffer_delay)}]
      set net [$iterm getNet]
      if {$needed < 2} {
        continue
      }
      set trunk 0
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [regexp {^(BUF|ICG|INV|CKINV)} [[$inst getMaster] getName]]} {
          set trunk 1
        }
      }
      if {!$trunk} {
        continue
      }
      set register [$iterm getInst]
      $iterm disconnect
      for {set index 0} {$index < $needed} {incr index} {
        set name [$register getName]_lift_$index
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set output [odb::dbNet_create $block ${name}_clock]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}[$register getLocation]
        $buffer setPlacementStatus PLACED
        set net $output
        incr inserted
      }
      $iterm connect $net
    }
  }
  puts "Early registers on trunk nets: $inserted buffers inserted"
}

foreach pass {1 2} {
  lift_early_subtrees $pass [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] 20e-12
  detailed_placement
  estimate_parasitics -placement
}
lift_early_registers [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] 20e-12
detailed_placement
estimate_parasitics -placement

# LATE LEAVES
# The late tail is a few leaves far from their subtree's centre: on release 1.1's routed base, 258 registers of
# the assembler gate's own branch reached 600 to 635 ps at SS against a mean of 559 ps, one of them behind a
# branch that ran 45 um west and then 160 um east with two long-wire repeaters. Each leaf later than the
# clock's mean by more than late_window moves, with the single-load buffers above it, onto the net of the
# same gated clock that best meets the mean within late_reach, and moves back if it came out later than before
# or earlier than the mean by more than late_window.
proc clock_domain_walk {clock registers} {
  set block [ord::get_db_block]
  set parent {}
  set domain {}
  set own {}
  set nets {}
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue [list [[$block findBTerm [get_full_name $source]] getNet] "" root 0]
  }
  while {[llength $queue]} {
    set next {}
    foreach item $queue {
      lassign $item net driver gate inverted
      dict set nets $net [list $driver $gate $inverted]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[dict exists $registers [$inst getName]]} {
          set time [late_latency [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]
          if {$time ne "" && $driver ne ""} {
            dict lappend own $driver $time
          }
          continue
        }
        dict set parent $inst $driver
        dict set domain $inst $gate
        set master [[$inst getMaster] getName]
        set below [expr {[string match ICG* $master] ? $inst : $gate}]
        set flip [expr {[regexp {^(CK)?INV} $master] ? !$inverted : $inverted}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $inst $below $flip]
          }
        }
      }
    }
    set queue $next
  }
  return [list $parent $domain $own $nets]
}

proc net_latency {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set time [late_latency [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      if {$time ne ""} {
        return $time
      }
    }
  }
  return ""
}

proc net_distance {net inst} {
  lassign [$inst getLocation] x y
  set best ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] ix iy
    set distance [expr {(abs($ix - $x) + abs($iy - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc retap_late_leaves {pass window reach} {
  sta::worst_slack_cmd max
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
  }
  set moves {}
  set considered 0
  set shared 0
  set unmatched 0
  foreach clock [all_clocks] {
    lassign [clock_domain_walk $clock $registers] parent domain own nets
    set everything [concat {*}[dict values $own]]
    if {![llength $everything]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}]
    set drivers {}
    dict for {net entry} $nets {
      dict set drivers [lindex $entry 0] $net
    }
    dict for {leaf times} $own {
      if {![regexp {^BUF} [[$leaf getMaster] getName]]} {
        continue
      }
      set late [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$late < $mean + $window} {
        continue
      }
      incr considered
      if {[dict exists $drivers $leaf] && [llength [[dict get $drivers $leaf] getITerms]] > [llength $times] + 1} {
        incr shared
        continue
      }
      # the top of the single-load chain above the leaf
      set top $leaf
      while 1 {
        set above [dict get $parent $top]
        if {$above eq "" || [string match ICG* [[$above getMaster] getName]]} {
          break
        }
        if {[llength [[[clock_input $top] getNet] getITerms]] != 2 || ![regexp {^BUF} [[$above getMaster] getName]]} {
          break
        }
        set top $above
      }
      set input [clock_input $top]
      set old_net [$input getNet]
      set arrival [late_latency [sta::find_pin [$top getName]/[[$input getMTerm] getName]]]
      set wanted [expr {$arrival - ($late - $mean)}]
      set gate [dict get $domain $top]
      set polarity [lindex [dict get $nets $old_net] 2]

      # nets of the same gated clock, outside the moved chain, earlier than the present tap
      set chain {}
      set cell $leaf
      while {$cell ne $top} {
        lappend chain [[$cell findITerm Y] getNet]
        set cell [dict get $parent $cell]
      }
      lappend chain [[$top findITerm Y] getNet]
      set best ""
      dict for {net entry} $nets {
        if {[lindex $entry 1] ne $gate || [lindex $entry 2] != $polarity || $net eq $old_net || $net in $chain} {
          continue
        }
        set distance [net_distance $net $top]
        if {$distance > $reach} {
          continue
        }
        set time [net_latency $net]
        if {$time eq "" || $time > $arrival - 10e-12} {
          continue
        }
        set cost [expr {abs($time - $wanted) + $distance * 0.5e-12}]
        if {$best eq "" || $cost < $best} {
          set best $cost
          set best_net $net
        }
      }
      if {$best eq ""} {
        incr unmatched
        continue
      }
      $input disconnect
      $input connect $best_net
      lappend moves [list $leaf $top $input $old_net $late $mean]
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set kept 0
  foreach move $moves {
    lassign $move leaf top input old_net late mean
    set times {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set time [late_latency [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
    set now [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$now >= $late || $now < $mean - $window} {
      $input disconnect
      $input connect $old_net
    } else {
      incr kept
    }
  }
  puts "Late leaf pass $pass: $considered late leaves, $shared with other loads, $unmatched without a nearer\
    earlier net, [llength $moves] moved, $kept kept"
}

foreach pass {1 2} {
  retap_late_leaves $pass 30e-12 40
  estimate_parasitics -placement
}

# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of its own. Its input taps the register tree where the SRAM is clocked
# about 90 ps at the slow corner ahead of the registers that drive its inputs, as far as the three lowest
# levels of its branch reach. The SRAM holds its inputs for 50 ps after its clock at every corner, which the
# early clock pays for, and the read path through bank select and rotate gains the same time. The buffer
# stands where the tap's wire passes on its way down, since a long branch on the tap net slowed it by up to
# 250 ps (cts_r1), and a buffer beside a far tap's driver left the east SRAMs 115 ps late however high the tap
# (cts_r5).
# Taps come from the clock paths of the SRAM's input registers, from their enables' clock gates up to the
# SRAM's own net, and the buffer stands within 40 um of the SRAM where such a tap allows. Taps taken from the
# nearest register of the SRAM's own net put the buffer up to 230 um from the data SRAMs, whose clock wires then
# took up to 245 ps with a 555 ps slew, and clocked them up to 180 ps after their write registers at FF
# (hold_tree_r1). The tag SRAMs, whose inputs pass logic after their registers, still tap the branch of the
# nearest register of their own net, with no limit on the distance: held to 40 um, they were clocked 30 to
# 50 ps later.
set sram_lead 90e-12
set sram_buffer_delay 50e-12
set sram_reach 40
set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
estimate_parasitics -placement
sta::worst_slack_cmd max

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

# Nets from a register's clock pin up to the source net, each with its load on the way down, where an SRAM
# buffer on that net stands. A clock gate on the way drops the nets below it. Empty when anything but a buffer
# or a clock gate stands between the two.
proc clock_taps {clock_iterm source_net} {
  set taps {}
  set loads {}
  set load [$clock_iterm getInst]
  set net [$clock_iterm getNet]
  while {$net ne "NULL"} {
    lappend taps $net
    lappend loads $load
    if {$net eq $source_net} {
      return [list $taps $loads]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set load [$driver getInst]
    set master [[$load getMaster] getName]
    if {[string match ICG* $master]} {
      set taps {}
      set loads {}
      set net [[$load findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$load findITerm A] getNet]
    } else {
      break
    }
  }
  return {{} {}}
}

proc site_distance {inst x y} {
  lassign [$inst getLocation] site_x site_y
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs($site_x - $x) + abs($site_y - $y)) / double($microns)}]
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc load_latency {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set time [late_latency [sta_pin $iterm]]
      if {$time ne ""} {
        return $time
      }
    }
  }
  return ""
}

set count 0
set sram_buffers {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name sinks
  set sram [$block findInst $inst_name]
  set iterm [$sram findITerm $pin_name]
  set source_net [$block findNet $net_name]

  # registers that drive the SRAM's inputs, else the registers nearest its clock pin on the same net
  lassign [$iterm getAvgXY] found x y
  set by_distance {}
  foreach sink $sinks {
    lassign $sink sink_name sink_pin
    set sink_iterm [[$block findInst $sink_name] findITerm $sink_pin]
    lassign [$sink_iterm getAvgXY] found sink_x sink_y
    lappend by_distance [list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $sink_iterm]
  }
  set by_distance [lsort -integer -index 0 $by_distance]
  if {![llength $by_distance]} {
    error "SRAM $inst_name: no register shared its clock net"
  }
  set latencies {}
  set input_registers {}
  foreach input [$sram getITerms] {
    if {$input eq $iterm || ![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    set register [register_behind [$input getNet]]
    if {$register ne ""} {
      set register_clock [$register findITerm CLK]
      lappend latencies [late_latency [sta_pin $register_clock]]
      lassign [$register_clock getAvgXY] found register_x register_y
      lappend input_registers [list [expr {abs($register_x - $x) + abs($register_y - $y)}] $register_clock]
    }
  }
  set reference "input registers"
  if {![llength $latencies]} {
    set reference "nearest registers"
    foreach entry [lrange $by_distance 0 15] {
      lappend latencies [late_latency [sta_pin [lindex $entry 1]]]
    }
  }
  set register_latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set target [expr {$register_latency - $sram_lead}]

  # candidate taps: the three lowest nets above the clock gate of each input register, else of the nearest
  # register of the SRAM's own net
  set paths {}
  foreach entry [lsort -integer -index 0 $input_registers] {
    set path [clock_taps [lindex $entry 1] $source_net]
    if {[llength [lindex $path 0]] && $path ni $paths} {
      lappend paths $path
    }
  }
  set reach $sram_reach
  if {![llength $paths]} {
    set reach Inf
    set path [clock_taps [lindex $by_distance 0 1] $source_net]
    if {![llength [lindex $path 0]]} {
      error "SRAM $inst_name: no buffer path from its registers up to $net_name"
    }
    lappend paths $path
  }

  # a site within reach of the SRAM first, then the estimate nearest the target, else the nearest site
  set best_cost ""
  foreach path $paths {
    lassign $path taps sites
    for {set index 0} {$index < min(3, [llength $taps])} {incr index} {
      set time [load_latency [lindex $taps $index]]
      if {$time eq ""} {
        continue
      }
      set estimate [expr {$time + $sram_buffer_delay}]
      set distance [site_distance [lindex $sites $index] $x $y]
      if {$distance <= $reach} {
        set cost [expr {abs($estimate - $target)}]
      } else {
        set cost [expr {1.0 + $distance}]
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [lindex $taps $index]
        set best_estimate $estimate
        set best_index $index
        set best_path $path
        set best_distance $distance
      }
    }
  }
  lassign $best_path taps sites

  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$count]
  set net [odb::dbNet_create $block sram_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[[lindex $sites $best_index] getLocation]
  $buffer setPlacementStatus PLACED

  # The buffer's wire to the SRAM would carry the clock pin's 25 fF over 20 to 75 um. On release 1.1's routed
  # base the SRAMs whose buffers stood 34 to 74 um away had clock pin slews of 65 to 71 ps at TT, against the
  # 60 ps that sign-off holds register clock pins to. A second BUFx12f beside the pin drives it, and the long
  # wire then drives only that repeater's input. The tap passes below time the SRAM with it.
  set repeater [odb::dbInst_create $block $sram_buffer_master sram_clock_repeater_$count]
  set pin_net [odb::dbNet_create $block sram_clock_pin_$count]
  $pin_net setSigType CLOCK
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $pin_net
  $iterm connect $pin_net
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  puts [format "SRAM %s: %s on %s, %.1f um from the SRAM, %s at %.1f ps, tap estimate %.1f ps" $inst_name \
    [$buffer getName] [$best getName] $best_distance $reference [expr {$register_latency * 1e12}] \
    [expr {$best_estimate * 1e12}]]
  lappend sram_buffers [list $buffer $taps $best_index $target $iterm $sites $reach]
  incr count
}

# The estimate leaves out the wire from the buffer to the SRAM, and the buffer's legal site. Each SRAM clocked
# later than its target by more than 15 ps moves up one tap for every 20 ps late, and the tree is legalized
# and timed again. Taps stop two levels above the register's leaf, and at the reach: on the trunks, the SRAM
# buffers and their wires slowed whole branches, and setup before repair fell from -160 to -365 ps.
for {set pass 0} {$pass < 8} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set moved 0
  set adjusted {}
  foreach entry $sram_buffers {
    lassign $entry buffer taps index target iterm sites reach
    set time [late_latency [sta_pin $iterm]]
    set top [expr {min(2, [llength $taps] - 1)}]
    lassign [$iterm getAvgXY] found x y
    while {$top > $index && [site_distance [lindex $sites $top] $x $y] > $reach} {
      incr top -1
    }
    if {$time > $target + 15e-12 && $index < $top} {
      set steps [expr {max(1, int(($time - $target) / 20e-12))}]
      set index [expr {min($index + $steps, $top)}]
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [lindex $taps $index]
      $buffer setLocation {*}[[lindex $sites $index] getLocation]
      incr moved
    }
    lappend adjusted [list $buffer $taps $index $target $iterm $sites $reach]
    if {$pass == 0 || $moved} {
      puts [format "SRAM clock %s: %.1f ps against a target of %.1f ps" [$buffer getName] [expr {$time * 1e12}] \
        [expr {$target * 1e12}]]
    }
  }
  set sram_buffers $adjusted
  puts "SRAM tap pass $pass: $moved buffers moved up"
  if {!$moved} {
    break
  }
}
estimate_parasitics -placement

source $::env(DESIGN_DIR)/scan_relink.tcl
estimate_parasitics -placement

# FUNCTIONAL REPAIR
# Port budgets count from the registers' mean clock arrival, which needs the built tree.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC_FILE)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Setup repair of every violating endpoint would take hours here. It works on the worst 5% and stops after
# 50 moves.
repair_timing_helper -setup -repair_tns 5 -max_iterations 50
# The hold repair counts a pass for every endpoint that it works on, and gives each at most one buffer a driver
# in a sweep. Its default limit of 10,000 passes ended it two sweeps into 9,049 failing endpoints, with the
# worst still at -168 ps. It also stops at the end of a sweep in which a buffer that it tried and took back
# reset its count, which left 313 endpoints under the margin (hold_tree_r1). Another call starts afresh.
set hold_passes 200000
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}]
foreach attempt {1 2 3} {
  repair_timing_helper -hold -max_passes $hold_passes
  if {[sta::worst_slack_cmd min] > $hold_margin - 0.5e-12} {
    break
  }
}

# SHIFT HOLD REPAIR
# The functional mode holds scan_en at 0, so the scan inputs are timed only in shift. Hold is repaired there,
# then the functional constraints come back and setup is checked against the result of the functional repair.
set setup_before [sta::worst_slack_cmd max]
read_sdc $::env(SHIFT_SDC_FILE)
report_worst_slack -min -digits 1
repair_timing_helper -hold -max_passes $hold_passes
read_sdc $::env(FUNCTIONAL_SDC_FILE)
set setup_after [sta::worst_slack_cmd max]
puts "Setup slack before the shift repair [sta::format_time $setup_before 1], after [sta::format_time $setup_after 1]"
if {$setup_after < $setup_before - 2e-12} {
  repair_timing_helper -setup -repair_tns 5 -max_iterations 50
}

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
