read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

# NET NAMES
# A net named as a cell shares that name's entry in the extracted SPEF and in the written netlist, so neither
# the parasitics nor the netlist reader can tell them apart. Such nets take a suffix; their wires stay.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_net
  if {[$block findNet $new_name] ne "NULL"} {
    error "cannot rename net $name: $new_name exists"
  }
  $net rename $new_name
  incr renamed
}
puts "Nets renamed apart from cells: $renamed"
write_db $::env(RESULTS_DIR)/5_route.odb
