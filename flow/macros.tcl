# ===========================================================================
# macros.tcl : macros placed along the data flow
# ===========================================================================

set previous floorplan
source $::env(FLOW_DIR)/load.tcl

set halo    $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)
set core    [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Macros of one master in client or slice order. Generate indices sort
# numerically, so g_buffer[10] follows g_buffer[9].
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    error "no instance of $master_name"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Lower-left corners go on whole sites and rows of the core, rounded up so
# that a macro never moves onto its west or south neighbour. The corner
# placed is returned.
proc place_at {inst x y orient} {
  set x [expr {$::core_lx + ceil(($x - $::core_lx) / 0.054 - 1e-6) * 0.054}]
  set y [expr {$::core_ly + ceil(($y - $::core_ly) / 0.270 - 1e-6) * 0.270}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  list $x $y
}

proc size_of {inst} {
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# ---------------------------------------------------------------------------
# Packet buffers
# ---------------------------------------------------------------------------

# Mirrored pairs on the south edge whose pins face a shared register
# channel: MY (pins east), channel, R0 (pins west). Half of the pairs stand
# flush with the west end of the core and half with the east end, back to
# back, so that the middle of the edge is free. With one row across the
# middle, the encapsulator's merge network was spread across the channels
# and its nets were routed round the pairs at 2 to 4.6 times their length.
set buffers [macros_of fakeram_256x128]
lassign [size_of [lindex $buffers 0]] buffer_w buffer_h
set pair_w  [expr {2 * $buffer_w + $channel + 0.108}]
set pairs   [expr {([llength $buffers] + 1) / 2}]
set row_y   [expr {$core_ly + $halo}]

set index 0
foreach inst $buffers {
  if {$index == 0} {
    set x [expr {$core_lx + $halo}]
  } elseif {$index == $pairs / 2 * 2} {
    set x [expr {$core_ux - $halo - ($pairs - $pairs / 2) * $pair_w}]
  }
  if {$index % 2 == 0} {
    set x [lindex [place_at $inst $x $row_y MY] 0]
    set x [expr {$x + $buffer_w + $channel}]
  } else {
    set x [lindex [place_at $inst $x $row_y R0] 0]
    set x [expr {$x + $buffer_w}]
  }
  incr index
}
set row_top [expr {$row_y + $buffer_h + $halo}]

# ---------------------------------------------------------------------------
# Crossing FIFO
# ---------------------------------------------------------------------------

# Two columns of two in the northwest, pins west, each column with its own
# register channel on its west side. The first column's channel also holds
# the client input registers.
set slices [macros_of fakeregfile_64x64]
lassign [size_of [lindex $slices 0]] slice_w slice_h
set index 0
foreach inst $slices {
  set column [expr {$index / 2}]
  set level  [expr {$index % 2 + 1}]
  set x [expr {$core_lx + $channel + $column * ($slice_w + $channel)}]
  set y [expr {$core_uy - $halo - $level * $slice_h - ($level - 1) * $halo}]
  set y [expr {$core_ly + floor(($y - $core_ly) / 0.270) * 0.270}]
  place_at $inst $x $y R0
  incr index
}

# ---------------------------------------------------------------------------
# Descriptor and trail-trace RAMs
# ---------------------------------------------------------------------------

# Above the middle of the south edge, one channel above the top of the
# buffers. Pins west, each with a channel.
set middle [expr {($core_lx + $core_ux) / 2}]
set above  [expr {$row_top + $channel}]

set descriptor [lindex [macros_of fakeram7_64x28] 0]
lassign [size_of $descriptor] descriptor_w descriptor_h
place_at $descriptor [expr {$middle - $channel / 2 - $descriptor_w}] $above R0

set trace [lindex [macros_of fakeram7_256x32] 0]
place_at $trace [expr {$middle + $channel / 2}] $above R0

# ---------------------------------------------------------------------------
# Fix and report
# ---------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-50s %-20s %3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}

write_db $::env(FLOW_BUILD)/macros.odb
