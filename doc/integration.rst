.. ===========================================================================
.. integration.rst : hand-off of the mapper to the framer top
.. ===========================================================================

==============================================
Kelowna-GMP transmit mapper integration notes
==============================================

1. Design
=========

Kelowna-GMP is handed to the muxponder framer as a hard block, and the
framer top carries two instances of it, one for each OTU4 line. Each
instance maps eight 10GbE clients (``NUM_CLIENTS`` = 8, in the accepted range
of 8 to 10) into the OPU4 of its line and contains 14 SRAM macros. The two
instances are independent. Each has its own clocks, resets, AHB-Lite
select, scan chains and supply pins, so the top may feed them from shared
or separate sources.

The function, the ports and the registers are given in the Kelowna-GMP
transmit mapper datasheet and in the Kelowna-GMP transmit mapper interface
reference. The rules that the top and its software must keep at the ports
are listed in the interface reference, section 9. This document gives what
the top needs to place, supply, clock, constrain and test the block.


A figure measured on the layout names the run that made it. Release 1.4
is the final database of run R25, ``make signoff`` at commit ``e949173``
on the RTL of commit ``ca05d1e``; its sign-off figures are in the release
record (``runs/release_1_4.rst``) and the README. The power, drop, clock
and scan figures below were measured on release 1.4. Figures marked R09 come from the routed pass of
the frozen RTL and were not measured again where the outline, the pins and
the grid are unchanged. The block is not signed off. Its open items stand in the
README, section "Closed and open". A figure that rests on the typical-only
SRAM views is marked as an estimate (section 9).

2. Outline and pins
===================

2.1 Outline
-----------

The block is a rectangle of about 1.5:1 with its pins on three edges. Its
outline was fixed at the RTL freeze and is kept as the logic changes. It is
given in the following table.


========================================  ====================================
Item                                      Value (R09)
========================================  ====================================
Outline (die)                             262.818 x 176.580 um, 46,408 um2
Core                                      258.498 x 172.260 um, 2.160 um inside
                                          the outline on every side
Routing and supply layers                 M1 to M7
Obstructions in the LEF abstract          M1 to M7
Layers left to the top over the block     M8 and M9
SRAM macros                               14, inside the core
========================================  ====================================

The placement of the macros and units inside the core is given in the
datasheet, section 13.

2.2 Orientation
---------------

The block may be placed R0, MX, MY or R180. It must not be rotated by 90
degrees, because its edge pins and M7 supply pins would then run against
the preferred directions of their layers and every cell's gates would turn
with them. MY moves the client bus to the east edge and the line framer to
the west, and MX moves the AHB and test pins to the south edge.

Every signal pin lies on a routing track of the block's own origin (M4 pins
at y = 0.012 + n x 0.048 um, M5 pins at x = 0.012 + n x 0.048 um). Placed R0
with its origin on a multiple of 0.048 um in x and y, the block keeps its
pins on the top's M4 and M5 tracks. The outline is not a whole number of
track pitches, so a mirrored instance needs its origin offset by the
remainder to keep them there.

2.3 Pins
--------

The pins follow the data flow of the block. The following table gives them
by edge, with the span that they take along it.


=====  =====  ==============================================  ======  ===================================
Edge   Layer  Pins                                            Count   Span along the edge (R09)
=====  =====  ==============================================  ======  ===================================
west   M4     ``cli_*``, ``clk_cli``, ``rst_cli_n``           276     y = 111.8 to 171.3 um
east   M4     ``line_*``                                      139     y = 136.4 to 171.7 um
north  M5     ``scan_*``, ``clk_core``, ``rst_core_n``,       39      x = 52.6 to 105.0 um
              ``hclk``, ``rst_ahb_n``
north  M5     ``ahb_*``                                       86      x = 107.0 to 184.0 um
south  \-     none                                            0       \-
=====  =====  ==============================================  ======  ===================================


The west and east pins stand above the packet buffers, which take the
south half of the block at both ends (up to y = 90.3 um). On the north edge the
test, clock and reset pins take 20% to 40% of the width and the AHB pins
40% to 70%. Each pin is a 0.084 x 0.024 um shape on M4 or a 0.024 x 0.084 um
shape on M5 at the outline.

3. Power
========

3.1 Supply pins
---------------

The supply pins are the block's M7 straps. They end at the core edge, so the
top connects them from M8. It must connect every one of them, because the
block's IR-drop figure of section 3.2 assumes all of them fed. The straps
are given in the following table.


==========================  =============================================
Item                        Value (R09)
==========================  =============================================
Layer and direction         M7, vertical
Straps                      24 ``VDD`` and 24 ``VSS``
Width                       0.544 um
Pitch                       10.8 um for each net
Pairs                       ``VSS`` then ``VDD``, 0.128 um apart
First pair (centres)        ``VSS`` at x = 4.160 um, ``VDD`` at 4.832 um
Length                      y = 2.151 to 174.429 um, the core height
==========================  =============================================

Inside the block the grid has M1 and M2 followpins and M5 and M6 straps on a
5.4 um pitch (datasheet, section 13.4).

3.2 IR drop
-----------

The static IR drop on each rail must stay within 3% of the supply, from the
framer's supply to the farthest cell of the block. The drops of the top's
grid and of the block's grid add, so the limit is shared between them. The
block's share is its own drop, measured with ideal supplies on its 24 M7
pins of each rail while it draws its full-load power. The top's grid has
the rest, from its supply to those pins, with both instances at full load.

The power that sets the drop is given in the following table.


============================================  =================================
Figure                                        Value (release 1.4, TT, 0.70 V)
============================================  =================================
Power at full load (sustained workload)       138.2 mW, estimate
Of which in the SRAM macros                   104.8 mW, estimate
Supply current of one instance                about 200 mA, estimate
Worst point of the drop                       descriptor RAM, at (117.6, 106.6)
                                              um
============================================  =================================

The share of the 3% limit on each rail is given in the following table.


======  ===============  =================================  ==================================
Rail    Limit            Block, ideal supplies at its pins  Top's grid, supply to the M7 pins
                                                            of each instance
======  ===============  =================================  ==================================
VDD     3% (21.0 mV)     2.43% (17.0 mV), estimate, R25     at most 0.57% (4.0 mV)
VSS     3% (21.0 mV)     2.56% (17.9 mV), estimate, R25     at most 0.44% (3.1 mV)
======  ===============  =================================  ==================================

The top's share follows the block's measured drop. A later block figure
changes it by the same amount in the other direction.

4. Clocks
=========

4.1 Clock ports
---------------

The block has three mutually asynchronous functional clocks and one test
clock. Every crossing between the functional clocks is synchronized inside
the block, so the top needs no phase or frequency relation between them.
No port is timed on a divided or generated clock. Each interface is timed on
the clock that enters at its own clock port, so the top logic on that
interface must run on the same clock. The clocks are given in the following
table with the uncertainty that the block's constraints hold for them.

=============  =========  ========================  =====  ==============  ===========
Clock port     Frequency  Source                    Edge   Setup           Hold
                                                           uncertainty     uncertainty
=============  =========  ========================  =====  ==============  ===========
``clk_core``   1.0 GHz    core PLL                  north  30 ps           10 ps
``clk_cli``    500 MHz    client-side PLL           west   60 ps           10 ps
``hclk``       250 MHz    fabric clock              north  120 ps          10 ps
``scan_clk``   100 MHz    tester                    north  300 ps          10 ps
=============  =========  ========================  =====  ==============  ===========

Jitter and the top's own clock variation at the block's clock pins must fit
within these uncertainties.

Each clock port drives one clock buffer (BUFx16f) inside the block, and
the Liberty model gives its pin capacitance. In the scan
modes a test mux on each functional root selects ``scan_clk``, so the three
functional clock ports then feed only unselected mux inputs and may run or
stop.

4.2 Insertion delay
-------------------

The top balances each clock pin of an instance as a sink with the insertion
delay of the following table at the matching corner, so that the top's
registers on an interface see the same edge as the block's port registers.
The port budgets of section 6 count from the mean arrival at the port
registers. The earliest and latest arrival over all registers show the
spread of the tree behind each pin.


==============  ======  =======================  ==============  ============
Clock           Corner  Mean clock arrival       Earliest        Latest
                        (ps, sign-off)           register (ps)   register (ps)
==============  ======  =======================  ==============  ============
``clk_core``    SS      313                      271.7           384.9
``clk_core``    TT      242                      209.9           297.4
``clk_core``    FF      204                      176.6           250.6
``clk_cli``     SS      295                      269.3           332.7
``clk_cli``     TT      221                      202.1           250.3
``clk_cli``     FF      181                      165.9           205.6
``hclk``        SS      332                      301.2           360.8
``hclk``        TT      247                      225.2           267.3
``hclk``        FF      200                      184.0           216.4
``scan_clk``    SS      387                      not given       not given
``scan_clk``    TT      290                      not given       not given
``scan_clk``    FF      239                      not given       not given
==============  ======  =======================  ==============  ============


The mean is the sign-off run's clock-arrival figure of release 1.4 (run
R25), in each
mode's constraints with extracted parasitics (``scan_clk`` in the scan
modes). The earliest and latest register come from the block's clock
report (``make clock-report``) on the same database, with the flow's
constraints and its extraction read back for each corner; the earliest is
the early arrival and the latest the late arrival with the 5% derates,
which includes the SRAM clock pins. The specification's limits are an
insertion delay of at most 350 ps on ``clk_core`` and ``clk_cli`` and a
skew of at most 80 ps within each domain, and release 1.4 misses both on
``clk_core`` at SS (384.9 ps and 113.2 ps) and the skew at TT (87.5 ps).
The clock report's ``scan_clk`` rows are not given here: they span 337.4
to 4,955.8 ps at SS, a spread that has not been read.
The test clock reaches every register through the three trees.

5. Resets
=========

The three reset ports are active low and assert asynchronously. Each is
released into its own domain on the second rising edge of that domain's
clock after the port rises (interface reference, section 2.2). They are
given in the following table.

==============  ============  =====  =============================================
Reset port      Domain        Edge   Clears
==============  ============  =====  =============================================
``rst_core_n``  ``clk_core``  north  packet-buffer pointers, descriptor queue,
                                     scheduler, client contexts, OPU4 position
``rst_cli_n``   ``clk_cli``   west   client input stage, credit counts, drop
                                     counters, FIFO write side
``rst_ahb_n``   ``hclk``      north  AHB-Lite slave and register file
==============  ============  =====  =============================================

The order of the resets is bound by the following rules.

* At power-up all three are asserted together while the three clocks run,
  because the TS map is cleared only while ``rst_core_n`` and ``rst_ahb_n``
  are asserted together and the registers take their reset on a clock edge.
  The testbench holds them for at least 20 ns.
* They may be released in any order. Each crossing stays flushed until both
  of its sides have left reset.
* ``rst_cli_n`` must also clear the credit state of the client fabric,
  since the block forgets every credit that the fabric holds.
* The AHB master must leave two rising edges of ``hclk`` after ``rst_ahb_n``
  rises before its first address phase (interface reference, section 6.5).
* Any reset may be asserted alone at any time. Its effect at the ports is
  given in the interface reference, section 2.2.
* ``scan_mode`` changes only while all three are asserted.

In the functional mode the reset ports need no timing relation to any clock.
The block bounds the path from each reset port to its synchronizers to
1.0 ns and checks no hold on it. In the scan modes the synchronizers are
bypassed, and the reset ports are timed as data on ``scan_clk`` with the
budget of the test ports (section 6).

6. Port budgets
===============

Every input and output is registered at the boundary, so a port's budget is
the whole of the time that the block leaves to the top. A budget counts from
the mean arrival of the port's clock at the block's port registers (section
4.2). An input must be stable at its pin no later than its budget after that
edge. For an output, the top's path from the pin to its capturing register,
setup included, may take the budget before the next edge. The minimum is
0 ns both ways, so an input may not change before the edge reaches the
block's port registers, and a capturing register of the top must not need
the output held past that edge. The budgets that the top must meet are
given in the following table.

======================  ============================  ============  ==========  ==========  ======
Interface               Ports                         Clock         Input, max  Output,     Min
                                                                                max
======================  ============================  ============  ==========  ==========  ======
client bus              ``cli_*``                     ``clk_cli``   0.90 ns     0.90 ns     0 ns
line framer             ``line_*``                    ``clk_core``  0.45 ns     0.45 ns     0 ns
AHB-Lite                ``ahb_*``                     ``hclk``      2.00 ns     2.00 ns     0 ns
test                    ``scan_*``                    ``scan_clk``  4.00 ns     4.00 ns     0 ns
any, in the scan modes  every port but ``scan_clk``   ``scan_clk``  4.00 ns     4.00 ns     0 ns
======================  ============================  ============  ==========  ==========  ======

The block is timed with a ``BUFx4_ASAP7_75t_R`` driving each input and a
10 fF load on each port. A weaker driver or a larger load is timed by the
Liberty model but is not covered by the block's own sign-off. The line framer's
budget is the tightest, and the block's ``line_*`` registers stand within
about 60 um of the east edge for it (datasheet, section 12). The framer
logic of each line is best placed against that edge for the same reason.

7. Test
=======

7.1 Modes
---------

The block has one functional and two scan modes, selected by ``scan_mode``
and ``scan_en``. They are given in the following table.

=================  =============  ===========  ============================================
Mode               ``scan_mode``  ``scan_en``  Behaviour
=================  =============  ===========  ============================================
``func``           0              0            functional clocks, resets through their
                                               synchronizers
``scan_shift``     1              1            ``scan_clk`` on every register, clock gates
                                               held open, chains shift
``scan_capture``   1              free         ``scan_clk`` on every register, clock gates
                                               follow their enables
=================  =============  ===========  ============================================

In both scan modes the reset synchronizers are bypassed and each reset port
drives its registers directly. In the functional mode the ``scan_out`` pins
carry the last flop of each chain and toggle with functional data, so the
top must not sample them.

7.2 Chains
----------

Every flop except the reset synchronizer flops is a scan flop, and the flops
are stitched into 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Each
chain stays inside one clock domain and is formed by location. Each domain
gets one chain, and each further chain goes to the domain whose chains are
longest, which gives the shortest longest chain. No chain starts or ends on
a synchronizer stage. The scan flops have only an inverted output, so every
flop inverts the shifted data, and a chain of odd length inverts it from
input to output. The SRAM macros are not covered by the chains and have no
built-in self-test. The chains of the release 1.4 netlist are given in the
following table.

===========  ============  =================
Chains       Domain        Flops (R25)
===========  ============  =================
0            ``hclk``      103
1 to 12      ``clk_core``  929 each
13           ``clk_core``  921
14, 15       ``clk_cli``   697, 696
===========  ============  =================

A full load of the 13,565 scan flops takes 929 ``scan_clk`` cycles
(9.3 us at 100 MHz), against 1,389 in R09. Each chain of the release 1.4
netlist was flushed in a shift simulation (``make scan-flush``, 16 of 16).
No fault coverage has been computed.

8. Views
========

8.1 Hand-off views
------------------

``make views`` writes the hand-off views from the final database to
``build/views/``, and ``scripts/check_views.py`` compares them with one
another. The views are generated and are not committed. They are given in
the following table.

==================  ======================  ==================================================
View                Corners or modes        Content
==================  ======================  ==================================================
GDS                 \-                      layout of the block, with the SRAM macros as empty
                                            cells (section 9)
LEF abstract        \-                      outline, signal pins with their layers, M7 supply
                                            pins, obstructions on M1 to M7
Liberty             SS, TT, FF              timing model of the ports, one file per corner
Verilog netlist     \-                      final netlist with the scan chains stitched
SPEF                SS, TT, FF              extracted parasitics of the routed block
SDC                 ``func``,               clocks, case analysis, port budgets of section 6
                    ``scan_shift``,         as plain delays on their clocks, and the
                    ``scan_capture``, each  exceptions with their reasons, one file per mode
                    at SS, TT, FF           and corner
==================  ======================  ==================================================

Each Liberty model is written in a session with one corner only, because
the timing model takes its clock-to-output arcs from the slowest corner
loaded. It is written from constraints without a driving cell on the clock
ports, because the model would otherwise count that cell's delay into every
arc. The arcs carry the block's own derates (5% on cells and wires, 10% on
the SRAM macros), early on the hold side and late on the setup side, so
the top must not derate the model's cell again. The model leaves out the
paths inside the block. A flat timing run of
the top reads the netlist and the SPEF of each corner for each instance,
under the instance's name.

Each SDC view is written from its mode's constraints in a session of one
corner on the final database and its SPEF. The constraints count each port
budget from the clock arrival at a reference register that sign-off picks,
and the view folds that arrival into the delay as a number, the late
arrival into the maximum and the early one into the minimum, so it needs
no other file. Its header lists the arrivals beside the mean of section
4.2. Read with propagated clocks, the view gives every port the setup and
hold slack of the mode constraints within 0.005 ps.

8.2 Corners
-----------

The corners of the views are given in the following table. Every mode is
timed with a 5% derate on cells and wires (0.95 early, 1.05 late), and the
SRAM macros with 10%.

======  =========  ============  ==========================================
Corner  Supply     Temperature   Used for
======  =========  ============  ==========================================
SS      0.63 V     100 C         setup and hold
TT      0.70 V     25 C          hold, power, IR drop
FF      0.77 V     0 C           hold
======  =========  ============  ==========================================


The platform has one set of extraction rules, so the three SPEF files carry
the same parasitics (162.4 pF of wire capacitance at every corner in
release 1.4),
and the corners differ in their cells only.

9. Estimates
============

The SRAM macros are the platform's fakeram views, which have a typical
timing view, no other corner and no layout. The figures that rest on them
are estimates. They are given in the following table.

==========================================  ==================================================
Figure                                      Why it is an estimate
==========================================  ==================================================
Timing of paths to and from the macros at   the typical view serves every corner, with a 10%
SS and FF                                   derate on the macros' delays and checks
Clock insertion delay (section 4.2)         the macros' clock pins load the trees with their
                                            typical capacitance
Power at full load and IR drop (section     the macros' power is what their Liberty and the
3.2), and with them the top's share         specification's 6 mW and 2 mW per macro state
Macro obstructions in the LEF abstract      taken from the platform's abstracts of the macros
DRC and LVS inside the macros               the macros are empty in the GDS and are checked
                                            as black boxes by their LEF pins
==========================================  ==================================================

The Liberty models' port arcs start or end at boundary registers and pass
through no macro, so the port timing of section 6 does not rest on the SRAM
views.
