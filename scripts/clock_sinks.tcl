# ===========================================================================
# clock_sinks.tcl : clk_core sink arrivals by branch at SS
# ===========================================================================

# The database is KGMP_SINKS_DB. KGMP_SINKS_SPEF, when given, is read as the
# slow corner's parasitics; otherwise placement estimates are used. Any
# error or a clock without sinks ends the script with a failure.
if {[catch {

if {![info exists ::env(KGMP_SINKS_DB)] || ![file isfile $::env(KGMP_SINKS_DB)]} {
  error "no database in KGMP_SINKS_DB"
}
set ::env(FLOW_BUILD) [file dirname [file normalize $::env(KGMP_SINKS_DB)]]
set previous [file rootname [file tail $::env(KGMP_SINKS_DB)]]
set corners {slow}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]

if {[info exists ::env(KGMP_SINKS_SPEF)] && $::env(KGMP_SINKS_SPEF) ne ""} {
  read_spef -corner slow $::env(KGMP_SINKS_SPEF)
  set parasitics "SPEF $::env(KGMP_SINKS_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
sta::worst_slack_cmd max

set clock_name clk_core
if {[info exists ::env(KGMP_SINKS_CLOCK)]} {
  set clock_name $::env(KGMP_SINKS_CLOCK)
}
set bin_width 25.0

# ---------------------------------------------------------------------------
# Tree walk
# ---------------------------------------------------------------------------

# From a sink's clock net up to the clock port: every instance on the way,
# nearest the sink first. Buffers, inverters and delay cells pass their A
# input, a gate its CLK, and a test mux the input that the port reaches.
proc is_repeater {master} {
  regexp {^(BUF|INV|CKINV|HB)} $master
}

proc port_behind {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc chain_above {net} {
  global chain_memo
  set name [$net getName]
  if {[info exists chain_memo($name)]} {
    return $chain_memo($name)
  }
  set result {}
  foreach bterm [$net getBTerms] {
    set result [list port [$bterm getName] {}]
  }
  if {![llength $result]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set result [list port "" {}]
    } else {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[is_repeater $master]} {
        set input [[$inst findITerm A] getNet]
      } elseif {[string match ICG* $master]} {
        set input [[$inst findITerm CLK] getNet]
      } else {
        set input ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
              [port_behind [$iterm getNet]] in {clk_core clk_cli hclk}} {
            set input [$iterm getNet]
          }
        }
      }
      if {$input eq ""} {
        set result [list port "" [list $inst]]
      } else {
        lassign [chain_above $input] kind port upper
        set result [list port $port [concat [list $inst] $upper]]
      }
    }
  }
  set chain_memo($name) $result
  return $result
}

proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL" && $path ne ""} {
      return [expr {[$path arrival] * 1e12}]
    }
  }
  return ""
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

proc input_pin {inst upper_net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $upper_net} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------

# A branch is the client gate above the sink (clones count as their gate),
# a synthesis gate of the shared logic, or none. SRAM clock pins form a
# branch of their own; sinks of a split last-level buffer pair are also
# counted in a row of their own.
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" ||
        ![regexp {^(CLK|clk|rclk|wclk)$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    lassign [chain_above $net] kind port chain
    if {$port ne $clock_name} {
      continue
    }
    set gate ""
    foreach above $chain {
      if {[string match ICG* [[$above getMaster] getName]]} {
        set gate [$above getName]
        break
      }
    }
    if {[$master isBlock]} {
      set branch "SRAM clock pins"
    } elseif {[regexp {g_client_gate\\?\[(\d+)\\?\]} $gate -> client]} {
      set branch "client $client gate"
    } elseif {$gate ne ""} {
      set branch "shared, synthesis gates"
    } else {
      set branch "shared, ungated"
    }
    set leaf [[$net getFirstOutput] getInst]
    set split [expr {[string match *_split* [$leaf getName]] ||
                     [$block findInst "[$leaf getName]_split"] ne "NULL"}]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set time [arrival $pin]
    if {$time eq ""} {
      continue
    }
    set slew [get_property [get_pins $pin] slew_max]
    lassign [$inst getLocation] x y
    lappend sinks [list $pin $branch $split $time [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $chain $slew]
  }
}
if {![llength $sinks]} {
  error "no sink of $clock_name"
}

# ---------------------------------------------------------------------------
# Histogram
# ---------------------------------------------------------------------------

set times [lmap sink $sinks {lindex $sink 3}]
set low  [expr {floor([tcl::mathfunc::min {*}$times] / $bin_width) * $bin_width}]
set high [expr {[tcl::mathfunc::max {*}$times]}]
set bins [expr {int(($high - $low) / $bin_width) + 1}]

set rows {}
foreach sink $sinks {
  lassign $sink pin branch split time
  dict lappend rows $branch $sink
  if {$split} {
    dict lappend rows "split leaves (also above)" $sink
  }
}

puts "clock $clock_name at SS, $parasitics, [llength $sinks] sinks, scan_mode 0"
puts "database $::env(KGMP_SINKS_DB)"
puts ""
set header [format "%-26s %6s %7s %7s %7s %7s" branch sinks "min ps" "mean" "max ps" "slew ps"]
for {set bin 0} {$bin < $bins} {incr bin} {
  append header [format " %5.0f" [expr {$low + $bin * $bin_width}]]
}
puts $header
foreach branch [lsort -dictionary [dict keys $rows]] {
  set members [dict get $rows $branch]
  set values [lmap sink $members {lindex $sink 3}]
  set slews [lmap sink $members {lindex $sink 7}]
  set line [format "%-26s %6d %7.1f %7.1f %7.1f %7.1f" $branch [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values] [tcl::mathfunc::max {*}$slews]]
  set counts [lrepeat $bins 0]
  foreach value $values {
    set bin [expr {int(($value - $low) / $bin_width)}]
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
  }
  foreach count $counts {
    append line [format " %5s" [expr {$count ? $count : "."}]]
  }
  puts $line
}
puts "(columns: sinks whose arrival lies in the $bin_width ps from the value given; slew is the worst at the sinks)"

# ---------------------------------------------------------------------------
# Earliest and latest sinks
# ---------------------------------------------------------------------------

set ordered [lsort -real -index 3 $sinks]
puts ""
puts [format "%-26s %-9s %8s %8s %8s  %s" branch end "ps" "x um" "y um" pin]
foreach branch [lsort -dictionary [dict keys $rows]] {
  set members [lsort -real -index 3 [dict get $rows $branch]]
  foreach {end sink} [list earliest [lindex $members 0] latest [lindex $members end]] {
    lassign $sink pin - - time x y
    puts [format "%-26s %-9s %8.1f %8.1f %8.1f  %s" $branch $end $time $x $y $pin]
  }
}

# ---------------------------------------------------------------------------
# Latest and earliest paths
# ---------------------------------------------------------------------------

# Each stage's delay is its cell arc, and the wire is the time from the
# driver's output to the next input. Cells are grouped as the port
# buffer, the test mux, the clock gate, tree buffers, delay buffers and
# the SRAM clock buffer.
proc stage_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return gate
  }
  if {[string match clock_delay_* $name]} {
    return "delay buffers"
  }
  if {[string match sram_clock_* $name]} {
    return "SRAM clock buffer"
  }
  if {[string match *port* $name] && [is_repeater $master]} {
    return "port buffer"
  }
  if {[is_repeater $master]} {
    return "tree buffers"
  }
  return "test mux"
}

proc decompose {sink} {
  global block
  lassign $sink pin branch split time x y chain slew
  set stages [lreverse $chain]
  set parts [dict create wire 0.0]
  set levels [dict create]
  lassign [chain_above [[[$block findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] end]] getNet]] kind port
  set previous_time 0.0
  set upper_net [[[$block findBTerm $port] getNet] getName]
  puts [format "  %-60s %-18s %8s %8s %8s" stage kind "wire ps" "cell ps" "at ps"]
  foreach inst $stages {
    set input  [input_pin $inst $upper_net]
    set output [output_pin $inst]
    set in_time  [arrival $input]
    set out_time [arrival $output]
    set wire [expr {$in_time - $previous_time}]
    set cell [expr {$out_time - $in_time}]
    set kind [stage_kind $inst]
    dict set parts wire [expr {[dict get $parts wire] + $wire}]
    dict incr levels $kind
    if {![dict exists $parts $kind]} {
      dict set parts $kind 0.0
    }
    dict set parts $kind [expr {[dict get $parts $kind] + $cell}]
    lassign [$inst getLocation] ix iy
    puts [format "  %-60s %-18s %8.1f %8.1f %8.1f  (%.1f, %.1f) %s" [$inst getName] $kind $wire $cell $out_time \
      [expr {double($ix) / [$block getDbUnitsPerMicron]}] [expr {double($iy) / [$block getDbUnitsPerMicron]}] \
      [[$inst getMaster] getName]]
    set previous_time $out_time
    set upper_net [[[$block findITerm $output] getNet] getName]
  }
  set last_wire [expr {$time - $previous_time}]
  dict set parts wire [expr {[dict get $parts wire] + $last_wire}]
  puts [format "  %-60s %-18s %8.1f %8s %8.1f" $pin sink $last_wire "" $time]
  set summary [format "  total %.1f ps:" $time]
  dict for {kind value} $parts {
    set count [expr {[dict exists $levels $kind] ? " ([dict get $levels $kind])" : ""}]
    append summary [format " %s%s %.1f," $kind $count $value]
  }
  puts [string trimright $summary ,]
}

puts ""
puts "latest sink [lindex [lindex $ordered end] 0] ([lindex [lindex $ordered end] 1])"
decompose [lindex $ordered end]
set registers [lmap sink $ordered {expr {[lindex $sink 1] eq "SRAM clock pins" ? [continue] : $sink}}]
puts ""
puts "latest register [lindex [lindex $registers end] 0] ([lindex [lindex $registers end] 1])"
decompose [lindex $registers end]
puts ""
puts "earliest sink [lindex [lindex $ordered 0] 0] ([lindex [lindex $ordered 0] 1])"
decompose [lindex $ordered 0]

} message]} {
  puts "clock_sinks: FAIL, $message"
  puts $::errorInfo
  exit 1
}
