# Kelowna-GMP transmit mapper

Kelowna-GMP maps 10GbE clients into one OTU4 line. Ethernet frames arrive on
a 256-bit channelized client bus, are stored per client, wrapped in GFP-F,
carried in one ODU2 per client and mapped by GMP into eight tributary slots
each of an OPU4, which the line framer pulls 16 bytes per core cycle. The
block is one flat level, `kelowna_gmp`, in ASAP7 at 1.0 GHz, with three
asynchronous clocks and a register file behind a 32-bit AHB-Lite slave. It
is built with eight client contexts (`NUM_CLIENTS` = 8, within the accepted
8 to 10), which gives 87,277 synthesized cells and 14 SRAM macros
(release 1.3). The muxponder framer carries two instances, one for each
OTU4 line, and the Kelowna-GMP transmit mapper integration notes describe
the hand-off to it.

<img src="runs/final.png" width="450" alt="routed layout">

The routed layout of release 1.3 (run R18, `build/flow/final.png` of the
release run at commit `3080f0c`): the eight
packet buffers along the south edge in mirrored pairs, two pairs at the
west end and two at the east end with the encapsulator between them, the
crossing-FIFO macros in the northwest, and the descriptor and trail-trace
RAMs above the middle of the south edge (drawn by `make final-picture`
with `flow/picture.py`).

## Targets and results

The design is **not signed off**. Release 1.3 (tag `v1.3`, record
`runs/release_1_3.rst`) is the final database of run R18: `make signoff
NUM_CORES=12` at commit `3080f0c` from an empty build folder, every stage
from synthesis to the reroute stage, the views and the own checks in one
command (5 h 2 min; `runs/r18_rebuild.rst`). The following table gives
each target of the specification with the figure of the release run. Its
`signoff run` ended **SIGNOFF OPEN** with 26 checks passed: every failing
item stands in `signoff/pending`. Setup and hold are met in every mode at
every corner; the open items are slew (57 pins at SS, 26 at TT, 25 at FF)
and the mutants bar, and the own clock report misses the clock tree's
skew and insertion delay. `runs/signoff.csv` is now from R24 (below).
At commit `3080f0c` synthesis depended on the build folder's path; since
commit `62ec3ef` it does not (below), so a build of the current commit
gives another netlist numbering and layout than the release, not yet
routed.

R20 (`runs/r20_rebuild.rst`) is `make signoff NUM_CORES=12` in a clean
clone of commit `ce1dd7e`, whose synthesis no longer depends on the
folder, from an empty build folder (4 h 58 min). It ended **SIGNOFF
FAIL**: one scan input (`scan_in[5]` to `pb_rd_data[21]`) misses hold by
0.67 ps at FF in the two scan modes. Its other figures are close to
release 1.3's: setup +8.4 ps at SS, slew at 61, 23 and 21 pins (worst
692.1 ps), `clk_core` skew 99.8 ps and insertion 375.7 ps at SS and 77.2
ps of skew at TT, own checks passing but for the clock report. It is not
a release, and the table below stays that of release 1.3.

R22 (`runs/r22_port_hold.rst`) read the cause of R20's hold miss: the
flow read its SDC before its SPEF, so the port budgets counted from
reference registers picked on unextracted timing, which on the routed
database stood 8.3 ps after the mean at FF for `scan_clk` and 5.6 ps
before it for `clk_core`. A first fix, a 20 ps hold margin on every
input port in the scan modes, put a delay cell on `line_req` whose
functional setup the scan modes do not time, and the ECO's first pass
ended at -86.8 ps; the run was stopped there. Since commit `dbee576`
the routed stages read the SPEF before the SDC (references within 0.7 ps
of their mean) and the 20 ps step pads the test inputs only. No build
with these changes has reached sign-off.

The RTL changed at commit `ca05d1e`: logic that decides on another
domain's reset (credits and drops on `clk_cli`, frame roll-back and
counts on `clk_core`, the far ends of the register handshakes) now takes
it through a two-flop synchronizer on its own clock, so that every such
register sees the assertion at one edge (interface reference, section
2.2), and the GMP engine's slot assertion checks only entity starts that
can reach the line. Release 1.3 is a layout of the earlier RTL.

R24 (`runs/r24_reset_views.rst`) is the layout of the changed RTL: `make
signoff NUM_CORES=12` in a clean clone of `ca05d1e`, from an empty build
folder through both ECO passes (later commits change no stage's stamp).
On this machine its stages took about twice as long as R20's, so the
reroute stage was not run: the final database comes from the ECO's
second pass (`make final FINAL_FROM=eco`), and the five parts of the
`make signoff` recipe after it (`signoff run --record`, `make views`,
`make clock-report`, `make scan-flush`, `make checks`) were run side by
side on it by hand. Its `signoff run` ended **SIGNOFF OPEN** with 26
groups passed and none failed; slew is open under its pending row. Setup
and hold are met in every mode at every corner. Against release 1.3 it
has more slew pins, since the reroute stage did not run. The standalone
SDC views of `make views` (one for each mode and corner, with the port
references folded in as numbers, since `da0f45f`) were written and read
back on this database. `runs/signoff.csv` is from this run.

| Figure | R24 (RTL of `ca05d1e`) | Release 1.3 (R18) |
|---|---|---|
| Setup, func, SS / TT / FF | +5.7 / +146.4 / +202.0 ps | +10.8 / +163.7 / +218.0 ps |
| Hold, func, SS / TT / FF | +15.0 / +8.6 / +5.0 ps | +16.4 / +9.2 / +5.0 ps |
| Hold, scan modes, SS / TT / FF | +12.8 / +6.1 / +5.0 ps | +3.6 / +3.6 / +3.5 ps |
| Slew pins over 320 ps, SS / TT / FF | **207 / 107 / 86**, worst 829.0 ps; no capacitance pin | 57 / 26 / 25, worst 831.6 ps |
| `clk_core` skew, SS / TT / FF | **113.2 / 87.4** / 74.0 ps | 110.7 / 85.7 / 73.8 ps |
| `clk_core` insertion at SS | **384.9 ps** | 388.0 ps |
| `clk_cli`, `hclk` skew at SS | 63.4, 59.6 ps | 54.8, 56.7 ps |
| Hold-buffer area | 4.86% (func 4.74%, scan_shift 0.09%, scan_capture 0.04%) | 4.67% |
| SLVT share | 16.16% (15,972 of 98,845 cells) | 15.15% |
| Final utilization | 48.77% | 48.75% |
| Idle power at TT | 16.0% of full load (7.171 of 44.886 mW) | 16.2% |
| Scan flush, four-state reset check | pass, pass | pass, pass |
| Mutants | 26 of 30, 18 of 20 control | 25 of 30, 18 of 20 control |

Earlier builds of the same RTL: release 1.2 (run R15 after the reroute
stage, `runs/release_1_2.rst`) at 90, 36 and 31 slew pins with setup
+19.8 ps and hold +0.3 ps; release 1.1 (run R13,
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
other folders and environments gave one netlist, which has been taken
to global route only (R19). R18 ran with the R16 changes before this
last one and with the reroute stage as default, to its end.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| clk_core setup at SS, 5% OCV, 3% uncertainty | 1.000 ns | met: **+10.8 ps** at SS (+163.7 ps TT, +218.0 ps FF); release 1.2 +19.8 ps, release 1.1 +25.0 ps; R11 with one row of packet buffers across the middle: -536.3 ps | R18 release run | `3080f0c` |
| clk_cli and hclk setup | 2.000 ns, 4.000 ns | met | R18 release run | `3080f0c` |
| Hold in every mode at every corner | 10 ps uncertainty | met: func +16.4 / +9.2 / +5.0 ps at SS / TT / FF, scan modes +3.6 / +3.6 / **+3.5** ps (release 1.2: +0.3 ps at FF) | R18 release run | `3080f0c` |
| Slew and capacitance | Liberty and SDC limits | **57 pins over slew** at SS (worst 831.6 ps against 320 ps), **26** at TT, **25** at FF; capacitance met; release 1.2: 90, 36 and 31 pins | R18 release run | `3080f0c` |
| Clock skew | 80 ps | **clk_core 110.7 ps** at SS, **85.7 ps** TT, 73.8 ps FF; clk_cli 54.8 ps, hclk 56.7 ps at SS (release 1.2: 113.1 ps; best R14: 103.2 ps) | R18 release run, `make clock-report` | `3080f0c` |
| Insertion delay | 350 ps | **clk_core 388.0 ps** at SS (302.7 TT, 258.3 FF); clk_cli 328.4 ps, hclk 358.6 ps at SS (release 1.2: 389.5 ps) | R18 release run, `make clock-report` | `3080f0c` |
| Clock slew at the registers | 60 ps | met in every mode at every corner (28.5 ps) | R18 release run | `3080f0c` |
| Output on request | 16 bytes per cycle | 16.000 bytes per requested cycle | R18 release run, bench `test=workload` | `3080f0c` |
| Request-to-data latency | at most 7 cycles | 7 cycles, checked on every word by every bench run | R18 release run | `3080f0c` |
| Gate-level simulation | every bench run | 24 of 24 items pass on the synthesized and the final netlists | R18 release run | `3080f0c` |
| Netlist equivalence | final equal to synthesized | 6 of 6 items pass | R18 release run | `3080f0c` |
| Register comparison with the RTL | every register partnered | every register and macro input partnered, outputs proved equal (6 of 6) | R18 release run | `3080f0c` |
| Routing, DRC, LVS | no violation | routing 6 of 6, DRC 3 of 3, LVS 7 of 7 pass; detailed route without violation | R18 release run | `3080f0c` |
| Clock-domain crossings | every crossing listed | 14 of 14 items pass | R18 release run | `3080f0c` |
| Scan shift | every chain flushes | 16 of 16 chains of the final netlist, 13,557 scan flops | R18 release run, `make scan-flush` | `3080f0c` |
| Coverage | 90% of lines and branches | 100% and 100%, two exclusions | R18 release run | `3080f0c` |
| Mutants | 85% of 30, 70% of 20 control | **25 of 30**, 18 of 20 control, after three attempts with better tests | R18 release run | `3080f0c` |
| Starting utilization | 52%, held within 1.0 point | **missed: 53.02%** for the RTL of `ca05d1e` in the outline of the frozen netlist (52.03% when it was fixed, 52.99% in R12); listed in `signoff/pending`, and `make check-floorplan` ends OPEN on it | `make check-floorplan`, R24 | `ca05d1e` |
| Aspect ratio | about 1.5:1 | 1.501 (258.498 x 172.260 um core) | `make check-floorplan`, R12 | `88affdb` |
| Outline | at most 46,500 um2 | 262.818 x 176.580 um, 46,408 um2 | R18 release run | `3080f0c` |
| Scan chains | 16, one domain each, balanced | hclk 1 x 103, clk_core 13 x 917 to 929, clk_cli 2 x 694 to 695 flops; each domain within 1% of its mean; the longest **9.6% over** the mean of all 16 chains | `make check-floorplan`, R12 | `88affdb` |
| Final utilization | own figure | 48.75% of the core outside macros | R18 release run, `make checks` | `3080f0c` |
| SLVT share | at most 28% | 15.15% of cells (14,957 of 98,701) | R18 release run, `make checks` | `3080f0c` |
| Cell count | about 50,000 | 87,277 synthesized, 98,701 placed with buffers, taps and tree (99,328 synthesized with ten clients in R01) | R18 release run, R01 | `3080f0c`, `9641763` |
| Hold-buffer area | under 10% | 4.67% of standard-cell area (636.1 of 13,625.3 um2; func 4.50%, scan_shift 0.12%, scan_capture 0.04%; SS 1.36%, TT 0.00%, FF 3.00%, SS and FF together 0.30%) | R18 release run, `make checks` | `3080f0c` |
| Idle power against full load | at most 20% | 16.2% at TT (idle 7.322 of 45.133 mW; leakage 0.391 and 0.291 mW, dynamic 6.931 and 44.842 mW); 88.8% of flops behind 83 gates (clk_cli root gate 8.3%, client branch gates 49.4%, bank gates 31.0%); **21.5% at SS** on the release 1.3 database (idle 8.671 of 40.397 mW; `make check-idle-power POWER_CORNER=slow`, run after the release, `runs/r21_leakage.rst`), as on releases 1.1 and 1.2; judged at TT | R18 release run, `make checks`; SS on the release 1.3 database, R21 | `3080f0c`, `02b24a0` |
| Static IR drop | 3% per rail | 2.56% worst rail (17.9 mV; ideal supplies on the M7 pins, full-load power), estimate | R18 release run | `3080f0c` |
| Power at full load | own figure | 138.3 mW at TT on the workload, estimate | R18 release run | `3080f0c` |
| Hand-off views | views agree, port arcs within 1% or 0.5 ps | PASS: 540 port bits agree across LEF, Liberty, netlist and RTL, LEF the size of the die, 54 of 54 port arcs within 1% or 0.5 ps | R18 release run, `make views` | `3080f0c` |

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
are routed again from a global route of their own. Release 1.3 is the
first release built by one `make signoff` from an empty build folder
(R18). The following are closed in the release 1.3 run:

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

* slew at 57 pins at SS, 26 at TT and 25 at FF in release 1.3, and at
  207, 107 and 86 (worst 829.0 ps) in R24, whose reroute stage was not
  run (worst 831.6 ps in release 1.3): the
  misses sit on nets that the ECO's routes took round the crossbar's
  fanout (R13 section 4). The reroute stage routed 38 such nets again
  (195 pins before it) and kept 8 more whose setup slack at SS was under
  100 ps (R18 section 4); in release 1.2 the kept nets, such as
  `net8375`, were routed at 4 to 7 times their half-perimeter in the
  crossbar's corner of the core. Before the ECO, the global-route
  estimate read about 10% less wire capacitance than the extraction on
  the long nets (R13 section 3, `make estimate-reading`)
* the skew and insertion delay of `clk_core` (own clock report: 110.7 ps
  and 388.0 ps at SS in release 1.3, 113.2 ps and 384.9 ps in R24; best R14, 103.2 ps and 373.7 ps): the tree of the clock gates (five levels to 185 gate
  pins) and the delay buffers that match its branches
* the starting utilization: the netlist of the current RTL fills 53.02%
  of the core at floorplan, 0.02 point outside the band of 1.0 point round
  the plan of 52%. The core is fixed at the frozen netlist's outline, and
  the RTL repairs since then added cells. One row more would meet it within
  the outline limit, but only in a new layout from the floorplan on
* repeatability: `make signoff` from an empty build folder reached the
  end in R18 (release 1.3) and R20 with no `DRT-1231` stop, but R15's ECO
  pass stopped three times on it (the stage allows six routes). Synthesis
  at the release commit depends on the build folder's path; since
  `62ec3ef` it does not, and R20 in a clean clone repeated R19's
  databases to global route byte for byte, but ended with a hold miss of
  0.67 ps at one scan input (R20 section 4), so no release has been made
  from that netlist. The cause was read in R22 (port references picked
  before the SPEF was read); its fix in the routed stages has not run in
  a full build
* mutants: release 1.3 (earlier RTL) at 25 of 30 after three attempts,
  the five survivors changing no output in any cycle of the bench and not
  decided by the proof. The RTL of `ca05d1e` has a new draw, 26 of 30
  and 18 of 20 control, which meets the bar (R24 sign-off run on its
  routed database, runs/r24_reset_views.rst); its survivors, not yet
  answered by better tests, are client 3's entity-start lane bit 0 stuck
  (gmp_engine:486), the scan-mode select of the `cli_rst_seen_core_n`
  decision view stuck at 0 (clock_reset:173), crossing-FIFO macro 1
  written on the falling edge (ram_fifo_64x64:17), the descriptor RAM's
  chip enable held high (ram_64x28:14), and in the control set the
  buffer manager's `out_clear` select (buffer_manager:316) and the
  service synchronizer's reset of client 0 (gmp_engine:194)
* the longest scan chain, 929 flops, 9.6% over the mean of all 16 chains
  against a goal of 5%: with one domain a chain and the 103 `hclk` flops
  on a chain of their own, no sharing comes below 5.9% (R10 section 2);
  each domain's chains are within 1% of their own mean
* idle power at SS, 21.5% of full load against 20% (releases 1.2 and
  1.3): met at TT (16.2%), where it is judged. At SS leakage is 30% of
  idle power. A first version of the leakage stage (`make leakage`,
  higher-Vt cells where the slack allows) took it to 19.0% on the release
  1.3 database, but setup to -0.9 ps; the corrected stage has not ended
  a trial and is not in the default flow (`runs/r21_leakage.rst`)

Idle power is 16.2% of full load at TT, where the own check and the
sign-off power check judge it, and 21.5% at SS, where leakage is 30% of
idle power and higher when idle than under load (release 1.2 database,
`runs/release_1_2.rst`, section 4; release 1.1 gave the same figure, and
release 1.3 too, `runs/r21_leakage.rst`).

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
