# ===========================================================================
# cts.tcl : clock trees, setup repair and hold repair at SS
# ===========================================================================

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------

# Each functional root passes its test mux, and each mux drives one root
# buffer of its tree. The clk_cli root gate and the eight client gates of
# clk_core head their own subtrees; the builder balances them against the
# ungated sinks of the same root.
#
# The three trees are matched to the insertion delay of clk_core, near
# 300 ps at SS, so that the crossings in the scan modes, where scan_clk
# drives all three, need few hold buffers. The smaller trees get delay
# buffers after their mux.
#
# The SRAM clock pins are taken off before the tree and joined afterwards to
# the leaf net of the ungated registers that drive their inputs, so that a
# macro input sees the clock of its own register.
#
# Clock wires are estimated on M5 and routed on M4 to M6 at twice the
# minimum spacing of each layer. Tree cells are SLVT, because a tree with a
# gate in series reaches the 350 ps limit at SS even so.

set previous place
source $::env(FLOW_DIR)/load.tcl
set_wire_rc -clock -layer M5

set db [ord::get_db]

# ---------------------------------------------------------------------------
# Test muxes and clock gates
# ---------------------------------------------------------------------------

# Synthesis mapped the muxes to RVT and-or cells of the smallest drive, and
# the gates are x1 and x2 LVT. All stand in series with the tree, where
# they cost about 60 ps at SS, so they become SLVT of the next drives.
foreach port {clk_core clk_cli hclk scan_clk} {
  foreach iterm [[$block findNet $port] getITerms] {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    regsub {x1_} $name {x2_} faster
    regsub {_(R|L)$} $faster {_SL} faster
    $inst swapMaster [$db findMaster $faster]
    puts "test mux [$inst getName]: $name -> $faster"
  }
}

set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
    incr gates
  }
}
puts "clock gates now ICGx4_ASAP7_75t_SL: $gates"

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------

set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off: [llength $sram_clocks]"

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

create_ndr -name clock_spacing \
  -spacing {M4 0.048 M5 0.048 M6 0.064} \
  -width   {M4 0.024 M5 0.024 M6 0.032}

estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -balance_levels \
  -obstruction_aware \
  -apply_ndr none
assign_ndr -ndr clock_spacing -all_clocks

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# SRAM clock pins onto leaf nets
# ---------------------------------------------------------------------------

# A leaf net qualifies when the tree above it reaches the pin's old net
# through buffers and inverters only, so that no register gate stands
# between. Of the qualifying nets that clock the macro's input registers,
# the one whose driver is nearest the clock pin is taken. Where every input
# register stands behind a gate of its own, the nearest qualifying leaf net
# of the same root serves.
proc root_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      return [$net getName]
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
  }
}

set leaf_root {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {![dict exists $leaf_root [$net getName]]} {
    dict set leaf_root [$net getName] [root_of $net]
  }
}

foreach entry $sram_clocks {
  lassign $entry clock_pin old_net
  set macro [$clock_pin getInst]
  set votes {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} {
      continue
    }
    set register_clock [[$driver getInst] findITerm CLK]
    if {$register_clock eq "NULL" || [$register_clock getNet] eq "NULL"} {
      continue
    }
    set leaf [[$register_clock getNet] getName]
    if {[dict exists $leaf_root $leaf] && [dict get $leaf_root $leaf] eq $old_net} {
      dict incr votes $leaf
    }
  }

  set pin_box [$clock_pin getBBox]
  set x [$pin_box xMin]
  set y [$pin_box yMin]
  set best_distance inf
  if {[dict size $votes]} {
    set candidates [dict keys $votes]
    set how "input registers"
  } else {
    set candidates [lmap {candidate root} $leaf_root {expr {$root eq $old_net ? $candidate : [continue]}}]
    set how "nearest leaf"
  }
  foreach candidate $candidates {
    set driver [[$block findNet $candidate] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set leaf $candidate
    }
  }
  $clock_pin connect [$block findNet $leaf]
  puts "SRAM [$macro getName] [[$clock_pin getMTerm] getName]: $old_net -> $leaf ($how)"
}
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Matched insertion delay
# ---------------------------------------------------------------------------

# clk_cli and hclk get delay buffers after their mux until their mean
# arrival at SS is within 15 ps of that of clk_core, clk_cli at most up to
# 340 ps, below its insertion limit. The mean is taken over every sixteenth
# register, since tracing all 13,000 takes a minute a pass. A buffer adds
# about 17 ps at SS, so each round adds one for every 20 ps still missing.
set ::clock_tree_built 1

proc mean_arrivals {} {
  sta::worst_slack_cmd max
  set times {}
  set index 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[incr index] % 16} {
      continue
    }
    dict for {clock by_corner} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {name seconds} $by_corner {
        dict lappend times $clock [expr {$seconds * 1e12}]
      }
    }
  }
  dict map {clock values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}
}

set before [mean_arrivals]
set means  $before
set targets [dict create \
  clk_cli [expr {min([dict get $before clk_core], 340.0)}] \
  hclk    [dict get $before clk_core]]
for {set round 1} {$round <= 4} {incr round} {
  set added 0
  foreach {clock root_net} {clk_cli cli_clk hclk ahb_clk} {
    set missing [expr {[dict get $targets $clock] - [dict get $means $clock]}]
    if {$missing <= 15} {
      continue
    }
    for {set index 0} {$index < max(1, int($missing / 20))} {incr index} {
      set driver [[$block findNet $root_net] getFirstOutput]
      lassign [[$driver getInst] getLocation] x y
      set number [incr delay_buffers($clock)]
      insert_buffer -net $root_net -buffer_cell BUFx2_ASAP7_75t_L \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${clock}_delay_$number -net_name ${clock}_delay_net_$number
      incr added
    }
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
  set means [mean_arrivals]
}
dict for {clock mean} $means {
  puts [format "mean insertion at SS, sampled: %-9s %.1f ps (before matching %.1f ps)" $clock $mean [dict get $before $clock]]
}

# ---------------------------------------------------------------------------
# Constraints after the tree
# ---------------------------------------------------------------------------

# The port budgets now count from the mean arrival at the registers.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_stage {stage} {
  puts "$stage"
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -format end -group_path_count 1
  report_checks -path_delay min -format end -group_path_count 1
}
report_stage "tree built"

# ---------------------------------------------------------------------------
# Setup repair
# ---------------------------------------------------------------------------

repair_timing -setup -setup_margin 0 -repair_tns 100
report_stage "setup repaired"

# ---------------------------------------------------------------------------
# Hold repair at SS by mode
# ---------------------------------------------------------------------------

# The fast corner follows in the hold stage.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
source $::env(FLOW_DIR)/hold_stages.tcl

set record [open $::env(FLOW_BUILD)/hold_buffers.txt w]
puts $record "# stage instance master"
foreach mode {func scan_shift scan_capture} {
  repair_hold_in_mode $mode slow $record
}
close $record

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_stage "legalized"

write_db $::env(FLOW_BUILD)/cts.odb
