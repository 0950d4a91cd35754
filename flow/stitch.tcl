# ===========================================================================
# stitch.tcl : scan chains by clock domain and location
# ===========================================================================

# Sourced by the placement stage once the cells have a first place.

# The root of a register's clock: its clock net, followed up through the
# clock gates to the net of the test mux output.
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# A synchronizer stage may sit inside a chain but never at its ends.
proc at_end_allowed {inst} {
  expr {![regexp {sync|meta} [$inst getName]]}
}

# ---------------------------------------------------------------------------
# Domains
# ---------------------------------------------------------------------------

set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}

# Sixteen chains, one domain each. Each further chain goes to the domain
# whose chains are longest, which gives the shortest longest chain.
set chain_count 16
set shares [dict create]
dict for {root flops} $domains {
  dict set shares $root 1
}
for {set given [dict size $domains]} {$given < $chain_count} {incr given} {
  set longest ""
  set longest_length 0
  dict for {root flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $shares $root]}]
    if {$length > $longest_length} {
      set longest $root
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

# Each domain is cut into vertical strips of equal flop count, one chain a
# strip, and each strip is walked from south to north.
set chain 0
set tie_nets {}
dict for {root flops} $domains {
  set share [dict get $shares $root]
  set located [lmap inst $flops {list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $inst}]
  set by_x [lsort -integer -index 0 $located]
  set size [expr {int(ceil(double([llength $by_x]) / $share))}]
  for {set strip 0} {$strip < $share} {incr strip} {
    set members [lsort -integer -index 1 [lrange $by_x [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]]
    set members [lmap entry $members {lindex $entry 2}]
    if {![llength $members]} continue

    set first [lsearch -exact [lmap inst $members {at_end_allowed $inst}] 1]
    set members [linsert [lreplace $members $first $first] 0 [lindex $members $first]]
    set last [lindex [lsearch -all -exact [lmap inst $members {at_end_allowed $inst}] 1] end]
    set members [linsert [lreplace $members $last $last] end [lindex $members $last]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    lappend tie_nets [$port getNet]
    $port disconnect
    $port connect $previous
    puts [format "chain %2d: %-24s %5d flops" $chain $root [llength $members]]
    incr chain
  }
}

# The tie cell that held the scan outputs low goes once it drives nothing.
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
