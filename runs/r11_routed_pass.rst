.. ===========================================================================
.. r11_routed_pass.rst : global route, detailed route and sign-off of R10's RTL
.. ===========================================================================

==========================================
R11 Routed pass of the changed RTL
==========================================

1. Runs
=======

R11 starts from the R10 tree and hold database (RTL of commit 5c70a5c, the
R10 floorplan, scan chains, placement and clock trees, unchanged) and
carries it through global route, detailed route and sign-off. The R10
global-route stage had not finished. R11 reads why the routed estimate of
the encapsulator's paths is so far from the placed one before changing the
stage, tries four placement and routing changes on copies of the database
and a second repair round, and routes the block with one repair at global
route.
Scratch runs used four threads; the stages of the build used twelve.

2. First global route of the R10 database
=========================================

The first global route of the tree and hold database took 7 minutes 11
seconds and 14 extra congestion iterations, and ended without overflow. The
following table compares its estimate with the placement estimate of the
same database (``clk_core`` at SS, merged flow constraints).

==================================  ===================  ===================
Figure                              Placement estimate   Global route
==================================  ===================  ===================
Worst setup slack                   +38.0 ps             -948.4 ps
Total negative setup slack          0                    -49,454 ps
Pins over their slew limit          170                  2,919 (508 nets)
Wire length                         836,122 um (HPWL)    1,245,684 um
==================================  ===================  ===================

Of the 508 nets over their slew limit, 205 are driven by a BUFx2 with a
fanout of ten (the buffer trees that synthesis builds) and 128 by a scan
flop. On the 61 worst of them the routed wire capacitance is 1.5 to 4.8
times the placement estimate; a few are given in the following table.

==============  ===============================  =========  ==========  ==========
Net             Driver                           HPWL (um)  Placed fF   Routed fF
==============  ===============================  =========  ==========  ==========
``_011740_``    ``pb_rd_data[119]`` (SDFHx1)     88.8       15.4        73.7
``_076071_``    BUFx2, fanout 10                 120.9      24.2        73.3
``_076035_``    BUFx2, fanout 10                 112.5      22.0        70.5
``_068690_``    INVx1, fanout 3                  55.7       9.7         33.2
``_069338_``    BUFx2, fanout 10                 142.3      38.8        62.3
==============  ===============================  =========  ==========  ==========

3. Detours over the packet-buffer row
=====================================

The global router's guide length over the half-perimeter of every two-pin
net longer than 20 um, averaged over 20 um squares of the core, gives the
following map (x across, y from the top; "." where fewer than five nets
fall). The guides count each crossed cell of the routing grid in full, so
about 1.1 to 1.2 means a straight route.

::

   y160     .  1.1  1.2    .  1.2    .  1.3    .    .    .  1.2  1.3  1.4
   y140   1.4  1.4  1.5  1.2  1.2  1.2  1.2  1.2    .    .  1.3  1.8  1.6
   y120     .  1.4    .  1.1  1.1  1.3  1.5    .  1.3  1.2  1.2  1.2  1.3
   y100     .  1.1  1.2    .  1.3  1.5  2.0  2.0  1.5  1.2  1.1  1.1  1.1
   y 80     .  1.1  1.6  1.9  2.2  1.8  2.0  1.6  1.4  1.3    .    .    .
   y 60     .  1.2  1.7  1.8    .  1.6  3.0  1.4  1.2    .    .    .    .
   y 40     .  1.2  1.6    .  4.6  3.4  3.8    .  1.2    .    .    .    .
   y 20     .    .  2.0  1.9  1.8  2.5  2.0  1.8  1.4  1.2    .    .    .
   y  0     .    .    .    .  1.6  2.6  1.5  1.3  1.2  1.3    .    .    .

The detours lie over the row of the eight packet buffers (y 4 to 88 um,
x 38 to 224 um). Each buffer blocks M1 to M4, so a net that crosses a pair
of buffers, 33.5 um wide, can run across only on M6, the one horizontal
layer above them, or go round the row. The encapsulator's merge network
sits in that row: its registers lie at the following places (10th, 50th and
90th percentile of the cell origins).

==================================  ======  ==============  ==============
Registers                           Count   x (um)          y (um)
==================================  ======  ==============  ==============
``u_encapsulator.s5_res_data``      184     21, 33, 153     38, 69, 90
``u_encapsulator.s4_new_shift``     50      27, 64, 108     28, 51, 96
``u_encapsulator.res_bytes``        184     20, 38, 154     67, 79, 94
``u_encapsulator.g_context``        2,296   12, 39, 159     53, 92, 118
``pb_rd_data``                      129     104, 111, 155   6, 22, 32
==================================  ======  ==============  ==============

The worst path before repair shows what that costs. On placement
parasitics it runs from ``s4_new_shift[36]`` through a buffer at
(65, 75) in the channel of buffers 0 and 1, a chain of four BUFx2 at
(104 to 107, 12 to 23) in the channel of buffers 2 and 3, the merge gates
there, an AO221x1 at (64, 23) back in the first channel and an AOI21x1 at
(64, 55) into ``s5_res_data[87]``: it crosses the pair of buffers 1 and 2
twice. The next worst (``pb_rd_data[104]`` to ``s5_res_data[96]``) goes
from (112, 31) to (65, 27) and back to (110, 43). The placer takes the
macros as free for wiring, so it spreads the merge network, whose inputs
come from every channel, across the channels. The ten copies of the merge
shift in R10 each followed their byte group into a channel; in R09 the
first route read -240 ps with one shift register, against -948 ps now.

4. Changes tried at global route
================================

The first four were run on copies of the database and judged at the first
global route, the fifth in the build; none was adopted.

4.1 Less capacity on M2 and M3
------------------------------

With the global-route adjustment at 0.5 on M2 and 0.4 on M3 (0.25 on M4 to
M7, as in the build), so that long nets climb to the faster upper layers,
the first route used 1,899,094 resources against 1,814,116 and
1,306,381 um of wire against 1,245,684, took 10 minutes 19 seconds, and gave -1,010.1 ps worst slack, -99,853 ps total and
3,956 slew pins on 686 nets. The violating nets were not on M2 and M3
before (their guides lie mostly on M5, M3 and M6); less capacity only
lengthened the detours.

4.2 Soft blockages over the macro channels
------------------------------------------

Soft placement blockages over the six channels between facing macros (the
four of the packet buffers, 13 um by 84 um, and two between the
crossing-FIFO macros) kept the placer out of them. Placement met setup by
+62.1 ps (+56.9 ps in the build) with 1,395 buffers for 512 slew misses
(1,063 for 424). The encapsulator moved into the strip left of the row
(``s5_res_data`` at x 10 to 89 um, ``pb_rd_data`` at x 19 to 32 um), and
the first global route was still in its congestion iterations after 50
(GRT-0273 on a clock net, then again from the first), about 40 minutes in;
it was stopped.

4.3 A region for the encapsulator above the row
-----------------------------------------------

An inclusive region above the packet-buffer row (y 90.3 um to the top of
the core) for the encapsulator's 3,421 registers stopped the placer with
``GPL-0301 Utilization 135.097 % exceeds 100%``: the placer keeps every
other cell out of a region, so the rest of the logic would have had to fit
into the row. It was not run further.

4.4 Registers of the merge network lifted above the row
-------------------------------------------------------

After the second global placement, the encapsulator's registers and
``pb_rd_data`` (3,550 registers) that lay in the row were moved above it,
held there (FIRM) through an incremental global placement, so that the
unnamed merge gates follow them, and then released to the repair and
legalization of the stage. Both runs were judged by a global route
straight after placement (ideal clocks, SS), against the same probe on the
build's placement.

=================================  ===========  ===========  ================================
Placement                          Setup SS     Slew pins    First global route
=================================  ===========  ===========  ================================
Build (R10 placement)              +58.3 ps     25           -600.5 ps, 1,889 slew pins,
                                                             12 extra iterations
Lifted into a band 6 um high       +39.5 ps     92           still congested after 23
                                                             extra iterations, stopped
Lifted into a band 40 um high      +35.1 ps     30           still congested after 19
                                                             extra iterations, stopped
=================================  ===========  ===========  ================================

Taking the merge network out of the row moves the crowding above it: the
logic above the row is already the densest part of the core, and the row's
free area (12,000 of the core's 31,900 um2 outside macros) must hold logic.
None of the four changes removes the detours without new congestion. What
is left is the macro arrangement itself, so that the network no longer
straddles pairs of buffers: for example the eight packet buffers in two
facing pairs of columns at the west and east edges, with the merge network
in an unobstructed centre. That is a floorplan change for the next run,
to be judged at global route.

4.5 A second repair round at global route
-----------------------------------------

The R10 stage repaired twice more on the routed wires, each time followed
by a full route. With the slew margin taken out and 25 ps of setup margin,
the stage gave the following figures (``clk_core`` at SS and FF).

==================================================  ==========  ==========  ==========
Point                                               Setup SS    Hold FF     Slew pins
==================================================  ==========  ==========  ==========
First route, before repair                          -948.4      -23.1       2,919
After repair (1,044 slew buffers), on the estimate  +25.9       +5.0        0
Route of the repaired design                        -426.5      -16.1       725
Round: after repair (328 buffers), on the estimate  +25.0       +5.0        0
==================================================  ==========  ==========  ==========

The route after the round was still in its congestion iterations after 40
minutes, disabling the spacing rule of two clock nets (GRT-0273) and
starting again, as in R10, and was stopped. The repair does not converge
here: each route after it puts other nets over the row on new detours.

5. Global-route stage
=====================

The stage now repairs once on the routed wires and routes the repaired
design once in full (``flow/groute.tcl``). It ran on four threads in a
scratch folder from a copy of the script that differs from the committed
one only in its comments, and its database was put into the build with the
stamp that the committed script gives; its figures equal, to the
picosecond, those of the same steps in the build's own run of the
two-round script, which had twelve threads. The following table gives them
(worst over the clock groups of the merged flow constraints, global-route
parasitics). The hold misses of the first route are on scan inputs of the
encapsulator, that at the end on ``enc_client[2]/D``.

=====================================================  ==========  ==========  ==========  ==========
Point                                                  Setup SS    Setup FF    Hold SS     Hold FF
=====================================================  ==========  ==========  ==========  ==========
First route, before repair                             -948.4      -73.0       -7.2        -23.1
Route of the repaired design (end of the stage)        -426.5      -39.5       +11.4       -16.1
=====================================================  ==========  ==========  ==========  ==========

The repair inserted 1,044 buffers on 506 nets for slew and capacitance, 16
for setup (145 cells resized, 121 of them by Vt swap) and 284 hold buffers
(273 in ``func``, 8 in ``scan_shift``, 3 in ``scan_capture``). At the end
of the stage 725 pins are over their slew limit and 2 over their
capacitance limit on the routed estimate, and the route has no overflow.
The stage took about 40 minutes; fill added 123,097 cells.

6. Detailed route
=================

The detailed route (``flow/route.tcl``, twelve threads) started at the
stage's database with pin access in 6 minutes 23 seconds. Its iterations
are given in the following table, with those of R09 on the same floorplan.

=========  =================  ==========  =================
Iteration  Violations (R11)   Time (R11)  Violations (R09)
=========  =================  ==========  =================
0          49,426             35 min      42,278
1          14,017             36 min      11,793
2          13,277             30 min      10,835
3          1,568              15 min      1,095
4          450                2.8 min     267
5          175                1.8 min     164
6          141                1.8 min     85
7          106                1.5 min     11
8          78                 1.7 min     3
9          74                 5.1 min     3
10         41                 4.2 min     2
11         40                 4.8 min     2
12         40                 5.0 min     0
13         10                 3.9 min     not run
14         0                  0.4 min     not run
=========  =================  ==========  =================

The route ended without violation after 15 iterations, in 2 h 29 min of
routing (2 h 40 min with pin access), against 13 iterations and 2 h 25 min
in R09. Iteration 11 held 40 violations (eolKeepOut 21, shorts 8, metal
spacing 6, end-of-line 4, one cut spacing on V6) on M2 to M6. The routed
block has 1,080,651 um of wire.

7. Clock trees on the routed database
=====================================

``make clock-report`` on the final database of R11 (extraction read back
per corner) gives the following figures, in ps.

==========  ==========================  ==========================  ==========================
Clock       SS (insertion max / skew)   TT (insertion max / skew)   FF (insertion max / skew)
==========  ==========================  ==========================  ==========================
clk_core    394.8 / 112.4               309.8 / 91.6                266.4 / 82.8
clk_cli     319.9 / 52.5                241.5 / 40.1                198.8 / 33.2
hclk        375.8 / 57.9                279.3 / 43.1                227.5 / 36.2
==========  ==========================  ==========================  ==========================

Against R09 (493.9 ps insertion and 174.3 ps skew on ``clk_core`` at SS),
the rebuilt tree of R10 takes 99 ps of insertion and 62 ps of skew off,
but ``clk_core`` still misses the 80 ps skew limit at every corner and the
350 ps insertion limit at SS, so the report fails (four limits).

8. Sign-off run
===============

The final views of the routed database (``make final final-picture``,
``FINAL_FROM=route``, no ECO) were judged by ``signoff run
signoff/kelowna_gmp.toml -j 12 --record --out build/signoff/full`` in the
build folder of the working tree, whose stages' stamps match the committed
scripts. The groups' lines as the run printed them:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 57 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  grid         7 of 7 items passed, 85 s
   PASS  bench        18 of 18 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 173 s
   PASS  coverage     5 of 5 items passed, 189 s
   PASS  crossings    14 of 14 items passed, 204 s
   PASS  lvs          7 of 7 items passed, 436 s
   OPEN  electrical   1 of 19 items passed, 739 s
   PASS  parasitics   3 of 3 items passed, 743 s
   PASS  corners      14 of 14 items passed, 751 s
   OPEN  slack        63 of 69 items passed, 752 s
   PASS  power        5 of 5 items passed, 1093 s
   PASS  macros       19 of 19 items passed, 1639 s
   PASS  ir           2 of 2 items passed, 1837 s
   PASS  exceptions   3 of 3 items passed, 2306 s
   PASS  constrained  26 of 26 items passed, 2306 s
   OPEN  clocks       18 of 21 items passed, 2306 s
   PASS  sdc          32 of 32 items passed, 2308 s
   PASS  gatesim      24 of 24 items passed, 2478 s
   PASS  routing      6 of 6 items passed, 2644 s
   PASS  drc          3 of 3 items passed, 2644 s
   FAIL  rtl          6 of 8 items passed, 2771 s
   OPEN  mutants      1 of 2 items passed, 2805 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL kelowna_gmp (not signed off): 23 passed; failed: rtl; open: mutants, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``rtl`` check failed only on its two pending items, because nothing
failed under them any more: every register and every macro input of the
final views is partnered in the RTL (the constants of R10's RTL and the
unshared ``clk_cli`` root gate). The rows are removed. ``clocks`` misses
the 60 ps clock slew at 2 of 13,575 register clock pins at TT (64.2 ps,
``u_encapsulator.s5_res_data[49]/CLK``) in each mode. The timing reports of
the run (``build/signoff/full/timing``) give the following worst slacks in
ps.

=============  ==========  ==========  ==========  ==========  ==========  ==========
Mode           Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
=============  ==========  ==========  ==========  ==========  ==========  ==========
func           -536.3      -288.8      -136.5      +11.7       +1.5        -7.9
scan_shift     +4,466.6    +4,775.2    +4,946.5    +2.5        +0.2        -7.9
scan_capture   +3,138.7    +3,605.4    +3,881.2    +2.5        +0.2        -7.9
=============  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup paths all start at ``pb_rd_data`` and end at
``u_encapsulator.s5_res_data`` (``pb_rd_data[48]`` to ``s5_res_data[96]``
at SS). The hold misses at FF are ``s5_res_data[51]`` to
``s5_res_data[49]`` (-7.9 ps), ``s5_client[2]`` to ``enc_client[2]``
(-5.2 ps) and three paths between staging and crossbar registers (-3.9 to
-4.8 ps). Slew is over its 320 ps limit at 1,575 pins at SS, 395 at TT and
280 at FF, worst 1,057 ps at ``_136528_/A1`` at SS and 961 ps at FF (a
wire's slew, nearly the same at every corner), and capacitance at 4 pins.

9. Own checks on the final database
===================================

``make checks CHECK_DB=build/flow/6_final.odb`` printed:

::

   utilization: PASS, standard cells 49.21% of the core outside macros and keep-out (limit 52%)
   slvt_share: PASS, 15084 of 100126 standard cells are SLVT, 15.07% by count (limit 28%)
   hold_buffers: PASS, hold buffers 672.0 um2, 4.83% of 13908.6 um2 standard cells (limit under 10%);
     by mode func 4.62%, scan_shift 0.17%, scan_capture 0.04%; by corner SS 1.32%, TT 0.00%, FF 3.31%, SS+FF 0.21%
   idle_power: PASS, idle 7.329 mW is 15.8% of full load 46.322 mW (limit 20%) at TT, 0.7 V, 25 C;
     dynamic 6.936 of 46.031 mW, leakage 0.393 of 0.291 mW; 12051 of 13575 flops (88.8%) behind 83 clock gates:
     clk_cli root gate 8.3%, clk_core client branch gates 49.4%, synthesized bank gates 31.0%
   xcheck: PASS, XCHECK PASS: 5481 cycles with every output known

The hold-buffer figure counts each buffer once, under the first mode and
corner whose repair inserted it; a buffer inserted for ``func`` is not
counted again under the scan modes. "SS+FF" are the buffers of the
global-route stage, which repairs with both corners loaded. The clock
report is in section 7.

10. Not done
============

* No ECO stage ran on R11; the final views are those of the routed
  database. The ECO stage's detailed route on the R09 database was worked
  on with the extraction in a session of its own (no wire restoration):
  the route still stopped on ``DRT-1231`` on a net that the ECO had not
  touched, and the same 2,351 violations appeared at 30% of its first pass
  without any restoration, so the restoration was not their cause. That
  change is not committed.
* ``make views`` was not rebuilt on R11; the views and their check are
  those of R09.
* The idle-power figure at SS was not measured on R11.
* ``make signoff`` was not run as one command from a clean checkout: its
  steps (final, final picture, the sign-off run, clock report, scan flush
  and own checks) were run in the build folder of the working tree, side by
  side.
