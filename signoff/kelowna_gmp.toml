# ===========================================================================
# kelowna_gmp.toml : sign-off configuration of the mapper
# ===========================================================================

include = "signoff/kelowna_gmp.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kelowna_gmp_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/kelowna_gmp_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc  = ["constraints/kelowna_gmp_scan_capture.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

# ---------------------------------------------------------------------------
# Test logic added by the flow
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis; the RTL ties the scan outputs low"

# ---------------------------------------------------------------------------
# Netlist structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["cli_credit_chan[3]"]
reason = "the port is sized for ten clients; with NUM_CLIENTS = 8 a credit names clients 0 to 7, so bit 3 is always 0"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "an address phase is taken on ahb_htrans[1] alone (interface 6.1): NONSEQ and SEQ are treated alike, as are IDLE and BUSY"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------

[[coverage.exclude]]
module = "kgmp_ahb_regs"
text   = ["default: begin"]
reason = "the bus state takes only its five encoded values from reset on, so the default of its full case is never entered"

[[coverage.exclude]]
module = "kgmp_gmp_engine"
text   = ["default: begin"]
reason = "the service state takes only its six encoded values from reset on, so the default of its full case is never entered"
