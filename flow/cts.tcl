set block [ord::get_db_block]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 and above at 19.
set_wire_rc -clock -layer M5

# UNIT CLOCK GATES AT THE ROOT
# A unit gate (a clock gate of the RTL's own, on a clock's source net) moves to the centre of that clock's
# registers, where the root tree branches, so that gated and free branches start from one point. Gates that
# synthesis inferred on register enables stay beside their registers, since their enables come from there.
set registers {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    dict set registers [$inst getName] 1
  }
}
foreach clock [all_clocks] {
  set x 0
  set y 0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set location [$inst getLocation]
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
    incr count
  }
  if {!$count} {
    error "clock [get_name $clock] reaches no register"
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  foreach source [get_property $clock sources] {
    foreach iterm [[$block findNet [get_full_name $source]] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal]} {
        continue
      }
      if {[dict exists $registers [$inst getName]] || [string first . [$inst getName]] < 0} {
        continue
      }
      puts "Clock gate [$inst getName] moves to the root of [get_name $clock]\
        ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the registers. Their
# clock pins leave the tree here, and the post-tree step hangs each one on the register tree beside it.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet -filter "is_clock==1" [$inst getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} {
      continue
    }
    set sinks {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [dict exists $registers [[$load getInst] getName]]} {
        lappend sinks [list [[$load getInst] getName] [[$load getMTerm] getName]]
      }
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] $sinks]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
