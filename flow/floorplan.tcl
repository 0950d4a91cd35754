# ===========================================================================
# floorplan.tcl : core sized from the synthesized area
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

# Width and height are whole sites and rows, so that the rows fill the core.
set site_width 0.054
set row_height 0.270
set core_area  [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set height     [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set width      [expr {$height * $::env(CORE_ASPECT)}]
set width      [expr {round($width / $site_width) * $site_width}]
set height     [expr {round($height / $row_height) * $row_height}]
set margin     $::env(CORE_MARGIN)

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan \
  -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $::env(FLOW_BUILD)/floorplan.odb
