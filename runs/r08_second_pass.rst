.. ===========================================================================
.. r08_second_pass.rst : idle-power RTL change, freeze and the second pass
.. ===========================================================================

================================================
R08 Idle-power enables, RTL freeze, second pass
================================================

1. Runs
=======

R07 missed the idle-power limit, so the RTL was changed once more and then
frozen at commit ``a3c1018``. The flow was rebuilt from synthesis on that
RTL with the fixes of sections 3 and 4, on ten threads (``NUM_CORES`` =
10). The pass did not reach detailed routing. Its first build stopped at
global route, where hold repair stalled on a 372 ps miss. The tree stage
then gained the leaf splits of section 4, and the second build stopped at
global route on a 368 ps miss with the same kind of cause (section 5). Its
global-route stage was run again with clock nets on M4 to M7 and ended
with setup missed by 224 ps at SS, so detailed routing was not started. No
routed database, GDS or sign-off run of the frozen RTL exists yet, so the
last full sign-off run is still that of R07 on the RTL before the change.

2. Idle power and the RTL change
================================

The R07 idle run put 12.6 mW of standard-cell power against 46.1 mW at full
load (27.4%). An instance power report of that run, at TT, split the idle
power as follows.

==========================================  ==========  =========
Group                                       Cells       Idle (mW)
==========================================  ==========  =========
Flops (13,378, 3,851 on an ungated root)    13,378      5.03
Clock buffers, of which 3.40 mW in the      2,977       5.64
ungated leaves of ``clk_core``
Other logic and leakage                     209,369     1.90
==========================================  ==========  =========

The ungated flops that the specification does not expect to be clocked
while idle were mainly the encapsulator's stage registers (1,125, loaded
every cycle), its output word (128), the frame builder's stage registers
(210), the buffer manager's client pointers and counters (465, whose
synchronous clear stood outside their enable) and the slot map (320, the
same). Yosys's ``clockgate`` gates a flop only where its enable stands
outside its clear.

The RTL change gives these registers enables. The encapsulator and frame
builder stages load only behind a valid pick (a valid bit per stage was
added), and the buffer manager's client state and the slot map hold their
clear inside the enable. The AHB core side joins the gated banks of
synthesis. Bench (18 of 18), coverage (100% of lines and branches) and the
four-state reset check passed on the changed RTL. The effect was as
follows.

==========================================  ==============  ==============
Figure                                      R07             R08
==========================================  ==============  ==============
Flops on an ungated root at synthesis       about 3,850     1,515
Flops behind a clock gate                   9,527 (71.2%)   12,006 (88.7%)
Clock gates                                 99              149
Idle power against full load                27.4%           16.0% (tree stage)
==========================================  ==============  ==============

3. Synthesis for the RTL comparison
===================================

The sign-off ``rtl`` check of R07 found 3,914 of 13,639 register next
states different from the RTL, with 181 RTL registers without a partner.
Three causes were found: Yosys merged equal registers (the client numbers
of the encapsulator and frame-builder stages, the bits that ``CM_LOW`` and
``CM_HIGH`` share), the gated banks put their own level into the flops'
names, and synthesis tied bits that never change. Synthesis now sets
``keep`` on every flop before its coarse optimisation, so that no register
is merged, and hides the banks' port wires after flattening, so that the
flops keep the parent's names. On a floorplan database of the frozen RTL
the check then gave the following.

=====================================  ==========  ============  ============
Netlist                                Differing   Unpartnered   Undecided
=====================================  ==========  ============  ============
As in R07 (new RTL)                    987         296           71
Bank names hidden                      1,310       205           73
Bank names hidden, flops kept          112         19            69
=====================================  ==========  ============  ============

The 19 left are flops that synthesis still ties because they are constant
after their first load (bits 31 to 38 of ``s3_from_new`` and ``s4_from_new``
and three bits of ``s3_core_header``), and the 112 differing registers
are fed by them. Listing them under ``[[retimed]]`` was tried and fails,
because the random runs never move what they feed.

4. Flow fixes
=============

The flow gained the following fixes, each checked on a copy of the R07
build 2 databases before this pass.

=============  =================================  ==================================
Stage          Change                             Figure before and after
=============  =================================  ==================================
placement      one tie cell per load, a buffer    slew misses 24 to 9 (worst at the
               at every switching port            reset synchronizers, 1.36 ns over
                                                  to 7.7 ps over); unbuffered
                                                  switching ports to 0
tree           SRAM clock pins on a leaf within   macro clock-pin slew 30 to 265 ps
               30 um, each through a buffer       to 54 to 55 ps (SS, placement)
global route   ``repair_design`` before setup     slew misses 2,146 to 19, capacitance
               and hold repair                    28 to 0, setup -216 to -95 ps (SS)
tree           last-level buffers split and       worst leaf slew 219 to 93 ps (SS,
               centred on their registers         placement)
=============  =================================  ==================================

The last fix came from the first build of this pass. Its global route
showed a hold miss of 372 ps on the shift paths of a client-gate clone tree
(1,848 endpoints), and hold repair had not finished its first iteration
after 45 minutes, so the build was stopped. On its tree-stage database some
last-level nets of the clone trees had their registers up to 100 um apart,
or the buffer up to 60 um from them (219 ps of clock slew at SS on
placement parasitics). Of 39 such nets the buffer is now copied, and every
last-level buffer is centred on its registers.

5. Tree stage and global route of the second build
=================================================

The tree stage gave a worst setup slack of +0.5 ps after repair and
-13.1 ps after legalization at SS, and the hold stage met hold by mode at
FF (+5.0 ps). ``make clock-report`` on the hold-stage database (placement
parasitics, which overstated insertion by about 250 ps in R07) gave the
following.

=========  ==========  ========  ========  =========
Corner     Clock       Min (ps)  Max (ps)  Skew (ps)
=========  ==========  ========  ========  =========
SS         clk_core    368.5     537.5     169.0
SS         clk_cli     273.0     343.1     70.1
SS         hclk        400.5     470.0     69.5
TT         clk_core    288.9     409.2     120.3
TT         clk_cli     203.0     256.0     52.9
FF         clk_core    244.9     356.8     111.9
FF         clk_cli     165.2     211.1     45.9
=========  ==========  ========  ========  =========

``make check-idle-power`` on the same database passed:

::

   idle_power: PASS, idle 8.125 mW is 16.0% of full load 50.679 mW (limit 20%),
   typical corner; 12006 of 13530 flops (88.7%) behind 149 clock gates

Global route ended without overflow (1,283,066 um of wire, 34.2% of the
resources used). On global-route parasitics, before repair, ``clk_core``
missed setup by 724 ps at SS and hold by 331 ps, and hold repair in
``func`` found 2,757 endpoints, worst -368 ps. The build was stopped after
hold repair had not finished its first iteration in about 25 minutes. A second
global route of the hold-stage database, made to read the paths, gave the
worst hold path below (SS, capture clock). Three clock nets carry 116 to
246 ps of wire delay each: a net of the gates tree and the net from a
clone tree's second level to the last-level buffer that section 4 moved to
the centre of its registers.

::

   Fanout  Cap   Slew  Delay  Time
        7  79.6  39.4   33.7  232.6 ^ clkbuf_2_2_0_clk_core_gates/Y
        4  41.1  44.8  217.8  450.4 ^ clkbuf_4_8_0_clk_core_gates/Y
        1   1.1  22.3  116.1  566.6 ^ clock_delay_2241891/Y
        1   2.8  13.4   21.0  628.5 ^ u_clock_reset.g_client_gate[5].u_gate.u_icg_clone_2/GCLK
        3  67.9  19.6   34.2  683.3 ^ clkbuf_2_1_0_u_clock_reset.g_client_gate[5].u_gate.clk_out_clone_2/Y
        7  44.2  54.7  246.0  929.3 ^ clkbuf_3_3_0_u_clock_reset.g_client_gate[5].u_gate.clk_out_clone_2/Y
                                  -330.9  slack (VIOLATED)

The global-route guides of these nets were three to six times longer than
their spans (for example 312 um of guides on M4 and M5 for a net of 48 um),
since the clock nets were held to M4 to M6 with double spacing, where the
straps and the signal wires leave little room. Two more global routes of
the same hold-stage database were made to test the cause, each on five
threads. The following table gives the worst slack before repair at SS
(ps).

=============================================  ==========  =========  ========  ============
Clock routing                                  Setup SS    Hold SS    Hold FF   Wire (um)
=============================================  ==========  =========  ========  ============
M4 to M6, double spacing (the build)           -724        -331       not read  1,283,066
M4 to M6, default spacing                      -427        -173       -224      1,141,473
M4 to M7, double spacing                       -430        -31        -46       1,165,620
=============================================  ==========  =========  ========  ============

With M7 open to the clock nets the hold misses fall to what hold repair
clears in other builds, and global route took 8 instead of 21 minutes.
``flow/groute.tcl`` now routes clock nets on M4 to M7, and the global-route
stage was run again with it on the hold-stage database (``make groute``,
ten threads, 30 minutes). It ended without overflow (1,165,620 um), with
the following figures (ps).

=====================================================  =============  ===========
Point                                                  Setup SS       Hold
=====================================================  =============  ===========
After global route, before repair                      -194.6         -44.1 SS
After setup repair, before the incremental route       +2.0           -6.6 SS
After hold repair and the incremental route            **-224.4**     -20.7 SS, -19.5 FF
=====================================================  =============  ===========

Hold repair inserted 1,491 instances at global route. Setup was met before
the incremental route of the repair's new cells, and missed by 224 ps
after it, on the encapsulator's ``s5_res_data``, so the repair reads
parasitics that the incremental route then changes. Detailed routing was
not started, since timing at global route is not yet nearly met. The next
build repairs setup once more after the incremental route, and starts
detailed routing from this stage's database only once that holds.

6. ECO stage
============

The ECO stage was reworked on the R07 routed database in a build folder of
its own. Locking the unchanged cells around legalization cut the moved
cells from 95,603 to 518 and the nets marked for routing from 3,620 to
2,580, yet the incremental global route still stopped with GRT-0116. Two
further causes were found. Extraction rewrites every routed wire of the
database, after which the detailed router no longer took the untouched
nets as routed (1.9 million violations a third of the way into its first
pass), so each wire is now kept through extraction and restored on the
untouched nets. The incremental global route ends with a small overflow
beside the new cells (148 edges, at most two tracks over), which is now
let pass, with the detailed router's violation count as the check. The
router's first pass then stood at 5,599 violations at 90%, and a run of the
committed stage ended its first pass with 8,063, against 51,356 after the
first pass of the full route. No run of the stage has finished,
so its final violation count and timing are not known. On the stage's own
extraction the repair took setup at SS from -584 to +4.5 ps and hold in
``func`` and ``scan_shift`` to +5.0 ps, and left ``scan_capture`` at
-25.2 ps (RSZ-0064). The stage's extraction reads about 130 ps more
pessimistic setup than sign-off (-584 against -452 ps).

7. Not done
===========

* No routed database, GDS or sign-off run of the frozen RTL. The R07
  sign-off figures in the README and ``signoff/pending`` are those of the
  RTL before the change.
* ``runs/signoff.csv`` is not written, since no full run of the frozen
  RTL exists.
* The idle-power figure of this record comes from the tree-stage database
  with placement parasitics, not from the final views.
* The ``rtl`` check was run on floorplan databases only, not on final
  views.
* Mutants stay at 25 of 30 (control 18 of 20). The bench now revisits a
  client twenty times across the end of its ``CLEAR`` state and catches the
  control mutant of ``buffer_manager:153``. The five drawn survivors change
  no port behaviour by the reasoning in ``signoff/pending``.

