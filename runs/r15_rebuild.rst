.. ===========================================================================
.. r15_rebuild.rst : second make signoff from an empty build folder, and
..                   where two builds of the same commit part
.. ===========================================================================

===========================================================
R15 second rebuild, and where two builds of one commit part
===========================================================

1. Run
======

R15 is ``make signoff`` in the checkout of commit ``96572a7`` with no local
change, on a machine whose build folder was empty (AMD EPYC, 15 cores).
The flow scripts, constraints and RTL are those of R14 and of release 1.1
(the commits after ``9b5f989`` change records and pending rows only).
``make signoff`` was to run every stage from synthesis to the ECO
stage's second pass, the final views, the GDS, ``signoff run`` in every
mode at SS, TT and FF with ``--record``, and the own checks, from the
committed files, on twelve threads (the default ``NUM_CORES``) with eight
for the sign-off command.

**The run failed in the ECO stage's first pass** (``make`` exit status 2
at 20:12, after 2 h 41 min): its detailed route stopped three times on
``DRT-1231``, and the stage, which starts the route again at most three
times, ended with an error (section 4). No final database, sign-off run
or own check of R15 exists. The stages ended as follows.

======================  ===============  ===========
Stage                   Ended            Took
======================  ===============  ===========
Synthesis               17:34            2 min
Floorplan to placement  17:37            3 min
Clock tree              17:43            5 min
Hold                    17:45            3 min
Global route            17:55            10 min
Detailed route          19:12            1 h 17 min
ECO, first pass         20:12 (failed)   1 h
======================  ===============  ===========

While the flow ran, the determinism tests of section 3 ran beside it on
the spare cores, which lengthened the detailed route by a few minutes.

2. Against R14 and the release 1.1 build
========================================

The following table gives, for the three builds of the same scripts and
RTL, the points that their records read (``clk_core``; the rows after a
route rest on that stage's own extraction, worst over SS and FF). R14 and
R15 are ``make signoff`` from an empty build folder; the release 1.1 build
is R12 and R13.

============================================  ================  ================  ================
Point                                         Release 1.1       R14               R15
============================================  ================  ================  ================
Synthesized cells (flow statistics)           not recorded      87,291            87,291
Global route, first route: setup SS           -18.6 ps          -9.6 ps           -18.6 ps
End of global route: worst setup              +44.8 ps          +3.4 ps           +45.9 ps (a)
End of global route: hold FF                  -2.2 ps           -5.0 ps           -2.9 ps
Slew repair at global route: pins found       not recorded      119               119
End of global route: slew pins (estimate)     175               not recorded      144
Routed database (extracted): setup / hold     +20.8 / -1.4 ps   +10.9 / -7.7 ps   +4.8 / -4.8 ps
Routed database: slew pins                    906               917               949
First ECO pass, after its route: setup        -40.3 ps          -34.7 ps          not reached
Second ECO pass, after its route: setup       +25.0 ps          +4.6 ps           not reached
Second ECO pass: hold / slew pins             +4.2 ps / 229     +4.0 ps / 150     not reached
============================================  ================  ================  ================

(a) The worst setup slack that the hold repair reports at the end of the
stage; the stage's closing report gives +30.3 ps for ``clk_core`` at SS
(``line_data[13]``). The records of R12 and R14 do not say which of the
two lines they read.

R14's record gives 119 slew pins at the end of global route; in R15's log
119 is the number that the stage's slew repair found
(``RSZ-0034``), and the stage's closing count is 144, so R14's figure is
taken here as the repair's count. The release 1.1 figures of global route
are those of R12 (``r12_split_row.rst``, section 3).

3. Where two builds part
========================

The stages of R15 were run a second time, beside the flow, each from the
same input database and with the same scripts, and their logs (without the
lines of run time and memory) and databases compared:

==================  ===============================  ===================================================
Stage               Input                            Result
==================  ===============================  ===================================================
Synthesis           committed RTL, 12 threads        same cell statistics (87,291 cells), but the
                                                     netlists differ in 1,696 lines: internal net
                                                     numbers, and the technology-map source named in
                                                     some cells' attributes; sorted, with the
                                                     attributes left out, 63 lines differ
Floorplan to scan   R15's netlist, 12 threads        logs equal, ``grid.odb`` and ``scan.odb`` equal byte
                                                     for byte
Placement           R15's ``scan.odb``, 12 threads   logs equal up to ``optimize_mirroring``, which
                                                     mirrored 33,810 instances against 33,812 (HPWL
                                                     637,683.0 against 637,683.1 um); the databases
                                                     differ
Placement, again    the same, 6 threads, address     33,812 and 33,811 instances mirrored; logs before
(twice)             randomization off                the mirroring equal to the 12-thread run's
Placement, again    the same, 6 and 3 threads, one   33,812, 33,812, 33,811 and 33,813 instances
(four times)        thread for the mirroring         mirrored; HPWL before the mirroring 645,161.2 um in
                                                     each
Clock tree, hold    one placed database, twice,      ``cts.odb`` and ``hold.odb`` equal byte for byte
                    6 threads
Global route        R15's ``hold.odb``, 12 threads   log equal, ``groute.odb`` equal byte for byte
==================  ===============================  ===================================================

The flow parts at two points. Synthesis gives a netlist with the same
statistics but other internal net numbers and, in some cells, another
line of the technology map as source; whether the logic differs as well
was not established (no equivalence check was run between the two
netlists), and the later stages of the table were run from one netlist.
The second point is ``optimize_mirroring``, the last command of the
placement stage: on the same legalized placement (HPWL 645,161.2 um in
every run) it flips a different set of instances from run to run, and
neither a single thread nor a fixed address-space layout makes it repeat.
The floorplan to scan stages, the placement stage before it, and the
clock tree, hold and global-route stages given the same input, repeat
byte for byte. A change of a few mirrored
cells moves the clock tree's sink wires (average 34.64 against 34.63 um in
the two placements of the table) and from there every later figure, which
accounts for the spread of the three builds in section 2 (global route
setup from +3.4 to +45.9 ps, slew pins on the routed database from 906 to
949) without any change of script, setting or tool. The detailed route
was not run twice; the ECO stage's first pass was, and repeats given the
same input (section 4).

The fixes at the causes are to leave ``optimize_mirroring`` out of the
placement stage (1.2% of HPWL at placement in R15) or replace it with a
step that repeats, and to find the synthesis pass whose order varies. Neither
was made: a change of the placement or synthesis stage moves every later
result, and a full build with it (about four and a half hours) did not
fit in the run's time.

4. The ECO stage's first pass
=============================

The first pass repaired on the routed database's extraction (setup
+4.8 ps, hold -4.8 ps, 949 slew pins at SS): 172 buffers in 154 nets and
11 cells resized for slew (90 slew pins left on the old wires), no setup
violation found, 155 hold buffers in ``func`` and one in
``scan_capture``; 657 nets were to be routed again, 329 of them with
wires removed. The detailed route then stopped as follows.

=======  ==================================  ============================================  ========
Route    Stopped at                          Progress                                      Ended
=======  ==================================  ============================================  ========
1        ``stage_slots[1012]/SE``            40% of the first iteration (2,506             19:26
                                             violations)
2        ``stage_slots[1256]/SE``            after 70% of the first iteration (3,974       19:41
                                             violations)
3        ``stage_slots[924]/SI``             10% of the third iteration (1,119             20:12
                                             violations after the first)
=======  ==================================  ============================================  ========

Each stop names a scan pin of a register of the staging unit. After each
stop the stage removes the wires of the named pin's net, reads pin access
again and routes again; after the third it writes ``eco1_unrouted.odb``
and fails. Pin access run on that database (``pin_access``, then every
pin of every signal net read back) gives a preferred access point to
every standard-cell pin; the 3,108 pins without one are all macro pins.
The stop therefore does not come from a pin without an access pattern in
the database, but from inside the router's run, and its cause was not
found. The release 1.1 build met one such stop in its first pass
(``stage_slots[774]/SE``) and ended after the route started again; R14's
passes ended without failing (its record does not say whether they
stopped).

The first pass was then run again on R15's routed database and its
extraction, with the same script except that the route could start again
up to seven times (a copy of the checkout, twelve threads, 20:38 to
22:40). Its repair steps gave the same counts (657 nets to route, 329
with wires removed), and its first three routes stopped at the same three
pins at the same points, so the pass repeats exactly on one database. The
fourth route ran on and ended without violation after 43 minutes (8,218
violations after its first iteration, 1,134 after the second, 85 after
the seventh, none at the end); the detailed-route step took 1 h 53 min in all. The pass's own
extraction after the route gave the following figures (``clk_core``).

===========================================  ================
Point                                        R15, first pass
===========================================  ================
Setup at SS                                  -27.4 ps (``line_data[38]``)
Hold at FF                                   -11.1 ps (``line_data[14]`` SI)
Hold at SS                                   +10.4 ps
Slew pins (SS)                               246
Capacitance pins                             0
===========================================  ================

These are of the kind that the second pass repairs: the release 1.1 build
read -40.3 ps, -4.7 ps and 302 pins at the same point, and R14 -34.7 ps,
+3.1 ps and 192 pins. The second pass, the final database and the
sign-off run were not run on it in this run's time. After this trial
``flow/eco.tcl`` allows six routes (five restarts) instead of three; no
full ``make signoff`` has run with that change.

The second pass was started on the trial's first pass at 22:42 (same copy
of the checkout). Its repair steps found 59 slew nets (15 buffers, five
cells resized; 178 slew pins left on the old wires), one setup endpoint
(one cell swapped to a faster Vt; worst setup +11.0 ps on the old wires)
and ten hold endpoints in ``func`` (ten buffers), and it routed 58 nets
again (33 with wires removed). Its first route stopped on ``DRT-1231`` at
``stage_slots[1256]/SE`` again, the pin of the first pass's second stop,
whose net that pass had already routed again; the stop therefore sticks
to certain pins rather than to the nets that a pass touches. The second
route was still running when this record was written, so the pass has no
figures after its route.


5. The run completed
====================

R15 was taken to the final database and signed off afterwards, in the
same build folder: ``make signoff`` in the checkout of commit ``889298f``
with no local change (the scripts of ``96572a7`` except that
``flow/eco.tcl`` allows six routes), from 00:00 to 02:05 on twelve
threads, with eight for the sign-off command. Synthesis to the detailed
route were taken from R15's databases by their content stamps. The
first ECO pass was **not run by this make**: since ``flow/eco.tcl``
changed, make would have run it again, and instead the database, SPEF,
logs and hold-buffer record of the trial of section 4 (the same script
but for its route limit of eight and the comments; it used four routes,
and the pass was shown to repeat exactly on that database) were copied
into the build folder and given a newer date, so that make took them.
Every later stage ran in this make.

======================  ===============  ===========
Stage                   Ended            Took
======================  ===============  ===========
ECO, second pass        01:01            1 h 1 min
Final views and GDS     01:04            3 min
Sign-off                01:44            40 min
Own checks              02:05            21 min
======================  ===============  ===========

The second pass found 59 slew nets (15 buffers, five cells resized), one
setup endpoint (one cell to a faster Vt) and ten hold endpoints (ten
buffers), and routed 58 nets again (33 with wires removed). Its first
route stopped on ``DRT-1231`` at ``stage_slots[1256]/SE`` at 00:19, as in
the trial; the second ended without violation at 00:59 (detailed-route
step 54 minutes). Its own extraction read (``clk_core``) setup +10.7 ps at
SS (``line_data[40]``, output), hold +0.3 ps at FF
(``u_crossbar.g_rotate[7].bytes[20]`` SI) and +18.5 ps at SS, 185 slew
pins at SS and no capacitance pin.

``signoff run`` ended ``SIGNOFF OPEN kelowna_gmp (not signed off): 26
passed; open: mutants, electrical``, as R14 and release 1.1 did.

==========================================  ====================  ====================  ====================
Point (sign-off run unless named)           Release 1.1           R14                   R15
==========================================  ====================  ====================  ====================
Setup, worst (func, SS)                     +25.0 ps              +4.6 ps               +14.7 ps (output
                                                                                        ``line_data[40]``)
Hold, worst (every mode)                    +4.0 ps FF            +4.0 ps               +0.3 ps FF (func and
                                                                                        scan modes)
Slew pins SS / TT / FF                      229 / 120 / 113       150 / 74 / 59         185 / 86 / 76 (worst
                                                                                        788.1 ps,
                                                                                        ``_100314_/A1``)
Capacitance pins                            1                     0                     0
``clk_core`` skew / insertion at SS         114.5 / 387.0 ps      103.2 / 373.7 ps      113.3 / 389.7 ps
``clk_core`` skew at TT / FF                89.4 / 75.8 ps        84.9 ps / not read    88.0 / 77.9 ps
Mutants                                     25 of 30              25 of 30              25 of 30
Views, scan flush                           PASS, PASS            PASS, PASS            PASS, PASS
Utilization, SLVT share                     48.75%, 15.16%        48.81%, 15.07%        48.75%, 15.17%
Hold-buffer area                            4.66%                 4.86%                 4.67%
Idle power at TT                            16.2%                 15.8%                 16.2%
Wire length                                 not read              873,034 um            876,282 um
==========================================  ====================  ====================  ====================

The R14 setup and hold rows are from its ``runs/signoff.csv`` (the
sign-off run's recorded figures). The own checks: views
PASS (54 of 54 port arcs), clock report FAIL on three limits
(``clk_core`` skew 113.3 ps and insertion 389.7 ps at SS, skew 88.0 ps at
TT; ``clk_cli`` 55.7 ps and ``hclk`` 56.8 ps of skew at SS), scan flush
PASS (16 chains, 13,557 flops; longest 929), utilization, SLVT share,
hold-buffer area, idle power and the four-state reset check PASS. ``make signoff`` therefore ended
with exit status 2, from the clock report. R15's figures lie between those
of release 1.1 and R14 on slew, and its hold at FF is thinner than
either.

6. Not done
===========

* R15's first ECO pass in the final database is the trial's (section 4),
  copied into the build folder; the completed R15 is therefore not a
  ``make signoff`` from an empty build folder.
* The flow was not changed to repeat in R15 (R16 does it afterwards); the
  detailed route was not run twice.
* The cause of the ``DRT-1231`` stops inside the router was not found;
  the stage routes up to six times, which R15's passes needed four and
  two of, at about 15 to 30 minutes a route.
