# ===========================================================================
# views_abstract.tcl : LEF abstract, die size and model read-back
# ===========================================================================

read_db $::env(VIEWS_ODB)

# Every layer that holds a shape is obstructed over the extent of the block, so
# M1 to M7 are closed to the top and the pins keep their own layers.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/kelowna_gmp.lef

# ---------------------------------------------------------------------------
# Die size for the view check
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set record [open $::env(VIEWS_CHECK)/die.txt w]
puts $record [format "die %.4f %.4f %.4f %.4f" \
  [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
close $record

# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------

# The timer that reads the models at the top must accept each of them.
foreach corner {SS TT FF} {
  read_liberty $::env(VIEWS_OUT)/kelowna_gmp_$corner.lib
}
