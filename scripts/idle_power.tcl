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
} else {
  estimate_parasitics -placement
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
  set sum 0.0
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s" $text -> internal switching leakage total]} {
      error "no $group row in $listing"
    }
    if {![string is double -strict $total]} {
      error "unreadable $group row in $listing"
    }
    set sum [expr {$sum + $total}]
  }
  if {![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)\s} $text -> macro]} {
    error "no Macro row in $listing"
  }
  puts [format "%-9s standard cells %8.3f mW, macros %8.3f mW" $run [expr {$sum * 1e3}] [expr {$macro * 1e3}]]
  return $sum
}

set full [cell_power workload]
set idle [cell_power idle]
if {$full <= 0.0} {
  error "full-load power is not positive"
}
set share [expr {100.0 * $idle / $full}]

# ---------------------------------------------------------------------------
# Flops behind clock gates
# ---------------------------------------------------------------------------

set file [open $activity_dir/gated_flops.txt]
set fields [split [string trim [read $file]]]
close $file
if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 0]]} {
  error "unreadable gated_flops.txt"
}
lassign $fields gated flops gated_pct gates

set figure [format "idle %.3f mW is %.1f%% of full load %.3f mW (limit %.0f%%), %s corner; %d of %d flops (%.1f%%) behind %d clock gates" \
              [expr {$idle * 1e3}] $share [expr {$full * 1e3}] $limit_pct $::env(KGMP_POWER_CORNER) \
              $gated $flops $gated_pct $gates]
if {$share > $limit_pct} {
  puts "idle_power: FAIL, $figure"
  exit 1
}
puts "idle_power: PASS, $figure"

} message]} {
  puts "idle_power: FAIL, $message"
  exit 1
}
