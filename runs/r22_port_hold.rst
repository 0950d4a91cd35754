.. ===========================================================================
.. r22_port_hold.rst : hold of the test inputs and the port references
.. ===========================================================================

==========================================
R22 hold of the test inputs, stopped
==========================================

1. Why
======

R20 (``r20_rebuild.rst``) failed sign-off on one slack item only:

::

   hold/scan_shift/FF: -0.000671 ns (at least 0), scan_in[5] to
   pb_rd_data[21]$_DFF_P_/SI; 1 of 28784 endpoints miss, by 0.000671 ns
   in all

The flow's ECO stage had repaired every hold path to its margin of 5 ps,
and its last reading (reroute stage) was +4.43 ps, so the flow read that
port path at least 5 ps better than sign-off did. R22 was to find the
cause, fix it and build the release from a clean clone.

2. Run
======

A clean clone of commit ``5a9348d`` under ``/var/cache/kelowna_gmp/r22``
ran ``make route NUM_CORES=12`` from an empty build folder, 18:04 to
20:05 (detailed route 18:35 to 20:05, with a CI run beside it from 18:40
to 19:12). The clone was then brought to commit ``e348fba``, which
changes only ``flow/eco.tcl`` and a check script, and ``make signoff
NUM_CORES=12`` ran from 20:05: its stamps kept every stage up to the
detailed route, and it started the ECO's first pass.

The global route gave 204 estimated slew pins, as R19 and R20. The ECO's
extraction of the routed database read setup +19.62 ps, hold -2.58 ps
and 880 slew pins, R20's figures to the hundredth of a ps.

3. The port references
======================

A port's input delay counts from the register clock pin that
``at_mean_arrival`` (the sign-off SDC helper) picks nearest the clock's
mean arrival, on the timing of the moment at which the SDC is read. The
flow's stages read the SDC in ``corners.tcl``, before the stage reads its
SPEF. On the routed database with the ECO's input SPEF, the references
stood off their clock's mean as follows (on the hold-stage database,
with estimated parasitics, the scan_clk one stood +5.4 ps off at FF):

======================  ===========================  ===========================
Clock, corner           SDC read before the SPEF     SPEF read before the SDC
======================  ===========================  ===========================
``clk_core`` SS / FF    -5.7 / -5.6 ps               +0.0 / +0.0 ps
``clk_cli`` SS / FF     +1.4 / +1.0 ps               +0.2 / -0.0 ps
``hclk`` SS / FF        +0.6 / -0.7 ps               +0.6 / -0.7 ps
``scan_clk`` SS / FF    +8.8 / +8.3 ps               +0.1 / -0.1 ps
======================  ===========================  ===========================

The left column is the log of R22's ECO first pass; the right one is a
session on the same database and SPEF with the read order swapped
(openroad, three threads, outside the flow). With the scan_clk reference
8.3 ps late at FF, every port path in the scan modes reads 8.3 ps better
in the flow than against a reference at the mean, which covers R20's gap
of at least 5.1 ps. With the clk_core reference 5.6 ps early, the
functional input paths read 5.6 ps better for setup: R20's worst setup
path at sign-off, ``line_req`` to ``u_gmp_engine.req_q`` at +8.4 ps, read
+14.2 ps in the flow. Sign-off's own choice of pin was not read in this
run; that it lies near the mean is what its helper's rule gives, not a
reading. With the SPEF first the worst hold of the routed database reads
-4.14 ps in place of -2.58 ps, and the worst setup is unchanged at +19.62
ps (an internal path, ``line_data[13]``).

4. First fix: a margin on the port paths, and what it cost
==========================================================

Commit ``e348fba`` added a step to the ECO passes: after the three modes'
hold repair, the paths from every input port are repaired again in the
two scan modes to 20 ps, with every register and macro launch taken out
of the hold check for the step. In the first pass it put down five
delay cells in scan_shift and one in scan_capture, and the pass then
ended (route 3,877 s, 0 violations) with:

::

   worst slack max -86.78
   worst slack min -8.43
   u_gmp_engine.req_q$_SDFF_PN0_/D  1249.52  1336.29  -86.78 (VIOLATED)

The scan_capture cell (``hold8954``, HB4xp67) sits on ``line_req``'s
path to ``u_gmp_engine.req_q``. Under ``scan_mode`` at 1 the functional
clocks stop at the test muxes, so the repair saw only the scan_clk setup
of that port (4 ns budget in 10 ns) and not its 450 ps functional budget.
R20's first pass had ended at -33.9 ps. The ECO's second pass resizes
and swaps Vt only and cannot take a cell out, so the run was stopped at
21:28, in that pass; a new run from the hold stage would not have ended
within the session.

5. Fix at the cause, for the next run
=====================================

* ``corners.tcl`` reads the stage's SPEF before the SDC where the stage
  names one (ECO passes, reroute and leakage stages), so that the port
  references are picked on extracted timing (section 3).
* The ECO's port step is kept, but for the test inputs only
  (``scan_in[*]`` and ``scan_en``, 17 ports), which carry no functional
  path; every functional input is taken out of the hold check for the
  step. On R22's routed database (eco1 input SPEF, outside the flow) it
  put six delay cells on ``scan_in[2]``, ``[4]``, ``[5]``, ``[6]``,
  ``[8]`` and ``[15]`` in scan_shift and none in scan_capture, and setup
  stayed at +19.62 ps.

Neither change has run in a full build: the stamps of the hold stage and
every later one change, and the next ``make signoff`` rebuilds from the
hold stage. The placement and global-route stages still read the SDC
before their estimated parasitics.

6. Not done
===========

* No database of R22 went past the ECO's first pass; there is no
  sign-off run, no final database and no picture from R22.
* Sign-off's own reference pins in the scan modes were not read.
* Release 1.3 stays the current release.
* R23, ``make signoff NUM_CORES=12`` at ``dbee576`` in the same clone
  (from 21:39), rebuilt from the hold stage, since ``corners.tcl`` is an
  input of that stage's stamp: global route again at 204 estimated slew
  pins, detailed route 0 violations at 23:31. Its ECO's first pass had
  just started when the session ended, and it has no further figure.
