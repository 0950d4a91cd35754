.. ===========================================================================
.. release_1_1.rst : release 1.1 of the block, its run and figures
.. ===========================================================================

======================
Release 1.1
======================

1. Release
==========

Release 1.1 is the database of run R13 (``r13_eco_release.rst``): the
routed database of run R12 (RTL of commit ``5c70a5c``, packet buffers in
two groups at the ends of the south edge) after both passes of the ECO
stage, with the final views taken from the second pass
(``FINAL_FROM=eco``, the default since commit ``fac941b``). The block is
**not signed off**. The release is tagged ``v1.1``.

The release run was ``make signoff`` in the checkout of commit ``b4b50ab``
with no local change, from 05:19 to 06:07 (about 48 minutes). The build
folder held the databases of the earlier stages, and every stage whose
inputs were unchanged was taken from it by its content stamp: synthesis to
detailed route from the R12 runs (``release_1_0.rst``, section 1), and both
ECO passes from ``make eco`` of R13 (twelve threads). The release run
wrote the final database, DEF, netlist, GDS and picture, ran ``signoff
run`` in every mode at SS, TT and FF with ``--record``, and then ``make
views``, ``make clock-report``, ``make scan-flush`` and ``make checks`` on
the final database. It was not run from an empty build folder.

The commits after ``b4b50ab`` change the records and documents, add text
to the pending rows (the reroute attempt of R13 section 6 and a row for
the scan-chain balance, which no check of ``signoff`` judges), and add the
``make reroute`` stage, which is not the source of the final views.

A first ``make signoff`` at commit ``fac941b`` (04:28 to 05:18) on the same
database gave the same figures and ended **SIGNOFF FAIL** only because
nothing failed under the pending row of slack, which commit ``b4b50ab``
removes.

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
``electrical``  slew over 320 ps at 229 pins at SS, 120 at TT, 113 at   pending
                FF (worst 859 ps at ``_100345_/A1``); capacitance over
                its limit at one pin (47.2 fF against 46.08 fF)
``mutants``     25 of 30 caught against 26                              pending
==============  ======================================================  =========

``crossings`` passed (14 of 14) in the full run with the reordered
configuration, and ``slack`` passed in every mode at every corner.
``signoff run --release`` was not run, since items are pending. The own
clock report fails on ``clk_core`` (section 3; pending row
``clock_tree``).

3. Figures
==========

The figures of the release run are given in the following table (``clk_core``
unless named; sign-off figures with extracted parasitics and 5% derates).

======================================  ==========================================
Figure                                  Release 1.1 (R13, ECO second pass)
======================================  ==========================================
Setup at SS, TT, FF (func)              +25.0 ps, +216.7 ps, +283.6 ps
Setup in the scan modes                 met at every corner (+3.31 ns or more)
Hold at SS, TT, FF (func)               +17.9 ps, +9.8 ps, +5.0 ps
Hold in the scan modes                  +5.9 ps, +6.6 ps, +4.0 ps (worst of
                                        the block)
Slew over 320 ps                        229 pins at SS, 120 at TT, 113 at FF
                                        (worst 859 ps at ``_100345_/A1``)
Capacitance                             1 pin over (47.2 fF, limit 46.08 fF)
Clock slew at the registers             met (27.1 ps)
Skew / insertion at SS (own report)     114.5 ps / 387.0 ps (TT 89.4 / 301.8,
                                        FF 75.8 / 256.6)
``clk_cli``, ``hclk`` at SS             54.9 / 328.2 ps, 56.4 / 358.6 ps
Router violations, DRC, LVS             0; 3 of 3; 7 of 7
Wire length                             878,886 um, 1,248,055 vias
Cells (synthesized / placed)            87,277 / 98,696
Standard-cell and macro area            13,624.9 um2 and 12,611.1 um2
Die                                     262.818 x 176.580 um (46,408 um2)
Utilization outside macros              48.75%
SLVT share                              15.16% of cells
Power at full load, TT                  138.3 mW (104.8 mW in macros), estimate
Static IR drop                          VDD 2.42%, VSS 2.56%, estimate
Mutants                                 25 of 30, control 18 of 20
Coverage                                100% of lines and branches
Scan flush                              16 of 16 chains, 13,557 flops
Views                                   PASS, 54 of 54 port arcs
======================================  ==========================================

Against release 1.0, setup at SS gains 4.2 ps and hold at FF goes from
-1.4 to +5.0 ps; slew at SS falls from 906 to 229 pins, but TT and FF rise
from 20 and 5 to 120 and 113, and one capacitance pin is new, all on nets
that the ECO's routes took round the crossbar's fanout
(``r13_eco_release.rst``, section 4). Setup at TT and FF is lower than in
release 1.0 (+216.7 and +283.6 ps against +275.0 and +316.7 ps) and still
far from the limit.

4. Hold-buffer area
===================

The hold buffers of the release database take 4.66% of the standard-cell
area against a budget of under 10% (``make checks``, which reads the
record of the stages that put each buffer down, ``hold_buffers_eco.txt``).
They are given by the mode and corner that required them in the following
table.

=============  ======  ================  ========  ==========  =======
Mode           Corner  Stage             Buffers   Area (um2)  Share
=============  ======  ================  ========  ==========  =======
func           SS      tree              1,748     178.4       1.31%
func           FF      hold              3,860     394.0       2.89%
func           SS+FF   global route      234       23.9        0.18%
func           SS+FF   ECO, first pass   154       15.7        0.12%
func           SS+FF   ECO, second pass  4         0.4         0.00%
scan_shift     SS      tree              65        6.6         0.05%
scan_shift     FF      hold              98        10.0        0.07%
scan_shift     SS+FF   global route      1         0.1         0.00%
scan_shift     SS+FF   ECO, first pass   3         0.3         0.00%
scan_shift     SS+FF   ECO, second pass  1         0.1         0.00%
scan_capture   SS      tree              6         0.6         0.00%
scan_capture   FF      hold              50        5.1         0.04%
Total                                    6,224     635.2       4.66%
=============  ======  ================  ========  ==========  =======

By corner: SS 1.36%, TT 0.00%, FF 3.00%, SS and FF together 0.30%. By
mode: ``func`` 4.49%, ``scan_shift`` 0.13%, ``scan_capture`` 0.04%. A
buffer counts once, under the mode and corner of the stage that put it
down; the stages run SS, FF, then both corners, and each repairs ``func``,
``scan_shift`` and ``scan_capture`` in turn. No hold buffer was put down
for TT, which is checked in sign-off only.

5. Idle power
=============

With every client out of service and the line carrying only OPU4 overhead
and fill, the standard cells take 16.2% of their power under the sustained
workload at TT (limit 20%, ``make checks``), and 21.5% at SS, which the
release run did not measure: ``make check-idle-power POWER_CORNER=slow``
on the same database, beside the first release run at commit
``fac941b``. Both come from the bench's activity on the final netlist with
extracted parasitics.

==============  ==========  ==========  ==========  ==========  ==========
Run             Internal    Switching   Leakage     Total       Idle/full
==============  ==========  ==========  ==========  ==========  ==========
Workload, TT    33.148 mW   11.689 mW   0.291 mW    45.128 mW   \-
Idle, TT        5.161 mW    1.770 mW    0.391 mW    7.323 mW    16.2%
Workload, SS    29.598 mW   8.840 mW    1.954 mW    40.392 mW   \-
Idle, SS        4.699 mW    1.348 mW    2.625 mW    8.672 mW    21.5%
==============  ==========  ==========  ==========  ==========  ==========

At SS (0.63 V, 100 C) the dynamic part of idle is 15.7% of that under
load, as at TT (15.5%), but leakage is 30% of idle power, and idle leakage
(which follows the states that the flops and gates hold) is 134% of that
under load, which takes the figure over 20%. The specification gives the
idle limit without a corner; the own check and the sign-off power check
judge it at TT. The idle figure at SS was 22.5% in R09. 12,051 of 13,575
flops (88.8%) are behind 83 clock gates (``clk_cli`` root gate 8.3%,
client branch gates 49.4%, synthesized bank gates 31.0%), as in release
1.0 (``release_1_0.rst``, section 5).

6. Hand-off views
=================

``make views`` in the release run wrote the GDS, the LEF abstract, the
Liberty models at SS, TT and FF (each in a session with one corner, the
arcs annotated with their derates, from constraints without a driving cell
on the clock ports), the netlist, the SPEF and the SDC of each mode to
``build/views/``, and the check gave:

::

   views: PASS, 540 port bits, LEF 262.818 x 176.58 um, obstructions M1 to
   M7 cover 99.98% of the die, 54 of 54 port arcs within 1% or 0.5 ps

7. Worst paths
==============

The worst path of each kind in the release run (``signoff run``, items of
the ``slack`` check, extracted parasitics, 5% derates) is given in the
following table. The scan modes' setup paths have over 3.3 ns to spare
and are left out.

=================  ======  ===========  ==============================================================
Check              Corner  Slack        Path
=================  ======  ===========  ==============================================================
setup, func        SS      +25.0 ps     ``u_crossbar.g_rotate[1].bytes[2]`` QN to ``line_data[98]`` D
output, func       SS      +78.8 ps     ``line_data[43]`` QN to port ``line_data[43]``
setup, func        TT      +255.4 ps    port ``line_mfas[5]`` to ``u_gmp_engine.mfas_q[5]`` D
output, func       TT      +216.7 ps    ``line_data[43]`` QN to port ``line_data[43]``
output, func       FF      +283.6 ps    ``line_data[43]`` QN to port ``line_data[43]``
hold, func         SS      +17.9 ps     ``u_encapsulator.g_context[7].res_data_q[54]`` to
                                        ``g_context[5].res_data_q[56]`` SI
hold, func         TT      +9.8 ps      ``u_encapsulator.g_context[7].res_data_q[50]`` to
                                        ``g_context[5].res_data_q[51]`` SI
hold, func         FF      +5.0 ps      ``u_packet_buffers.g_buffer[1].u_ram.wdata[57]`` to
                                        ``pb_wr_data[53]`` SI
hold, scan modes   SS      +5.9 ps      port ``scan_in[15]`` to ``u_cdc_fifo.side_mem[58][1]`` SI
hold, scan modes   FF      +4.0 ps      port ``scan_in[2]`` to ``u_packet_buffers.g_buffer[2].u_ram.wdata[0]`` SI
removal, scan      FF      +10.3 ps     port ``rst_ahb_n`` to ``u_clock_reset.u_ahb_in_core.meta`` RESETN
=================  ======  ===========  ==============================================================

8. Not run and open
===================

* ``signoff run --release``: not run, since items are pending.
* The release run was not made from an empty build folder; the stages up
  to the ECO were taken from the cache by their content stamps.
* Open at release: slew at 229, 120 and 113 pins at SS, TT and FF and one
  capacitance pin, the ``clk_core`` skew and insertion delay, and the
  mutants bar (25 of 30). Each stands in ``signoff/pending`` with its
  attempts.
* Idle power at SS is over 20% (21.5%); the own check judges TT.
