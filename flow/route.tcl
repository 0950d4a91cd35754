# ===========================================================================
# route.tcl : global and detailed routing, antennas and fill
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

# Clock nets stay on M4 to M6 with the spacing rule of the tree stage.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M6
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
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route \
  -output_drc $::env(FLOW_BUILD)/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

check_antennas

write_db $::env(FLOW_BUILD)/route.odb
