# ===========================================================================
# kgmp_check_case_slow.sdc : clock of the small netlist, one slow net
# ===========================================================================

create_clock -name clk_core -period 1000 [get_ports clk_core]

# A load that slows the counter flop's output to several nanoseconds
set_load 20000 [get_nets count_qn]
