# Kelowna-GMP transmit mapper

Kelowna-GMP maps 10GbE clients into one OTU4 line. Ethernet frames arrive on
a 256-bit channelized client bus, are stored per client, wrapped in GFP-F,
carried in one ODU2 per client and mapped by GMP into eight tributary slots
each of an OPU4, which the line framer pulls 16 bytes per core cycle. The
block is one flat level, `kelowna_gmp`, in ASAP7 at 1.0 GHz, with three
asynchronous clocks and a register file behind a 32-bit AHB-Lite slave. It
is built with eight client contexts (`NUM_CLIENTS` = 8, within the accepted
8 to 10), which gives 87,277 synthesized cells and 14 SRAM macros
(release 1.2). The muxponder framer carries two instances, one for each
OTU4 line, and the Kelowna-GMP transmit mapper integration notes describe
the hand-off to it.

<img src="runs/final.png" width="450" alt="routed layout">

The routed layout of release 1.2 (run R15 after the reroute stage,
`build/flow/final.png` of the release run at commit `889298f`): the eight
packet buffers along the south edge in mirrored pairs, two pairs at the
west end and two at the east end with the encapsulator between them, the
crossing-FIFO macros in the northwest, and the descriptor and trail-trace
RAMs above the middle of the south edge (drawn by `make final-picture`
with `flow/picture.py`).

## Targets and results

The design is **not signed off**. Release 1.2 (tag `v1.2`, record
`runs/release_1_2.rst`) is the routed database of run R15 after both
passes of the ECO stage and the reroute stage, which routes again the
detoured nets that miss slew. The following table gives each target of
the specification with the figure of the release run: `make signoff
FINAL_FROM=reroute` at commit `889298f` in a checkout without local
changes, with the earlier stages taken from the build folder by their
content stamps (R15's `make signoff` from an empty build folder, whose
first ECO pass was copied in from a trial of the same pass;
`runs/r15_rebuild.rst`). Its `signoff run` ended **SIGNOFF OPEN** with 26
checks passed: every failing item stands in `signoff/pending`. Setup and
hold are met in every mode at every corner; the open items are slew (90
pins at SS, 36 at TT, 31 at FF) and the mutants bar, and the own clock
report misses the clock tree's skew and insertion delay.
`runs/signoff.csv` is from the release run. Since the release the final
views come from the reroute stage by default.

Earlier builds of the same RTL: release 1.1 (run R13,
`runs/release_1_1.rst`) ended SIGNOFF OPEN with slew over its limit at
229, 120 and 113 pins and one capacitance pin; R14 (`make signoff` from an
empty build folder, `runs/r14_rebuild.rst`) at 150, 74 and 59 pins; R15's
ECO database, before the reroute stage, at 185, 86 and 76 pins. R15's
first ECO pass stopped three times on `DRT-1231` (a scan pin without
access point, inside the router) and failed the stage, which then gave up
after three routes; the stage now allows six, and with them the pass
routed clean. Builds of one commit differed because synthesis and the
placement stage's `optimize_mirroring` did not repeat from run to run
(R15, section 3). Since R16 (`runs/r16_repeatable_flow.rst`) synthesis
runs on one Yosys thread and the mirroring in a session of its own: two
builds side by side gave the same databases from synthesis to global
route byte for byte, but builds in other folders synthesized other net
numbers (R16, section 5), because `submod` numbered the clock-gate
banks' ports in the order of their memory addresses. The mapping script
now names those ports by their nets (R16, section 6): five builds in
other folders and environments gave one netlist, but no stage after
synthesis has yet run on it.
No full build has yet ended with these changes or with the reroute stage
as default.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| clk_core setup at SS, 5% OCV, 3% uncertainty | 1.000 ns | met: **+19.8 ps** at SS (+171.5 ps TT, +227.9 ps FF); release 1.1 +25.0 ps; R11 with one row of packet buffers across the middle: -536.3 ps | R15 release run | `889298f` |
| clk_cli and hclk setup | 2.000 ns, 4.000 ns | met | R15 release run | `889298f` |
| Hold in every mode at every corner | 10 ps uncertainty | met: func +18.5 / +10.1 / **+0.3** ps at SS / TT / FF, scan modes +2.6 / +3.4 / +0.3 ps (release 1.1: +5.0 ps func at FF) | R15 release run | `889298f` |
| Slew and capacitance | Liberty and SDC limits | **90 pins over slew** at SS (worst 782.6 ps against 320 ps), **36** at TT, **31** at FF; capacitance met; release 1.1: 229, 120 and 113 pins and one capacitance pin | R15 release run | `889298f` |
| Clock skew | 80 ps | **clk_core 113.1 ps** at SS, **87.8 ps** TT, 77.9 ps FF; clk_cli 55.7 ps, hclk 56.8 ps at SS (release 1.1: 114.5 ps; best R14: 103.2 ps) | R15 release run, `make clock-report` | `889298f` |
| Insertion delay | 350 ps | **clk_core 389.5 ps** at SS (304.0 TT, 260.4 FF); clk_cli 328.7 ps, hclk 359.3 ps at SS (release 1.1: 387.0 ps) | R15 release run, `make clock-report` | `889298f` |
| Clock slew at the registers | 60 ps | met in every mode at every corner (26.8 ps) | R15 release run | `889298f` |
| Output on request | 16 bytes per cycle | 16.000 bytes per requested cycle | R15 release run, bench `test=workload` | `889298f` |
| Request-to-data latency | at most 7 cycles | 7 cycles, checked on every word by every bench run | R15 release run | `889298f` |
| Gate-level simulation | every bench run | 24 of 24 items pass on the synthesized and the final netlists | R15 release run | `889298f` |
| Netlist equivalence | final equal to synthesized | 6 of 6 items pass | R15 release run | `889298f` |
| Register comparison with the RTL | every register partnered | every register and macro input partnered, outputs proved equal (6 of 6) | R15 release run | `889298f` |
| Routing, DRC, LVS | no violation | routing 6 of 6, DRC 3 of 3, LVS 7 of 7 pass; detailed route without violation | R15 release run | `889298f` |
| Clock-domain crossings | every crossing listed | 14 of 14 items pass | R15 release run | `889298f` |
| Scan shift | every chain flushes | 16 of 16 chains of the final netlist, 13,557 scan flops | R15 release run, `make scan-flush` | `889298f` |
| Coverage | 90% of lines and branches | 100% and 100%, two exclusions | R15 release run | `889298f` |
| Mutants | 85% of 30, 70% of 20 control | **25 of 30**, 18 of 20 control, after three attempts with better tests | R15 release run | `889298f` |
| Starting utilization | 52% | 52.99% in the outline of the frozen netlist (52.03% when it was fixed) | `make check-floorplan`, R12 | `88affdb` |
| Aspect ratio | about 1.5:1 | 1.501 (258.498 x 172.260 um core) | `make check-floorplan`, R12 | `88affdb` |
| Outline | at most 46,500 um2 | 262.818 x 176.580 um, 46,408 um2 | R15 release run | `889298f` |
| Scan chains | 16, one domain each, balanced | hclk 1 x 103, clk_core 13 x 917 to 929, clk_cli 2 x 694 to 695 flops; each domain within 1% of its mean; the longest **9.6% over** the mean of all 16 chains | `make check-floorplan`, R12 | `88affdb` |
| Final utilization | own figure | 48.75% of the core outside macros | R15 release run, `make checks` | `889298f` |
| SLVT share | at most 28% | 15.17% of cells (14,970 of 98,706) | R15 release run, `make checks` | `889298f` |
| Cell count | about 50,000 | 87,277 synthesized, 98,706 placed with buffers, taps and tree (99,328 synthesized with ten clients in R01) | R15 release run, R01 | `889298f`, `9641763` |
| Hold-buffer area | under 10% | 4.67% of standard-cell area (636.3 of 13,625.4 um2; func 4.51%, scan_shift 0.12%, scan_capture 0.04%; SS 1.36%, TT 0.00%, FF 3.00%, SS and FF together 0.31%) | R15 release run, `make checks` | `889298f` |
| Idle power against full load | at most 20% | 16.2% at TT (idle 7.322 of 45.132 mW; leakage 0.391 and 0.291 mW, dynamic 6.931 and 44.841 mW); 88.8% of flops behind 83 gates (clk_cli root gate 8.3%, client branch gates 49.4%, bank gates 31.0%); **21.5% at SS** on the release 1.2 database (idle 8.672 of 40.396 mW; `make check-idle-power POWER_CORNER=slow`, run after the release, `runs/release_1_2.rst` section 4), as on release 1.1; judged at TT | R15 release run, `make checks`; SS after the release | `889298f`, `5bcd762` |
| Static IR drop | 3% per rail | VDD 2.42%, VSS 2.56% (ideal supplies on the M7 pins, full-load power), estimate | R15 release run | `889298f` |
| Power at full load | own figure | 138.3 mW at TT on the workload, estimate | R15 release run | `889298f` |
| Hand-off views | views agree, port arcs within 1% or 0.5 ps | PASS: 540 port bits agree across LEF, Liberty, netlist and RTL, LEF the size of the die, 54 of 54 port arcs within 1% or 0.5 ps | R15 release run, `make views` | `889298f` |

The IR drop and the power rest on the typical-only SRAM views and are
estimates.

## Closed and open

R12 moved half of the packet buffers to each end of the south edge. With
one row across the middle (R11), the encapsulator's merge network had been
spread across the row's channels, and its nets were routed round pairs of
buffers at 2 to 4.6 times their length; setup missed by 536.3 ps. With the
middle of the edge free, the routed block met setup in every mode at every
corner (release 1.0). R13 ran both passes of the ECO stage on that
database in the build: the first repairs slew, setup and hold on the
extracted wires and routes the touched nets again, and the second repairs
what the first pass's own buffers and routes changed. Release 1.2 adds
the reroute stage on R15's ECO database: the detoured nets that miss slew
are routed again from a global route of their own. The following are
closed in the release 1.2 run:

* setup and hold of every clock in every mode at every corner
* clock slew at the registers
* throughput and latency, the bench, coverage and netlist equivalence
* the register comparison with the RTL and the macro inputs
* routing (6 of 6), DRC (3 of 3), LVS (7 of 7) and gate-level simulation
  (24 of 24)
* the clock-domain crossings (14 of 14), the macros (19 of 19), power and
  static IR drop
* the shift through every scan chain of the final netlist
* the hand-off views and their check
* utilization, aspect ratio, outline, SLVT share, hold-buffer area and idle
  power at TT

The following are open, each listed in `signoff/pending` with its figure,
cause and attempts:

* slew at 90 pins at SS, 36 at TT and 31 at FF (worst 782.6 ps): the
  misses sit on nets that the ECO's routes took round the crossbar's
  fanout (R13 section 4). The reroute stage routed 33 such nets again
  (185, 86 and 76 pins before it) and kept 14 more whose setup slack at SS
  was under 100 ps, among them `net8375`, which carries the two worst
  pins (release 1.2, section 3). Before the ECO, the global-route estimate
  read about 10% less wire capacitance than the extraction on the long
  nets, which made 175 estimated misses 906 (R13 section 3, `make
  estimate-reading`)
* the skew and insertion delay of `clk_core` (own clock report: 113.1 ps
  and 389.5 ps at SS; best R14, 103.2 ps and 373.7 ps): the tree of the clock gates (five levels to 185 gate
  pins) and the delay buffers that match its branches
* `make signoff` from an empty build folder does not always reach the
  final database: in R15 the ECO stage's first pass stopped three times
  on `DRT-1231` and failed (with six routes allowed, the fourth ended
  clean, and the stage now allows six routes); R14 and the release 1.1
  build passed through it. Until R16
  the flow did not repeat from run to run (synthesis and
  `optimize_mirroring`), so which build met the stop was not foreseen;
  the mirroring now repeats at a given thread count, and synthesis
  repeated in five builds after the change of R16, section 6 (not yet
  run past synthesis)
* mutants, at 25 of 30 after three attempts: the five survivors change no
  output in any cycle of the bench and were not decided by the proof
* the longest scan chain, 929 flops, 9.6% over the mean of all 16 chains
  against a goal of 5%: with one domain a chain and the 103 `hclk` flops
  on a chain of their own, no sharing comes below 5.9% (R10 section 2);
  each domain's chains are within 1% of their own mean
* idle power at SS, 21.5% of full load against 20% (release 1.2): met at
  TT (16.2%), where it is judged; at SS idle leakage (2.626 mW) exceeds
  the leakage under load, and no attempt has been made at SS

Idle power is 16.2% of full load at TT, where the own check and the
sign-off power check judge it, and 21.5% at SS, where leakage is 30% of
idle power and higher when idle than under load (release 1.2 database,
`runs/release_1_2.rst`, section 4; release 1.1 gave the same figure).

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
| `make final` | final database, DEF, netlist and GDS from the reroute stage (`FINAL_FROM=eco`, `eco1` or `route` takes them from the ECO stage's second or first pass or from the detailed route) |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist and the SDC of each mode, compared by `scripts/check_views.py` |
| `make eco1 eco` | repair on extracted parasitics in two passes (slew and capacitance, setup by Vt swap and sizing, hold by mode), each with the touched nets routed again and its input extracted in a session of its own |
| `make reroute` | the ECO database's detoured nets with a slew or capacitance miss routed again; the final views come from it |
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
