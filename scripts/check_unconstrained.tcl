# ===========================================================================
# check_unconstrained.tcl : constraints, macros and supplies of a layout
# ===========================================================================

# Reads KGMP_CHECK_DB (a stage's database) and KGMP_CHECK_SDC, and fails on
# an unconstrained endpoint, a query in the SDC that matches nothing, an
# illegal placement or an unconnected supply pin.
set problems {}

foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(KGMP_CHECK_DB)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Queries that match nothing
# ---------------------------------------------------------------------------

# Each object query of the SDC is wrapped so that an empty result is
# recorded with the query that gave it.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::problems "QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(KGMP_CHECK_SDC)

# ---------------------------------------------------------------------------
# Unconstrained endpoints and unclocked registers
# ---------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
  foreach line [lrange [split $report "\n"] 0 20] {
    lappend problems "timing: $line"
  }
}

# ---------------------------------------------------------------------------
# Placement and supplies
# ---------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
  lappend problems "placement: $message"
}

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend problems "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "supply: $net grid check failed: $message"
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

foreach problem $problems {
  puts "check_unconstrained: $problem"
}
if {[llength $problems]} {
  puts "check_unconstrained: FAIL, [llength $problems] problems with [file tail $::env(KGMP_CHECK_SDC)]"
  exit 1
}
puts "check_unconstrained: PASS with [file tail $::env(KGMP_CHECK_SDC)]"
