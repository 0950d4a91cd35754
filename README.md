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

The routed layout of run R09 (commit `ebc40a5`): eight packet buffers along
the south edge in mirrored pairs, the crossing-FIFO macros in the northwest,
the descriptor and trail-trace RAMs above the middle of the row (drawn by
`make final-picture` with `flow/picture.py`).

## Targets and results

The design is **not signed off**. The following table gives each target of
the specification with the measured figure, the run that gave it and the
commit that records the run. The last full sign-off run is that of R09,
whose figures stand below. Run R10 (commits `387c311` to the present)
changed the RTL, outline, scan chains, clock trees and repair margins as
the R09 reports called for, and reached the global-route stage, whose
repair rounds had not finished; its figures are those of placement and of
the tree stage, named R10 (run record `runs/r10_closure_pass.rst`). Run R11
(commits `d60255a` to the present, record `runs/r11_routed_pass.rst`)
took the R10 tree database through global route with one repair and into
detailed route: its global route reads **-426.5 ps** at SS, because the
encapsulator's merge network lies across the channels of the packet-buffer
row and its nets detour round the buffers, and its detailed route had 40
violations left at iteration 11 when this was written. R11 has no sign-off
run. Run R09 took the frozen RTL (commit `a3c1018`,
section RTL freeze) from the hold-repaired database of R08 through global
and detailed route to the GDS with the flow of commit `2522653`, with no
router violation, and the full `signoff run` ran on its final views in every
mode at every corner. The final views are written from the routed database
(`FINAL_FROM=route`), and no ECO was applied. The sign-off figures of R09
are in `runs/signoff.csv`.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| clk_core setup at SS, 5% OCV, 3% uncertainty | 1.000 ns | **-62.4 ps**, 120 endpoints, all on the encapsulator's shift network | R09 sign-off | `ebc40a5` |
| clk_cli and hclk setup | 2.000 ns, 4.000 ns | met | R09 sign-off | `ebc40a5` |
| Hold in every mode at every corner | 10 ps uncertainty | **-3.8 ps** func TT, **-9.7 ps** scan modes FF, 1 to 13 endpoints a mode and corner | R09 sign-off | `ebc40a5` |
| Slew and capacitance | Liberty and SDC limits | **707 pins over slew** at SS (worst 420 ps against 320 ps), 8 at TT, 12 at FF; capacitance met; the three clock ports unbuffered | R09 sign-off | `ebc40a5` |
| Clock skew | 80 ps | R09 routed: **clk_core 174.3 ps**, **clk_cli 81.7 ps**, hclk 67.5 ps at SS; R10 tree stage: **clk_core 128.6 ps** at SS, 97.6 ps at TT, 79.9 ps at FF, clk_cli 54.1 ps, hclk 61.6 ps (placement parasitics) | R09 and R10, `make clock-report` (R09 read again with the corrected report) | `4dca94b` |
| Insertion delay | 350 ps | R09 routed: **clk_core 493.9 ps**, **clk_cli 350.2 ps**, hclk 455.3 ps at SS; R10 tree stage: **clk_core 425.0 ps**, clk_cli 331.2 ps, hclk 385.6 ps at SS (placement parasitics) | R09 and R10, `make clock-report` | `4dca94b` |
| Clock slew at the registers | 60 ps | **79.1 ps** at TT, 19 of 13,530 clock pins over (R09 sign-off); 35.8 ps worst at SS at the R10 tree stage | R09 sign-off, R10 tree stage | `ebc40a5`, `4dca94b` |
| Output on request | 16 bytes per cycle | 16.000 bytes per requested cycle | R09 sign-off, bench `test=workload` | `ebc40a5` |
| Request-to-data latency | at most 7 cycles | 7 cycles, checked on every word | R09 sign-off, every bench run | `ebc40a5` |
| Gate-level simulation | every bench run | 24 of 24 items pass on the synthesized and the final netlists | R09 sign-off | `ebc40a5` |
| Netlist equivalence | final equal to synthesized | 6 of 6 items pass | R09 sign-off | `ebc40a5` |
| Register comparison with the RTL | every register partnered | outputs proved equal; **112 of 13,724** next states differ behind 19 constant registers; 2 FIFO wclk pins | R09 sign-off | `ebc40a5` |
| Routing, DRC, LVS | no violation | routing 6 of 6, DRC 3 of 3, LVS 7 of 7 pass | R09 sign-off | `ebc40a5` |
| Clock-domain crossings | every crossing listed | 14 of 14 items pass after the names were corrected | R09, `--only crossings` | `ebc40a5` |
| Scan shift | every chain flushes | 16 of 16 chains of the final netlist (`make scan-flush`) | R09 | `ebc40a5` |
| Coverage | 90% of lines and branches | 100% and 100%, two exclusions | R09 sign-off | `ebc40a5` |
| Mutants | 85% of 30, 70% of 20 control | **25 of 30**, 18 of 20, the same after the third attempt's checks | R09 sign-off, R10 | `ebc40a5`, `1ea29f3` |
| Starting utilization | 52% | 52.99% in the outline of the frozen netlist (52.03% when it was fixed) | `make check-floorplan`, R10 netlist | `387c311` |
| Aspect ratio | about 1.5:1 | 1.501 (258.498 x 172.260 um core) | `make check-floorplan`, R10 | `387c311` |
| Outline | at most 46,500 um2 | 262.818 x 176.580 um, 46,408 um2 | R10 floorplan | `387c311` |
| Scan chains | 16, one domain each, balanced | hclk 1 x 103, clk_core 13 x 917 to 929, clk_cli 2 x 694 to 695 flops; each domain within 1% of its mean; the longest **9.6% over** the mean of all 16 chains (1,389 before) | `make check-floorplan`, R10 | `387c311` |
| Final utilization | own figure | 48.45% of the core outside macros | R09, `make checks` | `ebc40a5` |
| SLVT share | at most 28% | 15.01% of cells | R09, `make checks` | `ebc40a5` |
| Cell count | about 50,000 | 82,809 synthesized, 98,775 placed with buffers, taps and tree (99,328 synthesized with ten clients in R01) | R01, R09 | `9641763`, `ebc40a5` |
| Hold-buffer area | under 10% | 7.19% of standard-cell area (func 7.10%, scan_shift 0.05%, scan_capture 0.04%; SS 2.80%, FF 3.20%, both corners at global route 1.19%); the R09 record lacks 58 buffers (7.23% with them), so the check fails on it | R09, `make check-hold-buffers` | `5c70a5c` |
| Idle power against full load | at most 20% | 17.2% at TT (leakage 0.384 of 0.286 mW, dynamic 7.338 of 44.512 mW); 88.7% of flops behind gates (clk_cli root gate 8.4%, client branch gates 49.6%, bank gates 30.8%); **22.5% at SS**, 16.9% at FF | R09, `make check-idle-power` | `5c70a5c` |
| Static IR drop | 3% per rail | VDD 2.43%, VSS 2.56% (ideal supplies on the M7 pins, full-load power), estimate | R09 sign-off | `ebc40a5` |
| Power at full load | own figure | 139.7 mW at TT on the workload, estimate | R09 sign-off | `ebc40a5` |

The IR drop and the power rest on the typical-only SRAM views and are
estimates. The commit that records R09 also renamed three crossing entries
of the sign-off configuration, after which the crossings check alone was
run again.

## Closed and open

The R09 sign-off run ended SIGNOFF FAIL with 22 checks passed. The
following are closed in R09:

* setup of `clk_cli` and `hclk`, capacitance, and the skew at the port
  registers
* throughput and latency, the bench on the RTL and on both netlists,
  coverage and netlist equivalence
* routing, DRC and LVS, and the clock-domain crossings once their names
  were corrected
* the shift through every scan chain
* utilization, aspect ratio, SLVT share, idle power at TT and static IR
  drop

The following are open, each listed in `signoff/pending` with its figure
and what R10 changed for it:

* setup of `clk_core` at SS, and hold in every mode
* slew
* clock slew at the registers, and the skew and insertion delay of
  `clk_core` (own clock report)
* the register comparison with the RTL (19 constant registers and two FIFO
  write-clock pins), which R10's RTL and tree address
* mutants, at 25 of 30 after three attempts
* the port arcs of the hand-off views, which lack the OCV derate

No sign-off run covers the changes of R10 and R11. The setup miss on
`clk_core` is now set by the floorplan: the merge network of the
encapsulator straddles pairs of packet buffers, which block M1 to M4 for
33.5 um, and four placement and routing changes tried in R11 moved the
crowding elsewhere without removing it (R11 section 4). A new arrangement
of the packet buffers is the next step. No ECO stage has run to the end:
on the R09 routed database its repair met setup and hold before the route,
and its detailed route stopped on `DRT-1231` and, with a retry, held at
2,352 violations. The two figures of the record come from the R09
database.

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
| `make final` | final database, DEF, netlist and GDS from the routed database |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist and the SDC of each mode, compared by `scripts/check_views.py` |
| `make eco` | repair on extracted parasitics (slew and capacitance, setup by Vt swap and sizing, hold by mode) with the touched nets routed again; `make final FINAL_FROM=eco` takes the views from it; no run has finished (R10 section 8) |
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
