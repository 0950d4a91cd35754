# ===========================================================================
# place_report.tcl : placed timing at the slow corner
# ===========================================================================

set previous place
source $::env(FLOW_DIR)/load.tcl

# Ideal clocks, the flow's merged constraints, 5% derates (10% on the
# macros) and the setup uncertainty of each clock, as the SDC gives them.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set report $::env(FLOW_BUILD)/place_timing.rpt
set paths  $::env(FLOW_BUILD)/place_paths.rpt

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -format end -group_path_count 1 >> $report
report_checks -path_delay min -format end -group_path_count 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Cells by Vt and kind
set counts [dict create L 0 R 0 SL 0]
set total 0
set flops 0
set scan_flops 0
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] && ![string match TAPCELL* $name]} {
    dict incr counts $vt
    incr total
  }
  if {[regexp {^(DFF|SDF)} $name]} { incr flops }
  if {[string match SDF* $name]} { incr scan_flops }
  if {[string match ICG* $name]} { incr gates }
}
set summary [open $report a]
puts $summary "cells $total: LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL] ([format %.1f [expr {100.0 * [dict get $counts SL] / max($total, 1)}]]%)"
puts $summary "flops $flops, scan flops $scan_flops, clock gates $gates"
puts $summary "design area [format %.1f [expr {[rsz::design_area] * 1e12}]] um2"
close $summary

# ---------------------------------------------------------------------------
# Worst paths per clock
# ---------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $paths
