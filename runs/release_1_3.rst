.. ===========================================================================
.. release_1_3.rst : release 1.3 of the block, its run and figures
.. ===========================================================================

======================
Release 1.3
======================

1. Release
==========

Release 1.3 is the final database of run R18 (``r18_rebuild.rst``):
``make signoff NUM_CORES=12`` in the checkout of commit ``3080f0c`` with
no local change, from an empty build folder, 05:18 to 10:20 (5 h 2 min).
Every stage ran in that one command: synthesis, floorplan, placement, the
trees, hold repair, global and detailed route, both passes of the ECO
stage, the reroute stage, the final database, DEF, netlist, GDS and
picture, then ``signoff run`` in every mode at SS, TT and FF with
``--record``, ``make views``, ``make clock-report``, ``make scan-flush``
and ``make checks`` on the final database. No database was taken from an
earlier run. The RTL is that of releases 1.1 and 1.2 (frozen RTL of
commit ``5c70a5c``). The block is **not signed off**. The release is
tagged ``v1.3`` (on commit ``3080f0c``).

Since this release the mapping script calls ``submod -hidden`` so that
synthesis gives one netlist in any folder (run R16, section 6). At commit
``3080f0c`` synthesis depended on the build folder's path and the
environment: a build of ``3080f0c`` elsewhere than ``/work/main/build``
synthesizes the same statistics under other net numbers and so another
layout. The later netlist was taken to global route only (R19).

2. Verdict
==========

``signoff run`` ended **SIGNOFF OPEN**: 26 checks passed; open:
``electrical`` (10 of 19 items) and ``mutants`` (1 of 2); not applicable:
frozen, antenna, rebuilt, levels, faults, record. Every open item stands
in ``signoff/pending``:

==============  ======================================================  ============
Check           Figure                                                  Release 1.2
==============  ======================================================  ============
electrical      slew over 320 ps at **57 pins at SS, 26 at TT, 25 at    90, 36, 31
                FF**, worst 831.6 ps at SS; no capacitance pin          (782.6 ps)
mutants         25 of 30 caught (83.3%, bar 85%), 18 of 20 control      25 of 30
==============  ======================================================  ============

3. Figures
==========

From ``build/signoff/full/report.json`` of the release run
(``runs/signoff.csv`` is its ``--record`` output):

======================================  ==========================================  ==========================
Figure                                  Release 1.3 (R18)                           Release 1.2 (R15)
======================================  ==========================================  ==========================
Setup, func, SS / TT / FF               **+10.8** / +163.7 / +218.0 ps              +19.8 / +171.5 / +227.9 ps
Worst setup path at SS                  ``u_crossbar.g_rotate[2].bytes[23]`` to     ``u_crossbar.owner_s5[56]``
                                        ``line_data[31]``                           to ``line_data[13]``
Hold, func, SS / TT / FF                +16.4 / +9.2 / +5.0 ps                      +18.5 / +10.1 / +0.3 ps
Hold, scan modes, SS / TT / FF          +3.6 / +3.6 / **+3.5** ps                   +2.6 / +3.4 / +0.3 ps
Setup, scan_shift / scan_capture, SS    +4.535 / +3.337 ns                          +4.516 / +3.367 ns
Placed cells; cell area                 98,701; 13,625.3 um2                        98,706; 13,625.4 um2
Wire; vias                              872,187 um; 1,241,393                       873,566 um; 1,249,035
Wire capacitance (extracted)            161.2 pF                                    161.7 pF
Router and DRC violations               0 and 0                                     0 and 0
Power at full load, TT (estimate)       138.3 mW (leakage 2.13 mW)                  138.3 mW
Static IR drop (estimate)               2.56% (17.9 mV)                             2.56% (17.9 mV)
Clock slew at the registers             28.5 ps                                     26.8 ps
======================================  ==========================================  ==========================

The worst hold slack of all modes and corners is +3.5 ps (scan modes at
FF, ``scan_in[2]`` to ``u_packet_buffers.g_buffer[2].u_ram.wdata[0]``),
against +0.3 ps in release 1.2. Setup margin at SS is 9 ps less.

4. Own checks
=============

From the release run's log:

::

   clock_tree_report: clk_core skew 110.7 ps at slow, limit 80 ps
   clock_tree_report: clk_core insertion 388.0 ps at slow, limit 350 ps
   clock_tree_report: clk_core skew 85.7 ps at typical, limit 80 ps
   clock_tree_report: FAIL, 3 limits exceeded
   SCAN FLUSH PASS
   utilization: PASS, standard cells 48.75% of the core outside macros
     and keep-out (limit 52%)
   slvt_share: PASS, 14957 of 98701 standard cells are SLVT, 15.15% by
     count (limit 28%)
   hold_buffers: PASS, hold buffers 636.1 um2, 4.67% of 13625.3 um2
     standard cells (limit under 10%); by mode func 4.50%, scan_shift
     0.12%, scan_capture 0.04%; by corner SS 1.36%, TT 0.00%, FF 3.00%,
     SS+FF 0.30%
   idle_power: PASS, idle 7.322 mW is 16.2% of full load 45.133 mW
     (limit 20%) at TT, 0.7 V, 25 C
   xcheck: PASS, XCHECK PASS: 5481 cycles with every output known

Clock tree at SS / TT / FF (earliest and latest register, ps): ``clk_core``
277.2 to 388.0 (skew 110.7), 217.0 to 302.7 (85.7), 184.4 to 258.3
(73.8); ``clk_cli`` skew 54.8, 42.1, 35.6; ``hclk`` skew 56.7, 42.3,
36.0 with insertion 358.6 ps at SS. Release 1.2: ``clk_core`` 113.1 and
389.5 ps at SS, 87.8 ps skew at TT.

At commit ``3080f0c`` make stopped the clock report's recipe after its
failing skew check, so its table of hold buffers by stage was not written
in this run; the by-mode and by-corner shares above are those of ``make
checks``. Idle power at SS was not measured on this database (21.5% on
release 1.2's).

5. Hand-off views
=================

``make views`` (each corner in a session of its own, from
``6_final.spef``):

::

   views: PASS, 540 port bits, LEF 262.818 x 176.58 um, obstructions M1
   to M7 cover 99.94% of the die, 54 of 54 port arcs within 1% or 0.5 ps

6. Not done
===========

* ``signoff run --release``: not run, since items are pending.
* The table of hold buffers by stage and idle power at SS were not
  measured on this database (section 4).
* Open at release: slew at 57, 26 and 25 pins at SS, TT and FF, the
  ``clk_core`` skew and insertion delay, and the mutants bar (25 of 30).
  Each stands in ``signoff/pending`` with its attempts.
* A build of this commit in another folder gives another netlist and
  layout (section 1); the release is repeatable only in this folder.
