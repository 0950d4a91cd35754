# ===========================================================================
# reroute.tcl : detoured nets with a slew or capacitance miss routed again
# ===========================================================================

# After the ECO stage's second pass (run R13), 62 of the 65 nets with a
# slew miss at SS were routed at more than twice their pins' half-perimeter,
# 32 at more than five times, nearly all in the crossbar's fanout behind
# the first pass's overflowed incremental global route. The resizer plans
# its buffers on a Steiner estimate and does not see such a detour. This
# stage takes the ECO's database and its extraction, removes the wires of
# every net that misses slew or capacitance at SS or FF and is routed at
# more than DETOUR_RATIO times its half-perimeter, routes those nets again
# from a new global route, and writes reroute.odb. No cell is added,
# resized or moved.
set ::clock_tree_built 1
set previous eco
set corners {slow fast}
set spef $::env(FLOW_BUILD)/eco.spef
source $::env(FLOW_DIR)/corners.tcl
set_propagated_clock [all_clocks]

set detour_ratio 2.0

# A rerouted net can come out shorter in total but more resistive to one
# pin: in R13 the first run of this stage took line_data[47] from +85.8 to
# -12.7 ps at SS through one rerouted branch (about 119 ps). Nets whose
# worst setup slack at SS is under this margin keep their wires.
set setup_margin 100.0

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
  puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

report_stage "ECO database"

# ---------------------------------------------------------------------------
# Nets with a miss, and their detour
# ---------------------------------------------------------------------------

set missed [dict create]
foreach corner $corners {
  foreach check {max_slew max_capacitance} {
    sta::redirect_string_begin
    report_check_types -$check -violators -scenes $corner
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          error "reroute: no pin $name from the $check report"
        }
        dict set missed [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
}
puts "reroute: [dict size $missed] nets with a slew or capacitance miss"

set lengths $::env(FLOW_BUILD)/reroute_lengths.txt
report_wire_length -net [dict keys $missed] -detailed_route -file $lengths
set file [open $lengths]
set routed [dict create]
foreach line [split [read $file] \n] {
  if {[regexp {^drt:\s+(\S+)\s+([0-9.]+)} $line -> name length]} {
    dict set routed $name $length
  }
}
close $file

set chosen {}
dict for {name unused} $missed {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set units [$block getDbUnitsPerMicron]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
  if {![dict exists $routed $name]} {
    error "reroute: no routed length for net $name"
  }
  set length [dict get $routed $name]
  set slack [get_property [get_pins -of_objects [get_nets $name] -filter "direction==output"] slack_max]
  if {$length > $detour_ratio * max($span, 1.0) && $slack < $setup_margin} {
    puts [format "reroute: %s kept, worst setup slack %.1f ps" $name $slack]
  } elseif {$length > $detour_ratio * max($span, 1.0)} {
    lappend chosen $net
    puts [format "reroute: %s routed %.1f um for %.1f um of half-perimeter" $name $length $span]
  }
}
puts "reroute: [llength $chosen] nets routed at more than $detour_ratio times their half-perimeter"
if {![llength $chosen]} {
  error "reroute: no net to route again"
}

# ---------------------------------------------------------------------------
# Global and detailed route of the chosen nets
# ---------------------------------------------------------------------------

# The incremental global route keeps the route of a net whose pins stay
# in their global-route cells, even when its wire is removed, its driver
# reconnected or a cell of it moved by a site (R13: 0 of 61 nets and 1 of
# 4 rerouted), so the guides round the detour would stay. The chosen
# nets' wires are removed instead, and a global route of those nets alone
# gives them new guides; every other net keeps its wires and guides.
set names {}
foreach net $chosen {
  lappend names [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_nets_to_route $names
global_route -allow_congestion -verbose
report_wire_length -net $names -global_route -file $::env(FLOW_BUILD)/reroute_lengths_guides.txt

# The router's stop on DRT-1231 is handled as in eco.tcl: the nets of the
# named pins lose their wires, pin access is read again, and the route
# starts again, five times at most (six routes), as in eco.tcl.
set attempt 1
while {1} {
  set log $::env(FLOW_BUILD)/reroute_route_$attempt.log
  utl::teeFileBegin $log
  set failed [catch {detailed_route \
                       -output_drc $::env(FLOW_BUILD)/reroute_drc.rpt \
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
    write_db $::env(FLOW_BUILD)/reroute_unrouted.odb
    error $message
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      write_db $::env(FLOW_BUILD)/reroute_unrouted.odb
      error "reroute: no net on pin $pin, named by DRT-1231"
    }
    set net [$iterm getNet]
    puts "reroute: route $attempt stopped at $pin, net [$net getName] routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  pin_access
  incr attempt
}
check_antennas

set violations [detailed_route_num_drvs]
puts "reroute: $violations routing violations"
if {$violations > 0} {
  write_db $::env(FLOW_BUILD)/reroute_violations.odb
  error "reroute: detailed route ended with $violations violations"
}
write_db $::env(FLOW_BUILD)/reroute.odb

report_wire_length -net [lmap net $chosen {$net getName}] -detailed_route \
  -file $::env(FLOW_BUILD)/reroute_lengths_after.txt

# ---------------------------------------------------------------------------
# Timing after the route
# ---------------------------------------------------------------------------

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/reroute.spef
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_BUILD)/reroute.spef
}
report_stage "routed again"
