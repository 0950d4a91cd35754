.. ===========================================================================
.. r04_clock_tree_hold.rst : clock trees, hold repair by stage, routing
.. ===========================================================================

=========================================
R04 Clock trees, hold repair and routing
=========================================

1. Runs
=======

The stages ran on the placed database of R02 pass 3 (eight clients, 84,670
cells, before the scrambler fix of pass 4) with ``make -f flow/flow.mk cts hold route``. The tree stage builds
the three trees, re-reads the flow constraints with the tree in place,
repairs setup and then hold at SS in the modes ``func``, ``scan_shift`` and
``scan_capture``. The hold stage repeats the three modes at FF with SS
loaded as well. Parasitics are placement estimates with clock wires on M5,
derates and uncertainties as in the flow constraints. The stage times on
eight threads are given in the following table.

==========  ==========  ===============================================
Stage       Run time    Content
==========  ==========  ===============================================
cts         11.8 min    trees, matching, setup repair, hold at SS
hold        7.8 min     hold at FF, legalization
route       13.8 min    first pass, stopped at fill (section 5)
route       running     second pass, with repair at global route
==========  ==========  ===============================================

2. Clock trees
==============

Three builds were made. In the first, each corner had a constraint set of
its own in the timer, so that one corner's hold could be held back while
the other was repaired. The slow corner then reached no endpoint
(``No paths found`` for every group), so that build was timed at FF alone
and was discarded. Two corners in one constraint set time correctly, and the
corners are now repaired in two stages instead.

The second build used the synthesized test muxes (``AO21x1`` RVT) and
gates (``ICGx1`` and ``ICGx2`` LVT) under an SLVT tree. The mean arrival at
SS was 409 ps on ``clk_core``. The third build swaps the muxes to
``AO21x2`` SLVT and all 36 gates to ``ICGx4`` SLVT before the tree. The
sampled mean arrivals of the third build at SS are given in the following
table, before and after the delay buffers that match the smaller trees.

==========  =============  ============  ==================
Clock       Before (ps)    After (ps)    Delay buffers
==========  =============  ============  ==================
clk_core    377.1          377.1         none
clk_cli     247.9          340.5         5 (held at 340 ps)
hclk        160.9          373.4         12
scan_clk    389.9          401.0         none
==========  =============  ============  ==================

The tree builder put the 36 gates on a separate tree of the root and then
delayed the ungated registers to match the gated branches (38 delay
buffers on ``clk_core``). The gated path is the mux, the gate tree, the gate
and its subtree, which is where the insertion is spent.

``scripts/clock_tree_report.tcl`` on the tree-stage database gave the
following figures (timer's latency report, registers and macro clock pins,
placement parasitics).

=========  ==========  ========  ========  =========
Corner     Clock       Min (ps)  Max (ps)  Skew (ps)
=========  ==========  ========  ========  =========
SS         clk_core    305.6     512.4     206.8
SS         clk_cli     309.2     394.6     85.5
SS         hclk        345.8     411.2     65.5
TT         clk_core    233.3     410.0     176.6
TT         clk_cli     228.3     287.4     59.1
TT         hclk        252.0     298.3     46.3
FF         clk_core    195.5     357.4     161.9
FF         clk_cli     184.0     229.7     45.8
FF         hclk        198.9     235.1     36.2
=========  ==========  ========  ========  =========

The check fails: skew on ``clk_core`` at every corner and on ``clk_cli`` at
SS, and insertion on ``clk_core`` at every corner and ``clk_cli`` at SS.
The ``scan_clk`` rows are not judged. They read up to 5.17 ns at the
``rclk`` pins of the crossing-FIFO macros for the rising edge while the
falling edge reads 390 ps, which looks like the two-clock macro view under
one clock and is not explained yet.

The SRAM clock pins (18) were taken off before the tree and joined to the
leaf net of the ungated registers that drive their inputs, the one nearest
the pin. Every macro found such a register.

3. Hold buffers
===============

The instances that each stage inserted are listed in
``build/flow/hold_buffers.txt``. ``scripts/hold_buffers.py`` on the
hold-stage database gave the following split (all but three are
``HB4xp67`` delay cells, RVT).

===================  ========  ==========  ========
Stage                Buffers   Area (um2)  Share
===================  ========  ==========  ========
func, SS             2,536     258.8       1.98%
scan_shift, SS       11        1.1         0.01%
scan_capture, SS     53        5.4         0.04%
func, FF             3,392     346.2       2.65%
scan_shift, FF       0         0           0
scan_capture, FF     0         0           0
Total                5,992     611.5       4.67%
===================  ========  ==========  ========

The limit is 10% of the standard-cell area (13,082 um2 without taps). The
``func`` stages hold the SRAM inputs (50 ps hold) and the register paths,
so the planned 3% share for the SRAM inputs cannot be told apart from the
rest of ``func`` by this split.

4. Timing
=========

The worst slack per clock after each stage is given in the following
table (placement parasitics, merged constraints).

========================  ===========  ==========  ==========  ==========
Figure                    clk_core     clk_cli     hclk        scan_clk
========================  ===========  ==========  ==========  ==========
Setup SS, tree built      -53.4        +765.9      +1,330.2    +3,705.1
Setup SS, tree stage      +0.4         +699.3      +1,064.7    +3,552.0
Hold SS, tree built       -91.4        -63.2       -50.1       -103.6
Hold SS, tree stage       -1.3         +5.0        +26.3       -26.8
Setup SS, hold stage      +0.4         +697.0      +1,063.6    +3,535.7
Hold SS, hold stage       +12.0        +19.6       +26.3       -9.0
Hold FF, hold stage       +1.3         +4.0        +5.8        +1.3
========================  ===========  ==========  ==========  ==========

The setup miss after the tree was the enable of a client gate, whose clock
arrives at the top of its branch. The remaining ``scan_clk`` hold miss at
SS is the first stage of the ``clk_cli`` to ``hclk`` synchronizer; it was
met in the ``scan_capture`` stage with ``scan_mode`` held at 1 and shows
only with ``scan_mode`` free.

5. Routing
==========

The first pass of the route stage routed globally without overflow in
9.4 minutes, after extra iterations, as the router's report shows:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              874540        381982           43.68%             0 /  0 /  0
   M5             1000529        189332           18.92%             0 /  0 /  0
   Total          5477386       1581321           28.87%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1088062 um

On global-route parasitics the timing fell back, as given in the
following table (worst slack in ps).

==========  ============  ==========  ==========
Clock       Setup at SS   Hold at SS  Hold at FF
==========  ============  ==========  ==========
clk_core    -239.8        -34.3       -62.2
clk_cli     +671.5        -12.7       -34.7
hclk        +1,042.6      +27.0       +5.8
scan_clk    +3,373.7      -61.5       -62.2
==========  ============  ==========  ==========

The worst setup path again ends in the encapsulator's realignment register
(``s5_res_data``). The antenna check found no violation, and no diode
exists in the kit. The pass then stopped at the fill:

::

   [ERROR DPL-0050] No fillers found for RVTN.

Fill was given for LVT only, while each threshold voltage has its own
implant. The second pass fills with all three flavours and repairs setup
and then hold by mode on global-route parasitics before the detailed route.
In the second pass global routing again ended without overflow (6.3
minutes, 1,088,062 um), and setup repair on its parasitics brought
``clk_core`` from -239.8 to +0.3 ps at SS with 80 cells resized (75 of them
to a faster threshold voltage) and 14 buffers. Hold repair found 1,299
endpoints in ``func``. The pass was still running when this record was
written, so the hold buffers of that stage, detailed-route violations,
extracted timing and the GDS are not known.

6. Open problems
================

* Insertion and skew of ``clk_core`` are over their limits. The next step
  is a tree in which the gates sit on the register tree's own levels
  instead of a tree of their own, and a root with fewer levels.
* ``clk_cli`` is held below its limit by the matching, so the crossings in
  the scan modes see about 37 ps between ``clk_cli`` and ``clk_core``.
* Setup of ``clk_core`` at global route is 240 ps short before repair.
* The slew on the D input of the first stage of the ``clk_cli`` to
  ``clk_core`` reset synchronizer is 1.47 ns against 320 ps, as at
  placement.
* Detailed routing, extraction and the final views are not finished in
  this run.
