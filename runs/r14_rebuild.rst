.. ===========================================================================
.. r14_rebuild.rst : make signoff from an empty build folder
.. ===========================================================================

=============================================
R14 make signoff from an empty build folder
=============================================

1. Run
======

R14 is ``make signoff`` in the checkout of commit ``9b5f989`` with no local
change, on a machine whose build folder was empty: every stage from
synthesis to the ECO stage's second pass, the final views, the GDS,
``signoff run`` in every mode at SS, TT and FF with ``--record``, and the
own checks ran from the committed files, on twelve threads (the default
``NUM_CORES``) with eight for the sign-off command. The scripts are those
of release 1.1; the final views come from the ECO stage's second pass
(``FINAL_FROM=eco``). Nothing was taken from a cache. The run went from
11:23 to about 15:40; the stages took the following times.

======================  ===============  ===========
Stage                   Ended            Took
======================  ===============  ===========
Synthesis               11:25            2 min
Floorplan to placement  11:28            3 min
Clock tree              11:33            5 min
Hold                    11:35            2 min
Global route            11:46            10 min
Detailed route          12:56            1 h 7 min
ECO, first pass         13:39            42 min
ECO, second pass        14:16            37 min
Final views and GDS     14:19            3 min
Sign-off and own checks 15:40            about 1 h 20 min
======================  ===============  ===========

2. Against the release 1.1 build
================================

The rebuild did not repeat the build of release 1.1 (R12 and R13, made on
another machine with the same scripts, RTL and thread counts) cell for
cell. The first stage compared that differs is the global route; the
stages before it were not compared, since the earlier databases are not
kept. The following table gives each point that both records read
(``clk_core``, merged flow constraints; the rows after a route rest on
that stage's own extraction, worst over SS and FF).

============================================  ====================  ====================
Point                                         Release 1.1 build     R14
============================================  ====================  ====================
Global route, first route: setup SS           -18.6 ps              -9.6 ps
End of global route: setup SS                 +44.8 ps              +3.4 ps
End of global route: hold FF                  -2.2 ps               -5.0 ps
End of global route: slew pins (estimate)     175                   119
Routed database (extracted): setup / hold     +20.8 / -1.4 ps       +10.9 / -7.7 ps
Routed database: slew pins                    906                   917
First ECO pass, after its route: setup        -40.3 ps              -34.7 ps
First ECO pass: hold / slew pins              -4.7 ps / 302         +3.1 ps / 192
Second ECO pass: nets routed again            54 (35 wires gone)    29 (16 wires gone)
Second ECO pass, after its route: setup       +25.0 ps              +4.6 ps
Second ECO pass: hold / slew pins             +4.2 ps / 229         +4.0 ps / 150
============================================  ====================  ====================

The cause of the difference was not traced. The tools read here are
OpenROAD 26Q2 and Yosys 0.69+post; the flow's synthesis statistics give
87,291 cells. The detailed route took 1 h 7 min against 1 h 23 min, and
the ECO passes' routes 34 and 28 minutes against 53 and 38.

3. Sign-off
===========

``signoff run`` ended ``SIGNOFF OPEN kelowna_gmp (not signed off): 26
passed; open: mutants, electrical``. ``slack`` passed 69 of 69 items
(setup and hold met in every mode at every corner). ``electrical``: slew
over 320 ps at 150 pins at SS, 74 at TT and 59 at FF (worst 830.6 ps at
``_100218_/A1``), no capacitance pin over its limit, against 229, 120, 113
and one capacitance pin in release 1.1. ``mutants`` 25 of 30 as before.
The own checks gave: views PASS (54 of 54 port arcs); clock report FAIL
(``clk_core`` skew 103.2 ps and insertion 373.7 ps at SS, skew 84.9 ps at
TT); scan flush PASS (16 chains, 13,557 flops); utilization 48.81%; SLVT
15.07%; hold buffers 4.86%; idle power 15.8% at TT; four-state check PASS.
The sign-off figures are in ``runs/signoff.csv``. The pending rows and the
README still give the release 1.1 figures; they were not updated in this
run's time, and the R14 database is not tagged as a release.

4. Not done
===========

* The cause of the difference from the release 1.1 build (section 2) was
  not traced; the databases of the earlier build are not kept, so no stage
  before the global route was compared.
