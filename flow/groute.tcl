# ===========================================================================
# groute.tcl : global route, repair, antennas and fill
# ===========================================================================

set ::clock_tree_built 1
set previous hold
set corners {slow fast}
source $::env(FLOW_DIR)/corners.tcl
set_propagated_clock [all_clocks]

proc report_stage {stage} {
  foreach corner $::corners {
    foreach side {max min} {
      puts "$stage, $corner, $side"
      report_checks -path_delay $side -scenes $corner -format end -group_path_count 1
    }
  }
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Clock nets keep the spacing rule of the tree stage on M4 to M7. Held to
# M4 to M6, the router took clock nets around the straps up to six times
# their span, and three nets of one clone tree carried 116 to 246 ps of
# wire delay each (hold -368 ps at SS). With M7 the worst hold before
# repair was -31 ps at SS and -46 ps at FF, on the same tree database.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Without -allow_congestion the router stops with an error when overflow
# remains, and the stage fails with the congestion report beside its log.
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $::env(FLOW_BUILD)/route_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_stage "global route"

# ---------------------------------------------------------------------------
# Repair on global-route parasitics
# ---------------------------------------------------------------------------

# The routed estimate of the long encapsulator paths and of the clock nets
# differs from the placement one (setup -240 ps, hold -62 ps at first), so
# setup and then hold by mode are repaired once more. The new buffers join
# the record under the stage names *_global_route. The moved cells are then
# legalized and their nets routed again.

# Slew and capacitance are repaired again first, before the delay cells are
# allowed. The routed wires of many nets are longer than their placement
# estimate: in R07 build 2, 476 nets at global route were over their slew
# limit and 32 over their capacitance limit.
repair_design

unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
source $::env(FLOW_DIR)/hold_stages.tcl

repair_timing -setup -setup_margin 25 -repair_tns 100

set file [open $::env(FLOW_BUILD)/hold_buffers.txt]
set earlier [lsearch -all -inline -regexp [split [read $file] \n] {^(#|\S+_(slow|fast) )}]
close $file
set record [open $::env(FLOW_BUILD)/hold_buffers.txt w]
puts $record [join $earlier \n]
foreach mode {func scan_shift scan_capture} {
  repair_hold_in_mode $mode global_route $record
}
close $record

# The repaired design is legalized and routed again in full. The
# incremental route of the repaired nets spent over 40 minutes in maze
# routing in R10 (endIncremental, with clock nets losing their spacing
# rule to congestion), where a full global route takes six.
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $::env(FLOW_BUILD)/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage "repaired at global route"

# One repair and one route. A second round of repair on the routed wires
# and a further full route (R08 to R10) did not converge on this floorplan:
# every route after a repair moved the nets over the packet-buffer row onto
# new detours (R11 section 3), and in R10 and R11 the third route of the
# stage was still in its congestion iterations after 40 to 50 minutes,
# disabling the clock nets' spacing rule (GRT-0273) and starting again.
# Slew, capacitance and timing on the extracted wires are repaired by the
# ECO stage.
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# The kit's technology LEF carries no antenna rules and its libraries no
# diode, so the check is expected to find nothing. A repair that stops for
# want of a diode is reported and the stage goes on to the detailed route,
# whose own check follows.
check_antennas
if {[catch {repair_antennas -iterations 5 -ratio_margin 30} message]} {
  puts "antenna repair stopped: $message"
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Fill and decap go in before detailed routing, which then routes around
# them; decap added over finished wires can break their spacing.
# Each threshold voltage has its own implant, so every flavour gets fill
# of its own.
set fill_cells {}
foreach vt {L R SL} {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${kind}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

write_db $::env(FLOW_BUILD)/groute.odb
