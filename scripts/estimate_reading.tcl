# ===========================================================================
# estimate_reading.tcl : global-route estimate against extracted wires
# ===========================================================================

# Reads a routed database at the slow corner twice: once with its
# extracted parasitics, once with the global router's estimate of the same
# placement, as the global-route stage makes it. Writes the slew misses of
# each, every signal net's estimated wire capacitance and the global-route
# and detailed-route length of every net by layer, for
# estimate_reading.py. Any error ends the reading with a failure.
if {[catch {

foreach name {KGMP_CHECK_DB KGMP_SPEF KGMP_READING_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setting $name is not given"
  }
}
foreach file [list $::env(KGMP_CHECK_DB) $::env(KGMP_SPEF)] {
  if {![file isfile $file]} {
    error "no file $file"
  }
}
set out $::env(KGMP_READING_OUT)
file mkdir $out

set ::env(FLOW_BUILD) [file dirname [file normalize $::env(KGMP_CHECK_DB)]]
set previous [file rootname [file tail $::env(KGMP_CHECK_DB)]]
set corners {slow}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
set_propagated_clock [all_clocks]

# Extracted wires
read_spef -corner slow $::env(KGMP_SPEF)
puts "extracted: slew violations [sta::max_slew_violation_count]"
report_check_types -max_slew -violators > $out/slew_extracted.rpt

# The estimate of the global-route stage: the same layers and adjustment
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
puts "estimate: slew violations [sta::max_slew_violation_count]"
report_check_types -max_slew -violators > $out/slew_estimate.rpt

set nets {}
set file [open $out/estimate_wire_cap.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"
      || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  set name [$net getName]
  lappend nets $name
  sta::redirect_string_begin
  report_net -digits 4 $name
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> cap]} {
    error "no wire capacitance for net $name"
  }
  puts $file "$name $cap"
}
close $file
report_wire_length -net [join $nets " "] -global_route -detailed_route -verbose \
  -file $out/lengths.txt
puts "estimate_reading: [llength $nets] signal nets written"

} message]} {
  puts "estimate_reading: FAIL, $message"
  exit 1
}
