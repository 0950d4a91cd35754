.. ===========================================================================
.. r18_rebuild.rst : make signoff from an empty build folder at 3080f0c
.. ===========================================================================

=============================================
R18 make signoff from an empty build folder
=============================================

1. Why
======

No ``make signoff`` from an empty build folder had run to its end with
the scripts of release 1.2: the reroute stage as the source of the final
views, six routes allowed after ``DRT-1231``, synthesis on one Yosys
thread and the mirroring in a session of its own (R16). R17, the first
such build, was stopped during its detailed route.

R18 is ``make signoff NUM_CORES=12`` in ``/work/main`` at commit
``3080f0c``, started at 05:18 from an empty build folder
(``build`` linked to an empty ``/var/cache/kelowna_gmp/build``). The
checkout stayed at that commit for the whole run; later commits were made
in another working tree.

2. Synthesis to global route
============================

Every database from synthesis to global route equals R17's byte for byte
(``1_synth.v``, ``floorplan.odb``, ``place.odb``, ``cts.odb``,
``hold.odb``, ``groute.odb``): same folder, same thread count, 85 minutes
apart. The figures are therefore those of R17 (``r16_repeatable_flow.rst``,
section 5): global route closing setup +38.2 ps at ``line_data[13]``,
144 estimated slew pins, no overflow.

3. Detailed route
=================

05:43 to 07:07 (1 h 24 min at twelve threads): 0 violations, 863,095 um
of wire. As the ECO stage's first pass extracted it: setup -12.4 ps at SS
(``line_data[13]``), hold -1.95 ps (``stage_slots[51]/SI``), 914 pins over
the slew limit at SS (R15's routed database: setup +4.8 ps, hold -4.8 ps).

4. ECO stage and reroute
========================

=====================  ===============  =============================================================
Stage                  Time             Result (flow's timing at SS and FF, ``clk_core``)
=====================  ===============  =============================================================
ECO, first pass        07:08 to 07:54   165 slew buffers on 148 nets, 170 hold buffers; one route, no
                                        ``DRT-1231`` stop, 0 violations; after it setup -36.8 ps
                                        (``line_data[79]``), hold +1.2 ps, 244 slew pins, 1 cap pin
ECO, second pass       07:55 to 08:29   15 buffers on 59 nets, 4 hold buffers; one route, 0 violations;
                                        setup +2.0 ps, hold +5.0 ps, 195 slew pins, no cap pin
Reroute                08:30 to 09:20   49 nets with a miss; 38 routed again (detour over twice the
                                        half-perimeter), 8 kept for setup slack under 100 ps; 0
                                        violations; setup +10.8 ps, hold +5.0 ps, 57 slew pins
Final, picture         09:20 to 09:23   ``6_final.odb``, DEF, netlist, GDS, ``final.png``
=====================  ===============  =============================================================

R15's first ECO pass had stopped three times on ``DRT-1231``; here no
route of any stage stopped.

5. Sign-off
===========

``signoff run`` from 09:23, then the views, the clock report, the scan
flush and the own checks; make ended at 10:20 with exit status 2 (the
open sign-off items and the clock report). **SIGNOFF OPEN**, 26 passed;
open: electrical (slew at 57, 26 and 25 pins at SS, TT and FF, worst
831.6 ps) and mutants (25 of 30). Slack passed 69 of 69: setup +10.8 ps
at SS (``u_crossbar.g_rotate[2].bytes[23]`` to ``line_data[31]``), hold
+3.5 ps at worst (scan modes at FF). The clock report failed on
``clk_core`` (110.7 ps skew and 388.0 ps insertion at SS, 85.7 ps skew at
TT); scan flush, utilization, SLVT share, hold-buffer area, idle power at
TT and the four-state check passed. The figures are given in full in
``release_1_3.rst``, which releases this database.

6. Findings
===========

* ``make signoff`` from an empty build folder ran to its end in 5 h 2 min
  at twelve threads with the scripts of release 1.2 and the R16 changes.
* Against R15 (the same scripts but for R16's changes and the reroute
  default, another netlist numbering and placement), the ECO stage needed
  one route in each pass instead of four and two, and the reroute left 57
  slew pins at SS instead of 90.
* The setup margin at SS after the ECO's second pass was +2.0 ps; the
  reroute raised it to +10.8 ps. The margin is small, and another build
  (another folder, hence another netlist numbering before commit
  ``62ec3ef``) may end below zero.
