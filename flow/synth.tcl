# ===========================================================================
# synth.tcl : flat synthesis with gates on shared register banks
# ===========================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ---------------------------------------------------------------------------
# Generic mapping, hierarchy kept
# ---------------------------------------------------------------------------

# Equal registers are kept apart, so that every RTL register keeps a flop
# of its own name for the sign-off comparison with the RTL.
synth -top $::env(DESIGN_NAME) -run :coarse {*}$::env(SYNTH_ARGS)
yosys proc
setattr -set keep 1 t:\$dff t:\$adff t:\$dffsr t:\$aldff
synth -top $::env(DESIGN_NAME) -run coarse:check {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# clockgate takes whole modules only, so the flops of each listed unit that
# hang on its shared clock are first moved into a bank module of their own.
# Flops on a client branch or on the client clock stay where they are.
set bank 0
foreach {unit clock} $::env(SYNTH_GATED_BANKS) {
  foreach module [tee -q -s result.string select -list-mod "$unit\$*" $unit] {
    select -set flops "$module/w:$clock" %co1:+\[C\] "$module/c:*" %i
    if {[llength [tee -q -s result.string select -list @flops]] == 0} {
      continue
    }
    submod -hidden -name kgmp_gated_bank_$bank @flops
    incr bank
  }
}
select -clear

# submod visits the moved cells in the order of their addresses in memory,
# which change with the length of the build folder's path and of the
# environment: with numbered ports (n0, n1, ...) two builds of one commit
# in two folders gave two netlists (run R16, section 6). With -hidden the
# ports take the names of the nets they carry, and the netlist no longer
# depends on that order.

# SE is tied low here and joined to scan_en when the flops are swapped.
if {$bank > 0} {
  clockgate -pos $::env(SYNTH_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(SYNTH_GATE_MIN) kgmp_gated_bank_*
}

# A counting run keeps every module but the banks, so that each unit's
# cells are reported apart.
if {[env_var_equals SYNTH_KEEP_UNITS 1]} {
  foreach module [tee -q -s result.string select -list-mod *] {
    if {![string match kgmp_gated_bank_* $module]} {
      setattr -mod -set keep_hierarchy 1 $module
    }
  }
}
flatten

# Each bank's port wires repeat its parent's nets under the bank's name,
# which the flops would then take. Hidden, they give way to the parent's
# names, so that the flops keep the names of their RTL registers.
yosys rename -hide w:*.kgmp_gated_bank_*
opt -purge

# ---------------------------------------------------------------------------
# Cell mapping
# ---------------------------------------------------------------------------

chformal -remove
delete t:\$print
renames -wire
opt -purge

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

# ---------------------------------------------------------------------------
# Reports and netlist
# ---------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat -top $::env(DESIGN_NAME) {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
