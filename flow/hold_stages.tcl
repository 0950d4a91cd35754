# ===========================================================================
# hold_stages.tcl : hold repair in one mode, new instances recorded
# ===========================================================================

# The mode is set by case analysis on the merged constraints. In shift the
# D checks of the scan flops are disabled, so that only the chain and scan
# enable paths count; OpenSTA would stop every gated clock with scan_en held
# at 1. Each new instance is written to the record as "stage instance
# master", the stage being the mode and the corner.
proc repair_hold_in_mode {mode corner record} {
  set stage ${mode}_$corner
  switch $mode {
    func {
      set_case_analysis 0 [get_ports {scan_mode scan_en}]
    }
    scan_shift {
      set_case_analysis 1 [get_ports scan_mode]
      set_disable_timing -from CLK -to D [get_lib_cells */SDF*]
    }
    scan_capture {
      set_case_analysis 1 [get_ports scan_mode]
    }
  }

  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
  }
  puts "hold stage $stage"
  report_worst_slack -min
  repair_timing -hold -hold_margin 5 -max_buffer_percent 30

  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts $record "$stage [$inst getName] [[$inst getMaster] getName]"
      incr added
    }
  }
  flush $record
  puts "hold stage $stage: $added instances"
  report_worst_slack -min
  report_worst_slack -max

  switch $mode {
    func {
      unset_case_analysis [get_ports {scan_mode scan_en}]
    }
    scan_shift {
      unset_case_analysis [get_ports scan_mode]
      unset_disable_timing -from CLK -to D [get_lib_cells */SDF*]
    }
    scan_capture {
      unset_case_analysis [get_ports scan_mode]
    }
  }
}
