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
# ports, which write_timing_model would count into every arc. Its derates
# are recorded as they are read, for the annotation below.
set derates {}
proc record_derate {command operation} {
  lappend ::derates [lrange $command 1 end]
}
trace add execution set_timing_derate enter record_derate
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
trace remove execution set_timing_derate enter record_derate
set_propagated_clock [all_clocks]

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

# ---------------------------------------------------------------------------
# Derate factors
# ---------------------------------------------------------------------------

# write_timing_model sets the SDC's derates, port delays, clock latencies and
# port loads aside while it builds the model, so its arcs come out nominal.
# The graph is annotated with the derated delays instead. Only global and
# library cell derates, early or late, are read, and any other form stops
# the run.
set factors {}
foreach derate $derates {
  set options [lsearch -all -inline -glob $derate -*]
  set values  [lsearch -all -inline -not -glob $derate -*]
  foreach option $options {
    if {$option ni {-early -late -cell_delay -net_delay -cell_check}} {
      error "views: set_timing_derate $option is not read by the annotation"
    }
  }
  set side  [expr {"-early" in $options ? "min" : "max"}]
  set types {}
  foreach type {cell_delay net_delay cell_check} {
    if {"-$type" in $options} { lappend types $type }
  }
  set cells {*}
  if {[llength $values] == 2} {
    set cells [lmap cell [lindex $values 1] {
      if {[sta::object_type $cell] ne "LibertyCell"} {
        error "views: set_timing_derate on [sta::object_type $cell] is not read by the annotation"
      }
      $cell name
    }]
    if {$types eq {}} { set types cell_delay }
  } elseif {$types eq {}} {
    set types {cell_delay net_delay}
  }
  foreach type $types {
    foreach cell $cells {
      dict set factors $type $side $cell [lindex $values 0]
    }
  }
}

set check_roles {setup hold recovery removal "non-sequential setup" "non-sequential hold" nochange skew width period}

proc factor {factors type side cell} {
  if {[dict exists $factors $type $side $cell]} {
    return [dict get $factors $type $side $cell]
  }
  if {[dict exists $factors $type $side *]} {
    return [dict get $factors $type $side *]
  }
  return 1.0
}

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------

# The model adds the output driver's table from the bare net to the load on
# top of the arrival at the port, so the delays are taken with the outputs
# unloaded. The parasitics are read again because their reduced networks
# keep the port load they were first made with.
set_load 0 [all_outputs]
read_spef $::env(VIEWS_SPEF)
sta::find_delays

# Each arc gets its own delay times its derate, early on the minimum and
# late on the maximum. An SDF round trip is avoided because it merges
# conditional arcs and check values by edge (up to 1.4 ps of hold at FF).
set scene    [sta::cmd_scene]
set arcs     0
set vertices [sta::vertex_iterator]
while {[$vertices has_next]} {
  set edges [[$vertices next] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {$role eq "wire"} {
      set type net_delay
      set cell *
    } else {
      set type [expr {$role in $check_roles ? "cell_check" : "cell_delay"}]
      set cell [[[[$edge from_pin] instance] cell] name]
    }
    set early [factor $factors $type min $cell]
    set late  [factor $factors $type max $cell]
    foreach arc [$edge timing_arcs] {
      sta::set_arc_delay $edge $arc $scene min [expr {$early * [$edge arc_delay $arc $scene min]}]
      sta::set_arc_delay $edge $arc $scene max [expr {$late  * [$edge arc_delay $arc $scene max]}]
      incr arcs
    }
  }
  $edges finish
}
$vertices finish
puts "views: $arcs arcs annotated with their derates"

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

set model $::env(VIEWS_OUT)/kelowna_gmp_$corner.lib
write_timing_model -library_name kelowna_gmp_$corner -cell_name kelowna_gmp $model
