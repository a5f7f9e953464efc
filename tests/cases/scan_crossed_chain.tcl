# Deliberately broken: the last flop of the reg_clk chain 16 shifts from the last flop of core_clk chain 3,
# which crosses two chains and two clocks and cuts chain 16's other flops off.
read_db $::env(SCAN_CASE_IN)
set block [ord::get_db_block]

proc last_flop {block chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while 1 {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

set victim [last_flop $block 16]
set donor [last_flop $block 3]
set scan_input [$victim findITerm SI]
$scan_input disconnect
$scan_input connect [[$donor findITerm QN] getNet]
puts "[$victim getName] now shifts from [$donor getName]"

write_db $::env(SCAN_CASE_ODB)
write_verilog $::env(SCAN_CASE_NETLIST)
