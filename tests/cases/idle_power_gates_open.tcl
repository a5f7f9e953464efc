# Deliberate test bug: ties the enables of the four unit clock gates high in a copy of a placed or final
# database, given by openroad -db, so that only the leaf gates are left for idle power, and writes it to
# build/cases/idle_power_gates_open.odb.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set block [ord::get_db_block]

set tie ""
foreach inst [$block getInsts] {
  if {$tie eq "" && [string match TIEHI* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getNet]
      }
    }
  }
}
if {$tie eq ""} {
  error "no TIEHI cell to tie the enables to"
}

set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm GCLK] getNet]
  if {$clock ne "NULL" && [$clock getName] in {lookup_clk reorder_clk fill_clk assembler_clk}} {
    set enable [$inst findITerm ENA]
    $enable disconnect
    $enable connect $tie
    incr opened
  }
}
if {$opened != 4} {
  error "found $opened unit clock gates, not 4"
}

file mkdir $root/build/cases
write_db $root/build/cases/idle_power_gates_open.odb
