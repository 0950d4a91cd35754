.. ===========================================================================
.. release_1_4.rst : release 1.4 of the block, run R25 and its figures
.. ===========================================================================

======================
Release 1.4
======================

1. Release
==========

Release 1.4 is the final database of run R25: ``make signoff
NUM_CORES=12 SIGNOFF_CORES=12`` in the clean clone of run R24
(``r24_reset_views.rst``), checked out at commit ``e949173`` with no local
change, from 00:44 to 04:04 (3 h 22 min). The RTL is that of commit ``ca05d1e``, with
the reset decision views and the corrected slot assertion.

The stages up to the ECO's second pass were current in that clone's
build folder: R24 built them there from an empty folder at ``ca05d1e``,
and the later commits change no stage's inputs (make compares the content
of each stage's inputs, not their dates). The command therefore ran, in
one go: the reroute stage, the
final database, DEF, netlist, SPEF, GDS and picture, then ``signoff run``
in every mode at SS, TT and FF with ``--record``, ``make views``, ``make
clock-report``, ``make scan-flush`` and ``make checks`` on the final
database. make ends with an error (exit status 2) because the clock
report fails (section 4); every other part passed. The block is **not signed off**. The
release is tagged ``v1.4`` on commit ``e949173``.

2. Reroute stage
================

The reroute stage (00:44 to 02:05) read the ECO's second-pass database
and its extraction: 58 nets carried a slew or capacitance miss, 54 of
them routed at more than twice their pins' half-perimeter. Nine of those
were kept because their setup slack at SS was under 100 ps (the least,
``net8547``, 5.7 ps); the other 45 were routed again from a global route
of their own. The detailed route took 1 h 7 min and ended with 0
violations (2,655 after its first iteration). The stage's own timing on
its extraction:

======================  ==================  ==================
Figure                  ECO, second pass    Reroute stage
======================  ==================  ==================
Setup at SS             +5.67 ps            +20.74 ps
Hold at SS / FF         +15.02 / +4.99 ps   +15.06 / +4.99 ps
Slew pins (own count)   209                 49
Capacitance pins        0                   0
======================  ==================  ==================

The worst setup path at SS ends at ``line_data[89]`` before and after
the stage.

3. Verdict and figures
======================

``signoff run`` (02:11 to 03:03) ended **SIGNOFF OPEN**: 26 groups
passed, ``electrical`` open under its pending row (10 of 19 items), none
failed; ``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``levels``,
``faults`` and ``record`` not applicable. ``lock`` is not applicable in
this clone because the locked files are not beside it; the commit's
copy of the limits passes ``signoff run --only lock`` in the project's
own checkout. From ``build/signoff/full/report.json``
(``runs/signoff.csv`` is its ``--record`` output):

======================================  ==========================================  ==========================================
Figure                                  Release 1.4 (R25)                           Release 1.3 (R18, earlier RTL)
======================================  ==========================================  ==========================================
Setup, func, SS / TT / FF               **+20.7** / +159.1 / +214.5 ps              +10.8 / +163.7 / +218.0 ps
Worst setup path at SS                  ``u_crossbar.g_rotate[2].bytes[33]`` to     ``u_crossbar.g_rotate[2].bytes[23]`` to
                                        ``line_data[89]``                           ``line_data[31]``
Hold, func, SS / TT / FF                +15.1 / +8.6 / +5.0 ps                      +16.4 / +9.2 / +5.0 ps
Hold, scan modes, SS / TT / FF          +13.2 / +6.6 / **+4.9** ps                  +3.6 / +3.6 / +3.5 ps
Setup, scan_shift / scan_capture, SS    +4.549 / +3.146 ns                          +4.535 / +3.337 ns
Slew over 320 ps, SS / TT / FF          **47 / 21 / 23 pins**, worst 813.5 ps       57 / 26 / 25 pins, worst 831.6 ps
Capacitance                             no pin over its limit                       no pin over its limit
Clock slew at the registers             34.8 ps (limit 60 ps)                       28.5 ps
Placed cells; cell area                 98,845; 13,630.8 um2                        98,701; 13,625.3 um2
Wire; vias                              876,396 um; 1,245,364                       872,187 um; 1,241,393
Wire capacitance (extracted)            162.4 pF                                    161.2 pF
Router and DRC violations               0 and 0                                     0 and 0
Power at full load, TT (estimate)       138.2 mW (leakage 2.14 mW)                  138.3 mW
Static IR drop (estimate)               2.56% (17.9 mV)                             2.56% (17.9 mV)
Mutants                                 26 of 30, 18 of 20 control                  25 of 30, 18 of 20 control
======================================  ==========================================  ==========================================

The worst hold slack of all modes and corners is +4.9 ps: the removal
check of ``rst_ahb_n`` at ``u_clock_reset.u_ahb_reset.meta`` in the scan
modes at FF. The worst functional hold is +5.0 ps at FF, at the scan
input of ``stage_slots[1723]``. Bench 18 of 18, coverage 5 of 5, gate-level
simulation 24 of 24, equivalence 6 of 6, register comparison 7 of 7,
crossings 14 of 14, macros 19 of 19, routing 6 of 6, DRC 3 of 3, LVS 7 of
7, slack 69 of 69, clocks 21 of 21, SDC 32 of 32.

The two worst slew pins (``_097835_/B2`` and ``_098976_/A1``, 813.5 ps at
SS) lie on ``_037971_``, one of the nine nets that the reroute stage kept
for their setup slack (92.2 ps).

4. Own checks
=============

From the release run's log:

::

   clock_tree_report: clk_core skew 113.2 ps at slow, limit 80 ps
   clock_tree_report: clk_core insertion 384.9 ps at slow, limit 350 ps
   clock_tree_report: clk_core skew 87.5 ps at typical, limit 80 ps
   clock_tree_report: FAIL, 3 limits exceeded
   hold_buffers: PASS, hold buffers 662.8 um2, 4.86% of 13630.8 um2
     standard cells (limit under 10%); by mode func 4.74%, scan_shift
     0.09%, scan_capture 0.04%; by corner SS 1.31%, TT 0.00%, FF 3.29%,
     SS+FF 0.26%
   SCAN FLUSH PASS
   utilization: PASS, standard cells 48.77% of the core outside macros
     and keep-out (limit 52%)
   slvt_share: PASS, 15972 of 98845 standard cells are SLVT, 16.16% by
     count (limit 28%)
   idle_power: PASS, idle 7.171 mW is 16.0% of full load 44.886 mW
     (limit 20%) at TT, 0.7 V, 25 C
   xcheck: PASS, XCHECK PASS: 5481 cycles with every output known

The scan flush shifted every one of the 16 chains of the final netlist
(13,565 scan flops): ``hclk`` 103 flops, ``clk_core`` 12 chains of 929
and one of 921, ``clk_cli`` 697 and 696.

Clock tree at SS / TT / FF (earliest and latest register, ps):
``clk_core`` 271.7 to 384.9 (skew 113.2), 209.9 to 297.4 (87.5), 176.6 to
250.6 (74.0); ``clk_cli`` skew 63.4, 48.2, 39.7 with the latest register
at 332.7 ps at SS; ``hclk`` skew 59.6, 42.1, 32.4 with the latest
register at 360.8 ps at SS. The reroute stage moves no cell, so these
equal R24's but for 0.1 ps at TT.

5. Hand-off views
=================

``make views`` (each corner in a session of its own, from
``6_final.spef``):

::

   views: PASS, 540 port bits, LEF 262.818 x 176.58 um, obstructions M1
   to M7 cover 99.92% of the die, 54 of 54 port arcs within 1% or 0.5 ps,
   9 of 9 SDC views read on their own, 9684 port slacks within 0.0010 ps
   of the mode constraints

The SDC views are the standalone ones of ``make views`` (port references
folded in as numbers), each read back in a session without the sign-off
command's helper.

6. Not done
===========

* ``signoff run --release``: not run, since an item is open.
* Open at release: slew at 47, 21 and 23 pins at SS, TT and FF, the
  ``clk_core`` skew and insertion delay (own clock report), the starting
  utilization (53.02% against 52% within 1.0 point) and the balance of
  the scan chains over all domains. Each stands in ``signoff/pending``.
* Idle power at SS is not part of ``make signoff``. Run on this database
  after the release run (``make check-idle-power POWER_CORNER=slow
  CHECK_DB=build/flow/6_final.odb CHECKS_OUT=build/checks_slow``, 3 min), it
  fails: ``idle 8.601 mW is 21.4% of full load 40.262 mW (limit 20%) at
  SS``, leakage 2.687 mW idle against 2.000 mW under load (release 1.3:
  21.5%). It is judged at TT (16.0%).
* The stages before the reroute stage were not run again by this command:
  they are R24's, built from an empty folder in the same clone.
