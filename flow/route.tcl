# ===========================================================================
# route.tcl : detailed route and antenna check
# ===========================================================================

set ::clock_tree_built 1
set previous groute
set corners {slow fast}
source $::env(FLOW_DIR)/corners.tcl
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route \
  -output_drc $::env(FLOW_BUILD)/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

check_antennas

write_db $::env(FLOW_BUILD)/route.odb
