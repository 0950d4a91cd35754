# ===========================================================================
# cts.tcl : clock trees, setup repair and hold repair at SS
# ===========================================================================

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------

# Each clock port drives a buffer of its own, which drives the trunk to
# the test muxes. Each functional root passes its test mux. The mux is
# copied, so that one copy drives the root's clock gates and the other its
# ungated registers, and every gate output gets a tree of its own. Each
# copy stands at the centre of the pins it drives. A gate stands at the
# first level of its root instead of below a full tree. Gates of clk_core
# with more than 150 registers or spread over more than 120 um are cloned
# by location. The root
# gate of clk_cli is not cloned: it stands at the centre of its registers
# and heads one tree, so that every crossing-FIFO write clock hangs on the
# gate that the RTL names. The branches are then matched by delay buffers
# to the latest one, and clk_cli and hclk are matched to clk_core, so that
# the crossings in the scan modes, where scan_clk drives all three trees,
# need few hold buffers.
#
# The SRAM clock pins are taken off before the tree and joined afterwards,
# through a buffer of their own beside the pin, to the net that drives the
# last-level buffer of the registers that drive their inputs. The SRAM
# buffer is then a sibling of that last-level buffer, so that a macro sees
# the clock of its own registers through the same number of levels.
#
# Clock wires are estimated on M5 and routed on M4 to M7 at twice the
# minimum spacing of each layer (flow/groute.tcl). Tree cells are SLVT,
# because the gate in series costs about 45 ps at SS.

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
# Root split
# ---------------------------------------------------------------------------

# Left to itself, the builder hangs every gate at the leaf level of its
# root's tree and builds the gated subtree below that, so a gated register
# sees two trees in series. Each mux output instead drives one buffer for
# its gates and one for its ungated registers, and each of those nets, and
# each gate's output, gets a tree of its own. The branches are matched by
# delay buffers further down.
proc clock_loads {net} {
  set gates {}
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend others $iterm
    }
  }
  list $gates $others
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The builder skips a net that a buffer drives, so each group gets a test
# mux of its own, a copy of the synthesized one.
proc split_root {mux pins name} {
  global block
  set copy [odb::dbInst_create $block [$mux getMaster] ${name}_mux]
  set net  [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm [$mux getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [$mux getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
}

set tree_nets {}
set root_nets {}
foreach port {clk_core clk_cli hclk} {
  set mux [lindex [lmap iterm [[$block findNet $port] getITerms] {$iterm getInst}] 0]
  set root_net [lindex [lmap iterm [$mux getITerms] {
    expr {[$iterm isOutputSignal] ? [[$iterm getNet] getName] : [continue]}}] 0]
  dict set root_nets $port $root_net
  lassign [clock_loads [$block findNet $root_net]] gates others
  foreach {group pins} [list gates $gates registers $others] {
    if {![llength $pins]} {
      continue
    }
    split_root $mux $pins ${port}_${group}
    lappend tree_nets ${port}_${group}
    puts "root split $port: [llength $pins] $group"
  }
  odb::dbInst_destroy $mux
  odb::dbNet_destroy [$block findNet $root_net]
}

# The SRAM clock pins return to the ungated tree of their old root.
set sram_clocks [lmap entry $sram_clocks {
  lassign $entry iterm old_net
  dict for {port root_net} $root_nets {
    if {$old_net eq $root_net} {
      set old_net ${port}_registers
    }
  }
  list $iterm $old_net
}]

# ---------------------------------------------------------------------------
# Gate clones
# ---------------------------------------------------------------------------

# A client gate clocks about 800 registers spread over the whole core, and
# its tree below the gate then costs 200 ps at SS. A gate of clk_core is
# cloned, one clone for each group of at most 150 registers within 120 um
# found by halving the sinks along their longer side, and each clone is
# placed at the centre of its group. The clones share the gate's clock,
# enable and test enable. Every branch is matched to the latest one, so a
# gate with a deep tree delays them all: a synthesis gate of 300 registers
# across the west half, left whole, came 56 ps after any other branch at
# SS, and halved by count alone, one half still had four levels and 103 um
# of average sink wire, 30 ps after any other. The span is the sum of
# width and height. Within 80 um, each client gate took about 20 clones
# and the gates tree grew a level.
proc group_by_span {sinks count span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $count && $width + $height <= $span)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set middle [expr {[llength $sorted] / 2}]
  concat [group_by_span [lrange $sorted 0 [expr {$middle - 1}]] $count $span] \
    [group_by_span [lrange $sorted $middle end] $count $span]
}

set clone_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set centre_x 0
  set centre_y 0
  foreach sink $sinks {
    incr centre_x [lindex $sink 1]
    incr centre_y [lindex $sink 2]
  }
  if {[[[$inst findITerm CLK] getNet] getName] eq "clk_cli_gates"} {
    $inst setLocation [expr {$centre_x / [llength $sinks]}] [expr {$centre_y / [llength $sinks]}]
    puts "root gate [$inst getName]: [llength $sinks] registers, not cloned"
    continue
  }
  if {[[[$inst findITerm CLK] getNet] getName] ne "clk_core_gates"} {
    continue
  }
  set groups [group_by_span $sinks 150 [expr {120 * $dbu}]]
  if {[llength $groups] == 1} {
    continue
  }
  set number 0
  foreach group [lrange $groups 1 end] {
    incr number
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone_$number"]
    set net   [odb::dbNet_create $block "[$output getName]_clone_$number"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink $group {
      lassign $sink iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $net
      incr x $sink_x
      incr y $sink_y
    }
    $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr clone_count
  }
  set x 0
  set y 0
  foreach sink [lindex $groups 0] {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  $inst setLocation [expr {$x / [llength [lindex $groups 0]]}] [expr {$y / [llength [lindex $groups 0]]}]
  puts "gate [$inst getName]: [llength $sinks] registers in [llength $groups] groups"
}
puts "gate clones: $clone_count"

# ---------------------------------------------------------------------------
# Port buffers and mux places
# ---------------------------------------------------------------------------

# Each clock port drives one strong buffer just inside the core, and the
# buffer drives the wire to the muxes. Unbuffered, the port's own driver
# took 67 to 105 ps at SS to reach the muxes (R09). Each mux copy then
# stands at the centre of the pins that it drives.
proc centre_of_loads {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] ix iy
      incr x $ix
      incr y $iy
      incr count
    }
  }
  list [expr {$x / max(1, $count)}] [expr {$y / max(1, $count)}]
}

set core [$block getCoreArea]
foreach port {clk_core clk_cli hclk scan_clk} {
  set net [$block findNet $port]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [iterm_name $iterm] : [continue]}}]
  if {![llength $loads] || [llength [lsearch -all -inline -glob $loads *_port_buffer*]]} {
    continue
  }
  set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  set box [$pin getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - 2 * $dbu)}]
  insert_buffer -load_pins $loads -buffer_cell BUFx16f_ASAP7_75t_SL \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
  if {[[[$block findBTerm $port] getNet] getName] ne $port} {
    error "port $port lost its net to the port buffer"
  }
  set inputs [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] != 1} {
    error "port $port drives [llength $inputs] pins after its buffer"
  }
  [[[[lindex $inputs 0] getInst] findITerm Y] getNet] setSigType CLOCK
  puts "port buffer $port: [llength $loads] loads"
}

foreach port {clk_core clk_cli hclk} {
  foreach group {gates registers} {
    set mux [$block findInst ${port}_${group}_mux]
    if {$mux eq "NULL"} {
      continue
    }
    lassign [centre_of_loads [$block findNet ${port}_${group}]] x y
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
    puts [format "test mux %s: at (%.1f, %.1f)" [$mux getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

set gate_outputs {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    lappend tree_nets [$net getName]
    dict set gate_outputs [$net getName] $inst
  }
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

create_ndr -name clock_spacing \
  -spacing {M4 0.048 M5 0.048 M6 0.064} \
  -width   {M4 0.024 M5 0.024 M6 0.032}

estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -balance_levels \
  -obstruction_aware \
  -apply_ndr none

# ---------------------------------------------------------------------------
# Leaf splits
# ---------------------------------------------------------------------------

# On the clone trees the builder leaves some last-level nets with their
# registers up to 100 um apart, or with the buffer up to 60 um from them,
# which gave over 200 ps of clock slew at SS on placement and over 700 ps
# at global route. A buffer whose sinks span more than 60 um is copied and
# its sinks are halved by location until no group spans more than 60 um,
# one copy for each group, so that no level is added. A single halving
# left groups of 70 um (74 ps at SS). Every last-level buffer then stands
# at the centre of its sinks.
set split_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set input  [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set sinks {}
  set tree_sink 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[string match clkload* [$sink getName]]} {
      continue
    }
    if {[string match clkbuf* [$sink getName]]} {
      set tree_sink 1
    }
    lassign [$sink getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {$tree_sink || ![llength $sinks]} {
    continue
  }
  set groups [group_by_span $sinks [llength $sinks] [expr {60 * $dbu}]]
  set buffers [list $inst]
  for {set number 1} {$number < [llength $groups]} {incr number} {
    set suffix [expr {$number == 1 ? "_split" : "_split_$number"}]
    set copy     [odb::dbInst_create $block [$inst getMaster] "[$inst getName]$suffix"]
    set copy_net [odb::dbNet_create $block "[$net getName]$suffix"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [$input getNet]
    [$copy findITerm Y] connect $copy_net
    foreach sink [lindex $groups $number] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lappend buffers $copy
    incr split_count
  }
  foreach buffer $buffers group $groups {
    set x 0
    set y 0
    foreach sink $group {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
}
puts "leaf splits: $split_count"

# ---------------------------------------------------------------------------
# Registers on inner tree nets
# ---------------------------------------------------------------------------

# The builder leaves some registers on a net that also drives buffers of
# the next level, one level earlier than their neighbours and up to 70 um
# from a BUFx16f (78 ps of clock slew at SS on placement). Such registers
# get last-level buffers of their own, one for each group of at most 16
# registers within 40 um, so that every register is reached through the
# same number of levels. The builder's dummy loads (clkload) count as
# neither, here and in the leaf splits: taken for next-level buffers, they
# put the registers of such a leaf one level late (on the R10 placement,
# the latest register at 455 ps at SS, 17 ps after any client register).
set direct_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set registers {}
  set tree_sink 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match clkbuf* [[$iterm getInst] getName]]} {
      set tree_sink 1
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend registers [list $iterm $x $y]
    }
  }
  if {!$tree_sink || ![llength $registers]} {
    continue
  }
  set number 0
  foreach group [group_by_span $registers 16 [expr {40 * $dbu}]] {
    incr number
    set leaf [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_SL] "[$inst getName]_leaf_$number"]
    set leaf_net [odb::dbNet_create $block "[$net getName]_leaf_$number"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    set x 0
    set y 0
    foreach sink $group {
      lassign $sink iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $leaf_net
      incr x $sink_x
      incr y $sink_y
    }
    $leaf setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $leaf setPlacementStatus PLACED
    incr direct_count
  }
}
puts "last-level buffers for registers on inner tree nets: $direct_count"

assign_ndr -ndr clock_spacing -all_clocks

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Leaf slew
# ---------------------------------------------------------------------------

# Sign-off limits clock slew to 60 ps, and routed wires read about 20 ps
# slower than their placement estimate (R09: 79 ps at TT on split leaves).
# A last-level buffer whose registers see more than 40 ps at SS here takes
# the next drive.
set leaf_slew_target 40.0
set stronger [dict create BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL]
set_case_analysis 0 [get_ports scan_mode]
for {set round 1} {$round <= 2} {incr round} {
  set upsized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf* [$inst getName]] || ![dict exists $stronger $master]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        set slew [get_property [get_pins "[[$iterm getInst] getName]/CLK"] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$worst > $leaf_slew_target} {
      $inst swapMaster [$db findMaster [dict get $stronger $master]]
      incr upsized
    }
  }
  puts "leaf slew round $round: $upsized last-level buffers over $leaf_slew_target ps at SS upsized"
  if {!$upsized} {
    break
  }
  estimate_parasitics -placement
}
unset_case_analysis [get_ports scan_mode]

# ---------------------------------------------------------------------------
# SRAM clock pins beside leaf buffers
# ---------------------------------------------------------------------------

# A leaf is chosen for each pin, and the pin's own buffer joins the net
# that drives that leaf's buffer. A leaf net qualifies when the tree above it reaches the pin's old net
# through buffers and inverters only, so that no register gate stands
# between. A gate's clones count as the gate. The leaf whose driver is
# nearest the clock pin is taken, first among the free leaves that clock
# the macro's input registers, then among those taken by another macro
# (the four crossing-FIFO macros share their read registers), then among
# all qualifying leaves of the same root. A leaf counts only within reach
# of the pin: a packet-buffer macro that took a free leaf 125 um away came
# 614 ps late at global route (SS), with 511 ps of slew. Where no leaf is
# within reach, the nearest of the same root serves.
proc root_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    set name [regsub {_clone_\d+$} [$net getName] {}]
    if {$driver eq "NULL"} {
      return $name
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      return $name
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

set leaf_reach [expr {30 * $dbu}]

proc nearest_leaf {candidates x y} {
  global block
  set nearest ""
  set best_distance inf
  foreach candidate $candidates {
    set driver [[$block findNet $candidate] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $candidate
    }
  }
  list $nearest $best_distance
}

set used_leaves {}
set sram_pins {}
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
  set voted [dict keys $votes]
  set same_root [lmap {candidate root} $leaf_root {expr {$root eq $old_net ? $candidate : [continue]}}]
  set free_voted [lmap candidate $voted {expr {$candidate in $used_leaves ? [continue] : $candidate}}]
  set free_root [lmap candidate $same_root {expr {$candidate in $used_leaves ? [continue] : $candidate}}]
  foreach {how candidates} [list \
      "input registers" $free_voted "input registers, shared leaf" $voted \
      "nearest leaf" $free_root "nearest leaf, shared" $same_root] {
    lassign [nearest_leaf $candidates $x $y] leaf distance
    if {$leaf ne "" && $distance <= $leaf_reach} {
      break
    }
  }
  if {$leaf eq "" || $distance > $leaf_reach} {
    lassign [nearest_leaf $same_root $x $y] leaf distance
    set how "nearest leaf, out of reach"
  }
  lappend used_leaves $leaf

  set leaf_driver [[[$block findNet $leaf] getFirstOutput] getInst]
  set level_cell [[$leaf_driver getMaster] getName]
  set parent $leaf
  if {[string match BUF* $level_cell]} {
    set parent [[[$leaf_driver findITerm A] getNet] getName]
  } else {
    set level_cell BUFx8_ASAP7_75t_SL
  }
  $clock_pin connect [$block findNet $parent]

  lappend sram_pins [list $clock_pin $x $y $level_cell]
  puts [format "SRAM %s %s: %s -> %s beside %s (%s, %.1f um)" [$macro getName] [[$clock_pin getMTerm] getName] \
    $old_net $parent $leaf $how [expr {double($distance) / $dbu}]]
}
estimate_parasitics -placement

# The buffer beside each SRAM clock pin is the cell of the last-level
# buffer that it stands beside. Hung on the leaf itself through a BUFx4f,
# the pins came 45 to 70 ps after every register at SS, the latest sinks
# of clk_core (R09, 494 ps on the sign-off SPEF).
set number 0
foreach entry $sram_pins {
  lassign $entry clock_pin x y level_cell
  incr number
  insert_buffer -load_pins "[[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]" \
    -buffer_cell $level_cell -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock_$number -net_name sram_clock_net_$number
  [$clock_pin getNet] setSigType CLOCK
}
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Branch arrivals
# ---------------------------------------------------------------------------

# A branch is a gate's output tree or the ungated tree of a root. Arrivals
# are the timer's, at SS with the functional clocks selected, averaged over
# up to 48 register clock pins a branch spread over its sinks. The SRAM
# clock pins are left out, because the timer reads the rising edge at the
# crossing-FIFO macros' rclk several nanoseconds late.
set ::clock_tree_built 1
set branch_nets [concat [dict keys $gate_outputs] \
  [lmap net $tree_nets {expr {[string match *_registers $net] ? $net : [continue]}}]]

proc branch_of {net} {
  global branch_nets branch_memo
  set start [$net getName]
  if {[info exists branch_memo($start)]} {
    return $branch_memo($start)
  }
  set branch ""
  while {1} {
    if {[$net getName] in $branch_nets} {
      set branch [$net getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set branch_memo($start) $branch
  return $branch
}

proc branch_samples {} {
  global block
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" ||
          ![regexp {^(CLK|clk|rclk|wclk)$} [[$iterm getMTerm] getName]]} {
        continue
      }
      set branch [branch_of [$iterm getNet]]
      if {$branch ne ""} {
        dict lappend pins $branch "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  dict map {branch names} $pins {
    set step [expr {max(1, [llength $names] / 48)}]
    lmap {index} [lsearch -all $names *] {expr {$index % $step ? [continue] : [lindex $names $index]}}
  }
}

proc branch_means {samples} {
  set_case_analysis 0 [get_ports scan_mode]
  sta::worst_slack_cmd max
  set means {}
  dict for {branch names} $samples {
    set times {}
    foreach name $names {
      set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $name] vertices] 0] rise max]
      if {$path ne "NULL" && $path ne ""} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    if {[llength $times]} {
      dict set means $branch [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  unset_case_analysis [get_ports scan_mode]
  return $means
}

proc branch_clock {branch} {
  global gate_outputs block root_nets
  if {[regexp {^(clk_core|clk_cli|hclk)_registers$} $branch -> port]} {
    return $port
  }
  set net [[[dict get $gate_outputs $branch] findITerm CLK] getNet]
  while {1} {
    dict for {port root} $root_nets {
      if {[$net getName] in [list ${port}_gates ${port}_registers $root]} {
        return $port
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "no root above branch $branch"
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    set net [$input getNet]
  }
}

# A delay goes in front of a gate's clock pin, or after the mux of a root
# net, where it drives the net's loads.
proc add_delay {target count label} {
  global block dbu delay_count
  if {[string match */CLK $target]} {
    set inst [[$block findITerm $target] getInst]
  } else {
    set inst [[[$block findNet $target] getFirstOutput] getInst]
  }
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {set index 0} {$index < $count} {incr index} {
    set number [incr delay_count]
    if {[string match */CLK $target]} {
      insert_buffer -load_pins $target -buffer_cell BUFx2_ASAP7_75t_SL -location $location \
        -buffer_name clock_delay_$number -net_name clock_delay_net_$number
    } else {
      insert_buffer -net $target -buffer_cell BUFx2_ASAP7_75t_SL -location $location \
        -buffer_name clock_delay_$number -net_name clock_delay_net_$number
    }
  }
  puts "delay buffers: $count after $target ($label)"
}

# ---------------------------------------------------------------------------
# Matched branches
# ---------------------------------------------------------------------------

# Every branch of a clock is brought to within 10 ps of the latest branch
# mean before matching. A gate's branch is delayed at the gate's clock pin
# and the ungated branch after its mux. A buffer adds 20 to 25 ps at SS, so
# a round adds one for every 25 ps still missing and the rounds close in
# from below.
set samples [branch_samples]
set means [branch_means $samples]
set first_means $means
set latest {}
dict for {branch mean} $means {
  set clock [branch_clock $branch]
  puts [format "branch mean at SS before matching: %-40s %-9s %6.1f ps" $branch $clock $mean]
  if {![dict exists $latest $clock] || $mean > [dict get $latest $clock]} {
    dict set latest $clock $mean
  }
}
for {set round 1} {$round <= 4} {incr round} {
  set added 0
  dict for {branch mean} $means {
    set missing [expr {[dict get $latest [branch_clock $branch]] - $mean}]
    if {$missing <= 10} {
      continue
    }
    if {$missing > 250} {
      error "branch $branch [format %.1f $missing] ps early: the tree is not as planned"
    }
    set count [expr {max(1, int($missing / 25.0))}]
    if {[dict exists $gate_outputs $branch]} {
      set gate [dict get $gate_outputs $branch]
      add_delay "[$gate getName]/CLK" $count "$branch [format %.1f $missing] ps early"
    } else {
      add_delay $branch $count "$branch [format %.1f $missing] ps early"
    }
    incr added
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
  set means [branch_means $samples]
}
dict for {branch mean} $means {
  puts [format "branch mean at SS: %-40s %-9s %6.1f ps (before %6.1f ps, %d pins sampled)" \
    $branch [branch_clock $branch] $mean [dict get $first_means $branch] [llength [dict get $samples $branch]]]
}

# ---------------------------------------------------------------------------
# Matched clocks
# ---------------------------------------------------------------------------

# clk_cli and hclk get delay buffers after their mux until their mean
# arrival at SS is within 15 ps of that of clk_core, clk_cli at most up to
# 330 ps, below its insertion limit, so that the crossings in the scan
# modes need few hold buffers. The delays go after each mux of the clock.
proc clock_means {samples} {
  set by_clock {}
  set means [branch_means $samples]
  dict for {branch mean} $means {
    dict lappend by_clock [branch_clock $branch] [list $mean [llength [dict get $samples $branch]]]
  }
  dict map {clock entries} $by_clock {
    set total 0.0
    set count 0
    foreach entry $entries {
      lassign $entry mean pins
      set total [expr {$total + $mean * $pins}]
      incr count $pins
    }
    expr {$total / $count}
  }
}

set before [clock_means $samples]
set clock_targets [dict create \
  clk_cli [expr {min([dict get $before clk_core], 330.0)}] \
  hclk    [dict get $before clk_core]]
set current $before
for {set round 1} {$round <= 4} {incr round} {
  set added 0
  foreach clock {clk_cli hclk} {
    set missing [expr {[dict get $clock_targets $clock] - [dict get $current $clock]}]
    if {$missing <= 15} {
      continue
    }
    foreach net [list ${clock}_gates ${clock}_registers] {
      if {$net in $tree_nets} {
        add_delay $net [expr {max(1, int($missing / 25.0))}] "$clock [format %.1f $missing] ps early"
      }
    }
    incr added
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
  set current [clock_means $samples]
}
dict for {clock mean} $current {
  puts [format "clock mean at SS: %-9s %.1f ps (before matching %.1f ps)" $clock $mean [dict get $before $clock]]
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

# 50 ps of margin (5% of the clk_core period) for what routing takes back
repair_timing -setup -setup_margin 50 -repair_tns 100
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
