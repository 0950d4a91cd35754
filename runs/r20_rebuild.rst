.. ===========================================================================
.. r20_rebuild.rst : make signoff in a clean clone at ce1dd7e
.. ===========================================================================

========================================
R20 make signoff in a clean clone
========================================

1. Why
======

Release 1.3 repeats only in the folder where it was built, because at its
commit synthesis depended on the build folder's path (R16, section 6).
Since commit ``62ec3ef`` the mapping script calls ``submod -hidden`` and
synthesis gives one netlist in any folder, but that netlist had been taken
to global route only (R19). R20 builds it to the end.

R20 is ``make signoff NUM_CORES=12`` in a clean clone of commit
``ce1dd7e`` (``git clone -b main``, under ``/var/cache/kelowna_gmp/r20``),
from an empty build folder, started at 12:47. The clone stayed at that
commit; later commits were made in the main working tree.

2. Synthesis to global route
============================

12:47 to 13:07. The netlist equals R19's but for the source paths in its
``src`` attributes, and ``place.odb`` and ``groute.odb`` equal R19's byte
for byte. R19 ran in another clone of another commit (``62ec3ef``, which
differs only in documents), at twelve threads on three cores. The
figures are therefore those of R19 (R16, section 6): closing setup +48.7
ps, 204 estimated slew pins, no overflow, 1,046,923 um of global route.

3. Detailed route, ECO and reroute
==================================

The following table gives each stage's time and the flow's own timing at
SS and FF on its extraction.

=====================  ===============  =============================================================
Stage                  Time             Result (``clk_core``)
=====================  ===============  =============================================================
Detailed route         13:07 to 14:23   0 violations, 862,577 um; as the ECO's first pass extracted
                                        it: setup +19.6 ps, hold -2.58 ps, 880 slew pins (R18: -12.4,
                                        -1.95, 914)
ECO, first pass        14:23 to 15:13   165 slew buffers on 151 nets, 12 resized, 144 hold buffers;
                                        624 nets routed again in one route, no ``DRT-1231`` stop, 0
                                        violations; after it setup -33.9 ps, hold -8.54 ps, 256
                                        slew pins (R18: -36.8, +1.2, 244)
ECO, second pass       15:13 to 15:50   15 buffers on 61 nets, 8 hold buffers; one route, 0
                                        violations; setup +14.0 ps, hold +4.43 ps, 198 slew pins
                                        (R18: +2.0, +5.0, 195)
Reroute                15:50 to 16:44   50 nets with a miss; 41 routed again, 7 kept for setup slack
                                        under 100 ps; 0 violations; setup +14.2 ps, hold +4.43 ps, 61
                                        slew pins (R18: +10.8, +5.0, 57)
Final, picture         16:44 to 16:48   ``6_final.odb``, DEF, netlist, GDS, ``final.png``
=====================  ===============  =============================================================

4. Sign-off
===========

``signoff run`` from 16:48, then the views, the clock report, the scan
flush and the own checks; make ended at 17:45 with exit status 2 (4 h 58
min in all). **SIGNOFF FAIL**, 24 passed; failed: ``slack``; open:
``electrical`` and ``mutants``. The slack check failed on one endpoint in
the two scan modes at FF:

::

   hold/scan_shift/FF: -0.000671 ns (at least 0), scan_in[5] to
   pb_rd_data[21]$_DFF_P_/SI; 1 of 28784 endpoints miss, by 0.000671 ns
   in all

The path is ``scan_in[5]``, its port buffer ``input639`` (BUFx2, LVT)
and the scan input of ``pb_rd_data[21]``, with no hold buffer. The
input delay counts from a register clock pin behind client gate 0
(arrival 227.0 ps at FF), and ``pb_rd_data[21]`` is clocked behind a
bank gate at 278.4 ps, so the 51 ps between the two branches is what the
path must cover. The flow's last hold reading was +4.43 ps (reroute
stage, func constraints of the flow); why it did not see this port path
in the scan modes was not read in this run.

The following table gives the sign-off figures against release 1.3.

======================================  ==============================  ==============================
Figure                                  R20                             Release 1.3 (R18)
======================================  ==============================  ==============================
Setup, func, SS / TT / FF               +8.4 / +110.6 / +171.0 ps       +10.8 / +163.7 / +218.0 ps
Worst setup path at SS                  ``line_req`` to                 ``u_crossbar.g_rotate[2].
                                        ``u_gmp_engine.req_q``          bytes[23]`` to ``line_data[31]``
Hold, func, SS / TT / FF                +20.5 / +10.0 / +5.0 ps         +16.4 / +9.2 / +5.0 ps
Hold, scan modes, SS / TT / FF          +3.4 / +5.5 / **-0.67** ps      +3.6 / +3.6 / +3.5 ps
Slew pins over 320 ps, SS / TT / FF     61 / 23 / 21, worst 692.1 ps    57 / 26 / 25, worst 831.6 ps
Capacitance pins                        0                               0
Placed cells; cell area                 99,037; 13,645.5 um2            98,701; 13,625.3 um2
Wire; vias                              872,654 um; 1,247,378           872,187 um; 1,241,393
Mutants                                 25 of 30, 18 of 20 control      25 of 30, 18 of 20 control
======================================  ==============================  ==============================

Own checks, from the run's log:

::

   clock_tree_report: clk_core skew 99.8 ps at slow, limit 80 ps
   clock_tree_report: clk_core insertion 375.7 ps at slow, limit 350 ps
   clock_tree_report: FAIL, 2 limits exceeded
   SCAN FLUSH PASS (16 chains, 13,557 scan flops)
   utilization: PASS, standard cells 48.82% of the core outside macros
   slvt_share: PASS, 14931 of 99037 standard cells are SLVT, 15.08%
   hold_buffers: PASS, hold buffers 672.4 um2, 4.93% of 13645.5 um2
     standard cells; by mode func 4.60%, scan_shift 0.29%, scan_capture
     0.04%; by corner SS 1.36%, TT 0.00%, FF 3.28%, SS+FF 0.29%
   idle_power: PASS, idle 7.231 mW is 16.1% of full load 44.919 mW
     (limit 20%) at TT
   xcheck: PASS, XCHECK PASS: 5481 cycles with every output known
   views: PASS, 540 port bits, LEF 262.818 x 176.58 um, 54 of 54 port
     arcs within 1% or 0.5 ps

The clock report gives ``clk_core`` 276.0 to 375.7 ps at SS (skew 99.8),
212.5 to 289.7 ps at TT (77.2) and 179.1 to 252.5 ps at FF (73.5), so
the skew at TT is under 80 ps for the first time; ``clk_cli`` and
``hclk`` have 54.9 and 59.3 ps of skew at SS. The hold-buffer table by
stage was written in this run (the recipe of commit ``5bcd762``): 6,588
buffers, of which 4,009 from the hold stage at FF in ``func``.

R20 is not a release: its sign-off failed on the hold path above, and
release 1.3 stays the current one.

5. Findings
===========

* The netlist of ``submod -hidden`` gives one database to global route
  in two clones of two commits, at twelve threads on three or on all
  cores. The stages after global route were run once from this netlist;
  on one input in one folder they repeated in earlier runs (R15, R17 and
  R18), but no second build of this commit was made to show it here.
* No route of any stage stopped on ``DRT-1231``, as in R18.
* The ECO's first pass again ended below zero on setup (-33.9 ps) and the
  second pass brought it back; the reroute stage ended at +14.2 ps, 3.4
  ps more than R18.
* One scan input missed hold by 0.67 ps at FF in the scan modes, which
  the flow did not report; release 1.3 had +3.5 ps there. It is the only
  failing slack item. An ECO pass with a hold buffer on that port, or a
  hold margin for the scan inputs in the flow's hold stage, was not run
  for lack of time.
* Slew is at 61, 23 and 21 pins, worst 692.1 ps (release 1.3: 57, 26, 25
  and 831.6 ps), and ``clk_core`` skew at 99.8 ps at SS and 77.2 ps at TT
  (release 1.3: 110.7 and 85.7 ps). Both differ from release 1.3 through
  the synthesis change of ``62ec3ef``, which numbers the netlist
  otherwise; the scripts of the later stages are those of release 1.3.
* The kept nets are again those of the crossbar's corner, whose setup
  slack at SS is under 100 ps (``net8729``, ``net8787``, ``net8754``,
  ``net8773``, ``net8744``, ``_008298_``, ``_008294_``).
