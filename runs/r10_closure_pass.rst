.. ===========================================================================
.. r10_closure_pass.rst : closure pass of the changed RTL
.. ===========================================================================

==========================================
R10 Closure pass of the changed RTL
==========================================

1. Runs
=======

R10 rebuilt the block from synthesis with the RTL changes that the R09
sign-off reports called for, a fixed outline, rebalanced scan chains,
repair margins at placement, tree and global route, a rebuilt clock tree
and an ECO stage on the routed database. Each change is given below with
the report line that called for it and the figures before and after.

2. RTL changes
==============

2.1 Merge shift of the encapsulator
-----------------------------------

The R09 sign-off run missed setup in ``func`` at SS on one network:

::

   slack: setup -62.4 ps func SS, 120 endpoints
   u_encapsulator.s4_new_shift[0] -> 5 x BUFx2 (fanout 10) -> OAI22x1 (30.8 fF)
   -> u_encapsulator.s5_res_data

One five-bit register selected the byte shift of the new buffer word for
all 39 bytes of the extended word, so each of its bits drove about 300 mux
selects through a buffer tree. The shift is now held in ten copies, one
for each group of four bytes, and each copy drives only the shifter of its
group. Synthesis keeps every copy, since the flow marks every register
``keep``. The placed worst slack of ``clk_core`` at SS (ideal clocks,
placement parasitics) went from +5.4 ps in R02.4 to +11.3 ps before repair
and +68.0 ps after it, and the worst path left the encapsulator
(``pb_wr_data[50]``).

2.2 Constant registers
----------------------

The R09 register comparison gave:

::

   rtl:registers  112 of 13,724 registers' next states differ from the RTL,
   all fed by 19 RTL registers without a partner

These were bits that synthesis tied: the top four bits of the core header
(the PLI is at most 2,047 + 4, so its bits 12 to 15 are zero and the header
bits are the mask's), and bits 31 to 38 of the new-word select, which are
always 1 because the split is at most 31. They are now constants in the
RTL, and the residue select keeps only the 16 bits that are read. The
bench passes 18 of 18 and coverage 5 of 5 on the new RTL.

3. Outline
==========

The outline joined the locked limits at RTL freeze (``die_area_um2`` at
most 46,500 um2). The floorplan had sized the core from each synthesis at
52% utilization, which would have given 260.874 x 173.880 um for the new
netlist (47,260 um2 of die). The core is now fixed at the frozen netlist's
258.498 x 172.260 um (die 262.818 x 176.580 um, 46,408 um2), and the
utilization at floorplan rose from 52.03% to 52.98%.

4. Scan chains
==============

The 16 chains were shared by flop count with at least one a domain, which
gave one ``clk_cli`` chain of 1,389 flops beside 14 ``clk_core`` chains of
859. Each chain after the first of each domain now goes to the domain whose
chains are longest. The following table gives the chains of the placed
database.

==========  ================  ==================  ==================
Domain      Flops             Chains before       Chains in R10
==========  ================  ==================  ==================
hclk        103               1 of 103            1 of 103
clk_core    12,065            14 of 853 to 859    13 of 917 to 929
clk_cli     1,389             1 of 1,389          2 of 694 to 695
==========  ================  ==================  ==================

The longest chain, which sets the shift time, fell from 1,389 to 929
flops. That is 9.6% over the mean of all 16 chains (847). With one domain
a chain, no sharing brings it within 5% of that mean: ``clk_core`` then
needs 14 chains of at most 889 flops and ``clk_cli`` two, which with the
``hclk`` chain makes 17. Within each domain the chains are within 1% of
their mean. ``make check-floorplan`` now traces the chains from
``scan_in`` to ``scan_out`` and holds each domain's chains within 5% of
their mean. On the scan database, whose chains are not yet stitched, it
failed as it should:

::

   check_floorplan: 13557 scan flops are on no chain
   check_floorplan: FAIL, 17 problems

5. Repair margins and the routed estimate
=========================================

R02 met setup at placement by +5.4 ps, and routing then took back about
60 ps. R09 met slew at global route with one pin over, while sign-off found
707 pins over 320 ps at SS and setup fell from -4.8 ps at global route to
-62.4 ps at sign-off. To find why the global-route estimate falls short, the
routed wires of R09 were measured by layer on the final database and
priced with the layer resistance and capacitance that the estimate uses,
then compared with the sign-off extraction at SS (a short OpenROAD Python
script in a scratch folder, not part of the flow). The following table
gives the ratio of extracted to estimated wire capacitance.

===========================================  =========  ==============
Nets                                         Count      Extracted /
                                                        estimated
===========================================  =========  ==============
All routed signal nets                       94,437     1.067 (median 1.042)
A tenth of the nets, highest ratio           9,444      over 1.235
Nets over 50 um                              4,391      1.077
Nets of the 707 pins over slew at SS         122        1.145
===========================================  =========  ==============

The violating nets are long (median 123 um) and carry 14.5% more
capacitance once extracted than the layer figures give, which is the
coupling that the estimate leaves out. The repair rounds at global route
therefore keep 20% of slew and capacitance margin and 25 ps of setup
margin, and setup repair at placement and after the tree keeps 50 ps
(5% of the ``clk_core`` period).

6. Clock trees
==============

6.1 Reading of the R09 tree
---------------------------

``scripts/clock_sinks.tcl`` gives the arrival of every ``clk_core`` sink
by branch, with the earliest and latest sinks and the parts of the latest
path. On the R09 final database with the sign-off extraction at SS
(``scan_mode`` 0, late arrival with the 1.05 derate) it gave the following.

::

   branch                      sinks  min ps    mean  max ps slew ps
   client 0 to 7 gates      839 each   385-399 405-412 424-444   31-81
   shared, synthesis gates      4120   371.2   411.2   450.3    38.1
   shared, ungated              1194   407.0   417.6   435.1    35.9
   split leaves (also above)     343   392.1   412.2   444.3    80.1
   SRAM clock pins                14   469.9   479.6   493.8    55.8

   earliest  371.2 ps at (105.1, 17.3)  u_encapsulator.res_bytes[112]/CLK
   latest    493.8 ps at (15.2, 144.2)  u_cdc_fifo.g_macro[0].u_ram.u_macro/rclk

The latest sink's path is given in the following table.

=============================================  ========
Part                                           ps (SS)
=============================================  ========
Port to test mux wire (port unbuffered)        67.1
Test mux (AO21x2)                              30.3
11 delay buffers after the mux                 181.5
Five tree levels                               117.7
SRAM clock buffer (BUFx4f on a leaf)           48.7
Other wire                                     48.6
Total                                          493.8
=============================================  ========

The reading gives four causes. The clock ports drove 130 to 250 um of wire
to the two mux copies with no buffer. A synthesized gate of 300 registers
across the west half was not cloned (the rule cloned gates of over 400),
and its branch came 56 ps after any other at the tree stage, so every
other branch was matched to it by delay buffers. The tree builder left
registers on inner tree nets, up to 70 um from their driver, one level
early and at up to 81 ps of slew. The SRAM clock pins sat one buffer level
below their leaf.

The clock report had the fault of the final stage: it extracted the
routed database with three scenes defined, which left the slow scene
without wire parasitics. Its R09 figure at SS was therefore 365 ps, where
the extraction read back for each scene gives 493.9 ps (skew 174.3 ps).
The report now writes the extraction to a SPEF and reads it back for each
scene.

6.2 Changes
-----------

The tree stage was changed as follows.

======================  ================================================
Item                    Change
======================  ================================================
Clock ports             a BUFx16f at each of ``clk_core``, ``clk_cli``,
                        ``hclk`` and ``scan_clk``, at the pin
Test muxes              each copy at the centre of the pins it drives
``clk_cli`` root gate   not cloned, at the centre of its 1,131 registers;
                        every crossing-FIFO ``wclk`` pin hangs on it
Gate clones             ``clk_core`` gates cloned into groups of at most
                        150 registers within 120 um (before: gates of
                        over 400 registers)
Leaf splits             repeated until no group spans more than 60 um
Inner-net registers     given last-level buffers of their own, so that
                        every register sees the same number of levels
Leaf slew               a last-level buffer whose registers see more
                        than 40 ps at SS takes the next drive
SRAM clock pins         the pin's buffer stands beside a last-level
                        buffer, on the same net and of the same cell
Setup repair            50 ps of margin
======================  ================================================

The flow constraints find the test muxes as the loads of the clock port
nets, and with the port buffers they found the buffers instead, so they
now look behind the buffers. Clone groups within 80 um were tried first:
each client gate became about 20 clones, and the gates tree grew from 150
to 336 pins and one level deeper, so 120 um is used.

The crossing-FIFO ``wclk`` pins of macros 0 and 2 hung on clones 3 and 5
of the ``clk_cli`` root gate in R09, which the register comparison
reported (``unmatched macros u_cdc_fifo.g_macro[0].u_ram.u_macro/wclk``,
``only in the final netlist: u_clock_reset.u_cli_gate.u_icg_clone_3``).
The check handles cloned registers and clock gates, not cloned gates, so
the tree was changed: the root gate of ``clk_cli`` is no longer cloned.

6.3 Figures at the tree stage
-----------------------------

Both trees were built on the R10 placement on four threads (placement
parasitics, clock wires at M5). The following table gives minimum and
maximum arrival, skew and worst clock-pin slew in ps. The report's skew
is the latest late arrival less the earliest early one, so the 5%
derates alone make about 40 ps of it.

======  ========  ============================  ============================
Corner  Clock     Before (min/max/skew/slew)    After (min/max/skew/slew)
======  ========  ============================  ============================
SS      clk_core  351.2 / 518.0 / 166.8 / 82.7  303.5 / 416.2 / 112.7 / 35.8
SS      clk_cli   278.5 / 341.6 / 63.1 / 20.8   279.0 / 337.6 / 58.6 / 22.1
SS      hclk      364.7 / 428.5 / 63.8 / 15.7   319.0 / 376.6 / 57.6 / 15.6
TT      clk_core  273.4 / 394.4 / 121.0 / 76.8  232.9 / 319.7 / 86.8 / 33.0
FF      clk_core  230.0 / 327.8 / 97.8 / 74.7   195.4 / 267.5 / 72.1 / 32.7
======  ========  ============================  ============================

No clock pin is over 60 ps at any corner with the new tree. The mean
arrival at SS is 373.6 ps on ``clk_core``, 326.5 ps on ``clk_cli`` and
365.5 ps on ``hclk`` (431.1, 323.3 and 414.9 ps before), and the hold
buffers of the tree and hold stages fell from 5.22% to 4.49% of cell area.
The limits (80 ps, 350 ps) are still missed at the tree stage. What is left
of the insertion is the gates tree (five levels to 185 gate pins), the
gate, two or three levels below it and the delay buffers. The SRAM clock
pins are the latest sinks (391 to 416 ps), their BUFx8 driving 25 fF in
47 ps.

6.4 Tree and hold stages of the build
-------------------------------------

The build's tree stage (twelve threads) gave a worst ``clk_core`` setup
slack of -570.6 ps with the tree built and +50.3 ps after repair with its
margin, and +39.1 ps at SS after legalization. The hold stage met hold by
mode at FF (+3.2 ps, ``clk_core``) and setup stayed at +38.0 ps at SS, on
placement parasitics. ``make clock-report`` on the hold-stage database gave
the following (placement parasitics, ps).

=======  ==========  ========  ========  =========
Corner   Clock       Min       Max       Skew
=======  ==========  ========  ========  =========
SS       clk_core    296.4     425.0     128.6
SS       clk_cli     277.0     331.2     54.1
SS       hclk        323.9     385.6     61.6
TT       clk_core    229.5     327.0     97.6
FF       clk_core    194.4     274.3     79.9
=======  ==========  ========  ========  =========

``clk_core`` misses the skew limit at SS and TT and the insertion limit at
SS on this estimate. On R09 the extracted routed tree read about 44 ps less
insertion at SS than the placement estimate of its tree stage, which would
still leave it over 350 ps.

7. Global route
===============

The global-route stage did not finish in R10. Its figures below come from
the log of the stage (``clk_core`` at SS and FF, global-route parasitics,
merged constraints).

==========================================  ==========  ==========  ==========
Point                                       Setup SS    Hold SS     Hold FF
==========================================  ==========  ==========  ==========
After global route, before repair           -948.4      -7.2        -23.1
After repair and the route of the repair    -267.4      +11.8       -16.2
Start of round 1, before its setup repair   -206.0      not read    not read
==========================================  ==========  ==========  ==========

The first route ended without overflow, with 1,245,684 um of wire and
33.3% of the resources used (R09: 1,165,620 um, 31.1%). The worst path
before repair runs from a copy of the merge shift through a chain of four
BUFx2 of fanout 10 that synthesis built for the copy's 40 loads, then an
AOI21x1 driving 16.7 fF into ``s5_res_data``; the copies removed the
network's single source but not the buffer chains that mapping gives a
fanout of 40. Removing the synthesized buffers before placement
(``remove_buffers``), so that repair buffers each net by location, was
tried at placement on a copy of the scan database (four threads): it
removed 8,853 buffers, repair then put 7,544 on 1,558 nets, and setup
repair with its 50 ps margin ended at +15.7 ps with 289 endpoints inside
the margin and 1,086 Vt swaps, against +58.3 ps and 3 resized cells in the
build. It was not adopted on that reading; its effect at global route was
not measured.

The incremental route of the first repair (``global_route
-end_incremental``) spent 95 minutes in maze routing without finishing
(``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``,
with clock nets losing their spacing rule to congestion: ``GRT-0273
Disabled NDR (to reduce congestion) for net: clknet_2_1_0__083560__clone_1``),
and the build was stopped. ``flow/groute.tcl`` now legalizes the repaired
design and routes it again in full, which took about ten minutes after the
first repair. In round 1, ``repair_design`` with its 20% margin inserted
1,219 buffers on 630 nets (649 slew and 5 capacitance misses), and the full
route after it ran for 50 minutes in maze routing without finishing and was
stopped, so the stage has no result and R10 was not routed. The margin trades congestion for slew, and the
ECO trial of section 8 found the same (846 buffers at 20% against 146
without margin).

8. ECO stage
============

The ECO stage was worked on the R09 routed database, in a scratch folder on
three threads. Setup repair stalled there because on a routed database the
resizer rebuffers along trees that it rebuilds from the global router's
guides, and where those do not reach every pin each move failed
(``RSZ-0075``) or the stage stopped (``RSZ-0074``, "found route to 1 pins,
expected 4"). The stage now repairs slew and capacitance first, then setup
by Vt swap and sizing only (``-sequence "vt_swap,sizeup"``), then hold by
mode. It also keeps the ``global_route_2`` lines of the hold record, which
it used to drop, counts a Vt swap as no change of footprint (the flavours'
LEFs differ only in implant layers), and routes again only the nets of pins
that were reconnected on a cell that did not move (465 nets in place of
2,287). The following table gives the R09 figures on the stage's own
extraction, read back per scene.

==================================  ==========  ==============  ==========
Point                               Setup SS    Hold SS / FF    Slew pins
==================================  ==========  ==============  ==========
Before repair                       -62.41      -1.43 / -3.36   712 at SS
After repair, before the route      +0.60       +5.04 / +5.04   60 at SS
==================================  ==========  ==============  ==========

The repair steps took about four minutes on three threads. The "after"
figures carry no wire parasitics for the new nets. The detailed route of
the touched nets stopped in both full trials about 30 minutes into its
first pass with ``DRT-1231`` on ``u_crossbar.g_rotate[2].bytes[40]/SE``, a
pin of a 72-pin scan-enable net that the ECO did not touch. The stage now
removes the wires of such a net and routes again, up to three times, and
fails on any remaining violation. A third trial on the R09 database, on
twelve threads, took the retry: the route stopped on the same pin 8
minutes into its first pass, and the second route of the stage ran on.
Its violation counts are given in the following table.

=========================  ============  ============
Iteration                  Violations    Time (min)
=========================  ============  ============
0 (second route)           9,829         about 25
1                          about 3,000   about 15
2                          2,410         about 15
3 to 14                    2,352         1.2 to 1.5 each
=========================  ============  ============

The count stopped at 2,352, close to the 2,351 that the first pass already
showed at 30% of the die in every trial, before most touched nets were
reached. Those violations lie in the wiring that the stage puts back as
routed after extraction, not in the ECO's own nets, which points at how the
wires are restored. The router's count by kind was the same in every
iteration from the third on:

::

   Viol/Layer     M2   M3   M4   M5   M6   M7   cuts V2 to V6
   Short         210  208  372  225  185   39   17
   eolKeepOut    108  138  255  153  103   18    0
   Metal Spacing  17   42   38   30   11    2    0
   EOL             9   23   21   19   13    2    0
   CutSpcTbl       0    0    0    0    0    0   93

Shorts on every layer that the router does not remove are what wires left
twice in place would give (one more metal-spacing violation is on M1);
the stage's wire restoration is the next thing
to read. No ECO stage has run to the end, so the final views
still come from the routed database.

Sign-off's scan-mode hold misses at FF (``ahb_haddr[2]`` to
``u_ahb_regs.addr_hold[0]/D``, -9.7 ps in R09) are port-input paths to D
pins that the flow's capture stage saw at +4.15 ps before repair. The
difference was not explained.

9. Mutants, third attempt
=========================

9.1 Runs
--------

The draw is the same as in R05, R08 and R09: the RTL change of R10 in the
encapsulator moved only the line numbers of three mutants there, all of which
were caught or proved before. The bench was run against it before and after
the checks of section 9.2, with ``-j 3``. The runs are given in the following
table.

====  ============================================  ===========  ==========  ========
No.   Command (``--only``)                          All (bar     Control     Time
                                                    26 of 30)    (bar 14)
====  ============================================  ===========  ==========  ========
1     ``lock,design,bench,mutants``, bench as in    25           18          13 min
      R09
2     ``lock,design,bench,coverage``, new checks    not run      not run     2 min
3     ``lock,design,bench,mutants``, new checks     25           18          13 min
====  ============================================  ===========  ==========  ========

The tool's lines of run 3 were::

   PASS  bench        18 of 18 items passed, 148 s
   OPEN  mutants      1 of 2 items passed, 806 s
   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

Coverage stays at 100% of lines (1,294) and branches (537).

9.2 Checks added
----------------

The checks added to the bench are given in the following table. Each was
seen to fail on a copy of the RTL changed to break the property, built
outside the repository; the last column names that change.

==========================================  =====================  ===============================
Check                                       Specification          Bad input that fails it
==========================================  =====================  ===============================
``ahb_hreadyout`` 1 and ``ahb_hresp``       interface 6.1, 6.3     ``ahb_hresp`` 1 whenever the
OKAY in every ``hclk`` cycle outside a                             slave is ready (idle run)
data phase, in every run
no ``cli_credit_valid`` after the first     interface 2.2,         credits also granted once the
two ``clk_cli`` edges after                 datasheet 2.2          ``rst_core_n`` port deasserts,
``rst_core_n`` deasserts, in every run                             before its synchronized view
                                                                   is released (reset_core run)
``cli_credit_chan[3]`` 0 in every           interface 1            bit 3 set whenever no credit
``clk_cli`` cycle, valid or not                                    is returned (workload run)
``DROPS_3`` read at the third ``hclk``      interface 6.5, 6.4     the client-domain view of
edge after ``rst_ahb_n`` alone, after                              ``rst_ahb_n`` released twelve
traffic has stopped, ends OKAY with the                            edges late: the read never
value read before the reset (reset_ahb)                            ends
==========================================  =====================  ===============================

``line_data`` while ``line_valid`` is 0 after the first frame start is not
fixed by the specification, so it is not checked. The RTL drives zero there
in every cycle of the twelve runs.

None of these checks catches a drawn survivor.

9.3 Survivors
-------------

The five survivors over all modules are those of R05. The tool's proof did
not decide any of them. To see whether any of them changes an output in any
cycle, the RTL was built outside the repository with each survivor's change
written in by hand, and every output was recorded at every edge of its clock
in the twelve bench runs and in one further run of 150 reset pulses in
mid-traffic (60 of ``rst_core_n``, 60 of ``rst_ahb_n`` with a drop-counter
read pending, 30 of ``rst_cli_n``, 0.1 to 1.2 ns long, at phases swept
against the three clocks), on the RTL of commit ``5c70a5c``. With each
survivor the record is the same as without it in all 65 comparisons. In the
run of reset pulses only the outputs were compared, since the line checker
samples ``rst_core_n`` at clock edges and misses the shortest pulses. Two
further changes in the same build, the descriptor RAM's chip enable held
low and the ``clk_cli`` root gate held closed, each failed 10 of the 12
bench runs, which shows that the changes took effect.

* ``kgmp_gmp_engine.sv:486``, client 3's entity-start lane bit 0 stuck at
  0. For an odd start lane the lane below is also marked as the new entity.
  That lane carries the slot below the client's lowest, which it does not
  own, and a lane's data or stuff is taken from its own owner. Client 3's
  slots can change only while it is ``OFF`` and out of service, with Cm 0.
  The errors run's slot-pair map puts client 3's lowest slot on an odd lane.
* ``kgmp_reset_sync.sv:16``, the first flop of the ``rst_ahb_n``
  synchronizer on ``clk_cli`` not reset. The client-domain end of the
  drop-counter handshake leaves reset one ``clk_cli`` edge early. The first
  address phase served after ``rst_ahb_n`` is at the third ``hclk`` edge,
  and its request needs two more ``clk_cli`` edges to cross, while that end
  has left reset after at most two edges in either case. A request
  abandoned by the reset is not served late, since that end first waits for
  the request line to fall.
* ``kgmp_ram_fifo_64x64.sv:17``, crossing-FIFO macro 1 written on the
  falling edge of the gated ``clk_cli``. Its write pins come from registers
  on the rising edge, so the same word goes to the same entry half a cycle
  early, before the write pointer that publishes it moves. Every kept beat
  has rising edges of the gated clock at the ends of its cycle and the one
  before, so no write is gained or lost. A write that ``rst_core_n`` cuts
  off in mid-cycle lands only in an entry that is never published, which
  the flush then abandons.
* ``kgmp_clock_reset.sv:160``, every client branch gate held open. The
  registers behind a gate hold still in ``OFF`` (Cm 0, no picks, no staging
  writes) whether clocked or not, and ``CLEAR`` sets them before use. It
  costs idle power only, which no bench run measures.
* ``kgmp_ram_64x28.sv:14``, the descriptor RAM's chip enable held high.
  Idle cycles repeat the last access with unchanged address, write enable
  and data: a write of the word already written, or a read whose data is
  used only in its own valid cycle.

The control mutants ``kgmp_buffer_manager.sv:316`` and
``kgmp_gmp_engine.sv:194`` survive as in R09, within that bar.

9.4 Outcome
-----------

This is the third attempt with better tests, after R05 and R08, and the
bar of 26 of 30 is missed by one with this draw. The figure stays at 25 of
30 (control 18 of 20) and the item stays in ``signoff/pending``. The design
and the draw were not changed. Gate-level runs of the bench with the new
checks (gatesim) were not made.

10. The two figures of the record
=================================

The figures of this section come from the R09 final database (frozen RTL
``a3c1018``) and its hold record, since R10 has no final database yet. They
are made by ``make check-hold-buffers`` and ``make check-idle-power`` and
are to be made again on the final database of the release run.

10.1 Hold-buffer area
---------------------

The check was run on a copy of the R09 database and record::

   make check-hold-buffers CHECK_DB=.../6_final.odb CHECK_RECORD=.../hold_buffers.txt

It failed, because one line of the record does not parse::

   hold_buffers: FAIL, 1 record lines not parsed, first hold_buffers.txt:8054:
   master HB4xp67_ASAP7_ is in no library of the database; hold buffers 984.4 um2,
   7.19% of 13690.1 um2 standard cells (limit under 10%); by mode func 7.10%,
   scan_shift 0.05%, scan_capture 0.04%; by corner SS 2.80%, TT 0.00%, FF 3.20%,
   SS+FF 1.19%; 58 delay cells not in the record add 5.9 um2, 7.23% with them

The following table gives the buffers of the 9,646 record lines that parse and
whose instance is still in the database, by the mode and corner of the stage
that put them down. Shares are of the 13,690.1 um2 of standard cells (fill and
tap cells excluded). The limit is under 10% (1,369.0 um2).

============  ======  =====================  =========================  =======  ==========  =====
Mode          Corner  Flow stage             Record stage               Buffers  Area (um2)  Share
============  ======  =====================  =========================  =======  ==========  =====
func          SS      tree                   func_slow                  3719     379.6       2.77%
func          FF      hold                   func_fast                  4234     432.0       3.16%
func          SS+FF   global route           func_global_route          1465     149.5       1.09%
func          SS+FF   global route, round 2  func_global_route_2        104      10.6        0.08%
scan_shift    SS      tree                   scan_shift_slow            16       1.6         0.01%
scan_shift    FF      hold                   scan_shift_fast            51       5.2         0.04%
scan_shift    SS+FF   global route           scan_shift_global_route    2        0.2         0.00%
scan_capture  SS      tree                   scan_capture_slow          18       1.8         0.01%
scan_capture  FF      hold                   scan_capture_fast          13       1.3         0.01%
scan_capture  SS+FF   global route           scan_capture_global_route  24       2.4         0.02%
Total                                                                   9646     984.4       7.19%
============  ======  =====================  =========================  =======  ==========  =====

The same area is split by mode and corner in the following table (share of
standard-cell area). SS+FF marks the global-route stages, which repair with
both corners timed together, so the record does not say which corner a
buffer served. No stage repairs hold at TT, where hold is checked by
sign-off only.

============  =====  =====  =====  =====  =====
Mode          SS     TT     FF     SS+FF  Total
============  =====  =====  =====  =====  =====
func          2.77%  0.00%  3.16%  1.17%  7.10%
scan_shift    0.01%  0.00%  0.04%  0.00%  0.05%
scan_capture  0.01%  0.00%  0.01%  0.02%  0.04%
Total         2.80%  0.00%  3.20%  1.19%  7.19%
============  =====  =====  =====  =====  =====

A buffer is counted once, under the mode and corner of the stage that put it
down. The stages run SS (tree), FF (hold), then both corners (global route,
and the ECO when it is used), and each repairs func, scan_shift and
scan_capture in that order. A buffer that several modes or corners need is
therefore counted under the first that missed, and a later mode that relies
on it adds nothing and is not counted again. The split favours func and SS
for that reason.

Which modes still need each buffer was not checked. An exact answer takes
one timing update per buffer, mode and corner with the buffer removed
(about 9,700 x 3 x 2), which is too costly. Reading, per mode and corner,
the hold slack at each buffer's output against its own delay takes one
timing update each, but buffers in a chain share one margin, so it would
only bound the need.

The record is short of 58 buffers. Line 8054 ends inside the master name
(``HB4xp67_ASAP7_``) at byte 315,392 of the file, which is 77 blocks of 4,096
bytes, and the lines after it in the hold stage's output are missing. The
hold stage's log counts 72 instances for scan_capture_fast, the record 14.
The database holds 58 delay cells that no line records (hold10648 to
hold10705), 5.9 um2 or 0.04%. By their names they are the rest of
scan_capture_fast, which would put scan_capture at FF at about 0.05%. With
them the total is 990.3 um2, 7.23%. One recorded buffer (hold9321,
func_fast) is no longer in the database, and four were resized since
(three to BUFx2, one to BUFx4 SLVT). They are counted at their present
size.

10.2 Idle-to-full-load power
----------------------------

The check was run on a copy of the R09 database, with the activity of the
power-window bench built from the RTL of commit 312abe4 (RTL as frozen at
a3c1018), on two threads::

   make check-idle-power CHECK_DB=.../6_final.odb CHECK_THREADS=2

   idle_power: PASS, idle 7.722 mW is 17.2% of full load 44.798 mW (limit 20%)
   at TT, 0.7 V, 25 C; dynamic 7.338 of 44.512 mW, leakage 0.384 of 0.286 mW;
   12006 of 13530 flops (88.7%) behind 83 clock gates: clk_cli root gate 8.4%,
   clk_core client branch gates 49.6%, synthesized bank gates 30.8%

The full load is the bench's sustained workload (window 81.7 to 105.7 us),
and idle is the run with every client out of service and the framer
requesting OPU4 overhead and fill (window 2.1 to 10.0 us). 97.9% of the
flops carry simulated activity. The parasitics are extracted from the
routed wires. The parts of each figure at TT are given in the following
table (mW). Dynamic power is internal plus switching power.

=========  ========  =========  =======  =======  ======  ======
Run        Internal  Switching  Dynamic  Leakage  Total   Macros
=========  ========  =========  =======  =======  ======  ======
Workload   33.168    11.344     44.512   0.286    44.798  44.919
Idle       5.490     1.848      7.338    0.384    7.722   39.465
Idle/full                       16.5%    134.3%   17.2%
=========  ========  =========  =======  =======  ======  ======

The macros are not part of the figure. Their power rests on typical-only
views and is an estimate. Leakage is higher in idle than under load. The
libraries give leakage by pin state, and in idle the gated clock nets and
most data nets rest at one level. This was not analysed further.

The same bench activity was also run at the other two corners with
POWER_CORNER=slow and POWER_CORNER=fast. The following table compares them
(mW). At SS the check fails, since leakage at 100 C is 2.58 mW of the
8.99 mW of idle power.

=================  ============  ============  ==========  =========  =========
Corner             Idle dynamic  Idle leakage  Idle total  Full load  Idle/full
=================  ============  ============  ==========  =========  =========
TT, 0.70 V, 25 C   7.338         0.384         7.722       44.798     17.2%
SS, 0.63 V, 100 C  6.413         2.577         8.990       40.033     **22.5%**
FF, 0.77 V, 0 C    9.719         0.241         9.959       58.972     16.9%
=================  ============  ============  ==========  =========  =========

The flops behind clock gates are split by gate kind in the following table.
A gate counts once with the copies that the tree stage made of it (the cells
column). No flop is behind two gates in series.

============================  ========  =====  =====  =======  ======
Gate                          Root      Gates  Cells  Flops    Share
============================  ========  =====  =====  =======  ======
clk_cli root gate             clk_cli   1      8      1131     8.36%
clk_core client branch gates  clk_core  8      64     6712     49.61%
Synthesized bank gates        clk_core  72     75     4120     30.45%
Synthesized bank gates        hclk      2      2      43       0.32%
Ungated roots                                  1      524  11  .26%
Total                                   83     149    13530
============================  ========  =====  =====  =======  ======

The flops on ungated roots are listed by root and unit in the following
table, with the reason that they are not gated. A flop that synthesis named
after a top-level net is given to the unit whose output drives that net.

========  ==================  =====  =====================================================
Root      Unit                Flops  Reason
========  ==================  =====  =====================================================
clk_cli   u_ingress           232    always-on part before the root gate (input valid and
                                     channel, service and space synchronizers, held credit
                                     counts, credit outputs, drop counters)
clk_cli   u_ahb_regs          26     client end of the register crossing, which reads the
                                     always-on drop counters
clk_cli   u_clock_reset       6      reset synchronizers (asynchronous reset, not scanned)
clk_core  u_gmp_engine        539    OPU4 position, overhead, lane plan and client service
                                     states, which build overhead and fill in idle
clk_core  u_crossbar          264    lane pipeline and line output, loaded every cycle
clk_core  unnamed             184    registers that synthesis left without a name
clk_core  u_descriptor_queue  51     per-client 3-bit counts and heads, below the 4-flop
                                     minimum of a synthesized gate, and macro strobes
clk_core  u_scheduler         44     pick and per-client hold counts, loaded every cycle
clk_core  u_cdc_fifo          32     read end of the crossing (Gray pointer synchronizers,
                                     read address, flush flag)
clk_core  u_packet_buffers    25     macro strobes and read-return select
clk_core  u_buffer_manager    18     entry and frame flags without an enable
clk_core  u_ahb_regs          10     core end of the register crossing
clk_core  u_frame_builder     9      stage valid bits and trail-trace handshake
clk_core  u_ingress           8      space flags that the client side synchronizes
clk_core  u_clock_reset       6      reset synchronizers
clk_core  u_encapsulator      4      stage valid bits without an enable
hclk      u_ahb_regs          50     AHB side (bus state, read data and response outputs,
                                     crossing synchronizers)
hclk      u_gmp_engine        8      SERVICE register bits, named after the synchronizer
                                     that they feed
hclk      u_clock_reset       6      reset synchronizers
hclk      unnamed             2      registers that synthesis left without a name
========  ==================  =====  =====================================================

10.3 Not done
-------------

* The hold record of R09 is cut at line 8054, so the hold-buffer check fails
  on it. The 58 buffers that it lacks are given only by their names and the
  hold stage's log.
* Which modes still need each hold buffer was not checked (section 10.1).
* The idle figure misses the limit at SS, 100 C (22.5%). The check's corner
  is TT.
* The 186 flops that synthesis left without a name are not given to a unit.
* The macro power rests on typical-only views and is an estimate. It is not
  part of the figure.

11. Hand-off views
==================

``make views`` was run on the R09 final database (copies in a scratch
folder, two threads, 5 min 50 s). Its check gave:

::

   views: FAIL, 41 problems (arc SS ahb_hsel fall hold hclk off -31.85 ps
   and 40 more); 540 port bits, LEF 262.818 x 176.58 um, obstructions M1 to
   M7 cover 99.95% of the die, 13 of 54 port arcs within 1% or 0.5 ps,
   worst SS ahb_hsel rise setup hclk off -50.22 ps

The port names, directions and widths agree across the LEF, the three
Liberty models, the netlist and the RTL top (540 bits), and the LEF is the
size of the die. Every setup and hold arc misses: each equals the block's
own timing without the 5% derates within 0.01 ps (for example ``line_req``
setup at SS, -143.71 ps in the model against -119.03 ps with derates), so
``write_timing_model`` leaves the OCV derate out of those arcs, by 19 to
50 ps at SS. The clock-to-output arcs carry the derates but read 3 to 7 ps
low, since the last buffer and the port wire are not derated. A model
annotated with a delay file scaled by the derates met setup within 0.33 ps
and hold within 4.1 ps but raised clock-to-output by 22 to 29 ps, so it was
not used. ``make views-selftest`` fails on each of four spoiled inputs (a
LEF pin removed, a Liberty model missing, an arc shifted, an unparsed
report line).

12. Not done
============

* No detailed route, ECO, final views, sign-off run or own check on a
  routed database of R10 was made, so every sign-off figure of the README
  remains that of R09 and the R10 changes are judged at placement, tree
  and global route only.
* The ECO stage has not run to the end on any database.
* ``clk_core`` skew and insertion miss at the tree stage of R10 (128.6 ps
  and 425.0 ps at SS on placement parasitics).
* The longest scan chain is 9.6% over the mean of all chains, which with
  one domain a chain cannot be brought within 5%.
* The views' setup and hold arcs miss the block's timing by the OCV derate.
* The hold-buffer and idle-power figures are those of R09. The idle figure
  at SS (22.5%) is over 20%; the check's corner is TT.
* The mutants bar is missed by one (25 of 30).
