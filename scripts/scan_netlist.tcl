# ===========================================================================
# scan_netlist.tcl : flat netlist of a database for the flush
# ===========================================================================

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
