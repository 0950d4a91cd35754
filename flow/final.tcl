# ===========================================================================
# final.tcl : final database, DEF, netlist and extracted timing
# ===========================================================================

set ::clock_tree_built 1
# FINAL_FROM names the stage whose database gives the views.
set previous $::env(FINAL_FROM)
set corners {slow fast}
source $::env(FLOW_DIR)/corners.tcl
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Extraction drops the router's patches, so the views are written first.
write_db      $::env(FLOW_BUILD)/6_final.odb
write_def     $::env(FLOW_BUILD)/6_final.def
write_verilog $::env(FLOW_BUILD)/6_final.v

# ---------------------------------------------------------------------------
# Timing on extracted parasitics
# ---------------------------------------------------------------------------

# The M8 and M9 figures are the extraction rules'; the platform leaves
# them without resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# With the two scenes of this session defined, extract_parasitics leaves
# the slow scene without wire parasitics: on the R09 final database the
# slow scene saw 0.54 fF where sign-off's SPEF has 30.8 fF, and the worst
# setup read +70 ps against sign-off's -62 ps. The extracted parasitics are
# therefore written to a SPEF and read back for each scene, which gave
# -62.4 ps on that database, as sign-off does.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_BUILD)/6_final.spef
}

set report $::env(FLOW_BUILD)/final_timing.rpt
file delete $report
foreach corner $corners {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -format end -group_path_count 1 >> $report
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
