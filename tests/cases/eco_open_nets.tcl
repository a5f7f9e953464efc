# Counts the nets without wires in ECO_OPEN_NETS_DB as eco/round_1.tcl does before it writes a round's
# database, and fails where there are any. Bad input: round 1's database from the run that left 6,042 nets
# without wires (eco1g0_r1, first run).
source [file join [file dirname [file normalize [info script]]] .. .. eco open_nets.tcl]
read_db $::env(ECO_OPEN_NETS_DB)
set open_nets [nets_without_wires [ord::get_db_block]]
puts "nets without wires: $open_nets"
if {$open_nets} {
  error "$open_nets nets are left without wires"
}
