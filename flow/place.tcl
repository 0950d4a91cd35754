# ===========================================================================
# place.tcl : timing-driven global and detailed placement
# ===========================================================================

set previous scan
source $::env(FLOW_DIR)/load.tcl

# Clock wires are estimated on M5, where the tree will be routed.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# A first pass without pins places the cells. The scan chains are then
# stitched by location, the pins follow the cells on their edges, and the
# second pass places everything by timing.
global_placement -skip_io -density $::env(PLACE_DENSITY)

source $::env(FLOW_DIR)/stitch.tcl
source $::env(FLOW_DIR)/pin_sides.tcl

# One tie cell per load. Synthesis leaves a single tie cell for each
# constant and repair_design leaves tie nets alone, so the tie-high net
# spanned the core with 1.3 pF, the D and SETN pins of every reset
# synchronizer among its 283 loads.
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# A buffer at every port that switches. Repair leaves port nets alone, and
# the scan outputs join their chains only in stitch.tcl above.
buffer_ports -inputs -outputs

# Timing-driven placement kept its resizer changes net by net and stalled
# for over ten minutes at 100,000 cells, so placement is wirelength-driven and
# timing is repaired after it.
global_placement -density $::env(PLACE_DENSITY)

# ---------------------------------------------------------------------------
# Electrical repair and legalization
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# Setup repair on the placed netlist, with 50 ps (5% of the clk_core
# period) of margin for what routing takes back (about 60 ps in R02).
repair_timing -setup -setup_margin 50 -repair_tns 100
global_connect

detailed_placement
check_placement

# Cells are mirrored in a session of their own (mirror.tcl): run here,
# optimize_mirroring flipped a different set of cells from run to run
# (33,810 to 33,813 of them in run R15) on a legalized placement that was
# the same byte for byte.
write_db $::env(FLOW_BUILD)/place_legal.odb
