.. ===========================================================================
.. r07_first_pass.rst : clock trees, routing and checks of the first pass
.. ===========================================================================

==========================================
R07 First pass from placement to routing
==========================================

1. Runs
=======

The flow was rebuilt from a clean build folder at commit ``2e30c79``
(synthesis 83,854 cells, placement as in R02 pass 4) and taken on with
``make -f flow/flow.mk cts hold groute route`` on eight threads. Two tree
builds ran from the same placed database, as given in the following table.

=======  =============================================  ===================
Build    Tree stage                                     Taken to
=======  =============================================  ===================
1        ``flow/cts.tcl`` of commit ``786b39f`` without  detailed route
         the separate-leaf rule for SRAM clock pins
2        ``flow/cts.tcl`` of commit ``786b39f``          global route, then
                                                        stopped for time
=======  =============================================  ===================

Build 2 was stopped at the start of its detailed route, so that build 1
could finish on the free cores. The figures below are those of build 1
except where build 2 is named.

2. Clock trees
==============

In R04 the tree builder hung each clock gate at the leaf level of its
root's tree and built the gated subtree below it, so a gated register saw
two trees in series (512 ps at SS). The tree stage now copies the test mux
of each root, so that one copy drives the gates and the other the ungated
registers, and builds a tree for each gate output of its own. The builder
skips a net that a buffer drives (``CTS-0105``), which is why a copy of the
mux serves as the split and not a buffer. The eight client gates and the
``clk_cli`` root gate, each with 825 to 1,130 registers spread over the core,
are cloned into eight each (63 clones).

Before matching, the branch means at SS on placement parasitics lay as
follows (ps).

==========================================  ========  ============
Branch                                      Clock     Mean (ps)
==========================================  ========  ============
ungated registers                           clk_core  313
client gate clones (64 branches)            clk_core  332 to 399
synthesized bank gates (25 branches)        clk_core  328 to 373
ungated registers                           clk_cli   176
root gate clones (8 branches)               clk_cli   224 to 233
ungated registers and bank gates            hclk      115 to 166
==========================================  ========  ============

Matching added 308 delay buffers in 247 places, and brought the means to
395 ps on ``clk_core``, 320 ps on ``clk_cli`` and 380 ps on ``hclk``. A full
trace of every register clock pin on the hold-stage database (placement
parasitics, SS, functional clocks) gave the following spread (ps).

=========  =======  =====  =====  ======  =====  =====  ================
Clock      Pins     Min    1%     Median  99%    Max    Latest pin
=========  =======  =====  =====  ======  =====  =====  ================
clk_core   11,890   360    374    388     420    565    FIFO macro rclk
clk_cli    1,394    314    315    319     338    339    register
hclk       108      387    387    389     399    399    register
=========  =======  =====  =====  ======  =====  =====  ================

The registers of ``clk_core`` lie within 104 ps (360 to 464 ps), and the
four crossing-FIFO macros read at 534 to 565 ps, because all four took the
same leaf net of their shared read registers. Build 2 gives each macro a
leaf of its own, and its FIFO macros read at 442 to 457 ps. A packet-buffer
macro then had to take a farther leaf (501 ps).

``scripts/clock_tree_report.tcl`` on the tree-stage database of build 1
(the timer's latency report, placement parasitics) gave the following.

=========  ==========  ========  ========  =========
Corner     Clock       Min (ps)  Max (ps)  Skew (ps)
=========  ==========  ========  ========  =========
SS         clk_core    312.1     564.7     252.6
SS         clk_cli     268.3     338.7     70.4
SS         hclk        333.7     398.7     65.0
TT         clk_core    239.4     458.9     219.5
TT         clk_cli     199.9     250.5     50.6
FF         clk_core    200.4     402.4     201.9
FF         clk_cli     162.7     204.0     41.3
=========  ==========  ========  ========  =========

The check fails on ``clk_core`` at every corner, for insertion and for
skew. ``clk_cli`` now meets both limits at every corner (339 ps, 70 ps at
SS). The ``clk_core`` minimum of 312 ps is a register of an encapsulator
bank gate that the register trace above puts at 360 ps; the two figures
come from different timer queries and are not reconciled here.

The gates at the first level moved the gating checks. After the tree the
worst setup path was the enable of a client-gate clone (-538 ps at SS),
which setup repair brought to +9.9 ps with 6 buffers and 46 resized cells.

3. Hold buffers
===============

Each stage records the instances it inserted in
``build/flow/hold_buffers.txt``. ``make check-hold-buffers`` on the
global-route database gave the following split (share of the standard-cell
area of 13,242 um2).

===================  ============  ===========  ===============
Mode                 Tree (SS)     Hold (FF)    Global route
===================  ============  ===========  ===============
func                 1.91%         2.79%        0.64%
scan_shift           0.02%         0.03%        0.02%
scan_capture         0.02%         0.01%        0.00%
===================  ============  ===========  ===============

The total is 720.3 um2, 5.44% against the limit of 10%.

4. Global route
===============

Global routing needed extra iterations and ended without overflow, as the
router's report shows:

::

   M2              870514        404960           46.52%             0 /  0 /  0
   Total          5471017       1719651           31.43%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1199532 um

On global-route parasitics ``clk_core`` setup at SS fell to -552 ps (the
packet-buffer read return, ``pb_rd_data``) and hold at FF to -275 ps (the
read address of a FIFO macro, whose clock comes late). Repair brought
setup to +0.4 ps and then hold repair by mode inserted 864 buffers. The
hold buffers on the FIFO macro inputs took the setup of those inputs back
to -437 ps at SS (``u_cdc_fifo.g_macro[0].u_ram.u_macro/ren_in``), and
hold at FF ended at -13.8 ps after legalization.

5. Detailed route
=================

Pin access and track assignment took about 8 minutes. The router's iterations on eight threads gave
the following counts of violations.

===========  ============  ============
Iteration    Time (min)    Violations
===========  ============  ============
0            39.6          51,356
1            43.0          12,922
2            35.1          10,526
===========  ============  ============

After iteration 0 most markers lay on M2, where the cells' pins crowd the
tracks, as the router's table shows (rows cut to the largest):

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   eolKeepOut           0  13584      0   2839      0   2457      0    300
   Short                0   6066    234   1770     39   1043     55    338
   Recheck             18   5009      0   3565      0   1351      0    503
   Metal Spacing      559   1430      0   2487      0   1051      0    353

The count falls slowly after iteration 1, and iteration 3 was still
running when this record was written, so the routed database, the ECO
stage, the final views, the GDS and the full sign-off run are not done in
this pass. The ECO stage was run on a copy of the global-route database as
far as its detailed route, to try its script (repair by mode, 6,320 nets
marked for routing again, fill); its timing figures there rest on no
extracted wires and are not results.

The M2 markers suggest pin access in dense rows, which no marker map has
confirmed yet (the router writes its report at the end). The placement density
target of 0.62 packs the logic into 62% of each bin while the standard
cells fill 47% of the free core, so a lower target or cell padding in the
crowded units is the first change to try, judged by the markers of
iteration 0.

6. Gate-level simulation and layout checks
==========================================

Two groups of checks were run ahead of the final database, each with a
working copy of the sign-off configuration whose ``files.odb`` named an
earlier database (kept under ``build/``, not committed):

* ``gatesim`` on the synthesized netlist and on the netlist of the
  global-route database: every bench run from three random starts and from
  all ones, ``PASS gatesim 24 of 24 items passed, 1544 s``. The scrambler
  fault of R03 is therefore gone from the netlist.
* ``placement``, ``grid``, ``macros``, ``drc`` and ``lvs`` on views written
  by the final stage from the global-route database (``FINAL_FROM=groute``):
  placement (4 of 4), grid (7 of 7) and macros (19 of 19) passed. DRC
  passed on the 98 windows that the deck sampled, with 21,614 markers in 9
  rules that the tool does not judge. LVS found every signal net open,
  which is what an unrouted layout gives, and is not a result.

The final stage's GDS merge first stopped because KLayout takes the format
from the file name (``6_final.gds.new``); it now writes
``6_final.new.gds`` and renames it.


7. Own checks
=============

``make checks`` on the global-route database gave the following.

=================  =============================================  ===========
Check              Figure                                         Limit
=================  =============================================  ===========
utilization        46.67% of the core outside macros and halos    52% (note)
SLVT share         16,028 of 95,120 cells, 16.85%                 28%
hold buffers       720.3 um2, 5.44% of standard-cell area         10%
idle power (TT)    13.10 mW of 53.21 mW, **24.6%**                20%
four-state reset   5,481 cycles, every output known               none unknown
=================  =============================================  ===========

The specification gives 52% only as the starting utilization with macros
counted (52.01% at the floorplan), so the own figure, without macros, is
compared with that value for want of a limit of its own.

Idle power misses its limit at every corner (28.7% at SS, 24.5% at FF).
71.2% of the flops stand behind a gate (9,527 of 13,378, 99 gates). In
idle, about 5.1 mW goes to the 29% of flops that no gate stops, about
4.5 mW to the tree buffers ahead of the gates and 0.5 mW to the delay
buffers of the matching. The ungated flops lie mainly in the encapsulator
(1,125), at the top level (958), in the buffer manager (465), the GMP
engine (426) and the crossbar (272).

8. Open problems
================

* ``clk_core`` insertion is about 400 ps at SS against 350 ps, and the
  macro clock pins on leaf nets widen its skew past 80 ps. The client gate
  branches set the latest mean (399 ps before matching). The tree above the
  gates takes four levels for 93 gate pins, which is the next place to cut.
* Idle power misses its limit. It calls for enables on the ungated
  pipeline registers of the encapsulator, the buffer manager and the GMP
  engine, which is an RTL change, so RTL freeze is not declared.
* The FIFO macro inputs need more hold than setup at SS allows while their
  clock comes late. Build 2's separate leaves cut that lateness by about
  100 ps.
* Detailed routing converges slowly (51,356, 12,922 and 10,526 markers
  after iterations 0 to 2, about 40 minutes each on eight threads), so the
  routed database, ECO, GDS, IR drop and the full sign-off run in every
  mode are still to come.
* Mutants stay at 25 of 30 against a bar of 26 (R05).
