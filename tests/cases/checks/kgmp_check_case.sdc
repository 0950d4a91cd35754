# ===========================================================================
# kgmp_check_case.sdc : clock of the small check netlist
# ===========================================================================

create_clock -name clk_core -period 1000 [get_ports clk_core]
