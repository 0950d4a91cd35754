# ===========================================================================
# clock_tree_report.tcl : skew and insertion delay at SS, TT and FF
# ===========================================================================

# Any error, a missing database or a clock that reaches no register ends
# the check with a failure.
if {[catch {

set skew_limit      80.0
set insertion_limit 350.0
set limited_clocks  {clk_core clk_cli}
set skewed_clocks   {clk_core clk_cli hclk}

if {![info exists ::env(KGMP_CHECK_DB)]} {
  error "no database given in KGMP_CHECK_DB"
}
if {![file isfile $::env(KGMP_CHECK_DB)]} {
  error "no database $::env(KGMP_CHECK_DB)"
}
set ::env(FLOW_BUILD) [file dirname [file normalize $::env(KGMP_CHECK_DB)]]
set previous [file rootname [file tail $::env(KGMP_CHECK_DB)]]
set corners {slow typical fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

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
  # With several scenes defined, extract_parasitics leaves the slow scene
  # without wire parasitics (R09: 365 ps of insertion at SS on clk_core,
  # 494 ps with the sign-off SPEF). The extraction is therefore written to
  # a SPEF and read back for each scene.
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file join $::env(FLOW_BUILD) clock_tree_report.spef]
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  file delete $spef
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Latency at the register clock pins
# ---------------------------------------------------------------------------

# The timer's own figures: the earliest and latest rising clock at any
# register or macro clock pin, and their difference.
set failures {}
set listing [file join $::env(FLOW_BUILD) clock_latency.rpt]
puts [format "%-9s %-9s %9s %9s %9s" corner clock "min ps" "max ps" "skew ps"]
foreach corner $corners {
  foreach clock {clk_core clk_cli hclk scan_clk} {
    report_clock_latency -clocks $clock -scenes $corner > $listing
    set file [open $listing]
    set text [read $file]
    close $file
    if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\n\s+(-?[\d.]+)\s+skew} $text -> low high skew]} {
      error "no latency of $clock at $corner"
    }
    puts [format "%-9s %-9s %9.1f %9.1f %9.1f" $corner $clock $low $high $skew]
    if {$clock in $skewed_clocks && $skew > $skew_limit} {
      lappend failures [format "%s skew %.1f ps at %s, limit %.0f ps" $clock $skew $corner $skew_limit]
    }
    if {$clock in $limited_clocks && $high > $insertion_limit} {
      lappend failures [format "%s insertion %.1f ps at %s, limit %.0f ps" $clock $high $corner $insertion_limit]
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "clock_tree_report: $failure"
  }
  error "[llength $failures] limits exceeded"
}
puts "clock_tree_report: PASS"

} message]} {
  puts "clock_tree_report: FAIL, $message"
  exit 1
}
