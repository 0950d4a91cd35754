# Kelowna-GMP transmit mapper

Kelowna-GMP maps 10GbE clients into one OTU4 line. Ethernet frames arrive on a
256-bit channelized client bus, are stored per client, wrapped in GFP-F,
carried in one ODU2 per client and mapped by GMP into eight tributary slots
each of an OPU4, which the line framer pulls 16 bytes per core cycle. The
block is one flat level, `kelowna_gmp`, in ASAP7 at 1.0 GHz, with three
asynchronous clocks and a register file behind a 32-bit AHB-Lite slave. It
is built with eight client contexts (`NUM_CLIENTS` = 8, within the accepted
8 to 10), which gives 84,821 cells and 14 SRAM macros.

<img src="runs/place.png" width="450" alt="placed layout">

The placed layout: eight packet buffers along the south edge in mirrored
pairs, the crossing-FIFO macros in the northwest, the descriptor and
trail-trace RAMs above the middle of the row (run R02).

## Targets and results

The design is **not signed off**. It is placed, and a first pass has built
the clock trees and repaired hold (run R04, on a database from before the
scrambler fix of run R03); routing, the GDS and the full sign-off run are
not done yet. The following table gives each
target of the specification with the measured figure and the run that gave
it.

| Target | Limit | Result | Run |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 3% uncertainty | 1.000 ns | +5.4 ps slack, placed, ideal clocks | R02 pass 4 |
| clk_cli setup | 2.000 ns | +779 ps slack, placed | R02 pass 4 |
| hclk setup | 4.000 ns | +1,388 ps slack, placed | R02 pass 4 |
| Hold at SS, TT and FF | 10 ps uncertainty | +1.3 ps at FF, -9.0 ps on scan_clk at SS, after the tree, placement parasitics | R04 |
| Output on request | 16 bytes per cycle | 16.000 bytes per requested cycle | bench `test=workload` |
| Request-to-data latency | at most 7 cycles | 7 cycles, checked on every word | every bench run |
| Port budgets | per interface | met in the early sign-off run | `make early` |
| Starting utilization | 52% | 52.01% | `make check-floorplan`, R02 pass 4 |
| Aspect ratio | about 1.5:1 | 1.500 (258.9 x 172.5 um core) | `make check-floorplan`, R02 pass 4 |
| SLVT share | at most 28% | 15.4% of cells, placed | R02 pass 4 |
| Cell count | about 50,000 | 84,821 synthesized (99,328 with ten clients) | R01 |
| Clock skew and insertion | 80 ps, 350 ps | clk_core 207 ps skew and 512 ps insertion at SS: **missed** | R04 |
| Hold-buffer area | under 10% | 4.67% of cell area (func 4.63%, scan 0.05%), before routing | R04 |
| Idle power against full load | at most 20% | not measured | none |
| Static IR drop | 3% per rail | not measured | none |

Figures from placement rest on placement parasitics and on the typical-only
SRAM views, so they are estimates.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout and Python 3 with pytest. Only SIGNOFF PASS from
`signoff` counts as signed off.

## Test command

    make ci

Continuous integration runs it through `.ci/run`. It covers the reference-model tests, the four-state reset check,
`signoff run --only lock,design,bench`, synthesis and the flow through
placement with its placed timing report, the check for unconstrained
endpoints, empty constraints, illegal placement and open supplies, the
early sign-off run on the placed database and the floorplan check.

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
| `make cts hold route final` | clock trees, hold repair by mode and corner, routing, final views |
| `make clock-report` | skew and insertion at SS, TT and FF |
| `make scan-flush` | shift simulation of every scan chain of the placed netlist |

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
