.. ===========================================================================
.. release_1_0.rst : release 1.0 of the block, its run and figures
.. ===========================================================================

======================
Release 1.0
======================

1. Release
==========

Release 1.0 is the routed database of run R12 (``r12_split_row.rst``):
the RTL of commit ``5c70a5c``, the packet buffers in two groups at the ends
of the south edge, and the final views taken from the detailed route
(``FINAL_FROM=route``), without ECO. The block is **not signed off**. The
release is tagged ``v1.0``.

The release run was ``make signoff`` in the checkout of commit ``cbdd3b8``
with no local change, from 00:16 to 01:08 (about 52 minutes). The build
folder held the databases of the earlier stages, and every stage whose
inputs were unchanged was taken from it by its content stamp: synthesis to
global route from the R12 runs (floorplan to global route were run with
the committed scripts on four threads in a scratch clone and installed
under the stamps that the committed scripts give), and the detailed route
from the build (twelve threads). The release run itself wrote the final
database, DEF, netlist, GDS and picture, ran ``signoff run`` in every mode
at SS, TT and FF with ``--record``, and then ``make views``, ``make
clock-report``, ``make scan-flush`` and ``make checks`` on the final
database. It was not run from an empty build folder.

The commits after ``cbdd3b8`` change only the order of two crossing entries
in the sign-off configuration (``88affdb``), the pending list, the records
and the documents.

2. Verdict
==========

``signoff run`` ended as follows:

::

   SIGNOFF FAIL kelowna_gmp (not signed off): 23 passed; failed: crossings,
   clocks; open: mutants, slack, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

The failed and open checks are given in the following table.

==============  ======================================================  =======================================
Check           Finding                                                 Status after the run
==============  ======================================================  =======================================
``crossings``   ``scan_out[0]`` takes ``u_ahb_regs.u_core_side.wdata``  configuration fixed at ``88affdb``
                under the qualified entry of the register request:      (the ``scan_out`` entry listed first);
                the new stitching ends the ``hclk`` chain on that       ``signoff run --only crossings`` passes
                register, and the first entry that matches takes a      on the same netlist
                crossing
``clocks``      nothing fails under the pending row of clock slew       row removed
``slack``       hold -1.4 ps at FF at one endpoint in every mode        pending
                (``u_encapsulator.pli[0]`` to ``s3_core_header[16]``)
``electrical``  slew over 320 ps at 906 pins at SS, 20 at TT, 5 at      pending
                FF (worst 470 ps at ``_100415_/B``)
``mutants``     25 of 30 caught against 26                              pending
==============  ======================================================  =======================================

``signoff run --release`` was not run, since items are pending.

3. Figures
==========

The figures of the release run are given in the following table (``clk_core``
unless named; sign-off figures with extracted parasitics and 5% derates).

======================================  ==========================================
Figure                                  Release 1.0 (R12, routed database)
======================================  ==========================================
Setup at SS, TT, FF (func)              +20.8 ps, +275.0 ps, +316.7 ps
Setup in the scan modes                 met at every corner
Hold, worst over the modes              -1.4 ps at FF (one endpoint), met at SS
                                        and TT
Slew over 320 ps                        906 pins at SS, 20 at TT, 5 at FF
                                        (worst 470 ps at ``_100415_/B``)
Capacitance                             met
Clock slew at the registers             met
Skew / insertion at SS (own report)     114.2 ps / 386.7 ps (TT 89.3 / 301.7,
                                        FF 75.9 / 256.7)
``clk_cli``, ``hclk`` at SS             54.9 / 328.2 ps, 56.4 / 358.5 ps
Router violations, DRC, LVS             0; 3 of 3; 7 of 7
Wire length                             862,723 um
Cells (synthesized / placed)            87,277 / 98,350
Standard-cell and macro area            13,593.6 um2 and 12,611.1 um2
Die                                     262.818 x 176.580 um (46,408 um2)
Utilization outside macros              48.64%
SLVT share                              15.16% of cells
Power at full load, TT                  138.3 mW (104.8 mW in macros), estimate
Static IR drop                          VDD 2.42%, VSS 2.56%, estimate
Mutants                                 25 of 30, control 18 of 20
Coverage                                100% of lines and branches
Scan flush                              16 of 16 chains, 13,557 flops
Views                                   PASS, 54 of 54 port arcs
======================================  ==========================================

4. Hold-buffer area
===================

The hold buffers of the release database take 4.55% of the standard-cell
area against a budget of under 10% (``make checks``, which reads the
record of the stages that put each buffer down). They are given by the
mode and corner that required them in the following table.

=============  ======  ============  ========  ==========  =======
Mode           Corner  Stage         Buffers   Area (um2)  Share
=============  ======  ============  ========  ==========  =======
func           SS      tree          1,748     178.4       1.31%
func           FF      hold          3,860     394.0       2.90%
func           SS+FF   global route  234       23.9        0.18%
scan_shift     SS      tree          65        6.6         0.05%
scan_shift     FF      hold          98        10.0        0.07%
scan_shift     SS+FF   global route  1         0.1         0.00%
scan_capture   SS      tree          6         0.6         0.00%
scan_capture   FF      hold          50        5.1         0.04%
Total                                6,062     618.7       4.55%
=============  ======  ============  ========  ==========  =======

A buffer counts once, under the mode and corner of the stage that put it
down. The stages run SS, FF, then both corners, and each repairs
``func``, ``scan_shift`` and ``scan_capture`` in turn, so a buffer that
several modes or corners need is counted under the first that missed. No
hold buffer was put down for TT, which is checked in sign-off only. The
release database has no ECO, so no buffer of the ECO stage is counted.

5. Idle power
=============

With every client out of service and the line carrying only OPU4 overhead
and fill, the standard cells take 16.2% of their power under the sustained
workload (limit 20%), from the bench's activity on the final netlist, at
TT (0.7 V, 25 C), with extracted parasitics. The parts are given in the
following table.

==========  ==========  ==========  ==========  ==========  ==============
Run         Internal    Switching   Leakage     Total       SRAM macros
==========  ==========  ==========  ==========  ==========  ==============
Workload    33.120 mW   11.681 mW   0.290 mW    45.092 mW   44.933 mW
Idle        5.160 mW    1.770 mW    0.390 mW    7.321 mW    39.465 mW
Idle/full   \-          \-          134.4%      16.2%       \-
==========  ==========  ==========  ==========  ==========  ==============

The dynamic part of idle is 15.5% of that under load. Leakage is higher
in idle than under load, since it follows the states
that the flops and gates hold. The macro power rests on their typical
views and is an estimate, and is not part of the figure. The flops behind
clock gates are given in the following table (12,051 of 13,575, 88.8%, no
flop behind two gates in series).

=============================  ========  =====  =====  ======  =======
Gate                           Root      Gates  Cells  Flops   Share
=============================  ========  =====  =====  ======  =======
``clk_cli`` root gate          clk_cli   1      1      1,131   8.33%
Client branch gates            clk_core  8      92     6,712   49.44%
Synthesized bank gates         clk_core  72     80     4,165   30.68%
Synthesized bank gates         hclk      2      2      43      0.32%
Ungated roots                  \-        \-     \-     1,524   11.23%
=============================  ========  =====  =====  ======  =======

The flops on ungated roots are the always-on parts that idle needs: the
client side ahead of the ``clk_cli`` root gate (input valid and channel,
synchronizers, credit counts and outputs, drop counters), the reset
synchronizers, both ends of the register and FIFO crossings, and the
crossbar's lane pipeline and line output, which carry fill in every cycle
(``build/checks/idle_power.log`` lists them by root and unit). The idle
figure at SS was not measured on this database (R09 had 22.5% at SS).

6. Hand-off views
=================

``make views`` in the release run wrote the GDS, the LEF abstract, the
Liberty models at SS, TT and FF (each in a session with one corner, the
arcs annotated with their derates), the netlist, the SPEF and the SDC of
each mode to ``build/views/``, and the check gave:

::

   views: PASS, 540 port bits, LEF 262.818 x 176.58 um, obstructions M1 to
   M7 cover 99.98% of the die, 54 of 54 port arcs within 1% or 0.5 ps

``make views-selftest`` was run on the R11 views during the change (each of
the four spoiled inputs failed the check) and not in the release run.

7. Not run and open
===================

* ``signoff run --release``: not run, since items are pending.
* The release run was not made from an empty build folder; the stages up
  to the detailed route were taken from the cache by their content stamps.
* The crossings check passed on the reordered configuration when run
  alone, not within a full run.
* The ECO stage is not part of the release: its first pass on this
  database ended without routing violations but took setup at SS to
  -40.3 ps, and its second pass was not run on the build (R12 section 7).
* Open at release: hold -1.4 ps at FF, slew at 906 pins at SS, the
  ``clk_core`` skew and insertion delay, and the mutants bar (25 of 30).
  Each stands in ``signoff/pending`` with its attempts.
* The idle-power figure at SS and the four-state check at another corner
  were not measured.
