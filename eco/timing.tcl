source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] common.tcl]

# A round's final database at 1.0 GHz, with the parasitics that sign-off extracted from it, reported as the
# round reported its start.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_final.odb
read_signoff_timing $::env(FUNCTIONAL_SDC_FILE) [corner_spefs $::env(RESULTS_DIR)/eco_end]
timing_figures eco_after
vt_counts after
