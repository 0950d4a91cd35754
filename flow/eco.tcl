# ===========================================================================
# eco.tcl : timing repair on the routed database
# ===========================================================================

# The stage runs twice: the first pass from the routed database (ECO_FROM
# route, ECO_TO eco1), the second from the first's (ECO_FROM eco1, ECO_TO
# eco). The second repairs what the first pass's own buffers and route
# changed: on the R09 database one pass left hold at -18.3 ps at FF on a
# scan input whose driver's net the slew repair had split, timed before the
# route on the SPEF of the net as it was.
set ::clock_tree_built 1
set previous $::env(ECO_FROM)
set pass     $::env(ECO_TO)
set corners {slow fast}
set spef     $::env(FLOW_BUILD)/${pass}_input.spef
source $::env(FLOW_DIR)/corners.tcl
set_propagated_clock [all_clocks]

proc report_stage {stage} {
  puts "$stage"
  report_worst_slack -max
  report_worst_slack -min
  foreach corner $::corners {
    foreach side {max min} {
      puts "$stage, $corner, $side"
      report_checks -path_delay $side -scenes $corner -format end -group_path_count 1
    }
  }
}

# Elapsed time of each step
set step_start [clock seconds]
proc step_done {step} {
  set now [clock seconds]
  puts "ECO step $step: [expr {$now - $::step_start}] s"
  set ::step_start $now
}

# Master, orientation, place and net of every pin of one instance. The
# master is named without its Vt flavour: the three flavours' LEFs differ
# only in the implant layers, so a Vt swap moves no pin and needs no route.
proc footprint {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} master
  return [list $master [$inst getOrient] {*}[$inst getLocation] $nets]
}

# ---------------------------------------------------------------------------
# Extracted parasitics
# ---------------------------------------------------------------------------

# Extraction reorders and merges every wire of the database, after which
# the detailed router no longer takes the untouched nets as routed. The
# routed database is therefore extracted in a session of its own
# (eco_extract.tcl), and this one reads the SPEF for each scene, before
# the SDC (corners.tcl).
report_stage "routed"
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
step_done "parasitics"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Every cell's footprint is noted first, so that the nets of new, resized,
# moved and reconnected cells can be found and routed again afterwards.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}

global_route -start_incremental

# Slew and capacitance first: on the R09 database 712 pins at SS were over
# their limit, on 131 nets of 50 to 150 um; this left 60 pins on 20 nets.
# A margin of 20% left 33, but for 846 buffers in place of 146, each with
# nets to route again.
repair_design
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
step_done "slew and capacitance repair"

# Setup by Vt swap and sizing alone. On a routed database repair_timing
# takes the parasitics as detailed-route ones and rebuffers along the
# global router's trees, which the incremental router restores from the
# guides. Where those no longer reach every pin, each try failed (RSZ-0075
# on the encapsulator's drivers) or stopped the stage (RSZ-0074, a tree
# that reached one of four pins). Sizing took the R09 database from -60.6
# to +0.6 ps at SS in about a minute.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
source $::env(FLOW_DIR)/hold_stages.tcl

repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence "vt_swap,sizeup"
step_done "setup repair"

# Each pass keeps a record of its own, the input's lines and its own, so
# that the record of the routed database never names a buffer of the ECO.
set input_record [expr {$previous eq "route" ? "hold_buffers.txt" : "hold_buffers_$previous.txt"}]
set file [open $::env(FLOW_BUILD)/$input_record]
set earlier [lsearch -all -inline -not -regexp [split [read $file] \n] {^$}]
close $file
set record [open $::env(FLOW_BUILD)/hold_buffers_$pass.txt w]
puts $record [join $earlier \n]
foreach mode {func scan_shift scan_capture} {
  repair_hold_in_mode $mode $pass $record
}

# Paths from the test inputs (scan_in and scan_en) are repaired again in
# the two scan modes, to a margin of their own. In run R20 sign-off read
# hold at -0.67 ps at FF in both scan modes from scan_in[5] to the scan
# input of pb_rd_data[21], where this stage had repaired every path to its
# margin of 5 ps and the reroute stage read +4.43 ps at the end. A port's
# input delay counts from the register clock pin that at_mean_arrival (the
# sign-off SDC helper) picks nearest the clock's mean arrival. In this
# session the SDC is read before the SPEF, so the pin is picked on the
# unextracted timing: on the routed database of run R22 the scan_clk
# reference arrives 8.3 ps after the mean at FF once the SPEF is read, and
# sign-off may pick another pin. The references and their distance from
# the mean at each corner are written to the log. For the repair, every
# path that a register, a macro or a functional input launches is taken
# out of the hold check, so that only the test-input paths are padded, and
# the check is restored afterwards. The functional inputs are left out
# because under scan_mode their functional setup paths are not timed: in
# R22's first pass this step put a delay cell on line_req in scan_capture,
# and setup at SS fell to -86.8 ps on u_gmp_engine.req_q. The test inputs
# carry no functional path.
set port_hold_margin 20

proc report_port_references {} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set pin $::clock_arrival::chosen($key)
    lassign [::clock_arrival::measure $clock] name pins means
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    foreach corner [dict keys $means] {
      set at   [sta::time_sta_ui [dict get $times $clock $corner]]
      set mean [sta::time_sta_ui [dict get $means $corner]]
      puts [format "port reference %s %s %s: %.1f ps, mean %.1f ps, %+.1f ps from it" \
              $clock $label $corner $at $mean [expr {$at - $mean}]]
    }
  }
}

proc repair_port_hold_in_mode {mode pass record margin} {
  set stage ${mode}_${pass}_ports
  switch $mode {
    scan_shift {
      set_case_analysis 1 [get_ports scan_mode]
      set_disable_timing -from CLK -to D [get_lib_cells */SDF*]
    }
    scan_capture {
      set_case_analysis 1 [get_ports scan_mode]
    }
  }
  set launch [all_registers -clock_pins]
  set macro_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "is_memory"] -filter "is_clock"]
  if {[llength $macro_clocks]} {
    set launch [concat $launch $macro_clocks]
  }
  set_false_path -hold -from $launch
  set functional [get_ports -quiet [lsearch -all -inline -not -regexp \
    [lmap port [all_inputs -no_clocks] {get_full_name $port}] {^(scan_in\[[0-9]+\]|scan_en)$}]]
  set_false_path -hold -from $functional

  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
  }
  puts "hold stage $stage, test-input paths ([expr {[llength [all_inputs -no_clocks]] - [llength $functional]}] ports), margin $margin ps"
  report_checks -path_delay min -scenes fast -format end -group_path_count 5
  repair_timing -hold -hold_margin $margin -max_buffer_percent 30

  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts $record "$stage [$inst getName] [[$inst getMaster] getName]"
      incr added
    }
  }
  flush $record
  puts "hold stage $stage: $added instances"
  report_checks -path_delay min -scenes fast -format end -group_path_count 5

  unset_path_exceptions -hold -from $launch
  unset_path_exceptions -hold -from $functional
  switch $mode {
    scan_shift {
      unset_case_analysis [get_ports scan_mode]
      unset_disable_timing -from CLK -to D [get_lib_cells */SDF*]
    }
    scan_capture {
      unset_case_analysis [get_ports scan_mode]
    }
  }
  report_worst_slack -min
  report_worst_slack -max
}

report_port_references
foreach mode {scan_shift scan_capture} {
  repair_port_hold_in_mode $mode $pass $record $port_hold_margin
}
close $record
step_done "hold repair"

# Cells that kept their master are locked while the new and resized ones
# are legalized. Else the legalizer shifts their neighbours too, and the
# wires of thousands of unchanged nets must be routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [lindex [footprint $inst] 0]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
step_done "legalization"

# ---------------------------------------------------------------------------
# Touched nets
# ---------------------------------------------------------------------------

# The router keeps the wires of a net whose pins moved, so they are removed
# and the nets are routed again in full. A net counts as touched when one
# of its cells is new, removed, resized or moved, or when one of its pins
# was connected elsewhere, as by buffering, pin swapping and cloning. Of a
# cell that stayed in place, only the reconnected pins' nets count: on the
# R09 database, counting every net of such a cell took the nets to route
# again from 465 to 2,287.
set touched [dict create]
set names   {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [footprint $inst]
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    dict unset before $name
    if {$old eq $now} {
      continue
    }
    if {[lrange $old 0 end-1] eq [lrange $now 0 end-1]} {
      foreach was [lindex $old end] is [lindex $now end] {
        if {$was ne $is} {
          lappend names $was $is
        }
      }
      continue
    }
    lappend names {*}[lindex $old end]
  }
  lappend names {*}[lindex $now end]
}
dict for {name old} $before {
  lappend names {*}[lindex $old end]
}
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$name ne "" && $net ne "NULL" && ![$net isSpecial]} {
    dict set touched $name $net
  }
}
set wired 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
}
puts "ECO: [dict size $touched] nets routed again, $wired of them with wires removed"

# The incremental router ends with a small overflow beside the new cells
# (148 edges, at most two tracks over) and would stop there with GRT-0116.
# The overflow is reported and let pass, and the detailed router's
# violation count is the check.
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(FLOW_BUILD)/${pass}_congestion.rpt
step_done "incremental global route"

# ---------------------------------------------------------------------------
# Fill and detailed route
# ---------------------------------------------------------------------------

set fill_cells {}
foreach vt {L R SL} {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${kind}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# The detailed router can stop with DRT-1231, a pin without access point,
# on a net that the ECO left alone. On the R09 database it stops 40% into
# its first pass at the scan-enable pin of an unmoved register, with or
# without the ECO. The routed net meets that pin's M2 bar at both ends.
# The router's log is kept, and after such a stop the nets of the pins
# that it names lose their wires and the route starts again, five times
# at most (six routes). In run R15 the first pass stopped three times, on
# three scan pins of staging registers, and the fourth route ended without
# violation; a limit of three routes had failed the stage. The stops
# repeat exactly when the pass is run again on the same database. A
# router that stops otherwise leaves the database unrouted; it is kept
# for inspection.
set attempt 1
while {1} {
  set log $::env(FLOW_BUILD)/${pass}_route_$attempt.log
  utl::teeFileBegin $log
  set failed [catch {detailed_route \
                       -output_drc $::env(FLOW_BUILD)/${pass}_drc.rpt \
                       -droute_end_iter 64 \
                       -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set file [open $log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
  close $file
  if {$attempt == 6 || ![llength $pins]} {
    write_db $::env(FLOW_BUILD)/${pass}_unrouted.odb
    error $message
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      write_db $::env(FLOW_BUILD)/${pass}_unrouted.odb
      error "ECO: no net on pin $pin, named by DRT-1231"
    }
    set net [$iterm getNet]
    puts "ECO: route $attempt stopped at $pin, net [$net getName] routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # A stopped route leaves the router's own copy of the design behind, and
  # the next detailed_route starts from it. On the R09 database the 2,351
  # violations found before the stop then stayed in the count of every
  # later iteration. pin_access reads the design again from the database,
  # after which the second route ended clean.
  pin_access
  incr attempt
}
step_done "detailed route"
check_antennas

# A route left with violations stops the stage; its database is kept
# under another name for inspection.
set violations [detailed_route_num_drvs]
puts "ECO: $violations routing violations"
if {$violations > 0} {
  write_db $::env(FLOW_BUILD)/${pass}_violations.odb
  error "ECO: detailed route ended with $violations violations"
}
write_db $::env(FLOW_BUILD)/$pass.odb

# ---------------------------------------------------------------------------
# Timing after the route
# ---------------------------------------------------------------------------

# The database is written before this extraction, so the reordered wires
# are never saved, and the extraction can stay in this session.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# With the two scenes of this session defined, extract_parasitics leaves
# the slow scene without wire parasitics (0.54 fF for sign-off's 30.8 fF on
# the R09 final database), so the SPEF is read back for each scene.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/$pass.spef
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_BUILD)/$pass.spef
}
report_stage "repaired and routed"
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
step_done "extraction after the route"
