# ===========================================================================
# check_sdc_view.tcl : one SDC view read on its own
# ===========================================================================

set corner    $::env(VIEWS_CORNER)
set view      $::env(VIEWS_SDC_VIEW)
set libraries [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
if {![file isfile $view]} {
  error "views: no SDC view $view"
}

# The platform's Liberty warning 1212, which its suppressions file mutes for
# OpenROAD only
suppress_msg 1212
foreach file $::env($libraries) {
  read_liberty $file
}
read_verilog $::env(VIEWS_NETLIST)
link_design kelowna_gmp
read_spef $::env(VIEWS_SPEF)

# ---------------------------------------------------------------------------
# View
# ---------------------------------------------------------------------------

# Read after the SPEF, as the mode constraints are read where the view is
# written, so that both sessions time the port loads alike. The view must
# stand alone, so any file that it sources stops the read.
rename source views_source
proc source {args} {
  error "views: the SDC view sources [lindex $args end]"
}
read_sdc $view
rename source {}
rename views_source source
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[info commands $command] ne ""} {
    error "views: $command is defined after the SDC view"
  }
}
set_propagated_clock [all_clocks]
sta::find_requireds

# ---------------------------------------------------------------------------
# Port slacks for the view check
# ---------------------------------------------------------------------------

set record [open $::env(VIEWS_REPORT) w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $record [format "port %s %s %s" [get_full_name $port] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
puts $record "end"
close $record
