# ===========================================================================
# floorplan.tcl : fixed outline, rows and tracks
# ===========================================================================

set previous netlist
source $::env(FLOW_DIR)/load.tcl

# ---------------------------------------------------------------------------
# Area of cells and macros
# ---------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ---------------------------------------------------------------------------
# Core and die
# ---------------------------------------------------------------------------

# The outline was fixed at RTL freeze, at 52% utilization of the frozen
# netlist, and the core keeps it as the logic changes.
set width  $::env(CORE_WIDTH)
set height $::env(CORE_HEIGHT)
set margin $::env(CORE_MARGIN)

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan \
  -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $::env(FLOW_BUILD)/floorplan.odb
