.. ===========================================================================
.. release_1_2.rst : release 1.2 of the block, its run and figures
.. ===========================================================================

======================
Release 1.2
======================

1. Release
==========

Release 1.2 is the database of run R15 (``r15_rebuild.rst``) after both
passes of the ECO stage and the reroute stage: the detoured nets of the
ECO's second pass that miss slew or capacitance, routed again from a
global route of their own. The RTL is that of release 1.1 (frozen RTL of
commit ``5c70a5c``); the flow scripts are those of commit ``889298f``. The
block is **not signed off**. The release is tagged ``v1.2`` (on commit
``889298f``).

The release run was ``make signoff FINAL_FROM=reroute`` in the checkout
of commit ``889298f`` with no local change, from 02:46 to 03:42,
after ``make reroute`` (01:44 to 02:45, seven threads). The build folder
held R15's databases, and every stage whose inputs were unchanged was
taken from it by its content stamp: synthesis to the detailed route from
R15's ``make signoff`` from an empty build folder, the ECO stage's second
pass from R15's completed run (``r15_rebuild.rst``, section 5), and its
first pass from the trial of ``r15_rebuild.rst``, section 4, whose database
was copied into the build folder (the same script but for its route
limit; it used four routes). The release run wrote the final database,
DEF, netlist, GDS and picture, ran ``signoff run`` in every mode at SS,
TT and FF with ``--record``, and then ``make views``, ``make
clock-report``, ``make scan-flush`` and ``make checks`` on the final
database. It was not run from an empty build folder.

Since this release the flow takes the final views from the reroute stage
by default (commit ``2179b1c``), and synthesis runs on one Yosys thread
and the mirroring in a session of its own (run R16,
``r16_repeatable_flow.rst``; synthesis does not yet repeat in general);
no build has run with those changes to the end.

2. Verdict
==========

``signoff run`` ended as follows:

::

   SIGNOFF OPEN kelowna_gmp (not signed off): 26 passed; open: mutants,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

Every check that fails stands in ``signoff/pending``. The open checks are
given in the following table.

==============  ======================================================  =========
Check           Finding                                                 Status
==============  ======================================================  =========
``electrical``  slew over 320 ps at 90 pins at SS, 36 at TT, 31 at FF   pending
                (worst 782.6 ps at ``_100314_/A1``); no capacitance
                pin over its limit
``mutants``     25 of 30 caught against 26                              pending
==============  ======================================================  =========

``slack`` passed 69 of 69 items: setup and hold are met in every mode at
every corner. ``signoff run --release`` was not run, since items are
pending. The own clock report fails on ``clk_core`` (section 3; pending
row ``clock_tree``).

3. Figures
==========

The figures of the release run are given in the following table
(``clk_core`` unless named; sign-off figures with extracted parasitics
and 5% derates).

======================================  ==========================================  ==========================
Figure                                  Release 1.2 (R15, reroute)                  Release 1.1 (R13)
======================================  ==========================================  ==========================
Setup at SS, TT, FF (func)              +19.8 ps, +171.5 ps, +227.9 ps              +25.0, +216.7, +283.6 ps
Setup in the scan modes                 met at every corner (+3.37 ns or more)      +3.31 ns or more
Hold at SS, TT, FF (func)               +18.5 ps, +10.1 ps, +0.3 ps                 +17.9, +9.8, +5.0 ps
Hold in the scan modes                  +2.6 ps, +3.4 ps, +0.3 ps                   +5.9, +6.6, +4.0 ps
Slew over 320 ps                        90 pins at SS, 36 at TT, 31 at FF           229, 120, 113 pins
                                        (worst 782.6 ps at ``_100314_/A1``)
Capacitance                             no pin over its limit                       1 pin over
Clock slew at the registers             met (26.8 ps)                               met (27.1 ps)
Skew / insertion at SS (own report)     113.1 ps / 389.5 ps (TT 87.8 / 304.0,      114.5 / 387.0 ps
                                        FF 77.9 / 260.4)
``clk_cli``, ``hclk`` at SS             55.7 / 328.7 ps, 56.8 / 359.3 ps            54.9 / 328.2, 56.4 / 358.6
Router violations, DRC, LVS             0; 3 of 3; 7 of 7                           the same
Wire length                             873,566 um, 1,249,035 vias                  878,886 um, 1,248,055 vias
Wire capacitance (every corner)         161.7 pF                                    162.6 pF
Cells (synthesized / placed)            87,277 / 98,706                             87,277 / 98,696
Standard-cell and macro area            13,625.4 um2 and 12,611.1 um2               13,624.9 and 12,611.1 um2
Die                                     262.818 x 176.580 um (46,408 um2)           the same
Power at full load, TT                  138.3 mW (104.8 mW in macros), estimate     138.3 mW, estimate
Static IR drop                          VDD 2.42%, VSS 2.56%, estimate              the same
Mutants                                 25 of 30, control 18 of 20                  the same
Coverage                                100% of lines and branches                  the same
Scan flush                              16 of 16 chains, 13,557 flops               the same
Views                                   PASS, 54 of 54 port arcs                    PASS
======================================  ==========================================  ==========================

Against release 1.1, slew misses fall from 229, 120 and 113 pins to 90,
36 and 31 and the capacitance miss is gone; setup at SS is 5.2 ps lower
and hold at FF is 0.3 ps against 5.0 ps. The reroute stage changed the
figures of R15's ECO database as follows: slew 185, 86 and 76 pins to 90,
36 and 31; setup at SS +14.7 to +19.8 ps (output ``line_data[40]``
+14.7 to +24.2 ps); hold unchanged (+0.3 ps at FF, the path
``u_crossbar.g_rotate[2].bytes[33]`` to ``g_rotate[7].bytes[20]`` SI,
which it did not touch); wire length 876,282 to 873,566 um. It removed
the wires of 33 of the 49 nets that carried misses, each routed at more
than twice its pins' half-perimeter, and routed them again (no
``DRT-1231`` stop); 14 more were detoured but kept, since their setup
slack at SS was under 100 ps. One of those, ``net8375``, carries the two
worst pins.

4. Own checks
=============

``make checks`` on the release database:

::

   utilization: PASS, standard cells 48.75% of the core outside macros
   slvt_share: PASS, 14970 of 98706 standard cells are SLVT, 15.17%
   hold_buffers: PASS, hold buffers 636.3 um2, 4.67% of 13625.4 um2
     standard cells (limit under 10%); by mode func 4.51%, scan_shift
     0.12%, scan_capture 0.04%; by corner SS 1.36%, TT 0.00%, FF 3.00%,
     SS+FF 0.31%

The clock report (``make clock-report``) failed on three limits
(``clk_core`` skew 113.1 ps and insertion 389.5 ps at SS, skew 87.8 ps at
TT), and make stopped the report's recipe there, so its table of hold
buffers by stage was not written in this run; the by-mode and by-corner
shares above are those of ``make checks``. The recipe now runs both
parts and then fails; run afterwards on the release database (commit
``5bcd762``, two threads, the ECO record), it repeated the three
misses and wrote the table:

::

   mode        corner  stage              buffers  area um2   share
   func        SS      tree                  1748     178.4   1.31%
   func        FF      hold                  3860     394.0   2.89%
   func        SS+FF   global route           242      24.7   0.18%
   func        SS+FF   ECO, first pass        155      15.8   0.12%
   func        SS+FF   ECO, second pass        10       1.0   0.01%
   scan_shift  SS      tree                    65       6.6   0.05%
   scan_shift  FF      hold                    98      10.0   0.07%
   scan_capture SS     tree                     6       0.6   0.00%
   scan_capture FF     hold                    50       5.1   0.04%
   scan_capture SS+FF  ECO, first pass          1       0.1   0.00%
   total                                     6235     636.3   4.67%

(excerpt of ``scripts/hold_buffers.py``'s table; the record-stage column
is left out). ``make scan-flush`` passed on
all 16 chains (13,557 flops; chains of 103, twelve of 929, 917, 695 and
694 flops).

Idle power (``make checks``, TT): idle 7.322 mW, 16.2% of the 45.132 mW
under the sustained workload (limit 20%); dynamic 6.931 of 44.841 mW,
leakage 0.391 of 0.291 mW; 12,051 of 13,575 flops (88.8%) behind 83 clock
gates. At SS (``make check-idle-power POWER_CORNER=slow``, run afterwards
on this database at commit ``5bcd762``, two threads) the check fails:
idle 8.672 mW is 21.5% of the 40.396 mW full load (limit 20%); dynamic
6.046 of 38.442 mW (15.7%), leakage 2.626 of 1.954 mW, so leakage is 30%
of idle power and higher when idle than under load (the idle state holds
other values in the flops and their logic). Release 1.1's database gave
the same 21.5% (``release_1_1.rst`` section 5). The four-state reset check
(``make xcheck``) passed: 5,481 cycles with every output known.

5. Hand-off views
=================

``make views`` in the release run wrote the GDS, the LEF abstract, the
Liberty models at SS, TT and FF (each in a session with one corner), the
netlist, the SPEF and the SDC of each mode to ``build/views/``, and the
check gave:

::

   views: PASS, 540 port bits, LEF 262.818 x 176.58 um, obstructions M1 to
   M7 cover 99.95% of the die, 54 of 54 port arcs within 1% or 0.5 ps

6. Worst paths
==============

The worst path of each kind in the release run (``signoff run``, items of
the ``slack`` check) is given in the following table. The scan modes'
setup paths have over 3.3 ns to spare and are left out.

=================  ======  ===========  ==============================================================
Check              Corner  Slack        Path
=================  ======  ===========  ==============================================================
setup, func        SS      +19.8 ps     ``u_crossbar.owner_s5[56]`` QN to ``line_data[13]`` D
output, func       SS      +24.2 ps     ``line_data[40]`` QN to port ``line_data[40]``
setup, func        TT      +176.0 ps    port ``line_mfas[0]`` to ``u_gmp_engine.mfas_q[0]`` D
output, func       TT      +171.5 ps    ``line_data[40]`` QN to port ``line_data[40]``
output, func       FF      +242.5 ps    ``line_data[40]`` QN to port ``line_data[40]``
hold, func         SS      +18.5 ps     ``u_encapsulator.g_context[7].res_data_q[54]`` to
                                        ``g_context[5].res_data_q[56]`` SI
hold, func         TT      +10.1 ps     ``u_encapsulator.g_context[7].res_data_q[50]`` to
                                        ``g_context[5].res_data_q[51]`` SI
hold, every mode   FF      +0.3 ps      ``u_crossbar.g_rotate[2].bytes[33]`` to
                                        ``u_crossbar.g_rotate[7].bytes[20]`` SI
hold, scan modes   SS      +2.6 ps      port ``scan_in[15]`` to ``u_cdc_fifo.side_mem[58][1]`` SI
removal, scan      FF      +11.4 ps     port ``rst_ahb_n`` to ``u_clock_reset.u_ahb_in_core.meta`` RESETN
=================  ======  ===========  ==============================================================

7. Not run and open
===================

* ``signoff run --release``: not run, since items are pending.
* The release run was not made from an empty build folder; the stages up
  to the reroute were taken from the build folder by their content stamps,
  and the first ECO pass was copied in from a trial of the same pass.
* The table of hold buffers by stage was not written in the release run;
  it was written afterwards on the same database (section 4).
* Open at release: slew at 90, 36 and 31 pins at SS, TT and FF, the
  ``clk_core`` skew and insertion delay, and the mutants bar (25 of 30).
  Each stands in ``signoff/pending`` with its attempts.
* Hold at FF is +0.3 ps: met, with no margin.
