.. ===========================================================================
.. r13_eco_release.rst : both ECO passes in the build, the slew estimate
.. against the extraction, the slew misses after the ECO
.. ===========================================================================

=====================================================
R13 ECO stage in the build, slew estimate and misses
=====================================================

1. Runs
=======

R13 takes the routed database of R12 (``r12_split_row.rst``) through both
passes of the ECO stage in the build, makes the second pass the source of
the final views (``FINAL_FROM=eco``, commit ``fac941b``), reads why the
global-route estimate of slew is short of the extraction, reads the cause
of the slew misses that remain after the ECO, and signs the result off as
release 1.1 (``release_1_1.rst``). The RTL, floorplan, placement, tree,
global and detailed route are those of R12 and were taken from the build
by their content stamps. ``make eco`` ran on twelve threads; the readings
ran on two threads beside it.

2. ECO stage in the build
=========================

``make eco`` ran both passes with the committed scripts (``flow/eco.tcl``,
``flow/eco_extract.tcl``) from 02:41 to 04:27. The first pass was redone,
since its script had changed after its run in R12, and gave a database
byte for byte equal to that of R12 section 7 (the same MD5 sum). The
second pass repeated the steps of the copy in R12 section 10 on twelve
threads in place of four. The following table gives each step
(``clk_core``, worst over SS and FF; the rows before each route rest on
the extraction of that pass's input, in which the repaired nets keep their
old wires).

================================================  ==========  ==========  ==========
Step                                              Setup SS    Hold        Slew pins
================================================  ==========  ==========  ==========
Routed database of R12 (extracted)                +20.8 ps    -1.4 ps     906
First pass: slew repair (170 buffers)             not read    not read    85
First pass: setup by Vt swap and sizing           +39.8 ps    not read    not read
First pass: hold by mode (157 buffers)            +39.8 ps    +5.0 ps     not read
First pass, after its route (extracted)           -40.3 ps    -4.7 ps     302
Second pass: slew repair (14 buffers, 9 resized)  not read    not read    233
Second pass: setup (no violation found)           not read    -4.7 ps     not read
Second pass: hold by mode (5 buffers)             +22.7 ps    +5.0 ps     not read
Second pass, after its route (extracted)          +25.0 ps    +4.2 ps     229
================================================  ==========  ==========  ==========

The first pass's detailed route stopped on ``DRT-1231`` at
``stage_slots[774]/SE`` about two minutes in, read pin access again and
ended without violation after 53 minutes (3,174 s). The second pass routed
54 nets again (35 with wires removed), met no ``DRT-1231`` and ended
without violation after 38 minutes (2,283 s; 1,583 violations after the
first iteration, 179 after the second), against 1 h 33 min on four
threads. Its own extraction gave setup +25.0 ps at SS (``line_data[98]``)
and hold +14.1 ps at SS and +4.2 ps at FF (a write-data pin of packet
buffer 4), one capacitance pin and 229 slew pins. The sign-off runs of
release 1.1 agree: setup and hold pass in every mode at every corner
(section 5).

3. Why the global-route estimate is short of the extraction
===========================================================
The global-route stage of R12 ended with 175 pins over the slew limit on
its estimate, and the extraction of the detailed route gave 906. The new
target ``make estimate-reading`` (``scripts/estimate_reading.tcl`` and
``.py``) reads the routed database of R12 at SS twice: with the SPEF that
the ECO stage extracts from it (``eco1_input.spef``), and with the
estimate that the global-route stage makes (the same layers and
adjustment, ``global_route`` then ``estimate_parasitics -global_routing``).
It ran on two threads in under two minutes and printed the following.

* Slew misses at SS: 906 on the extraction, 175 on the estimate, 166 in
  both. At those 166 pins the extracted slew is 12.8% above the estimate
  (median).
* Wire capacitance of 91,955 signal nets: 133.7 pF estimated, 131.6 pF
  extracted. The totals agree; the nets that reach the slew limit do not.

================  ======  ==========================================  ============
Estimated wire    Nets    Extracted against estimated capacitance     Detailed
capacitance               median / 10th / 90th percentile / sum       against
                                                                      global length
================  ======  ==========================================  ============
1 to 5 fF         17,593  0.985 / 0.770 / 1.176 / 1.006               0.800
5 to 10 fF        3,457   1.053 / 0.873 / 1.260 / 1.056               0.859
10 to 20 fF       2,122   1.093 / 0.833 / 1.333 / 1.096               0.914
20 to 40 fF       563     1.099 / 0.959 / 1.280 / 1.100               0.925
40 fF and more    6       0.985 / 0.931 / 1.027 / 0.982               0.922
================  ======  ==========================================  ============

The nets of 10 fF and more, which carry the misses, are routed 8% shorter
than the global router's length and still carry 9.6 to 10% more extracted
capacitance: per micrometre of routed wire, the extraction reads about 19%
more than the estimate. A least-squares fit of the extracted capacitance
on the detailed-route length by layer gives 0.191, 0.169, 0.206, 0.203,
0.170 and 0.278 fF/um on M2 to M7, where the platform's layer values that
the estimate uses are 0.185, 0.154, 0.189, 0.172, 0.176 and 0.147 fF/um:
M3 to M5, which carry 66% of these nets' length, read 9 to 18% low, and
the detailed route uses 1.13 million vias where the global route counts
0.60 million. Length is not the cause: the layer capacitances are a
correlation from other designs and read low for this block's long nets.

The example of the worst pins shows the effect. ``u_crossbar.rank_s5[21]``
(SDFHx1, the scan flop's QN) drives net ``_008982_`` to seven loads 60 um away: the
estimate gives 24.6 fF of wire and 373 ps at the driver, the extraction
27.5 fF and 411 ps, and 470 ps at ``_100415_/B``, where the estimate read
424 ps. A pin that the estimate puts at 284 ps reaches the 320 ps limit
once extracted.

The other part of the gap lies in the stage's order. Its repair_design
found 121 nets over the limit and inserted 250 buffers; the setup and hold
repair and the second global route that follow moved and rerouted nets,
and the stage ended with 175 pins over on its own estimate, which no
repair read again.

Fix for the next layout run, not run in R13: estimate with layer
capacitances fitted to this block's extraction (or repair slew at global
route with a margin of about 13%, the median slew gap), and repair slew
once more after the stage's second global route. Either changes the
global-route stage and therefore the detailed route and both ECO passes.

4. Slew misses after the ECO
============================

Release 1.1 has 229 pins over the slew limit at SS, 120 at TT and 113 at
FF, and one pin over its capacitance limit, where the routed database of
R12 had 906, 20 and 5 and none (section 5). The worst pins read nearly the
same at every corner (``_100345_/A1``: 859 ps at SS, 829 ps at TT, 821 ps
at FF), which points at wire resistance, not at the cells. The nets of the
229 pins at SS were read on the second pass's database and SPEF (two
threads): each net's pins' half-perimeter from the database, and its
detailed-route length from ``report_wire_length``.

==========================================  ======  ======
Nets with a slew miss at SS                 Nets    Pins
==========================================  ======  ======
All                                         65      229
Routed at more than twice the half-perim.   62      224
Routed at more than three times             61      223
Routed at more than five times              32      125
Driven by a buffer of the ECO's repair      41      153
==========================================  ======  ======

The worst net, ``net8421``, is driven by the first pass's slew buffer
``wire8437`` (BUFx4f) at (224, 162) um to seven OAI22x1 pins of the
crossbar's merge within 48 um of half-perimeter, and is routed over
360 um (156 um of it on M5, 38 um on M7), with 60.7 fF of wire. The next
ones, ``net8359`` (375 um for 48 um), ``net8286`` (310 um for 51 um, the
buffer ``load_slew8302`` of R12 section 7) and ``net8373`` (309 um for
45 um), are alike: buffers of the ECO's slew repair and crossbar registers
driving the crossbar's select and data fanout, routed at five to eight
times their span. The first pass, which put these buffers down, ended its
incremental global route with an overflow of 39 (at most five tracks
horizontally, three vertically) beside the new cells, and the detailed
router took the nets round it; the second pass's incremental route had
none, but left the first pass's wires of untouched nets as they were.

The repair reads the extracted slew of such a net, but it plans its
buffers on a Steiner estimate of the net, which does not see the detour
(inferred from the figures, not traced in the resizer's code): the second
pass found 76 nets over their limit, inserted only 14 buffers, and 229 of
the 233 pins that it left were still over after its route. The one
capacitance pin, ``u_crossbar.g_rotate[2].bytes[16]`` QN at 47.2 fF
against 46.08 fF, drives ``_008643_``, routed at 226 um for 34 um.

Not tried in R13: removing the wires of the nets routed at more than
twice their span and routing them again with the crossbar region's
capacity in view (their global route is the first place where the detour
shows), or padding the ECO's buffers in the crossbar so that the
incremental global route has no overflow there.

5. Sign-off of the ECO database
===============================

With the second pass as the source of the final views, ``make signoff``
ran twice on the same database: at commit ``fac941b`` (SIGNOFF FAIL, only
since nothing failed under the pending row of slack) and, with that row
removed, at commit ``b4b50ab``, the release run of release 1.1
(``release_1_1.rst``). The following table compares its figures with those
of release 1.0.

==========================================  ====================  ====================
Figure                                      Release 1.1 (R13)     Release 1.0 (R12)
==========================================  ====================  ====================
Verdict of ``signoff run``                  OPEN, 26 passed       FAIL, 23 passed
Setup in func at SS / TT / FF               +25.0 / +216.7 /      +20.8 / +275.0 /
                                            +283.6 ps             +316.7 ps
Hold, worst over the modes at FF            +4.0 ps               -1.4 ps (1 endpoint)
Slew pins over 320 ps at SS / TT / FF       229 / 120 / 113       906 / 20 / 5
Worst slew at SS                            859 ps                470 ps
Capacitance pins                            1                     0
Clock slew at the registers                 met                   met
``clk_core`` skew / insertion at SS         114.5 / 387.0 ps      114.2 / 386.7 ps
Wire length                                 878,886 um            862,723 um
Standard-cell area                          13,624.9 um2          13,593.6 um2
Hold buffers                                4.66%                 4.55%
Idle power at TT / SS                       16.2% / 21.5%         16.2% / not measured
``crossings`` in the full run               14 of 14              13 of 14
==========================================  ====================  ====================

The ECO closes timing in every mode at every corner and takes the slew
misses at SS from 906 to 229 pins, but its routes of its own nets add
misses at TT and FF and one capacitance pin (section 4).

6. Detoured nets routed again
=============================

A new stage, ``make reroute`` (``flow/reroute.tcl``, seven threads beside
the release run), took the second pass's database and extraction, chose
the nets with a slew or capacitance miss at SS or FF that are routed at
more than twice their pins' half-perimeter (61 of 65 nets), removed their
wires, gave them a global route of their own and routed them again in
detail. No cell was added, resized or moved.

The incremental global route, which the ECO passes use, did not serve:
with the wires removed and the driver disconnected and connected again it
rerouted 0 of 61 nets, and with a cell of each of two nets moved by one
site it rerouted 1 net, since it keeps the route of a net whose pins stay
in their global-route cells. A global route of the 61 nets alone
(``set_nets_to_route``) needed 38 extra congestion iterations to end
without overflow, so the region is full at the global router's level too:
it gave 10,574 um of guides against the 14,220 um of the old wires, and
``net8421`` kept its detour (366 um of guides for 48 um of span) while
``net8286`` went from 310 um to 63 um. The detailed route ended without
violation after 43 minutes (3,862 violations after the first iteration),
and the 61 nets took 8,864 um in place of 14,220 um, none longer than
before. The stage's own extraction gave the following figures
(``clk_core``, worst over SS and FF; not signed off).

==============================  ===============  ===============
Figure                          ECO second pass  Routed again
==============================  ===============  ===============
Setup at SS                     +25.0 ps         **-12.7 ps**
Hold (SS and FF)                +4.2 ps          +4.8 ps
Slew pins (SS and FF)           229              73
Capacitance pins                1                0
==============================  ===============  ===============

The route took slew and capacitance most of the way, but cost setup. The
worst path, ``u_crossbar.g_rotate[3].bytes[31]`` to ``line_data[47]``,
had +85.8 ps on the second pass's database: the net of the slew buffer
``load_slew8413``, one of the 61, now carries 43.9 fF where it carried
50.4 fF, but its branch to ``_098086_`` adds about 119 ps (the delay at
``_098086_/Y`` went from 162.9 to 281.7 ps with the same load and output
slew), so the new route is shorter in total and more resistive to that
pin. That database is not the source of the final views.

The stage then kept the wires of every chosen net whose worst setup slack
at SS is under 100 ps (commit ``cf81664``): 16 of the 61 kept their wires,
among them ``net8421``, ``net8359``, ``net8286`` and ``_008643_``, and 45
were routed again. Their global route needed 12 extra congestion
iterations (7,621 um of guides); the detailed route ended without
violation after 51 minutes on seven threads (06:35 to 07:36, beside the
records), and the 45 nets took 6,492 um in place of 10,034 um (one came
out longer). The stage's own extraction gave the following figures
(``clk_core``, worst over SS and FF).

==============================  ===============  ===============  ===============
Figure                          ECO second pass  All 61 nets      45 nets
==============================  ===============  ===============  ===============
Setup at SS                     +25.0 ps         -12.7 ps         **+31.9 ps**
Hold (SS and FF)                +4.2 ps          +4.8 ps          +4.5 ps
Slew pins (SS and FF)           229              73               **74**
Capacitance pins                1                0                1
==============================  ===============  ===============  ===============

With the near-critical nets left alone, setup improves (``line_data[98]``,
+31.9 ps) and the slew misses fall to 74 pins on the stage's own
extraction; the capacitance pin stays on ``_008643_``, whose wires were
kept. This database was ready too late for a sign-off run before the
release records; it is not signed off, and the release stays on the
second ECO pass. Next: ``make signoff FINAL_FROM=reroute`` and, if its
figures hold, make it the default; the 16 kept nets, which carry the worst
slews, need a repair of their own (a buffer near the loads, then their
route).

7. Not done
===========

* Release 1.1 was signed off on the second ECO pass's database; neither
  rerouted database (section 6) was signed off, though the second meets
  setup and hold with 74 slew pins on its own extraction.
* The fix for the estimate (section 3) was not run; it changes the
  global-route stage and everything after it.
* The ``clk_core`` tree was not changed in R13; its skew and insertion
  delay stay over the limits.
* No new mutant attempt was made.
* The release run was not made from an empty build folder.
