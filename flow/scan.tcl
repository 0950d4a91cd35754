# ===========================================================================
# scan.tcl : plain flops swapped for scan flops
# ===========================================================================

set previous grid
source $::env(FLOW_DIR)/load.tcl

set db      [ord::get_db]
set scan_en [$block findNet scan_en]

# ---------------------------------------------------------------------------
# Flop swap
# ---------------------------------------------------------------------------

# DFFHQN becomes SDFH of the same drive and Vt (DFFLQN becomes SDFL). Both
# have only QN, so the data polarity is kept and a chain through them
# inverts at every stage. The reset synchronizer flops have an asynchronous
# reset (DFFASRHQN), for which there is no scan flop, and stay as they are.
# SI is left open here and joined when the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}

# ---------------------------------------------------------------------------
# Test enable of the synthesized clock gates
# ---------------------------------------------------------------------------

# Synthesis tied SE low. In shift every gate must pass the clock, so SE
# joins scan_en as on the gates of the clock wrappers.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_en} {
    $test_enable disconnect
    $test_enable connect $scan_en
    incr joined
  }
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

global_connect
puts "scan: $swapped flops swapped, $joined clock gates joined to scan_en"

write_db $::env(FLOW_BUILD)/scan.odb
