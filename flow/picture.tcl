# ===========================================================================
# picture.tcl : placed layout written as DEF for the picture
# ===========================================================================

set previous place
source $::env(FLOW_DIR)/load.tcl

write_def $::env(FLOW_BUILD)/place.def
