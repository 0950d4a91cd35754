# ===========================================================================
# check_case_db.tcl : small placed database for the check cases
# ===========================================================================

# Usage: openroad check_case_db.tcl with KGMP_CASE_NETLIST, KGMP_CASE_CORE
# ("width height" in um) and KGMP_CASE_DB set. Cells are put in one row
# above the macro; legality does not matter to the checks.
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_verilog $::env(KGMP_CASE_NETLIST)
link_design kelowna_gmp

lassign $::env(KGMP_CASE_CORE) width height
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site asap7sc7p5t

# ---------------------------------------------------------------------------
# Placement by hand
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set x [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    $inst setLocation [expr {round(2.0 * $dbu)}] [expr {round(2.0 * $dbu)}]
  } else {
    $inst setLocation $x [expr {round(($height - 0.27) * $dbu)}]
    set x [expr {$x + [$master getWidth]}]
  }
  $inst setPlacementStatus PLACED
}
write_db $::env(KGMP_CASE_DB)
