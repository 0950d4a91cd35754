# ===========================================================================
# kelowna_gmp_scan_capture.sdc : scan capture mode, times in ps, loads in fF
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Capture: the test muxes pass scan_clk to all three roots. scan_en is left
# free, since the tester switches it between the shift and capture pulses.
set_case_analysis 1 [get_ports scan_mode]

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
# Every port, scan_clk
# ---------------------------------------------------------------------------

# The functional clock ports feed only the unselected mux inputs here, and
# the reset ports drive the synchronous resets and the cross-domain decision
# views through the scan bypass.
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set outside [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max 4000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0    $outputs
