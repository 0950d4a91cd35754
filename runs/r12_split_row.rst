.. ===========================================================================
.. r12_split_row.rst : packet buffers split, ECO stage, views with derates
.. ===========================================================================

=============================================
R12 Packet buffers at both ends of the edge
=============================================

1. Runs
=======

R12 changes the arrangement of the packet buffers that R11 found to be the
cause of the setup, hold and slew misses, and carries the block from
placement through sign-off. Beside it, the ECO stage ran in its new form on
the routed database of R11, and the hand-off views were written with the
OCV derates in their arcs. The RTL is that of R11 (commit ``5c70a5c``).
Scratch runs used three or four threads, the detailed routes twelve.

2. Packet buffers at the west and east ends
===========================================

In R11 the eight packet buffers stood in one row across the middle of the
south edge, four mirrored pairs back to back, and the encapsulator's merge
network was spread across the row's channels. Its nets crossed pairs of
buffers (M1 to M4 blocked for 33.5 um) and were routed at 2 to 4.6 times
their placed length. In R12 two pairs stand back to back flush with the
west end of the core and two flush with the east end, which leaves the
middle of the south edge (x 97 to 166 um) free of macros
(``flow/macros.tcl``). Each pair keeps its shared channel, and the
crossing-FIFO, descriptor and trail-trace macros keep their places.

The change was judged as in R11 section 4.4, by a global route straight
after placement (ideal clocks, merged flow constraints, SS), against the
same probe on the R11 placement. The following table gives both.

===================================  ==================  ==================
Figure                               Row across middle   Split row (R12)
===================================  ==================  ==================
Setup after the placement stage      +58.3 ps            +56.2 ps
HPWL after detailed placement        704,910 um          637,684 um
Extra congestion iterations          12                  9
Worst setup slack, global route      -600.5 ps           +8.8 ps
Pins over their slew limit           1,889               487
Wire length, global route            1,124,680 um        980,936 um
Usage of M5 / M6 / M7                19.3 / 31.9 / 5.9%  11.0 / 25.6 / 2.1%
===================================  ==================  ==================

The upper layers lose most of their load, which is the traffic that had
gone over and round the pairs. The worst path of the probe is now
``line_data[13]`` at the crossbar's output (+8.8 ps), no longer the merge
network. ``make check-floorplan`` passes on the new placement.

3. Tree, hold and global route
==============================

The floorplan, placement, tree, hold and global-route stages ran with the
committed scripts on four threads in a scratch folder, and their databases
were put into the build under the stamps that the committed scripts give
(the global route gave the same figures on four and twelve threads in
R11). The following table gives the worst ``clk_core`` figures at the end
of each stage (merged flow constraints) against R11.

=====================================  ==============  ==============  ==============
Point                                  Setup SS        Hold FF         Slew pins
=====================================  ==============  ==============  ==============
Tree and hold stages (placement est.)  +62.2 ps        +5.0 ps         not read
First global route, before repair      -18.6 ps        -19.5 ps        not read
End of the global-route stage          +44.8 ps        -2.2 ps         175
R11, end of the global-route stage     -426.5 ps       -16.1 ps        725
=====================================  ==============  ==============  ==============

The first route's worst path is ``line_data[13]``, the crossbar's output
register, and its hold misses are on scan inputs of the encapsulator. The
repair inserted 250 buffers on 121 nets for slew and 235 hold buffers (234
in ``func``, one in ``scan_shift``). The first route took nine extra
congestion iterations and 1,044,339 um of wire, and the full route of the
repaired design ended without overflow (the stage stops otherwise). The
stage took 11 minutes
30 seconds, against about 40 minutes in R11. The worst hold at its end is
``u_encapsulator.g_context[4].res_data_q[18]/SI`` at FF.

4. ECO stage on the R11 database
================================

The ECO stage now runs in two passes (``flow/eco.tcl``), each from a
database extracted in a session of its own (``flow/eco_extract.tcl``),
and reads pin access again before it routes once more after a
``DRT-1231`` stop. On a copy of the R09 database one such pass had routed
without violation in 2 hours 41 minutes and left hold at -18.3 ps at FF on
a scan input whose driver's net the slew repair had split; the second pass
repairs on the extraction of the first pass's route.

The first pass ran on the routed database of R11 (twelve threads). Its
repair steps gave the following figures (``clk_core``, the pass's own
extraction, before the route).

==========================================  ==========  ==========  ==========
Step                                        Setup SS    Hold FF     Slew pins
==========================================  ==========  ==========  ==========
Routed database (extracted)                 -536.3 ps   -7.9 ps     1,575
Slew and capacitance (239 buffers)          not read    not read    541
Setup by Vt swap and sizing (429 cells)     -42.7 ps    not read    not read
Hold by mode (147 buffers)                  -42.7 ps    +5.0 ps     not read
==========================================  ==========  ==========  ==========

The figures after the repair rest on the extraction of the nets as they
were routed, so the split and resized nets are timed with their old wires.
The incremental global route took 2 minutes for 1,155 nets (704 with wires
removed). The detailed route found 16,097 violations after its first
iteration and 1,939 after its second, stopped on ``DRT-1231`` at
``u_packet_buffers.g_buffer[2].u_ram.wdata[2]/SE`` (a net that the pass had
not touched) and started again. The run was stopped by hand in that second
route, about 1 hour in, when the split-row database reached detailed
route, which needed the twelve threads. The pass therefore did not end,
and no ECO database of R11 exists.

5. Derates in the timing views
==============================

The R10 views check failed because the setup and hold arcs of the Liberty
models came out without the OCV derates. ``write_timing_model`` sets the
constraints' derates, port delays, clock latencies and port loads aside
while it builds a model (its symbols ``MakeTimingModel::swapSdcWithBackup``
and ``Sdc::swapDeratingFactors``), so a model written with the derates and
one written after ``unset_timing_derate`` are identical. The clock-to-output
arcs are nominal too. They only looked derated in R10 because the 10 fF
port load is counted twice: the reduced parasitics keep the load after
``set_load``, and the model then adds the driver's table step from the bare
net to the load (+11.9 ps at FF and +27.1 ps at SS on ``line_valid``, close
to 5% by chance). The statement of R10 section 11 that those arcs carry the
derates is therefore wrong.

``flow/views.tcl`` now records the derates as the constraints are read,
makes the check's port reports, then sets the outputs unloaded, reads the
SPEF again and annotates every arc of the timing graph with its own delay
times its derate (early on the minimum, late on the maximum, the macros'
10% on the macros) before it writes the model. With the annotation and no
derates set, setup and hold at FF equal the derated block's exactly
(-136.51 ps and -7.88 ps on the R11 database). An SDF round trip was
tried first and gave up to 1.35 ps of hold error at FF, because it merges
conditional arcs and check values by edge.

On the R11 routed database the check went from 16 to 54 of 54 port arcs
within 1% or 0.5 ps:

::

   views: PASS, 540 port bits, LEF 262.818 x 176.58 um, obstructions M1 to
   M7 cover 99.98% of the die, 54 of 54 port arcs within 1% or 0.5 ps

The setup and hold arcs are within 0.01 ps at every corner; the
clock-to-output arcs read low by at most 1.95 ps at SS (0.37%), because
the model adds the driver's step to the load without derate and leaves out
the port wire's load delay. Only a load near the 10 fF of the constraints
is checked, and the error grows with a load far from it. The annotation
reads only global and library-cell derates and stops on any other form,
and it uses OpenSTA's internal commands (``sta::set_arc_delay``), so a
tool version that changes them stops the run. The models carry the
block's derates, so the top must not derate the model's cell again
(integration notes, section 8.1).

6. Detailed route
=================

The detailed route (``flow/route.tcl``, twelve threads) started from the
global-route stage's database with pin access in 2 minutes 20 seconds. Its
iterations are given in the following table, with those of R11.

=========  =================  ==========  =================  ==========
Iteration  Violations (R12)   Time (R12)  Violations (R11)   Time (R11)
=========  =================  ==========  =================  ==========
0          49,531             15.2 min    49,426             35 min
1          12,676             18.6 min    14,017             36 min
2          12,139             14.5 min    13,277             30 min
3          1,665              8.1 min     1,568              15 min
4          474                1.7 min     450                2.8 min
5          241                1.0 min     175                1.8 min
6          113                0.9 min     141                1.8 min
7          61                 0.9 min     106                1.5 min
8          58                 2.9 min     78                 1.7 min
9          58                 2.9 min     74                 5.1 min
10         54                 2.5 min     41                 4.2 min
11         49                 2.4 min     40                 4.8 min
12         49                 2.3 min     40                 5.0 min
13         4                  1.5 min     10                 3.9 min
14         4                  0.3 min     0                  0.4 min
15         4                  0.3 min     not run            not run
16         1                  1.1 min     not run            not run
17         1                  1.6 min     not run            not run
18         1                  0.0 min     not run            not run
19         0                  0.5 min     not run            not run
=========  =================  ==========  =================  ==========

The route ended without violation after 20 iterations in 1 h 23 min with
pin access, against 2 h 40 min in R11, on 862,723 um of wire (1,080,651 um
in R11). Iterations 8 to 12 held 49 to 58 violations (eolKeepOut, shorts,
metal spacing and end-of-line on M1 to M5, three cut-spacing on V3 and
V4). The extraction of the routed database gives the following figures
(``clk_core``, merged flow constraints, the ECO stage's first reading).

==============================  ==============  ==============
Figure                          R12             R11
==============================  ==============  ==============
Worst setup slack at SS         +20.8 ps        -536.3 ps
Worst hold slack (SS and FF)    -1.4 ps         -7.9 ps
Pins over their slew limit      906             1,575
Pins over capacitance           0               3
==============================  ==============  ==============

7. ECO stage on the R12 database
================================

The first ECO pass ran on the routed database of R12 (twelve threads,
1 h 2 min). Its steps gave the following figures (``clk_core``, worst over
SS and FF; the rows before the route rest on the extraction of the routed
database, in which the split and resized nets keep their old wires).

==========================================  ==========  ==========  ==========
Step                                        Setup SS    Hold        Slew pins
==========================================  ==========  ==========  ==========
Routed database (extracted)                 +20.8 ps    -1.4 ps     906
Slew and capacitance (170 buffers)          not read    not read    85
Setup by Vt swap and sizing                 +39.8 ps    not read    not read
Hold by mode (157 buffers)                  +39.8 ps    +5.0 ps     not read
After the pass's route (extracted)          -40.3 ps    -4.7 ps     302
==========================================  ==========  ==========  ==========

The incremental global route took 3 minutes for 653 nets (326 with wires
removed). The detailed route stopped on ``DRT-1231`` at
``stage_slots[774]/SE`` (a net that the pass had not touched) about 2
minutes into its first iteration, read pin access again, and ended without
violation after 53 minutes (9,510 violations after its first iteration,
1,244 after its second). The retry worked as on the R09 database.

The pass made setup worse. Its worst path after the route starts at
``u_crossbar.g_rotate[1].bytes[2]`` and runs through the select fanout of
the crossbar: ``_097680_`` (BUFx2) drives 48.2 fF at 392 ps of slew, the
pass's slew buffer ``load_slew8302`` (BUFx3) drives 59.3 fF, and the
OAI22x1 behind it takes 310 ps, so ``line_data[98]`` misses by 40.3 ps.
On the routed database the same endpoint was not among the worst. The
buffer was placed and sized on the net's old wires, and the net it drives
was routed again longer than the estimate that repair read, which no step
of the pass times before its route. The second pass, which repairs on the
first pass's extraction, was not run, for lack of time before the release
run. The release is therefore taken from the detailed route
(``FINAL_FROM=route``), which meets setup, and the ECO stage remains open.

Each pass now keeps its own record of hold buffers
(``hold_buffers_eco1.txt``, ``hold_buffers_eco.txt``), so that the record of
the routed database names no ECO buffer, and the final checks read the
record of the stage that gives the final views.

8. Sign-off and own checks
==========================

The routed database was taken as the final database (``FINAL_FROM=route``)
and signed off by the release run (``release_1_0.rst``), ``make signoff``
at commit ``cbdd3b8``. The following table compares its figures with those
of R11.

==========================================  ====================  ====================
Figure                                      R12 (release 1.0)     R11
==========================================  ====================  ====================
Setup in func at SS / TT / FF               +20.8 / +275.0 /      -536.3 / -288.8 /
                                            +316.7 ps             -136.5 ps
Hold, worst over the modes at FF            -1.4 ps (1 endpoint)  -7.9 ps
Slew pins over 320 ps at SS / TT / FF       906 / 20 / 5          1,575 / 395 / 280
Capacitance pins                            0                     4
Clock slew at the registers                 met                   64.2 ps at 2 pins
``clk_core`` skew / insertion at SS         114.2 / 386.7 ps      112.4 / 394.8 ps
Wire length                                 862,723 um            1,080,651 um
Standard-cell area                          13,593.6 um2          13,908.6 um2
Hold buffers                                4.55%                 4.83%
Idle power at TT                            16.2%                 15.8%
Checks passed in ``signoff run``            23                    23
==========================================  ====================  ====================

``crossings`` failed in the run because the stitching of the new placement
ends the ``hclk`` chain on ``u_ahb_regs.u_core_side.wdata``, and the
qualified entry of the register request, listed before the entry that
takes every ``scan_out`` port in ``func``, claimed the crossing. With the
``scan_out`` entry listed first (``88affdb``) the check passes when run
alone on the same netlist. ``clocks`` failed only because nothing was left
under its pending row of clock slew, which is removed. The views check
passes (54 of 54 port arcs), so its pending row is removed too.

9. Not done
===========

* The ECO stage's second pass was not run on the build, and its first pass
  made setup worse (section 7). A copy of the second pass ran with the
  committed scripts on four threads beside the release run, from the first
  pass's database (section 10); it was not signed off.
* The slew estimate at global route (175 pins) is still short of the
  extraction (906 pins); why was not read in R12.
* The ``clk_core`` tree was not changed in R12; its skew and insertion
  delay stay over the limits.
* The crossings check with the reordered configuration has run alone, not
  within a full run.
* No new mutant attempt was made.

10. Second ECO pass on a copy
=============================

The second pass read the first pass's extraction: -40.3 ps at SS, -4.7 ps
of hold and 302 slew pins. Its slew repair inserted 14 buffers and resized
9 cells on 76 nets (233 pins left on the old wires), after which setup
repair found no violation, and hold repair inserted five buffers (four in
``func``, one in ``scan_shift``). It routed 54 nets again (35 with wires
removed); the detailed route met no ``DRT-1231`` and ended without
violation after 1 h 33 min on four threads, beside the release run and a
CI run (1,583 violations after the first iteration, 179 after the second).
Its own extraction after the route gave the following figures
(``clk_core``).

==============================  ===============  ===============  ===============
Figure                          Routed (R12)     First pass       Second pass
==============================  ===============  ===============  ===============
Setup at SS                     +20.8 ps         -40.3 ps         +25.0 ps
Hold at SS / FF                 met / -1.4 ps    +12.9 / -4.7 ps  +17.9 / +5.0 ps
Slew pins (SS and FF)           906              302              229
Capacitance pins                0                2                1
==============================  ===============  ===============  ===============

The two passes together meet setup and hold on the stage's own extraction,
and the worst setup endpoint is again ``line_data[98]``. The database of
the copy is not the build's (four threads, where the stage's stamp names
twelve), so the second pass should run in the build and be signed off
with ``FINAL_FROM=eco`` before it replaces the release database.
