# Usage: NETLIST_DB=X.odb NETLIST_OUT=X.v openroad -no_init -no_splash -exit scripts/write_netlist.tcl
read_db $::env(NETLIST_DB)

# Taps, fill and decap have no function and no model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
