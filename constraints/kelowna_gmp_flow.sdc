# ===========================================================================
# kelowna_gmp_flow.sdc : merged modes for synthesis, placement and repair
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_core -period 1000  [get_ports clk_core]
create_clock -name clk_cli  -period 2000  [get_ports clk_cli]
create_clock -name hclk     -period 4000  [get_ports hclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30  [get_clocks clk_core]
set_clock_uncertainty -setup 60  [get_clocks clk_cli]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [all_clocks]

# scan_mode and scan_en stay free, so every register sees both its
# functional clock and scan_clk. The test muxes never pass both at once.
set_clock_groups -logically_exclusive \
  -group [get_clocks scan_clk] \
  -group [get_clocks {clk_core clk_cli hclk}]

# The timer infers a clock-gating check on scan_mode where it meets a clock
# in the test muxes. scan_mode changes only while every reset is asserted,
# so the check is taken off; hold repair would otherwise pad the select by
# half a scan_clk period. After the tree stage the muxes stand behind the
# clock port buffers.
set test_muxes {}
foreach load [get_cells -of_objects [get_pins -of_objects [get_nets {clk_core clk_cli hclk scan_clk}] -filter "direction == input"]] {
  if {[string match BUF* [get_property $load ref_name]]} {
    set port_net [get_nets -of_objects [get_pins -of_objects $load -filter "direction == output"]]
    set load [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction == input"]]
  }
  lappend test_muxes {*}$load
}
set_disable_inferred_clock_gating $test_muxes

# ---------------------------------------------------------------------------
# Boundary
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view only.
set macros [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128 */fakeram7_64x28 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late  1.10 -cell_delay $macros
# Their setup and hold requirements grow by 10% at both ends of the
# window, since a smaller check value would only help.
set_timing_derate -early 1.10 -cell_check $macros
set_timing_derate -late  1.10 -cell_check $macros

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Functional port budgets
# ---------------------------------------------------------------------------

set cli_inputs  [get_ports {cli_valid cli_chan[*] cli_sop cli_eop cli_mty[*] cli_err cli_data[*]}]
set cli_outputs [get_ports {cli_credit_valid cli_credit_chan[*]}]
set outside     [at_mean_arrival clk_cli]

set_input_delay  {*}$outside -max 900 $cli_inputs
set_input_delay  {*}$outside -min 0   $cli_inputs
set_output_delay {*}$outside -max 900 $cli_outputs
set_output_delay {*}$outside -min 0   $cli_outputs

set line_inputs  [get_ports {line_req line_frame_start line_mfas[*]}]
set line_outputs [get_ports {line_data[*] line_valid}]
set outside      [at_mean_arrival clk_core]

set_input_delay  {*}$outside -max 450 $line_inputs
set_input_delay  {*}$outside -min 0   $line_inputs
set_output_delay {*}$outside -max 450 $line_outputs
set_output_delay {*}$outside -min 0   $line_outputs

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set outside     [at_mean_arrival hclk]

set_input_delay  {*}$outside -max 2000 $ahb_inputs
set_input_delay  {*}$outside -min 0    $ahb_inputs
set_output_delay {*}$outside -max 2000 $ahb_outputs
set_output_delay {*}$outside -min 0    $ahb_outputs

# ---------------------------------------------------------------------------
# Test port budgets
# ---------------------------------------------------------------------------

# Every port is timed against scan_clk as well, added to its functional
# budget. The reset ports drive the synchronous resets and the cross-domain
# decision views through the scan bypass of their synchronizers.
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set outside [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max 4000 -add_delay $inputs
set_input_delay  {*}$outside -min 0    -add_delay $inputs
set_output_delay {*}$outside -max 4000 -add_delay $outputs
set_output_delay {*}$outside -min 0    -add_delay $outputs

# ---------------------------------------------------------------------------
# Crossings between clk_core, clk_cli and hclk
# ---------------------------------------------------------------------------

# The three clocks are asynchronous. Every crossing ends in a two-flop
# synchronizer, a Gray-coded pointer or data held stable under a
# synchronized handshake. Each is bounded to one period of the faster clock,
# so that a Gray code changes one bit per capture and held data settle before
# their qualifier arrives. Hold between unrelated clocks has no meaning.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_cli]  -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cli]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk]     -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks hclk]     -to [get_clocks clk_cli]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_cli]  -to [get_clocks hclk]

# No hold check from clk_cli to clk_core, which is asynchronous to it
set_false_path -hold -from [get_clocks clk_cli]  -to [get_clocks clk_core]
# No hold check from clk_core to clk_cli, which is asynchronous to it
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cli]
# No hold check from hclk to clk_core, which is asynchronous to it
set_false_path -hold -from [get_clocks hclk]     -to [get_clocks clk_core]
# No hold check from clk_core to hclk, which is asynchronous to it
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
# No hold check from hclk to clk_cli, which is asynchronous to it
set_false_path -hold -from [get_clocks hclk]     -to [get_clocks clk_cli]
# No hold check from clk_cli to hclk, which is asynchronous to it
set_false_path -hold -from [get_clocks clk_cli]  -to [get_clocks hclk]
