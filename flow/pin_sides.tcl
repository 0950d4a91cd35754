# ===========================================================================
# pin_sides.tcl : pin edges by interface
# ===========================================================================

# Pins follow the data flow: client bus west and line framer east, both
# above the packet-buffer row, and AHB, test, clocks and resets north.
# The south edge has none.
set die     [$block getDieArea]
set die_w   [expr {double([$die dx]) / $dbu}]
set die_h   [expr {double([$die dy]) / $dbu}]
set row_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set top [expr {double([[$inst getBBox] yMax]) / $dbu + $::env(MACRO_HALO)}]
    set row_top [expr {max($row_top, $top)}]
  }
}

proc ports_named {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc span {from to} {
  format "%.3f-%.3f" $from $to
}

set_io_pin_constraint -region left:[span $row_top $die_h] \
  -pin_names [ports_named {cli_* clk_cli rst_cli_n}]
set_io_pin_constraint -region right:[span $row_top $die_h] \
  -pin_names [ports_named {line_*}]
set_io_pin_constraint -region top:[span [expr {0.20 * $die_w}] [expr {0.40 * $die_w}]] \
  -pin_names [ports_named {scan_* clk_core rst_core_n hclk rst_ahb_n}]
set_io_pin_constraint -region top:[span [expr {0.40 * $die_w}] [expr {0.70 * $die_w}]] \
  -pin_names [ports_named {ahb_*}]

place_pins -hor_layers $::env(IO_LAYER_H) -ver_layers $::env(IO_LAYER_V) \
  -exclude bottom:* -exclude left:[span 0 $row_top] -exclude right:[span 0 $row_top]
