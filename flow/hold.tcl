# ===========================================================================
# hold.tcl : hold repair at the fast corner, slow corner kept
# ===========================================================================

# Both corners are loaded, so that a buffer added for FF never breaks
# setup at SS. The SS stages of the tree stage have run, so what is added
# here is what FF needs beyond them.
set ::clock_tree_built 1
set previous cts
set corners {slow fast}
source $::env(FLOW_DIR)/corners.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
source $::env(FLOW_DIR)/hold_stages.tcl

# ---------------------------------------------------------------------------
# Hold repair at FF by mode
# ---------------------------------------------------------------------------

# The record keeps the SS stages of the tree stage and adds these.
set file [open $::env(FLOW_BUILD)/hold_buffers.txt]
set slow_lines [lsearch -all -inline -regexp [split [read $file] \n] {^(#|\S+_slow )}]
close $file
set record [open $::env(FLOW_BUILD)/hold_buffers.txt w]
puts $record [join $slow_lines \n]
foreach mode {func scan_shift scan_capture} {
  repair_hold_in_mode $mode fast $record
}
close $record

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
foreach corner $corners {
  puts "legalized, $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}

write_db $::env(FLOW_BUILD)/hold.odb
