# Kelowna-GMP transmit mapper

Kelowna-GMP maps 10GbE clients into one OTU4 line. Ethernet frames arrive on
a 256-bit channelized client bus, are stored per client, wrapped in GFP-F,
carried in one ODU2 per client and mapped by GMP into eight tributary slots
each of an OPU4, which the line framer pulls 16 bytes per core cycle. The
block is one flat level, `kelowna_gmp`, in ASAP7 at 1.0 GHz, with three
asynchronous clocks and a register file behind a 32-bit AHB-Lite slave. It
is built with eight client contexts (`NUM_CLIENTS` = 8, within the accepted
8 to 10), which gives 82,809 synthesized cells (R09 sign-off) and 14 SRAM
macros. The muxponder framer carries two instances, one for each OTU4 line,
and the Kelowna-GMP transmit mapper integration notes describe the hand-off
to it.

<img src="runs/final.png" width="450" alt="routed layout">

The routed layout of run R11 (`build/flow/final.png` of the route that
ended at commit `7abf9cf`): eight packet buffers along the south edge in
mirrored pairs, the crossing-FIFO macros in the northwest, the descriptor
and trail-trace RAMs above the middle of the row (drawn by `make
final-picture` with `flow/picture.py`). The dense upper-layer wiring over
the two western pairs is the merge network's traffic across the row.

## Targets and results

The design is **not signed off**. The following table gives each target of
the specification with the measured figure, the run that gave it and the
commit that records the run. Run R11 (record `runs/r11_routed_pass.rst`)
took the database of R10 (RTL of commit `5c70a5c`, fixed outline, shared
scan chains, rebuilt clock trees; record `runs/r10_closure_pass.rst`)
through global route with one repair, a detailed route that ended without
violation, the final views from the routed database (`FINAL_FROM=route`,
no ECO) and the full `signoff run` in every mode at every corner; rows
named R11 come from it, at commit `7abf9cf`. Its global route read
**-426.5 ps** at SS, because the encapsulator's merge network lies across
the channels of the packet-buffer row and its nets detour round the
buffers. Rows named R09 are from the sign-off run of the frozen RTL (commit
`a3c1018`, flow of commit `2522653`), for what R11 did not measure. The
sign-off figures of R11 are in `runs/signoff.csv`.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| clk_core setup at SS, 5% OCV, 3% uncertainty | 1.000 ns | **-536.3 ps** at SS (**-288.8 ps** TT, **-136.5 ps** FF), worst `pb_rd_data[48]` to `u_encapsulator.s5_res_data[96]`, the merge network across the packet-buffer row (R09: -62.4 ps) | R11 sign-off | `7abf9cf` |
| clk_cli and hclk setup | 2.000 ns, 4.000 ns | met | R11 sign-off | `7abf9cf` |
| Hold in every mode at every corner | 10 ps uncertainty | met at SS and TT; **-7.9 ps** at FF in func and both scan modes (`s5_res_data[51]` to `s5_res_data[49]`) | R11 sign-off | `7abf9cf` |
| Slew and capacitance | Liberty and SDC limits | **1,575 pins over slew** at SS (worst 1,057 ps against 320 ps), 395 at TT, 280 at FF; **4 pins over capacitance**; on the nets routed round the packet-buffer row, no ECO | R11 sign-off | `7abf9cf` |
| Clock skew | 80 ps | **clk_core 112.4 ps** at SS, **91.6 ps** TT, **82.8 ps** FF; clk_cli 52.5 ps, hclk 57.9 ps at SS (R09: 174.3 ps) | R11 routed, `make clock-report` | `7abf9cf` |
| Insertion delay | 350 ps | **clk_core 394.8 ps** at SS (309.8 TT, 266.4 FF); clk_cli 319.9 ps, hclk 375.8 ps at SS (R09: 493.9 ps) | R11 routed, `make clock-report` | `7abf9cf` |
| Clock slew at the registers | 60 ps | **64.2 ps** at TT, 2 of 13,575 clock pins over (R09: 79.1 ps at 19 pins) | R11 sign-off | `7abf9cf` |
| Output on request | 16 bytes per cycle | 16.000 bytes per requested cycle | R09 sign-off, bench `test=workload` | `ebc40a5` |
| Request-to-data latency | at most 7 cycles | 7 cycles, checked on every word | R09 sign-off, every bench run | `ebc40a5` |
| Gate-level simulation | every bench run | 24 of 24 items pass on the synthesized and the final netlists | R11 sign-off | `7abf9cf` |
| Netlist equivalence | final equal to synthesized | 6 of 6 items pass | R11 sign-off | `7abf9cf` |
| Register comparison with the RTL | every register partnered | every register and macro input partnered, outputs proved equal | R11 sign-off | `7abf9cf` |
| Routing, DRC, LVS | no violation | routing 6 of 6, DRC 3 of 3, LVS 7 of 7 pass | R11 sign-off | `7abf9cf` |
| Clock-domain crossings | every crossing listed | 14 of 14 items pass | R11 sign-off | `7abf9cf` |
| Scan shift | every chain flushes | 16 of 16 chains of the final netlist, 13,557 scan flops (`make scan-flush`) | R11 | `7abf9cf` |
| Coverage | 90% of lines and branches | 100% and 100%, two exclusions | R09 sign-off | `ebc40a5` |
| Mutants | 85% of 30, 70% of 20 control | **25 of 30**, 18 of 20, the same after the third attempt's checks | R09 sign-off, R10 | `ebc40a5`, `1ea29f3` |
| Starting utilization | 52% | 52.99% in the outline of the frozen netlist (52.03% when it was fixed) | `make check-floorplan`, R10 netlist | `387c311` |
| Aspect ratio | about 1.5:1 | 1.501 (258.498 x 172.260 um core) | `make check-floorplan`, R10 | `387c311` |
| Outline | at most 46,500 um2 | 262.818 x 176.580 um, 46,408 um2 | R10 floorplan | `387c311` |
| Scan chains | 16, one domain each, balanced | hclk 1 x 103, clk_core 13 x 917 to 929, clk_cli 2 x 694 to 695 flops; each domain within 1% of its mean; the longest **9.6% over** the mean of all 16 chains (1,389 before) | `make check-floorplan`, R10 | `387c311` |
| Final utilization | own figure | 49.21% of the core outside macros | R11, `make checks` | `7abf9cf` |
| SLVT share | at most 28% | 15.07% of cells (15,084 of 100,126) | R11, `make checks` | `7abf9cf` |
| Cell count | about 50,000 | 82,809 synthesized, 98,775 placed with buffers, taps and tree (99,328 synthesized with ten clients in R01) | R01, R09 | `9641763`, `ebc40a5` |
| Hold-buffer area | under 10% | 4.83% of standard-cell area (672.0 of 13,908.6 um2; func 4.62%, scan_shift 0.17%, scan_capture 0.04%; SS 1.32%, TT 0.00%, FF 3.31%, SS and FF together 0.21%) | R11, `make check-hold-buffers` | `7abf9cf` |
| Idle power against full load | at most 20% | 15.8% at TT (idle 7.329 of 46.322 mW; leakage 0.393 and 0.291 mW, dynamic 6.936 and 46.031 mW); 88.8% of flops behind 83 gates (clk_cli root gate 8.3%, client branch gates 49.4%, bank gates 31.0%); the SS figure was not measured on R11 (R09: 22.5% at SS) | R11, `make check-idle-power` | `7abf9cf` |
| Static IR drop | 3% per rail | VDD 2.43%, VSS 2.56% (ideal supplies on the M7 pins, full-load power), estimate | R09 sign-off | `ebc40a5` |
| Power at full load | own figure | 139.7 mW at TT on the workload, estimate | R09 sign-off | `ebc40a5` |

The IR drop and the power rest on the typical-only SRAM views and are
estimates. The commit that records R09 also renamed three crossing entries
of the sign-off configuration, after which the crossings check alone was
run again.

## Closed and open

The R11 sign-off run ended SIGNOFF FAIL with 23 checks passed; the one
failed check, `rtl`, failed only because its two pending rows had nothing
left under them (every register and macro input is now partnered), and the
rows are removed. The following are closed in R11:

* setup of `clk_cli` and `hclk`, hold at SS and TT
* throughput and latency, the bench, coverage and netlist equivalence
* the register comparison with the RTL and the macro inputs (every
  register and macro pin partnered)
* routing (6 of 6), DRC (3 of 3), LVS (7 of 7) and gate-level simulation
  (24 of 24)
* the clock-domain crossings (14 of 14), the macros (19 of 19), power and
  static IR drop
* the shift through every scan chain of the final netlist
  (`make scan-flush`)
* utilization, aspect ratio, outline, SLVT share, hold-buffer area and idle
  power at TT

The following are open, each listed in `signoff/pending` with its figure,
cause and attempts:

* setup of `clk_core` (-536.3 ps at SS) and hold at FF (-7.9 ps)
* slew (1,575 pins at SS) and capacitance (4 pins)
* the skew and insertion delay of `clk_core` (own clock report: 112.4 ps
  and 394.8 ps at SS)
* clock slew at the registers (64.2 ps at TT at 2 pins)
* mutants, at 25 of 30 after three attempts
* the port arcs of the hand-off views, which lack the OCV derate (views
  not rebuilt on R11)

The setup, hold and slew misses are set by the floorplan: the merge network
of the encapsulator straddles pairs of packet buffers, which block M1 to M4
for 33.5 um, and its nets are routed round them at 2 to 4.6 times their
placed length. Four placement and routing changes tried in R11 moved the
crowding elsewhere without removing it (R11 section 4); a new arrangement
of the packet buffers is the next step. No ECO stage has run to the end:
on the R09 routed database its detailed route stopped on `DRT-1231` on a
net that it had not touched, and, with a retry, held at 2,352 violations.

## RTL freeze

The RTL was frozen at commit `a3c1018` and changed once since, at commits
`387c311` and `5c70a5c`, as the R09 sign-off reports called for: the merge
shift of the encapsulator is held in ten copies, one for each group of four
bytes (setup -62.4 ps on its select network), and the constant header and
select bits are written as constants (19 registers without a partner in
the register comparison). The merge is written in generate loops, which
Icarus accepts. Run R10, section 2, gives the reasons and figures. A later
change to `rtl/` needs a reason from a sign-off or run report, a design
review item or a failing test, named in its commit message.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout and Python 3 with pytest. Only SIGNOFF PASS from
`signoff` counts as signed off.

## Test command

    make ci

Continuous integration runs it through `.ci/run`. It covers the
reference-model tests, the generated vectors, the four-state reset check,
the failing-input cases of the own checks, `signoff run --only
lock,design,bench,mutants` and `--only lock,design,bench,coverage`,
synthesis and the flow through placement with its placed timing report,
the check for unconstrained endpoints, empty constraints, illegal placement
and open supplies, the early sign-off run on the placed database and the
floorplan check. The mutants item is on the pending list, so its run ends
SIGNOFF OPEN.

## Make targets

| Target | What it does |
|---|---|
| `make model-test` | reference model tests (`tests/model`) |
| `make xcheck` | four-state Icarus run: every output known after reset |
| `make bench` | sign-off of lock, design and the testbench |
| `make mutants` | the testbench against drawn mutants |
| `make synth` | ORFS synthesis to `build/flow/1_synth.v` |
| `make synth-units` | cell count per unit |
| `make place` | floorplan, macros, pins, grid, scan, placement |
| `make place-report` | placed timing at SS and the layout picture |
| `make check-floorplan` | utilization, aspect, macros, pin edges, layers, scan flops, the 16 chains traced and balanced within each domain |
| `make check-unconstrained` | endpoints, constraint queries, placement and supplies |
| `make early` | `signoff run --early` on the placed database |
| `make coverage` | sign-off's coverage of the RTL by the testbench |
| `make cts hold` | clock trees with port buffers, setup repair with 50 ps margin, hold repair by mode at SS and then at FF |
| `make groute route` | global route, one repair on the routed wires (slew and capacitance, setup with 25 ps margin, hold by mode) and a full route of the repaired design, antennas and fill; detailed route |
| `make final` | final database, DEF, netlist and GDS from the detailed route (`FINAL_FROM=eco1` or `eco` takes them from the first or second ECO pass) |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist and the SDC of each mode, compared by `scripts/check_views.py` |
| `make eco1 eco` | repair on extracted parasitics in two passes (slew and capacitance, setup by Vt swap and sizing, hold by mode), each with the touched nets routed again and its input extracted in a session of its own |
| `make clock-report` | skew and insertion at SS, TT and FF |
| `make scan-flush` | shift simulation of every scan chain of the placed netlist (`SCAN_DB` for another) |
| `make checks` | own checks on a database (`CHECK_DB`, default the final one): utilization, SLVT share, hold buffers by mode and corner, idle power, four-state reset |
| `make checks-selftest` | each own check on bad inputs, which must fail |
| `make signoff` | the flow to GDS, `signoff run` in every mode, the clock and scan reports and the own checks on the final database |

Each flow stage saves its database under `build/flow/` and is redone when
the content of its inputs changes.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `kelowna_gmp` |
| `sim/macros/` | behavioural models of the four SRAM macro kinds |
| `tb/` | self-checking top-level testbench, twelve runs |
| `tests/` | model tests, generated and typed-in vectors, four-state check |
| `model/` | Python reference model of the mapper |
| `constraints/` | SDC by mode (`func`, `scan_shift`, `scan_capture`) and for the flow |
| `flow/` | ORFS settings and the own OpenROAD stages |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, the locked limits and pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
