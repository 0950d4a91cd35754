# ===========================================================================
# stage_timing.tcl : worst setup and hold per clock at one corner
# ===========================================================================

# KGMP_CHECK_DB names the database and KGMP_CORNER the corner (slow,
# typical or fast). One corner a session, as sign-off times them.
set corner_libs [dict create slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS]
set corner $::env(KGMP_CORNER)
set ::env(SLOW_LIBS) $::env([dict get $corner_libs $corner])
set ::env(FLOW_BUILD) [file dirname [file normalize $::env(KGMP_CHECK_DB)]]
set previous [file rootname [file tail $::env(KGMP_CHECK_DB)]]
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

puts "corner $corner, [expr {$routed ? "extracted" : "placement"}] parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
report_check_types -max_slew -max_capacitance -max_fanout
