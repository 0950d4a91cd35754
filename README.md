# Kelowna-GMP transmit mapper

Kelowna-GMP maps 10GbE clients into one OTU4 line. Ethernet frames arrive on
a 256-bit channelized client bus, are stored per client, wrapped in GFP-F,
carried in one ODU2 per client and mapped by GMP into eight tributary slots
each of an OPU4, which the line framer pulls 16 bytes per core cycle. The
block is one flat level, `kelowna_gmp`, in ASAP7 at 1.0 GHz, with three
asynchronous clocks and a register file behind a 32-bit AHB-Lite slave. It
is built with eight client contexts (`NUM_CLIENTS` = 8, within the accepted
8 to 10), which gives 87,334 synthesized cells and 14 SRAM macros
(release 1.4). The muxponder framer carries two instances, one for each
OTU4 line, and the Kelowna-GMP transmit mapper integration notes describe
the hand-off to it.

<img src="runs/final.png" width="450" alt="routed layout">

The routed layout of release 1.4 (run R25, `build/flow/final.png` of the
release run at commit `e949173`): the eight packet buffers along the south
edge in mirrored pairs, two pairs at the west end and two at the east end
with the encapsulator between them, the crossing-FIFO macros in the
northwest, and the descriptor and trail-trace RAMs above the middle of
the south edge (drawn by `make final-picture` with `flow/picture.py`).

## Targets and results

The design is **not signed off**. Release 1.4 (tag `v1.4`, record
`runs/release_1_4.rst`) is the final database of run R25, `make signoff
NUM_CORES=12 SIGNOFF_CORES=12` at commit `e949173`, on the RTL of commit
`ca05d1e`. The command ran the reroute stage, the final database and GDS,
`signoff run` in every mode at every corner, the views and the own checks
in one go. The stages before the reroute stage were current in its build
folder from run R24 (`runs/r24_reset_views.rst`), which built them from an
empty folder in the same clone; make redoes a stage only when the content
of its inputs changes. Its `signoff run` ended **SIGNOFF OPEN**: 26 checks
passed, none failed, and slew is open under its row in `signoff/pending`.
Setup and hold are met in every mode at every corner. The own clock
report misses the skew and insertion delay of `clk_core`, and the starting
utilization misses its band. `runs/signoff.csv` is from this run.

The following table gives each target of the specification with the
figure of the release run.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| clk_core setup at SS, 5% OCV, 3% uncertainty | 1.000 ns | met: **+20.7 ps** at SS (+159.1 ps TT, +214.5 ps FF) | R25 release run | `e949173` |
| clk_cli and hclk setup | 2.000 ns, 4.000 ns | met | R25 release run | `e949173` |
| Hold in every mode at every corner | 10 ps uncertainty | met: func +15.1 / +8.6 / +5.0 ps at SS / TT / FF, scan modes +13.2 / +6.6 / **+4.9** ps | R25 release run | `e949173` |
| Slew and capacitance | Liberty and SDC limits | **47 pins over slew** at SS (worst 813.5 ps against 320 ps), **21** at TT, **23** at FF; capacitance met | R25 release run | `e949173` |
| Clock skew | 80 ps | **clk_core 113.2 ps** at SS, **87.5 ps** TT, 74.0 ps FF; clk_cli 63.4 ps, hclk 59.6 ps at SS | R25 release run, `make clock-report` | `e949173` |
| Insertion delay | 350 ps | **clk_core 384.9 ps** at SS (297.4 TT, 250.6 FF); clk_cli 332.7 ps, hclk 360.8 ps at SS | R25 release run, `make clock-report` | `e949173` |
| Clock slew at the registers | 60 ps | met in every mode at every corner (34.8 ps) | R25 release run | `e949173` |
| Output on request | 16 bytes per cycle | 16.000 bytes per requested cycle | R25 release run, bench `test=workload` | `e949173` |
| Request-to-data latency | at most 7 cycles | 7 cycles, checked on every word by every bench run | R25 release run | `e949173` |
| Gate-level simulation | every bench run | 24 of 24 items pass on the synthesized and the final netlists | R25 release run | `e949173` |
| Netlist equivalence | final equal to synthesized | 6 of 6 items pass | R25 release run | `e949173` |
| Register comparison with the RTL | every register partnered | 7 of 7 items pass: every register and macro input partnered; 42,733 of 42,734 compare points proved, one (`u_crossbar.rank_s4[43]`) compared on 20,000 random cycles | R25 release run | `e949173` |
| Routing, DRC, LVS | no violation | routing 6 of 6, DRC 3 of 3, LVS 7 of 7 pass; detailed route without violation | R25 release run | `e949173` |
| Clock-domain crossings | every crossing listed | 14 of 14 items pass | R25 release run | `e949173` |
| Scan shift | every chain flushes | 16 of 16 chains of the final netlist, 13,565 scan flops | R25 release run, `make scan-flush` | `e949173` |
| Coverage | 90% of lines and branches | 100% and 100%, two exclusions | R25 release run | `e949173` |
| Mutants | 85% of 30, 70% of 20 control | 26 of 30, 18 of 20 control | R25 release run | `e949173` |
| Starting utilization | 52%, held within 1.0 point | **missed: 53.02%** in the outline of the frozen netlist (52.03% when it was fixed); listed in `signoff/pending`, and `make check-floorplan` ends OPEN on it | `make check-floorplan`, R24 | `ca05d1e` |
| Aspect ratio | about 1.5:1 | 1.501 (258.498 x 172.260 um core) | `make check-floorplan`, R24 | `ca05d1e` |
| Outline | at most 46,500 um2 | 262.818 x 176.580 um, 46,408 um2 | R25 release run | `e949173` |
| Scan chains | 16, one domain each, balanced | hclk 1 x 103, clk_core 12 x 929 and 1 x 921, clk_cli 2 x 697 and 696 flops; each domain within 1% of its mean; the longest **9.6% over** the mean of all 16 chains | R25 release run, `make scan-flush` | `e949173` |
| Final utilization | own figure | 48.77% of the core outside macros | R25 release run, `make checks` | `e949173` |
| SLVT share | at most 28% | 16.16% of cells (15,972 of 98,845) | R25 release run, `make checks` | `e949173` |
| Cell count | about 50,000 | 87,334 synthesized, 98,845 placed with buffers, taps and tree (99,328 synthesized with ten clients in R01) | R25 release run, R01 | `e949173`, `9641763` |
| Hold-buffer area | under 10% | 4.86% of standard-cell area (662.8 of 13,630.8 um2; func 4.74%, scan_shift 0.09%, scan_capture 0.04%; SS 1.31%, TT 0.00%, FF 3.29%, SS and FF together 0.26%) | R25 release run, `make clock-report` | `e949173` |
| Idle power against full load | at most 20% | 16.0% at TT (idle 7.171 of 44.886 mW; leakage 0.403 and 0.299 mW, dynamic 6.768 and 44.586 mW); 88.7% of flops behind 83 gates (clk_cli root gate 8.3%, client branch gates 49.4%, bank gates 31.0%); **21.4% at SS** (idle 8.601 of 40.262 mW, leakage 2.687 and 2.000 mW; `make check-idle-power POWER_CORNER=slow` on the release 1.4 database after the release run); judged at TT | R25 release run, `make checks`; SS after the release run | `e949173` |
| Four-state reset check | every output known | 5,481 cycles with every output known (Icarus, four-state) | R25 release run, `make checks` | `e949173` |
| Static IR drop | 3% per rail | 2.56% worst rail (17.9 mV; ideal supplies on the M7 pins, full-load power), estimate | R25 release run | `e949173` |
| Power at full load | own figure | 138.2 mW at TT on the workload, estimate | R25 release run | `e949173` |
| Hand-off views | views agree, port arcs within 1% or 0.5 ps, SDC views read on their own | PASS: 540 port bits agree across LEF, Liberty, netlist and RTL, LEF the size of the die, 54 of 54 port arcs within 1% or 0.5 ps, 9 of 9 SDC views read without the sign-off helper, 9,684 port slacks within 0.001 ps of the mode constraints | R25 release run, `make views` | `e949173` |

The IR drop and the power rest on the typical-only SRAM views and are
estimates. `make signoff` ends with an error on this database because
the clock report fails; every other part of it passed.

Earlier releases are layouts of the RTL before `ca05d1e`: release 1.3
(run R18, `runs/release_1_3.rst`, setup +10.8 ps, slew at 57, 26 and 25
pins), release 1.2 (R15) and release 1.1 (R13). `runs/index.rst` lists
every run.

## Closed and open

The following are closed in the release 1.4 run:

* setup and hold of every clock in every mode at every corner
* clock slew at the registers
* throughput and latency, the bench, coverage, the mutants bar and
  netlist equivalence
* the register comparison with the RTL and the macro inputs
* routing (6 of 6), DRC (3 of 3), LVS (7 of 7) and gate-level simulation
  (24 of 24)
* the clock-domain crossings (14 of 14), the macros (19 of 19), power and
  static IR drop
* the shift through every scan chain of the final netlist
* the hand-off views and their check
* aspect ratio, outline, final utilization, SLVT share, hold-buffer area
  and idle power at TT

The following are open, each listed in `signoff/pending` with its figure,
cause and attempts:

* slew at 47 pins at SS, 21 at TT and 23 at FF (worst 813.5 ps): the
  misses sit on nets that the ECO's routes took round the crossbar's
  fanout (R13 section 4). The reroute stage routed 45 such nets again and
  kept 9 whose setup slack at SS was under 100 ps; the two worst pins lie
  on one of those (release 1.4, sections 2 and 3). Before the ECO, the global-route estimate
  read about 10% less wire capacitance than the extraction on the long
  nets (R13 section 3, `make estimate-reading`)
* the skew and insertion delay of `clk_core` (own clock report: 113.2 ps
  and 384.9 ps at SS, 87.5 ps of skew at TT; best R14, 103.2 ps and 373.7
  ps): the tree of the clock gates (five levels to 185 gate pins) and the
  delay buffers that match its branches
* the starting utilization: the netlist of the current RTL fills 53.02%
  of the core at floorplan, 0.02 point outside the band of 1.0 point round
  the plan of 52%. The core is fixed at the frozen netlist's outline, and
  the RTL repairs since then added cells. One row more would meet it within
  the outline limit, but only in a new layout from the floorplan on
* the longest scan chain, 929 flops, 9.6% over the mean of all 16 chains
  against a goal of 5%: with one domain a chain and the 103 `hclk` flops
  on a chain of their own, no sharing comes below 5.9% (R10 section 2);
  each domain's chains are within 1% of their own mean

Also not met or not shown:

* idle power at SS, 21.4% of full load against 20% on the release 1.4
  database (21.5% on release 1.3's), met at TT, where it is judged. At SS
  leakage is 31% of idle power, and higher when idle than under load. A first version of the leakage
  stage (`make leakage`, higher-Vt cells where the slack allows) took it
  to 19.0% on the release 1.3 database, but setup to -0.9 ps; the
  corrected stage has not ended a trial and is not in the default flow
  (`runs/r21_leakage.rst`)
* six mutants of the current draw survive without a better test: client
  3's entity-start lane bit 0 stuck (gmp_engine:486), the scan-mode
  select of the `cli_rst_seen_core_n` decision view stuck at 0
  (clock_reset:173), crossing-FIFO macro 1 written on the falling edge
  (ram_fifo_64x64:17), the descriptor RAM's chip enable held high
  (ram_64x28:14), and in the control set the buffer manager's `out_clear`
  select (buffer_manager:316) and the service synchronizer's reset of
  client 0 (gmp_engine:194)
* repeatability: since R16 (`runs/r16_repeatable_flow.rst`) synthesis
  runs on one Yosys thread, the mirroring in a session of its own and
  the mapping script names the clock-gate banks' ports by their nets, so
  that builds in other folders gave one netlist (R19), and R20 in a clean
  clone repeated R19's databases to global route byte for byte. No build
  has been shown to repeat another after global route. ECO routes can stop on
  `DRT-1231` at scan-enable pins (R15, R24); the stage allows six routes
* zero-delay simulation cannot show a split decision on an asserting far
  reset; the bench's `reset_sweep` run asserts each far reset at swept
  phases under traffic and checks credits, counters and frames, and the
  crossings check finds every decision view as a two-flop synchronizer

## RTL freeze

The RTL was frozen at commit `a3c1018` and changed once since, at commits
`387c311` and `5c70a5c`, as the R09 sign-off reports called for: the merge
shift of the encapsulator is held in ten copies, one for each group of four
bytes (setup -62.4 ps on its select network), and the constant header and
select bits are written as constants (19 registers without a partner in
the register comparison). The merge is written in generate loops, which
Icarus accepts. Run R10, section 2, gives the reasons and figures. It
changed again at commit `ca05d1e` for the reset decisions across domains
(R24, section 1, and the commit message). A later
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
floorplan check. Since the RTL of `ca05d1e` the mutants item passes on
its own draw (26 of 30, control 18 of 20), so its run ends with that
item passed and no pending row.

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
| `make check-floorplan` | utilization within 1.0 point of the plan (a miss listed in `signoff/pending` with its figure ends OPEN, any other problem fails), aspect, macros, pin edges, layers, scan flops, the 16 chains traced and balanced within each domain |
| `make check-unconstrained` | endpoints, constraint queries, placement and supplies |
| `make early` | `signoff run --early` on the placed database |
| `make coverage` | sign-off's coverage of the RTL by the testbench |
| `make cts hold` | clock trees with port buffers, setup repair with 50 ps margin, hold repair by mode at SS and then at FF |
| `make groute route` | global route, one repair on the routed wires (slew and capacitance, setup with 25 ps margin, hold by mode) and a full route of the repaired design, antennas and fill; detailed route |
| `make final` | final database, DEF, netlist and GDS from the reroute stage (`FINAL_FROM=eco`, `eco1` or `route` takes them from the ECO stage's second or first pass or from the detailed route) |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist and a standalone SDC for each mode and corner, compared and read back by `scripts/check_views.py` |
| `make eco1 eco` | repair on extracted parasitics in two passes (slew and capacitance, setup by Vt swap and sizing, hold by mode), each with the touched nets routed again and its input extracted in a session of its own |
| `make reroute` | the ECO database's detoured nets with a slew or capacitance miss routed again; the final views come from it |
| `make leakage` | cells off the clock network of the reroute stage's database swapped to a higher Vt where setup, hold and slew allow (`FINAL_FROM=leakage` takes the views from it; `runs/r21_leakage.rst`) |
| `make estimate-reading` | the global router's estimate against the extracted wires of the routed database at SS: slew misses, capacitance by net size, length and capacitance by layer |
| `make clock-report` | skew and insertion at SS, TT and FF |
| `make scan-flush` | shift simulation of every scan chain of the placed netlist (`SCAN_DB` for another) |
| `make checks` | own checks on a database (`CHECK_DB`, default the final one): utilization, SLVT share, hold buffers by mode and corner, idle power, four-state reset |
| `make checks-selftest` | each own check on bad inputs, which must fail |
| `make signoff` | the flow to GDS, `signoff run` in every mode, the views, the clock and scan reports and the own checks on the final database |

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
