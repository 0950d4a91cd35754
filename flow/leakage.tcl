# ===========================================================================
# leakage.tcl : higher-Vt cells where the slack allows
# ===========================================================================

# The three Vt flavours of a cell share one layout but for the implant, so
# a swap changes no wire. At SS an SLVT cell leaks about six times as much
# as its LVT twin and an LVT cell six times its RVT twin, and leakage was
# 30% of idle power at SS on the release 1.2 and 1.3 databases. Each cell
# off the clock network is swapped to the highest flavour that keeps its
# setup slack at SS over the margin, the slew of its net under 80% of the
# limit and, for a register, the hold slack of its inputs; the slack it
# reads after the swap decides.
set ::clock_tree_built 1
set previous reroute
set corners {slow fast}
set spef $::env(FLOW_BUILD)/reroute.spef
source $::env(FLOW_DIR)/corners.tcl
set_propagated_clock [all_clocks]

set setup_margin 50.0
set hold_margin  5.0
set slew_limit   256.0

# After replace_cell the incremental worst slack of report_worst_slack can
# read several nanoseconds short while every path is met (R18 database),
# so the worst slack is taken from the paths themselves.
proc worst_slack {side} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  return [get_property $path slack]
}

proc report_leakage {stage} {
  puts "$stage"
  puts [format "worst setup slack %.2f ps, worst hold slack %.2f ps" [worst_slack max] [worst_slack min]]
  puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
  report_power -scene slow
}

proc lib_cell {name} {
  return [lindex [get_lib_cells -quiet */$name] 0]
}

report_leakage "reroute database"
set worst_setup [worst_slack max]
set worst_hold  [worst_slack min]
set slew_misses [sta::max_slew_violation_count]

# ---------------------------------------------------------------------------
# Candidates
# ---------------------------------------------------------------------------

# Clock buffers, gates and the tree's dummy loads set the skew and stay as
# they are. Tie cells stay too: a swapped tie cell drops its constant from
# the incremental timing, which then times paths that the mode disables. Registers are candidates: their clock pins differ by under 0.1
# fF between flavours.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base flavour]} {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[$iterm isOutputSignal] || ![$master isSequential]} {
      set clocked 1
    }
  }
  if {$clocked || [regexp {^(ICG|TIE)} [$master getName]]} {
    continue
  }
  set output [lindex [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==output"] 0]
  if {$output eq ""} {
    continue
  }
  set slack [get_property $output slack_max]
  if {$slack eq "INF" || $slack > 1e6} {
    set slack 1e6
  }
  lappend candidates [list $slack [$inst getName] $base $flavour [$master isSequential]]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "leakage: [llength $candidates] LVT and SLVT cells off the clock network"

# ---------------------------------------------------------------------------
# Swaps, highest slack first
# ---------------------------------------------------------------------------

proc pin_slacks {cell sequential} {
  set slacks {}
  if {$sequential} {
    set pins [get_pins -of_objects $cell]
  } else {
    set pins [get_pins -of_objects $cell -filter "direction==output"]
  }
  foreach pin $pins {
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    lappend slacks [expr {$setup eq "INF" ? 1e6 : $setup}] [expr {$hold eq "INF" ? 1e6 : $hold}]
  }
  return $slacks
}

set swapped [dict create]
set kept 0
foreach candidate $candidates {
  lassign $candidate slack name base flavour sequential
  if {$slack < $setup_margin + 10.0} {
    break
  }
  set cell     [get_cells $name]
  set original [get_property $cell ref_name]
  set before   [pin_slacks $cell $sequential]
  set targets  [list ${base}_ASAP7_75t_R]
  if {$flavour eq "SL"} {
    lappend targets ${base}_ASAP7_75t_L
  }
  set done 0
  foreach target $targets {
    set lib_cell [lib_cell $target]
    if {$lib_cell eq ""} {
      continue
    }
    replace_cell $cell $lib_cell
    set ok 1
    foreach {setup hold} [pin_slacks $cell $sequential] {old_setup old_hold} $before {
      if {$setup < min($old_setup, $setup_margin) || $hold < min($old_hold, $hold_margin)} {
        set ok 0
        break
      }
    }
    if {$ok} {
      set output [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
      foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
        if {[get_property $pin slew_max] > $slew_limit} {
          set ok 0
          break
        }
      }
    }
    if {$ok} {
      dict set swapped $name $original
      set done 1
      break
    }
    replace_cell $cell [lib_cell $original]
  }
  if {!$done} {
    incr kept
  }
}
puts "leakage: [dict size $swapped] cells swapped, $kept kept"

# ---------------------------------------------------------------------------
# Paths that lost slack through a neighbour
# ---------------------------------------------------------------------------

# A swap also changes the load of the cells that drive it, which the check
# above does not read. While the worst setup or hold slack is below its
# value before the swaps (or the margin), the swapped cells on the worst
# path are put back.
# The registers' clock pins move the tree's arrivals by some femtoseconds,
# so the floor has a tolerance of 0.5 ps.
foreach {side floor} [list max [expr {min($worst_setup, $setup_margin) - 0.5}] \
                          min [expr {min($worst_hold, $hold_margin) - 0.5}]] {
  for {set round 0} {$round < 200} {incr round} {
    if {[worst_slack $side] >= $floor} {
      break
    }
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    set restored 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $swapped $name]} {
        replace_cell [get_cells $name] [lib_cell [dict get $swapped $name]]
        dict unset swapped $name
        incr restored
      }
    }
    if {!$restored} {
      report_checks -path_delay $side -format full -digits 1
      error "leakage: worst $side slack [worst_slack $side] below $floor ps on a path without a swapped cell"
    }
    puts "leakage: $restored cells put back on the worst $side path"
  }
  if {[worst_slack $side] < $floor} {
    error "leakage: worst $side slack still below $floor ps after 200 rounds"
  }
}

# A slower driver also slows the edges that its loads pass on, so a net
# that was near the slew limit can go over it. The swapped drivers of a
# missing pin's net, and the swapped drivers of that driver's inputs, are
# put back.
proc swapped_driver {net} {
  set names {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    lappend names [get_full_name [get_cells -of_objects $pin]]
  }
  return $names
}

for {set round 0} {$round < 50 && [sta::max_slew_violation_count] > $slew_misses} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set restored 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $name]]
    set names [swapped_driver $net]
    foreach driver $names {
      foreach input [get_pins -of_objects [get_cells $driver] -filter "direction==input"] {
        lappend names {*}[swapped_driver [get_nets -of_objects $input]]
      }
    }
    foreach name $names {
      if {[dict exists $swapped $name]} {
        replace_cell [get_cells $name] [lib_cell [dict get $swapped $name]]
        dict unset swapped $name
        incr restored
      }
    }
  }
  puts "leakage: $restored cells put back for slew, [sta::max_slew_violation_count] slew misses"
  if {!$restored} {
    break
  }
}
if {[sta::max_slew_violation_count] > $slew_misses} {
  error "leakage: slew misses rose from $slew_misses to [sta::max_slew_violation_count]"
}
puts "leakage: [dict size $swapped] cells swapped"
report_leakage "higher-Vt cells"
write_db $::env(FLOW_BUILD)/leakage.odb
