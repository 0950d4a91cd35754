# ===========================================================================
# corners.tcl : libraries and constraints of several corners
# ===========================================================================

# A stage sets "previous" to the database it starts from and "corners" to
# the corners it times, from slow, typical and fast. Each corner is an STA
# scene with the libraries of its own process corner.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# The macros have one typical view, which serves every corner.
set corner_libs [dict create slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS]
set macro_libs  {}
foreach corner $corners {
  set known [lmap lib [get_libs *] {get_name $lib}]
  foreach file $::env([dict get $corner_libs $corner]) {
    if {![string match */fake* $file] || $corner eq [lindex $corners 0]} {
      read_liberty $file
    }
  }
  set added [lmap lib [get_libs *] {expr {[get_name $lib] in $known ? [continue] : [get_name $lib]}}]
  if {$corner eq [lindex $corners 0]} {
    set macro_libs [lsearch -all -inline $added fake*]
  }
  dict set corner_cells $corner [lsearch -all -inline -not $added fake*]
}

read_db $::env(FLOW_BUILD)/$previous.odb
foreach corner $corners {
  define_scene $corner -liberty [concat [dict get $corner_cells $corner] $macro_libs]
}

# A stage on a routed database names its extraction in "spef" before it
# sources this file, and the SPEF is read for each scene before the SDC.
# The SDC's port budgets count from the register clock pin that
# at_mean_arrival picks nearest the clock's mean arrival, on the timing of
# the moment it is read. On the routed database of run R22, with the SDC
# read first, the clk_core reference arrived 5.6 ps before the mean at FF
# and the scan_clk one 8.3 ps after it once the SPEF was read; with the
# SPEF read first, every reference was within 0.7 ps of its mean.
if {[info exists spef]} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
read_sdc $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(KGMP_DONT_USE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
