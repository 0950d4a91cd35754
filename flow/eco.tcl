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

# Master, orientation, place and net of every pin of one instance
proc footprint {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation] $nets]
}

# ---------------------------------------------------------------------------
# Extracted parasitics
# ---------------------------------------------------------------------------

# Extraction reorders and merges every wire of the database, after which
# the detailed router no longer takes the untouched nets as routed (1.9
# million violations a third of the way into its first pass). Each wire is
# therefore kept as the net's global wire and put back before the route.
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    [odb::dbWire_create $net 1] append [$net getWire]
  }
}

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# With the two scenes of this session defined, extract_parasitics leaves
# the slow scene without wire parasitics: on the R09 final database the
# slow scene saw 0.54 fF where sign-off's SPEF has 30.8 fF, and the worst
# setup read +70 ps against sign-off's -62 ps. The extracted parasitics are
# therefore written to a SPEF and read back for each scene, which gave
# -62.4 ps on that database, as sign-off does.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/eco_routed.spef
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_BUILD)/eco_routed.spef
}
report_stage "routed"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Every cell's footprint is noted first, so that the nets of new, resized,
# moved and reconnected cells can be found and routed again afterwards.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}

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

# Cells that kept their master are locked while the new and resized ones
# are legalized. Else the legalizer shifts their neighbours too, and the
# wires of thousands of unchanged nets must be routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ---------------------------------------------------------------------------
# Touched nets
# ---------------------------------------------------------------------------

# The router keeps the wires of a net whose pins moved, so they are removed
# and the nets are routed again in full. A net counts as touched when one
# of its cells is new, removed, resized or moved, or had a pin connected
# elsewhere, as by pin swapping and cloning.
set touched [dict create]
set names   {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [footprint $inst]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq $now} {
      dict unset before $name
      continue
    }
    lappend names {*}[lindex [dict get $before $name] end]
    dict unset before $name
  }
  lappend names {*}[lindex $now end]
}
dict for {name old} $before {
  lappend names {*}[lindex $old end]
}
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$name ne "" && $net ne "NULL" && ![$net isSpecial]} {
    dict set touched $name $net
  }
}
set wired 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
}
puts "ECO: [dict size $touched] nets routed again, $wired of them with wires removed"

set restored 0
foreach net [$block getNets] {
  set kept [$net getGlobalWire]
  if {$kept eq "NULL"} {
    continue
  }
  if {![dict exists $touched [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append $kept
    $net setWireOrdered 0
    incr restored
  }
  odb::dbWire_destroy $kept
}
puts "ECO: $restored wires put back as routed"

# The incremental router ends with a small overflow beside the new cells
# (148 edges, at most two tracks over) and would stop there with GRT-0116.
# The overflow is reported and let pass, and the detailed router's
# violation count is the check.
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(FLOW_BUILD)/eco_congestion.rpt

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

# ---------------------------------------------------------------------------
# Timing after the route
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/eco.spef
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_BUILD)/eco.spef
}
report_stage "repaired and routed"
