# ===========================================================================
# eco.tcl : timing repair on the routed database
# ===========================================================================

set ::clock_tree_built 1
set previous route
set corners {slow fast}
source $::env(FLOW_DIR)/corners.tcl
set_propagated_clock [all_clocks]

proc report_stage {stage} {
  puts "$stage"
  report_worst_slack -max
  report_worst_slack -min
  foreach corner $::corners {
    foreach side {max min} {
      puts "$stage, $corner, $side"
      report_checks -path_delay $side -scenes $corner -format end -group_path_count 1
    }
  }
}

# ---------------------------------------------------------------------------
# Extracted parasitics
# ---------------------------------------------------------------------------

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage "routed"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Every cell's master and place are noted first, so that the nets of new,
# resized and moved cells can be found and routed again afterwards.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
source $::env(FLOW_DIR)/hold_stages.tcl

repair_timing -setup -setup_margin 0 -repair_tns 100

set file [open $::env(FLOW_BUILD)/hold_buffers.txt]
set earlier [lsearch -all -inline -regexp [split [read $file] \n] {^(#|\S+_(slow|fast|global_route) )}]
close $file
set record [open $::env(FLOW_BUILD)/hold_buffers.txt w]
puts $record [join $earlier \n]
foreach mode {func scan_shift scan_capture} {
  repair_hold_in_mode $mode eco $record
}
close $record

detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Touched nets
# ---------------------------------------------------------------------------

# The router keeps the wires of a net whose pins moved, so they are removed
# and the nets are routed again in full.
set touched [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/eco_congestion.rpt

# ---------------------------------------------------------------------------
# Fill and detailed route
# ---------------------------------------------------------------------------

set fill_cells {}
foreach vt {L R SL} {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${kind}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

detailed_route \
  -output_drc $::env(FLOW_BUILD)/eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
check_antennas

write_db $::env(FLOW_BUILD)/eco.odb
