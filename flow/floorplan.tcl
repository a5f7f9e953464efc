# MACROS
source $::env(DESIGN_DIR)/macros.tcl

# PINS
source $::env(DESIGN_DIR)/pins.tcl
