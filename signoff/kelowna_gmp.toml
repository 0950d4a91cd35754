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
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["*"]
to     = ["scan_out"]
reason = "listed first, so that it takes the scan_out ports before an entry of the register's own crossing does; the scan_out ports carry the last flop of each chain, which the stitching chooses by location, so any register may stand there and none is named; outside shift mode no receiver samples them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.cli_ack", "u_ahb_regs.core_ack", "u_ahb_regs.req_cli",
          "u_ahb_regs.req_core", "u_cdc_fifo.g_rd_gray_sync[*].u_sync.d",
          "u_cdc_fifo.g_wr_gray_sync[*].u_sync.d", "u_ingress.g_sync[*].u_space_sync.d"]
reason = "request and acknowledge of the register handshakes, Gray pointers of the crossing FIFO and the per-client space flags, each into a two-flop synchronizer (spec 5.2 and 9.1)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_gmp_engine.g_service[*].u_service_sync.d"]
to     = ["u_gmp_engine.g_service[*].u_service_sync.meta", "u_ingress.g_sync[*].u_service_sync.meta"]
reason = "the SERVICE register bits, synchronized into clk_core and clk_cli (spec 8.7)"

[[crossing]]
scheme = "qualified"
from   = ["u_gmp_engine.g_service[*].u_service_sync.d"]
to     = ["u_ahb_regs.u_core_side.service_q"]
reason = "SERVICE is held while a core request is open and is loaded when the synchronized request arrives (spec 9.4)"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.u_core_side.write", "u_ahb_regs.u_core_side.wdata", "u_ahb_regs.addr_hold"]
reason = "the operands of a register request (write_hold, wdata_hold and addr_hold; synthesis names the first two after the core side's input wires) stay still from before the request until its acknowledge, and the far side loads them when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.core_refused", "u_ahb_regs.cli_rdata", "u_ahb_regs.core_rdata"]
reason = "the result of a request stays still from the far side's acknowledge until the next request, and hclk takes it after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_fifo.side_mem"]
to     = ["fifo_rd_side"]
reason = "side words of the crossing FIFO, written before the write pointer that publishes them and read after its Gray value is synchronized (spec 5.2)"

[[crossing]]
scheme = "other"
modes  = ["scan_capture"]
from   = ["rst_core_n", "rst_cli_n", "rst_ahb_n"]
reason = "with scan_mode at 1 the reset synchronizers are bypassed, so that the tester drives each reset directly while scan_clk is stopped"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_cli_n", "rst_ahb_n"]
reason = "each reset port clears its own domain's reset synchronizer and the views that reset a whole side of a crossing, which assert at once and release on the second edge of their clock, and feeds the two-flop decision-view synchronizers on the other clocks, so that the credit, frame and handshake logic that decides on another domain's reset without being reset by it sees the assertion and the release at one edge of its own clock (interface reference 2.2)"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_clock_reset.u_cli_in_core.held", "u_clock_reset.u_cli_reset.held", "u_clock_reset.u_core_in_cli.held",
          "u_clock_reset.u_core_reset.held"]
reason = "a domain's synchronized reset and the asynchronously asserting view of the other domain's reset, combined into the reset of one side of the crossing FIFO and synchronized by the other side, so that both sides stay in flush together until both have left reset; every register of a side is reset by it, so a side caught at the edge of an assertion is reset whole at the next edge (interface reference 2.2)"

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
