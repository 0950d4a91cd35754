# ===========================================================================
# load.tcl : libraries, database and constraints of a stage
# ===========================================================================

# A stage sets "previous" to the database it starts from; the floorplan
# starts from the netlist.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

if {$previous eq "netlist"} {
  read_verilog $::env(FLOW_BUILD)/1_synth.v
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(FLOW_BUILD)/$previous.odb
}
read_sdc $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(KGMP_DONT_USE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
