# ===========================================================================
# mirror.tcl : cells mirrored for wirelength, in a session of their own
# ===========================================================================

# optimize_mirroring flips cells where that shortens their nets (1.2% of
# HPWL in run R15). Run at the end of the placement session, it flipped a
# different set of cells from run to run on the same legalized placement;
# run on that placement read from its database, it gave the same database
# byte for byte in every run (run R16). It is therefore run here, on the
# database that place.tcl writes.
set previous place_legal
source $::env(FLOW_DIR)/load.tcl

optimize_mirroring
check_placement

write_db $::env(FLOW_BUILD)/place.odb
