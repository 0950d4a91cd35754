# ===========================================================================
# idle_power.tcl : idle standard-cell power against full load
# ===========================================================================

# Any error, a missing file or an unread report ends the check with a
# failure.
if {[catch {

set limit_pct 20.0

foreach name {KGMP_CHECK_DB KGMP_POWER_DIR KGMP_POWER_LIBS KGMP_POWER_SDC KGMP_POWER_CORNER PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setting $name is not given"
  }
}
set activity_dir $::env(KGMP_POWER_DIR)
foreach file [list $::env(KGMP_CHECK_DB) $::env(KGMP_POWER_SDC) \
                $activity_dir/workload_activity.tcl $activity_dir/idle_activity.tcl \
                $activity_dir/gated_flops.txt] {
  if {![file isfile $file]} {
    error "no file $file"
  }
}

# ---------------------------------------------------------------------------
# Libraries, database, constraints
# ---------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(KGMP_POWER_LIBS) {
  if {![file isfile $lib]} {
    error "no library $lib"
  }
  read_liberty $lib
}
read_db $::env(KGMP_CHECK_DB)
read_sdc $::env(KGMP_POWER_SDC)

# ---------------------------------------------------------------------------
# Corner
# ---------------------------------------------------------------------------

# Every standard-cell library must give the same process corner, voltage
# and temperature. The macro views are typical only and are left out.
set conditions {}
foreach lib $::env(KGMP_POWER_LIBS) {
  if {[string match */fake* $lib]} {
    continue
  }
  if {![regexp {_(SS|TT|FF)_} [file tail $lib] -> process]} {
    error "no process corner in the name of $lib"
  }
  set file [open $lib]
  if {[string match *.gz $lib]} {
    zlib push gunzip $file
  }
  set head [read $file 16384]
  close $file
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage]
      || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $head -> temperature]} {
    error "no nominal voltage or temperature in $lib"
  }
  lappend conditions [format "%s, %g V, %g C" $process $voltage $temperature]
}
set conditions [lsort -unique $conditions]
if {[llength $conditions] != 1} {
  error "the libraries of corner $::env(KGMP_POWER_CORNER) differ: [join $conditions {; }]"
}
set corner [lindex $conditions 0]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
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
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ---------------------------------------------------------------------------
# Power of each run
# ---------------------------------------------------------------------------

# Standard cells are the sequential, combinational and clock groups of the
# report; macros and pads are left out.
proc cell_power {run} {
  global activity_dir

  # Clock ports keep the activity of their clock, which the timer will not
  # let a file override.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set file [open $activity_dir/${run}_activity.tcl]
  set lines [split [string trim [read $file]] \n]
  close $file
  set expected 0
  set cut 0
  set example ""
  set set_pins {}
  foreach line $lines {
    if {![regexp {^set_power_activity (-pins|-input_ports) \[(get_pins|get_ports) \{(\S+)\}\] -density (\S+) -duty (\S+)$} \
            $line -> option getter name density duty]} {
      error "unreadable line in ${run}_activity.tcl: $line"
    }
    if {$option eq "-input_ports" && $name in $clock_ports} {
      continue
    }
    set objects [$getter $name]
    set_power_activity $option $objects -density $density -duty $duty
    incr expected
    if {$option eq "-pins" && $density > 0} {
      lappend set_pins $objects $density
    }
  }

  # The timer caps the activity of a pin by its slew, which before the
  # clock trees are built holds the clock nets far below their rate. The
  # densities are per picosecond, the library time unit.
  foreach {objects density} $set_pins {
    set seen [lindex [get_property $objects activity] 0]
    if {$seen < 0.99 * $density * 1e12} {
      incr cut
      if {$example eq ""} {
        set example [format "%s %.3g/s set, %.3g/s used, slew %.0f ps" [get_full_name $objects] \
                       [expr {$density * 1e12}] $seen [get_property $objects slew_max]]
      }
    }
  }
  if {$cut} {
    error "the timer cut the activity of $cut pins of the $run run, e.g. $example"
  }

  # Every remaining line must have reached its pin.
  set listing $activity_dir/${run}_annotation.rpt
  report_activity_annotation -report_annotated > $listing
  set file [open $listing]
  set annotated [regexp -all -line {^\s*user\s} [read $file]]
  close $file
  if {$annotated != $expected} {
    error "$annotated of $expected activities of the $run run reached a pin"
  }

  set listing $activity_dir/${run}_$::env(KGMP_POWER_CORNER)_power.rpt
  report_power -digits 6 > $listing
  set file [open $listing]
  set text [read $file]
  close $file
  set parts [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s" $text -> internal switching leakage total]} {
      error "no $group row in $listing"
    }
    foreach part {internal switching leakage total} {
      if {![string is double -strict [set $part]]} {
        error "unreadable $group row in $listing"
      }
      dict set parts $part [expr {[dict get $parts $part] + [set $part]}]
    }
  }
  if {![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)\s} $text -> macro]
      || ![string is double -strict $macro]} {
    error "no Macro row in $listing"
  }
  dict set parts macro $macro
  return $parts
}

proc milliwatts {value} {
  return [format "%.3f" [expr {$value * 1e3}]]
}

set power [dict create workload [cell_power workload] idle [cell_power idle]]
set full [dict get $power workload total]
set idle [dict get $power idle total]
if {$full <= 0.0} {
  error "full-load power is not positive"
}
set share [expr {100.0 * $idle / $full}]

puts "Standard-cell power at $corner, $parasitics parasitics (mW); dynamic is internal plus switching"
puts [format "%-10s %10s %10s %10s %10s %10s %10s" run internal switching dynamic leakage total macros]
foreach run {workload idle} {
  set parts [dict get $power $run]
  puts [format "%-10s %10s %10s %10s %10s %10s %10s" $run \
          [milliwatts [dict get $parts internal]] [milliwatts [dict get $parts switching]] \
          [milliwatts [expr {[dict get $parts internal] + [dict get $parts switching]}]] \
          [milliwatts [dict get $parts leakage]] [milliwatts [dict get $parts total]] \
          [milliwatts [dict get $parts macro]]]
}
set idle_dynamic [expr {[dict get $power idle internal] + [dict get $power idle switching]}]
set full_dynamic [expr {[dict get $power workload internal] + [dict get $power workload switching]}]
puts [format "%-10s %10s %10s %9.1f%% %9.1f%% %9.1f%%" idle/full "" "" \
        [expr {$full_dynamic > 0.0 ? 100.0 * $idle_dynamic / $full_dynamic : 0.0}] \
        [expr {[dict get $power workload leakage] > 0.0 ? 100.0 * [dict get $power idle leakage] / [dict get $power workload leakage] : 0.0}] \
        $share]

# ---------------------------------------------------------------------------
# Flops behind clock gates
# ---------------------------------------------------------------------------

set file [open $activity_dir/gated_flops.txt]
set lines [split [string trim [read $file]] \n]
close $file
set flops 0
set series ""
set gate_rows {}
set ungated_rows {}
foreach line $lines {
  if {[regexp {^flops (\d+)$} $line -> flops]} {
    continue
  }
  if {[regexp {^gate (clk_cli_root|client_branch|bank) (\S+) (\d+) (\d+) (\d+)$} $line -> kind root gates cells count]} {
    lappend gate_rows [list $kind $root $gates $cells $count]
    continue
  }
  if {[regexp {^ungated (\S+) (\S+) (\d+) (.+)$} $line -> root unit count reason]} {
    lappend ungated_rows [list $root $unit $count $reason]
    continue
  }
  if {[regexp {^series (\d+)$} $line -> series]} {
    continue
  }
  error "unreadable line in gated_flops.txt: $line"
}
if {$flops == 0 || $series eq "" || ![llength $gate_rows]} {
  error "gated_flops.txt lacks the flop count, the gate rows or the series count"
}
set gated 0
set gates_total 0
set cells_total 0
foreach row $gate_rows {
  lassign $row kind root gates cells count
  incr gated $count
  incr gates_total $gates
  incr cells_total $cells
}
set left 0
foreach row $ungated_rows {
  incr left [lindex $row 2]
}
if {$gated + $left != $flops} {
  error "gated_flops.txt counts $gated gated and $left ungated flops, not $flops"
}
set gated_pct [expr {100.0 * $gated / $flops}]

set kind_names [dict create clk_cli_root "clk_cli root gate" client_branch "clk_core client branch gates" \
                  bank "synthesized bank gates"]
set kind_shares [dict create]
puts ""
puts [format "Flops behind clock gates: %d of %d (%.1f%%), %d gates in %d cells, %d flops behind two gates in series" \
        $gated $flops $gated_pct $gates_total $cells_total $series]
puts [format "%-30s %-9s %6s %6s %7s %7s" gate root gates cells flops share]
foreach row $gate_rows {
  lassign $row kind root gates cells count
  dict incr kind_shares $kind $count
  puts [format "%-30s %-9s %6d %6d %7d %6.2f%%" [dict get $kind_names $kind] $root $gates $cells $count \
          [expr {100.0 * $count / $flops}]]
}
puts [format "%-30s %-9s %6s %6s %7d %6.2f%%" "ungated roots" "" "" "" $left [expr {100.0 * $left / $flops}]]
puts ""
puts "Flops on ungated roots by root and unit"
puts [format "%-9s %-20s %7s %7s  %s" root unit flops share reason]
foreach row $ungated_rows {
  lassign $row root unit count reason
  puts [format "%-9s %-20s %7d %6.2f%%  %s" $root $unit $count [expr {100.0 * $count / $flops}] $reason]
}

set split {}
dict for {kind count} $kind_shares {
  lappend split [format "%s %.1f%%" [dict get $kind_names $kind] [expr {100.0 * $count / $flops}]]
}
set figure [format "idle %.3f mW is %.1f%% of full load %.3f mW (limit %.0f%%) at %s; dynamic %.3f of %.3f mW, leakage %.3f of %.3f mW; %d of %d flops (%.1f%%) behind %d clock gates: %s" \
              [expr {$idle * 1e3}] $share [expr {$full * 1e3}] $limit_pct $corner \
              [expr {$idle_dynamic * 1e3}] [expr {$full_dynamic * 1e3}] \
              [expr {[dict get $power idle leakage] * 1e3}] [expr {[dict get $power workload leakage] * 1e3}] \
              $gated $flops $gated_pct $gates_total [join $split {, }]]
if {$share > $limit_pct} {
  puts "idle_power: FAIL, $figure"
  exit 1
}
puts "idle_power: PASS, $figure"

} message]} {
  puts "idle_power: FAIL, $message"
  exit 1
}
