source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# CONSTRAINTS
# The views are written with one corner loaded, so that the fast view keeps its own clock-to-output. The
# input slew replaces the SDC's driving cell, whose delay the timing model would add to every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_input_transition 0 [all_inputs]
read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model $handoff/edisto_rfe_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/edisto_rfe.lef
  write_verilog $handoff/edisto_rfe.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $handoff/edisto_rfe.spef
  file copy -force $::env(RESULTS_DIR)/6_final.gds $handoff/edisto_rfe.gds
}
