# SCAN ORDER BY CLOCK LATENCY
# Placement stitched each region's flops by location and unit branch, before the tree existed, so that a shift
# link can run from an early-clocked flop to a late-clocked one, which then needs hold cells. On release 1.1's
# tree step 10,691 of the 15,620 hold cells sat on scan inputs. Each core chain keeps its flops and its ports,
# and is walked again by leaf clock net, latest net first, so that every link is launched no earlier than it
# is captured, within a bucket of scan_bucket at SS. Nets of one bucket are taken nearest first, and the flops
# of a net nearest first. The register port's chain (16) stays as it is.
set scan_bucket 10e-12
set scan_link_reach 15
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set link_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_link_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set link_buffers 0
set new_orders {}

proc scan_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# The scan flop that drives a scan input, through repeaters; empty where a port or other cell does
proc scan_driver {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![scan_is_repeater $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The port buffers stay: in tree_r2 the first flop of chain 14 kept its place, its scan input left the port
# buffer's net for a moment, and the buffer, its net and the port's input buffer went as dead repeaters.
# The flop was then joined to a freed net, and the chain began at axi_rdata[9] (scan shift check).
proc scan_remove_dead_repeaters {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![scan_is_repeater [$driver getInst]]
        || [string match scan_in_buffer_* [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
    incr removed
  }
  return $removed
}

proc scan_latency {inst} {
  set found ""
  set vertex [lindex [[sta::find_pin [$inst getName]/CLK] vertices] 0]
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

proc scan_point {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest-first walk through items {point payload}, from a point; gives the payloads in order
proc scan_nearest_walk {items from} {
  set walk {}
  set here $from
  while {[llength $items]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [scan_distance $here [lindex $item 0]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set item [lindex $items $best]
    lappend walk [lindex $item 1]
    set here [lindex $item 0]
    set items [lreplace $items $best $best]
  }
  return $walk
}

# Synchronizer flops, which may not end a chain: first stages by name, and the flops that their outputs reach
# through repeaters
set synchronizer {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || ![string match *.first_stage* [$inst getName]]} {
    continue
  }
  dict set synchronizer $inst 1
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[string match SDF* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        dict set synchronizer $load 1
      } elseif {[scan_is_repeater $load]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
}

sta::worst_slack_cmd max
set removed 0
set links_before 0
set links_after 0
for {set chain 0} {$chain < 16} {incr chain} {
  set in_buffer [$block findInst scan_in_buffer_$chain]
  set out_buffer [$block findInst scan_out_buffer_$chain]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    error "scan chain $chain has no port buffer"
  }
  set chain_start [[$in_buffer findITerm Y] getNet]

  # the chain as stitched, traced back from its output
  set flops {}
  set net [[$out_buffer findITerm A] getNet]
  while 1 {
    set flop [scan_driver $net]
    if {$flop eq ""} {
      break
    }
    lappend flops $flop
    set net [[$flop findITerm SI] getNet]
    if {[llength $flops] > 100000} {
      error "scan chain $chain does not end"
    }
  }
  set start_driver [$net getFirstOutput]
  while {$start_driver ne "NULL" && [$start_driver getInst] ne $in_buffer && [scan_is_repeater [$start_driver getInst]]} {
    set start_driver [[[[$start_driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$start_driver eq "NULL" || [$start_driver getInst] ne $in_buffer} {
    error "scan chain $chain does not start at scan_in_buffer_$chain"
  }
  set flops [lreverse $flops]

  # leaf clock nets, latest first, in buckets
  set groups {}
  set latency {}
  foreach flop $flops {
    set clock_net [[$flop findITerm CLK] getNet]
    dict lappend groups $clock_net $flop
    if {![dict exists $latency $clock_net]} {
      dict set latency $clock_net [scan_latency $flop]
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $latency]]
  set buckets {}
  dict for {clock_net members} $groups {
    set bucket [expr {int(($latest - [dict get $latency $clock_net]) / $scan_bucket)}]
    set x 0
    set y 0
    foreach flop $members {
      lassign [scan_point $flop] fx fy
      incr x $fx
      incr y $fy
    }
    set centre [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    dict lappend buckets $bucket [list $centre $clock_net]
  }
  set order {}
  set here [lrange [[$in_buffer findITerm Y] getAvgXY] 1 2]
  foreach bucket [lsort -integer [dict keys $buckets]] {
    foreach clock_net [scan_nearest_walk [dict get $buckets $bucket] $here] {
      set items [lmap flop [dict get $groups $clock_net] {list [scan_point $flop] $flop}]
      set walk [scan_nearest_walk $items $here]
      lappend order {*}$walk
      set here [scan_point [lindex $walk end]]
    }
  }

  # a synchronizer flop may not end the chain
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [dict exists $synchronizer [lindex $order $last]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan chain $chain holds synchronizer flops only"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  if {[lsort $order] ne [lsort $flops]} {
    error "scan chain $chain lost or gained flops in its new order"
  }
  dict set new_orders $chain $order

  # links whose capture is clocked later than their launch by more than a bucket, before and after
  foreach list [list $flops $order] name {links_before links_after} {
    foreach from [lrange $list 0 end-1] to [lrange $list 1 end] {
      if {[scan_latency $to] - [scan_latency $from] > $scan_bucket} {
        incr $name
      }
    }
  }

  # relink
  # A flop's QN also drives its functional loads. Where the next flop lies more than scan_link_reach away, a
  # BUFx2 beside the launching flop drives the link, so that the link's wire stays off the functional paths.
  # tree_r1 linked without it: its scan wire grew from 46.4 to 64.6 mm, and its routed setup came out at
  # -79.4 ps against -61.7 on release 1.1's base.
  set previous $chain_start
  set launcher ""
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    set old [$scan_input getNet]
    if {$old eq $previous} {
      set previous [[$flop findITerm QN] getNet]
      set launcher $flop
      continue
    }
    $scan_input disconnect
    if {$old ne "NULL"} {
      incr removed [scan_remove_dead_repeaters $old]
    }
    if {$launcher ne "" && [scan_distance [scan_point $launcher] [scan_point $flop]] > $scan_link_reach * $microns} {
      set buffer [odb::dbInst_create $block $link_master scan_link_buffer_$link_buffers]
      set link [odb::dbNet_create $block scan_link_$link_buffers]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $link
      $buffer setLocation {*}[$launcher getLocation]
      $buffer setPlacementStatus PLACED
      set previous $link
      incr link_buffers
    }
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    set launcher $flop
  }
  # The chain now ends on its earliest leaf, wherever that lies, and the last flop's QN would drive the wire to
  # the scan output's buffer at the die edge: in tree_r4's tree step such a link (u_axi.address_q[26] to
  # scan_out[5], 60 fF) missed setup in functional mode by 374.6 ps before repair, and the repair spent its
  # moves on these ports. A BUFx2 there still left -170.9 ps, so that link takes a BUFx12f.
  set output [$out_buffer findITerm A]
  set old [$output getNet]
  $output disconnect
  if {$old ne "NULL"} {
    incr removed [scan_remove_dead_repeaters $old]
  }
  if {[scan_distance [scan_point $launcher] [scan_point $out_buffer]] > $scan_link_reach * $microns} {
    set buffer [odb::dbInst_create $block $port_link_master scan_link_buffer_$link_buffers]
    set link [odb::dbNet_create $block scan_link_$link_buffers]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $link
    $buffer setLocation {*}[$launcher getLocation]
    $buffer setPlacementStatus PLACED
    set previous $link
    incr link_buffers
  }
  $output connect $previous
}
# CHECK
# Each core chain is traced back from its scan output through flops and repeaters, and must reach its own
# scan input port through exactly its flops in the new order.
proc scan_check_chains {orders} {
  set block [ord::get_db_block]
  dict for {chain order} $orders {
    set traced {}
    set net [[[$block findInst scan_out_buffer_$chain] findITerm A] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "scan chain $chain reaches the undriven net [$net getName]"
      }
      set inst [$driver getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend traced $inst
        set net [[$inst findITerm SI] getNet]
      } elseif {[scan_is_repeater $inst]} {
        set net [[$inst findITerm A] getNet]
      } else {
        error "scan chain $chain reaches [$inst getName], neither a scan flop nor a repeater"
      }
    }
    set port [expr {$net eq "NULL" ? "an open pin" : [[lindex [$net getBTerms] 0] getName]}]
    if {$port ne "scan_in\[$chain\]"} {
      error "scan chain $chain starts from $port"
    }
    if {[lreverse $traced] ne $order} {
      error "scan chain $chain as traced differs from its new order"
    }
  }
}
scan_check_chains $new_orders

puts "Scan links captured later than launched by more than [sta::format_time $scan_bucket 1] ps:\
  $links_before before, $links_after after; repeaters removed $removed; link buffers $link_buffers"
