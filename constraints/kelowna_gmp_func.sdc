# ===========================================================================
# kelowna_gmp_func.sdc : functional mode, times in ps, loads in fF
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

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode: the test muxes pass the functional roots and every clock
# gate follows its enable. scan_clk reaches no register.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Client bus, clk_cli
# ---------------------------------------------------------------------------

set cli_inputs  [get_ports {cli_valid cli_chan[*] cli_sop cli_eop cli_mty[*] cli_err cli_data[*]}]
set cli_outputs [get_ports {cli_credit_valid cli_credit_chan[*]}]
set outside     [at_mean_arrival clk_cli]

set_input_delay  {*}$outside -max 900 $cli_inputs
set_input_delay  {*}$outside -min 0   $cli_inputs
set_output_delay {*}$outside -max 900 $cli_outputs
set_output_delay {*}$outside -min 0   $cli_outputs

# ---------------------------------------------------------------------------
# Line framer, clk_core
# ---------------------------------------------------------------------------

set line_inputs  [get_ports {line_req line_frame_start line_mfas[*]}]
set line_outputs [get_ports {line_data[*] line_valid}]
set outside      [at_mean_arrival clk_core]

set_input_delay  {*}$outside -max 450 $line_inputs
set_input_delay  {*}$outside -min 0   $line_inputs
set_output_delay {*}$outside -max 450 $line_outputs
set_output_delay {*}$outside -min 0   $line_outputs

# ---------------------------------------------------------------------------
# AHB-Lite, hclk
# ---------------------------------------------------------------------------

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set outside     [at_mean_arrival hclk]

set_input_delay  {*}$outside -max 2000 $ahb_inputs
set_input_delay  {*}$outside -min 0    $ahb_inputs
set_output_delay {*}$outside -max 2000 $ahb_outputs
set_output_delay {*}$outside -min 0    $ahb_outputs

# ---------------------------------------------------------------------------
# Test ports, scan_clk
# ---------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_mode scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set outside      [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max 4000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs

# The chains carry no data in this mode: scan_en is 0, so no flop selects
# its scan input, and nothing reads scan_out. Their paths between scan_clk
# and the functional clocks are bounded like asynchronous ones, so that the
# chain ends stay constrained without a setup check at the core period.
set functional [get_clocks {clk_core clk_cli hclk}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] -to $functional
set_max_delay 10000 -ignore_clock_latency -from $functional -to [get_clocks scan_clk]
# No hold check from scan_clk, which carries no data in this mode
set_false_path -hold -from [get_clocks scan_clk] -to $functional
# No hold check into scan_clk, whose outputs nothing reads in this mode
set_false_path -hold -from $functional -to [get_clocks scan_clk]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# Each reset port reaches the asynchronous clears of the reset
# synchronizers, which assert at once and retime the release, and the first
# flops of the decision-view synchronizers, which retime both the assertion
# and the release for the logic that decides on another domain's reset
# (interface reference 2.2). A port may change at any point of any of the
# three clocks, so it arrives at 0 against each, and the bound keeps the
# reset wire within one core period; hold has no meaning for an
# asynchronous input.
set reset_ports [get_ports {rst_core_n rst_cli_n rst_ahb_n}]
set_input_delay 0 -clock clk_core            $reset_ports
set_input_delay 0 -clock clk_cli  -add_delay $reset_ports
set_input_delay 0 -clock hclk     -add_delay $reset_ports
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# No hold check on the asynchronous reset ports
set_false_path -hold -from $reset_ports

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
