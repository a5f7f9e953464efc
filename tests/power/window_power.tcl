set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES AT THE TYPICAL CORNER
# Every flavour is read, because timing repair and the ECO may use any of them.
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                  OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_32x46.lib

# DESIGN AND CONSTRAINTS
read_db $::env(POWER_DATABASE)
set ::clock_tree_built 1
read_sdc $root/constraints/edisto_rfe_func.sdc

# PARASITICS
# Extracted ones when given, else estimates from the placement
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# ACTIVITY OF ONE WINDOW
read_saif -scope power_top/bench/dut $::env(POWER_ACTIVITY)
report_activity_annotation
report_power
report_power -format json -digits 6 > $::env(POWER_REPORT)
