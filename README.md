# Kelowna-GMP transmit mapper

Kelowna-GMP maps 10GbE clients into one OTU4 line. Ethernet frames arrive on a
256-bit channelized client bus, are stored per client, wrapped in GFP-F,
carried in one ODU2 per client and mapped by GMP into eight tributary slots
each of an OPU4, which the line framer pulls 16 bytes per core cycle. The
block is one flat level, `kelowna_gmp`, in ASAP7 at 1.0 GHz, with three
asynchronous clocks and a register file behind a 32-bit AHB-Lite slave. It
is built with eight client contexts (`NUM_CLIENTS` = 8, within the accepted
8 to 10), which gives 82,823 cells and 14 SRAM macros.

<img src="runs/place.png" width="450" alt="placed layout">

The placed layout: eight packet buffers along the south edge in mirrored
pairs, the crossing-FIFO macros in the northwest, the descriptor and
trail-trace RAMs above the middle of the row (run R07, drawn by
`make place-report` with `flow/picture.py`).

## Targets and results

The design is **not signed off**. The first pass went from RTL to a routed
database and GDS with no router violation (run R07), and the full `signoff
run` ran on it in every mode at every corner. Its verdict and the items that
failed are given in R07 section 6 and stand in `signoff/pending`. The RTL
was then changed once more for idle power and frozen (section RTL freeze).
The second pass, on the frozen RTL, stopped at global route (run R08).
Clock nets held to M4 to M6 took long detours there and caused hold misses
of up to 368 ps. With M7 open to them, hold nearly closes, but setup
misses by 224 ps at SS after repair, so detailed routing was not started,
and no routed database or sign-off run of the frozen RTL exists yet. The following table
gives each target of the specification with the measured figure and the run
that gave it. Figures of R07 are of the RTL before the change, with the
final views written from the routed database (`FINAL_FROM=route`).

| Target | Limit | Result | Run |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 3% uncertainty | 1.000 ns | **-452 ps**, 162 endpoints, all on the crossing-FIFO macro inputs | R07 sign-off |
| clk_cli and hclk setup | 2.000 ns, 4.000 ns | met | R07 sign-off |
| Hold in every mode at every corner | 10 ps uncertainty | **-9.5 ps** func FF, **-30 ps** scan_shift SS, a few endpoints each | R07 sign-off |
| Slew and capacitance | Liberty and SDC limits | **3,312 pins over slew** at SS (reset-synchronizer inputs worst, 2.17 ns), 37 over capacitance | R07 sign-off |
| Clock skew | 80 ps | clk_cli 56 ps, hclk 51 ps; **clk_core 122 ps** at SS | R07, extracted |
| Insertion delay | 350 ps | clk_core 304 ps, clk_cli 268 ps at SS | R07, extracted |
| Clock slew at the registers | 60 ps | **246 ps** at TT, 324 of 13,378 clock pins over | R07 sign-off |
| Output on request | 16 bytes per cycle | 16.000 bytes per requested cycle | bench `test=workload` |
| Request-to-data latency | at most 7 cycles | 7 cycles, checked on every word | every bench run |
| Gate-level simulation | every bench run | 24 of 24 items pass on the synthesized and the final netlists | R07 sign-off |
| Netlist equivalence | final equal to synthesized | 6 of 6 items pass | R07 sign-off |
| Routing, DRC, LVS | no violation | routing 6 of 6, DRC 3 of 3, LVS 7 of 7 pass | R07 sign-off |
| Clock-domain crossings | every crossing listed | 14 of 14 items pass (listed after the full run) | R07 |
| Scan shift | every chain flushes | 16 of 16 chains of the final netlist (`make scan-flush`) | R07 |
| Coverage | 90% of lines and branches | 100% and 100%, two exclusions | R08 (frozen RTL) |
| Mutants | 85% of 30, 70% of 20 control | **25 of 30**, 18 of 20 | R08 |
| Starting utilization | 52% | 52.03% | `make check-floorplan`, R08 netlist |
| Aspect ratio | about 1.5:1 | 1.501 (258.5 x 172.3 um core) | `make check-floorplan`, R08 netlist |
| SLVT share | at most 28% | 16.85% of cells | R07, `make checks` |
| Cell count | about 50,000 | 82,823 synthesized (99,328 with ten clients in R01) | R01, R08 |
| Hold-buffer area | under 10% | 5.44% of standard-cell area | R07, `make checks` |
| Idle power against full load | at most 20% | 16.0% at TT on the tree-stage database of the frozen RTL (88.7% of flops behind gates); 27.4% in R07 before the change | R08, `make check-idle-power` |
| Static IR drop | 3% per rail | VDD 2.46%, VSS 2.93% (ideal supplies on the M7 pins, full-load power) | R07 sign-off |

## RTL freeze

The RTL is frozen at commit `a3c1018`. Its last change put the stage
registers of the encapsulator and the frame builder, the client state of the
buffer manager and the slot map behind clock enables, as the idle-power miss
of run R07 (27.4% against 20%) called for (run R08, section 2). A later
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
| `make check-floorplan` | utilization, aspect, macros, pin edges, layers, scan flops |
| `make check-unconstrained` | endpoints, constraint queries, placement and supplies |
| `make early` | `signoff run --early` on the placed database |
| `make coverage` | sign-off's coverage of the RTL by the testbench |
| `make cts hold` | clock trees, hold repair by mode at SS and then at FF |
| `make groute route` | global route with repair by mode, antennas and fill; detailed route |
| `make final` | final database, DEF, netlist and GDS from the routed database |
| `make eco` | repair on extracted parasitics with the touched nets routed again (`make final FINAL_FROM=eco` takes the views from it); no run of it has finished yet (R08 section 6) |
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
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
