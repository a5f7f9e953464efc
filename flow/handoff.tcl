source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# CONSTRAINTS
# The views are written with one corner loaded, so that the fast view keeps its own clock-to-output. They
# are written from a copy of the SDC without its set_driving_cell line, since the timing model would add
# the driving cell's delay on the clock port to every arc; inputs get a zero slew instead.
set ::clock_tree_built 1
set sdc_in [open $::env(HANDOFF_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropped 0
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
set sdc_copy $::env(OBJECTS_DIR)/handoff_${corner}.sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
puts "handoff: $dropped set_driving_cell line(s) left out of $sdc_copy"
read_sdc $sdc_copy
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
