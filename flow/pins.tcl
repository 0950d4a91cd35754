# ===========================================================================
# pins.tcl : first pin placement, before the cells are placed
# ===========================================================================

set previous macros
source $::env(FLOW_DIR)/load.tcl

source $::env(FLOW_DIR)/pin_sides.tcl

write_db $::env(FLOW_BUILD)/pins.odb
