set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of its own beside the nearest register that shared its net before the tree,
# on the input of that register's leaf buffer, so the SRAM is clocked with the registers that feed it and
# no leaf carries several SRAM pins.
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name sinks
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach sink $sinks {
    lassign $sink sink_name sink_pin
    set sink_iterm [[$block findInst $sink_name] findITerm $sink_pin]
    lassign [$sink_iterm getAvgXY] found sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sink_iterm
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "SRAM $inst_name/$pin_name: no register shared its net, back on $net_name"
    $iterm connect [$block findNet $net_name]
    continue
  }
  set leaf [$best getNet]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  set master [$leaf_driver getMaster]
  set input ""
  foreach driver_iterm [$leaf_driver getITerms] {
    if {[$driver_iterm isInputSignal]} {
      set input [$driver_iterm getNet]
    }
  }
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$count]
  set net [odb::dbNet_create $block sram_clock_$count]
  $net setSigType CLOCK
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      $buffer_iterm connect $input
    } elseif {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation {*}[[$best getInst] getLocation]
  $buffer setPlacementStatus PLACED
  puts "SRAM $inst_name/$pin_name: [$buffer getName] on [$input getName] beside [[$best getInst] getName],\
    [expr {$best_distance / 1000.0}] um away"
  incr count
}
estimate_parasitics -placement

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

# One BUFx12 with a light load delays the clock by about 23 ps at the slow corner.
set_propagated_clock [all_clocks]
foreach pass {1 2} {
  balance_gated_branches $pass [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] 23e-12
  estimate_parasitics -placement
}

# FUNCTIONAL REPAIR
# Port budgets count from the registers' mean clock arrival, which needs the built tree.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC_FILE)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Setup repair of every violating endpoint would take hours here. It works on the worst 5% and stops after
# 50 moves.
repair_timing_helper -setup -repair_tns 5 -max_iterations 50
repair_timing_helper -hold

# SHIFT HOLD REPAIR
# The functional mode holds scan_en at 0, so the scan inputs are timed only in shift. Hold is repaired there,
# then the functional constraints come back and setup is checked against the result of the functional repair.
set setup_before [sta::worst_slack_cmd max]
read_sdc $::env(SHIFT_SDC_FILE)
report_worst_slack -min -digits 1
repair_timing_helper -hold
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
