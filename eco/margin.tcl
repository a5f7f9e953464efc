source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] common.tcl]

# The base's final database at 1.0 GHz, with the parasitics that the base's sign-off extracted: the margin
# that the rounds start from.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_BASE_ODB)
read_signoff_timing $::env(FUNCTIONAL_SDC_FILE) [corner_spefs $::env(ECO_MARGIN_SPEF)]
timing_figures base_1g0
vt_counts base
