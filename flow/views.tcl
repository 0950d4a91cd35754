# ===========================================================================
# views.tcl : Liberty model and port timing of one corner
# ===========================================================================

# Each corner runs in a session of its own. With several corners loaded,
# write_timing_model gives every view the slow corner's clock-to-output.
set corner    $::env(VIEWS_CORNER)
set libraries [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach file $::env($libraries) {
  read_liberty $file
}
read_db   $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The port budgets count from the mean clock arrival of the built tree.
# VIEWS_SDC is the functional mode without a driving cell on the clock
# ports, which write_timing_model would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

set model $::env(VIEWS_OUT)/kelowna_gmp_$corner.lib
write_timing_model -library_name kelowna_gmp_$corner -cell_name kelowna_gmp $model

# ---------------------------------------------------------------------------
# Port paths for the view check
# ---------------------------------------------------------------------------

# One registered input and one registered output for each functional clock,
# each edge. Each report is headed by an "arc" line that the check reads.
set report $::env(VIEWS_CHECK)/timing_$corner.rpt
set sampled_ports {
  clk_core line_req  line_valid
  clk_cli  cli_valid cli_credit_valid
  hclk     ahb_hsel  ahb_hreadyout
}

proc report_port_arcs {report sampled_ports timing} {
  foreach {clock input output} $sampled_ports {
    foreach edge {rise fall} {
      foreach {kind side} {setup max hold min} {
        set header [open $report a]
        puts $header "arc $input $edge $kind $clock $timing"
        close $header
        report_checks -${edge}_from [get_ports $input] -to [get_clocks $clock] \
          -path_delay $side -format full -fields {cap} -digits 3 >> $report
      }
      set header [open $report a]
      puts $header "arc $output $edge clock_to_output $clock $timing"
      close $header
      report_checks -from [get_clocks $clock] -${edge}_to [get_ports $output] \
        -path_delay max -format full -fields {cap} -digits 3 >> $report
    }
  }
}

file delete $report
report_port_arcs $report $sampled_ports derated

# The same paths without the OCV derates, as a note beside any difference
unset_timing_derate
report_port_arcs $report $sampled_ports nominal
