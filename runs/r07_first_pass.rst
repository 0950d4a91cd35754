.. ===========================================================================
.. r07_first_pass.rst : clock trees, routing and checks of the first pass
.. ===========================================================================

==========================================
R07 First pass from placement to routing
==========================================

1. Runs
=======

The flow was rebuilt from a clean build folder at commit ``2e30c79``
(synthesis 83,854 cells, placement as in R02 pass 4) and taken on through
the stages ``cts``, ``hold``, ``groute`` and ``route`` on eight threads,
then ``make final FINAL_FROM=route`` and the full sign-off run. Two tree
builds ran from the same placed database, as given in the following table.

=======  =============================================  ===================
Build    Tree stage                                     Taken to
=======  =============================================  ===================
1        ``flow/cts.tcl`` of commit ``786b39f`` without  final views, GDS
         the separate-leaf rule for SRAM clock pins     and sign-off
2        ``flow/cts.tcl`` of commit ``786b39f``          global route, then
                                                        stopped for time
=======  =============================================  ===================

Build 2 was stopped at the start of its detailed route, so that build 1
could finish on the free cores. The figures below are those of build 1
except where build 2 is named. The routed database, the GDS and the reports
stay under ``build/`` and are not committed; ``runs/final.png`` is the
routed layout drawn by ``make final-picture``.

.. image:: final.png
   :width: 600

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

Pin access and track assignment took about 8 minutes. The router's
iterations on eight threads gave the following counts of violations.

===========  ============  ============
Iteration    Time (min)    Violations
===========  ============  ============
0            39.6          51,356
1            43.0          12,922
2            35.1          10,526
3            16.6          735
4            2.3           107
5            0.8           8
6 to 8       0.5           2, 2, 0
===========  ============  ============

The detailed route took 2 h 19 min and ended with no violation, 977,288 um
of wire and 1,279,986 vias, and the antenna check found nothing. After
iteration 0 most markers lay on M2, where the cells' pins crowd the tracks,
as the router's table shows (rows cut to the largest):

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   eolKeepOut           0  13584      0   2839      0   2457      0    300
   Short                0   6066    234   1770     39   1043     55    338
   Recheck             18   5009      0   3565      0   1351      0    503
   Metal Spacing      559   1430      0   2487      0   1051      0    353

The final views were written from the routed database without the ECO
stage (``make final FINAL_FROM=route``), since the ECO had not been run on
a routed database when the sign-off run had to start. The final stage's
report on extracted parasitics (merged flow constraints) gave the
following worst slack (ps).

==========  ===========  ==========  ===========  ==========
Clock       Setup SS     Hold SS     Setup FF     Hold FF
==========  ===========  ==========  ===========  ==========
clk_core    -584.2       -31.2       +207.0       -24.2
clk_cli     +831.2       +10.2       +939.7       -17.3
hclk        +1,150.5     -2.0        +1,512.1     -9.8
scan_clk    +3,664.6     -106.0      +4,638.9     -71.6
async       +5,520.2     -130.3      +5,613.6     -86.4
==========  ===========  ==========  ===========  ==========

``scripts/clock_tree_report.tcl`` on the final database, with extracted
parasitics, gave the following. On real wires the insertion delay is far
below the placement estimate of section 2, and it now meets its limit at
every corner; skew on ``clk_core`` still misses at SS and TT.

=========  ==========  ========  ========  =========
Corner     Clock       Min (ps)  Max (ps)  Skew (ps)
=========  ==========  ========  ========  =========
SS         clk_core    181.6     304.0     **122.4**
SS         clk_cli     211.1     267.5     56.4
SS         hclk        308.4     359.6     51.2
TT         clk_core    135.8     221.7     **85.9**
TT         clk_cli     157.5     197.5     40.0
FF         clk_core    111.6     176.9     65.2
FF         clk_cli     128.5     159.4     30.9
FF         hclk        185.1     215.8     30.8
=========  ==========  ========  ========  =========

The ECO stage was then run on a copy of the routed database, in a build
folder of its own. On extracted parasitics its setup repair took
``clk_core`` at SS from -584 to +4.5 ps (57 cells resized, one buffer), and
hold repair by mode inserted 365, 16 and 100 buffers and met hold in
``func``. It marked 3,620 nets for routing again, and was stopped during
that detailed route to free the cores for the sign-off run. A second run
after the sign-off run stopped at the incremental global route, which
ended with congestion, after 63 warnings that the routed segments of a
net whose pins had moved could not be restored from its guides:

::

   [WARNING GRT-0304] Fail to restore routing segments from guides for net _022427_.
   The following pins are not covered: hold9595/A .
   [ERROR GRT-0116] Global routing finished with congestion.

So no ECO result is in the final views, and the ECO stage does not yet
work on a routed database of this size.

6. Sign-off run
===============

``signoff run signoff/kelowna_gmp.toml -j 10 --out build/signoff/full``
ran on the final views of section 5 (files.odb ``6_final.odb``, files.gds
``6_final.gds``) in all three modes at SS, TT and FF, in 45 minutes. Its
last line was:

::

   SIGNOFF FAIL kelowna_gmp (not signed off): 21 passed; failed: rtl, structure,
   crossings, slack, clocks, electrical, record; open: mutants; not applicable:
   frozen, antenna, rebuilt, levels, faults

The checks and their outcome are given in the following table.

===============  ========  ==================================================
Check            Outcome   Figure or first failing item
===============  ========  ==================================================
lock, design     pass      2 of 2, 14 of 14
bench            pass      18 of 18, 16.0 bytes per requested cycle
coverage         pass      100% of lines and branches
mutants          open      25 of 30 (bar 26), control 17 of 20
gatesim          pass      24 of 24, synthesized and final netlists
size             pass      83,840 cells, 75,594 logic cells
equiv            pass      6 of 6, final netlist equal to the synthesized one
rtl              fail      168 of 168 outputs proved equal; 3,914 of 13,639
                           registers' next states differ, 181 RTL registers
                           without a partner
structure        fail      a constant credit-channel bit and an unread
                           ``ahb_htrans[0]``, both by design
crossings        fail      955 crossings, none listed
placement        pass      95,120 cells, 13,242 um2, utilisation 58.4%
                           with taps and macros
macros, grid     pass      19 of 19, 7 of 7
routing          pass      0 router violations, 977,289 um, 1,279,986 vias
drc, lvs         pass      3 of 3, 7 of 7
power            pass      138.6 mW at TT, 38.1 mW of it in standard cells
ir               pass      VDD 2.46%, VSS 2.93% (limit 3%)
corners          pass      14 of 14
parasitics       pass      3 of 3
slack            fail      setup -452 ps func SS (162 endpoints, FIFO macro
                           inputs); hold -9.5 ps func FF, -30 ps scan modes
clocks           fail      clock slew 246 ps at TT against 60 ps, 324 pins
electrical       fail      3,312 pins over slew at SS, 37 over capacitance,
                           38 ports without a buffer
sdc, constrained pass      32 of 32, 26 of 26
exceptions       pass      3 of 3
goals            pass      bench_line_bytes_per_cycle 16.0 (at least 16)
record           fail      no ``runs/signoff.csv`` yet
===============  ========  ==================================================

After the run, ``signoff/kelowna_gmp.toml`` gained two ``[[allow]]``
entries (the credit-channel bit that is constant at eight clients, and
``ahb_htrans[1]`` alone deciding a transfer) and a ``[[crossing]]`` entry
for each scheme: synchronizers, the register handshake and FIFO data as
qualified crossings, and the resets by mode. A run of only these two
checks then passed, ``PASS structure 7 of 7`` and ``PASS crossings 14 of
14`` (``--out build/signoff/crossings``). The reset entries needed a mode
of their own, because in ``scan_capture`` the reset synchronizers are
bypassed and the raw reset reaches every flop.

The ``rtl`` check proved every output equal to the RTL, so the register
differences are taken to come from registers that synthesis renamed,
merged or re-encoded, and not from a wrong function; this is not yet
confirmed. The six macro inputs that differ include the FIFO ``wclk`` pins,
which hang on clones of the ``clk_cli`` root gate.

Every failing item stands in ``signoff/pending`` with its figure. The
worst paths are in ``build/signoff/full/timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` and are not committed. The worst setup path runs from a
synchronized Gray pointer bit to a FIFO macro's read enable:

::

   setup/func/SS: -0.45155 ns, u_cdc_fifo.g_rd_gray_sync[0].u_sync.d$_SDFFE_PP0P_/QN
   to u_cdc_fifo.g_macro[0].u_ram.u_macro/ren_in; 162 of 28317 endpoints miss

The worst slew is at the data and set pins of the reset synchronizers
(2.17 ns at ``u_clock_reset.u_cli_in_ahb.meta``), which the reset ports
drive. Why the flow's repair left these nets unbuffered is not yet known.

7. Checks ahead of the final views
==================================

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


8. Own checks
=============

``make checks`` on the global-route database and then on the final
database gave the following. The figures are those of the final database
except where they differ.

=================  =============================================  ===========
Check              Figure                                         Limit
=================  =============================================  ===========
utilization        46.67% of the core outside macros and halos    52% (note)
SLVT share         16,028 of 95,120 cells, 16.85%                 28%
hold buffers       720.3 um2, 5.44% of standard-cell area         10%
idle power (TT)    12.62 mW of 46.12 mW, **27.4%** (global route  20%
                   24.6%)
four-state reset   5,481 cycles, every output known               none unknown
scan flush         16 chains of the final netlist, 13,360 flops   every chain
=================  =============================================  ===========

The specification gives 52% only as the starting utilization with macros
counted (52.01% at the floorplan), so the own figure, without macros, is
compared with that value for want of a limit of its own.

Idle power misses its limit at every corner (on the global-route database
28.7% at SS and 24.5% at FF).
71.2% of the flops stand behind a gate (9,527 of 13,378, 99 gates). In
idle, about 5.1 mW goes to the 29% of flops that no gate stops, about
4.5 mW to the tree buffers ahead of the gates and 0.5 mW to the delay
buffers of the matching. The ungated flops lie mainly in the encapsulator
(1,125), at the top level (958), in the buffer manager (465), the GMP
engine (426) and the crossbar (272).

9. Open problems
================

* Setup at SS on the crossing-FIFO macro inputs (-452 ps) and the small
  hold misses: the ECO stage repaired them on extracted parasitics, but
  its incremental global route then stopped with congestion (section 5).
  The reroute of the touched nets needs another approach, such as
  allowing the congestion to the detailed route or keeping the moved
  cells in place. Build 2's
  separate leaves for the FIFO macros cut the lateness of their clock by
  about 100 ps and so the hold that those inputs need.
* Slew at the reset-synchronizer inputs and at 3,312 pins in all, 37
  capacitance misses, 38 unbuffered ports and the clock slew of 324
  register pins.
* ``clk_core`` skew is 122 ps at SS against 80 ps on extracted parasitics,
  while insertion meets its limit (304 ps). The tree above the gates takes
  four levels for 93 gate pins, and the macro clock pins on leaf nets come
  late.
* The ``rtl`` check's register differences, to be traced to the registers
  that synthesis renamed or merged.
* Idle power misses its limit. It calls for enables on the ungated
  pipeline registers of the encapsulator, the buffer manager and the GMP
  engine, which is an RTL change, so RTL freeze is not declared.
* Mutants stay at 25 of 30 against a bar of 26 (R05).
* ``runs/signoff.csv`` is to be written by the first run kept as reference.
* The flow through the detailed route took about 4 hours on eight threads
  (2 h 19 min of it in the detailed route), so a pass must start early.
