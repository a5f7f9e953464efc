# Bad input for the chain check of flow/scan_relink.tcl, as tree_r2 left chain 14: after the relink, the first
# flop of chain 14 takes its scan input from axi_rdata[9]. Run in openroad after reading the libraries, a tree
# step database and the functional constraints; the check must stop with "scan chain 14 starts from".
set ::env(DESIGN_DIR) flow
source flow/scan_relink.tcl
set block [ord::get_db_block]
set first [lindex [dict get $new_orders 14] 0]
set scan_input [$first findITerm SI]
$scan_input disconnect
$scan_input connect [$block findNet {axi_rdata[9]}]
scan_check_chains $new_orders
puts "scan_relink_bad_start: the check passed a chain that starts from axi_rdata\[9\]"
