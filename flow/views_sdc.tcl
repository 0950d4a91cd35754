# ===========================================================================
# views_sdc.tcl : port budget references of one mode and corner
# ===========================================================================

set corner    $::env(VIEWS_CORNER)
set mode      $::env(VIEWS_MODE)
set libraries [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach file $::env($libraries) {
  read_liberty $file
}
read_db   $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# ---------------------------------------------------------------------------
# Mode constraints
# ---------------------------------------------------------------------------

# Read after the SPEF with the tree built, as sign-off reads them, so that
# each clock's reference register is the one sign-off picks. Every port
# delay is recorded with the reference pin that it was given.
set references {}
proc record_reference {command operation} {
  set words [lrange $command 1 end]
  set at [lsearch -exact $words -clock]
  if {$at < 0} {
    return
  }
  set clock [get_name [sta::get_clock_error clock [lindex $words $at+1]]]
  set at  [lsearch -exact $words -reference_pin]
  set pin [expr {$at < 0 ? "none" : [lindex $words $at+1]}]
  # A delay without a reference pin (the reset ports' zero arrival) stays
  # as written in the view; it records "none" only for a clock that has no
  # reference at all.
  if {$pin eq "none"} {
    if {![dict exists $::references $clock]} {
      dict set ::references $clock none
    }
    return
  }
  if {[dict exists $::references $clock] && [dict get $::references $clock] ni [list none $pin]} {
    error "views: $clock is given two reference pins"
  }
  dict set ::references $clock $pin
}
trace add execution set_input_delay  enter record_reference
trace add execution set_output_delay enter record_reference
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
trace remove execution set_input_delay  enter record_reference
trace remove execution set_output_delay enter record_reference
set_propagated_clock [all_clocks]
sta::find_requireds

# ---------------------------------------------------------------------------
# Reference arrivals
# ---------------------------------------------------------------------------

# OpenSTA times a -max port delay from the reference pin's late arrival and
# a -min delay from its early one, both after the derates and without
# reconvergence credit. Those two figures are what the view folds in. The
# mean over the clock's registers is recorded beside them.
set record [open $::env(VIEWS_CHECK)/sdc_${mode}_${corner}_references.txt w]
dict for {clock pin} $references {
  set mean [mean_clock_arrival $clock]
  if {$pin eq "none"} {
    puts $record [format "clock %s reference none early 0 late 0 mean %.3f" $clock $mean]
    continue
  }
  set name   [get_full_name $pin]
  set clocks [lmap other [get_property $pin clocks] { get_name $other }]
  if {$clocks ne [list $clock]} {
    error "views: reference $name of $clock is reached by {$clocks}"
  }
  set edge  [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set early [expr {[get_property $pin arrival_min_rise] - $edge}]
  set late  [expr {[get_property $pin arrival_max_rise] - $edge}]
  puts $record [format "clock %s reference %s early %.3f late %.3f mean %.3f" $clock $name $early $late $mean]
}
close $record

# ---------------------------------------------------------------------------
# Port slacks for the view check
# ---------------------------------------------------------------------------

set record [open $::env(VIEWS_CHECK)/sdc_${mode}_${corner}_constraints.txt w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $record [format "port %s %s %s" [get_full_name $port] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
puts $record "end"
close $record
