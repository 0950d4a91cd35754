.. ===========================================================================
.. r21_leakage.rst : higher-Vt cells for idle power at SS
.. ===========================================================================

==================================
R21 Higher-Vt cells for idle power
==================================

1. Miss
=======

Idle power is judged at TT, where it is 16.2% of full load (release 1.3).
At SS it is over the 20% limit. ``make check-idle-power
POWER_CORNER=slow`` on the release 1.3 database (``6_final.odb`` of run
R18), run in this record:

::

   idle_power: FAIL, idle 8.671 mW is 21.5% of full load 40.397 mW
   (limit 20%) at SS, 0.63 V, 100 C; dynamic 6.046 of 38.443 mW,
   leakage 2.625 of 1.953 mW

Release 1.2 gave the same figure. This is the first attempt at it.

2. Cause
========

Leakage is 30% of idle power at SS and 5% of full-load power, so idle
power at SS follows leakage. At SS the libraries give a NAND2xp5 8.2 nW
in LVT, 1.3 nW in RVT and 51.7 nW in SLVT, and an SDFHx1 23.7 nW in LVT
and 3.6 nW in RVT. Synthesis and the repairs leave every register in LVT
and 15% of the cells in SLVT, most of them on paths with hundreds of
picoseconds of slack. ``report_power -scene slow`` on the release 1.3
database (default activity) splits standard-cell leakage into 0.358 mW
for registers, 0.852 mW for logic and 0.792 mW for the clock network.

3. Fix
======

``flow/leakage.tcl`` (``make leakage``) takes the reroute stage's
database and extraction and swaps each LVT or SLVT cell off the clock
network to its RVT twin, or an SLVT cell to LVT, highest setup slack
first. The flavours share one layout but for the implant, so no wire
changes. A swap stands only if the cell's setup slack at SS stays at 50
ps or its earlier value, its net's slew under 80% of the 320 ps limit
and, for a register, the hold slack of its inputs at 5 ps or its earlier
value. Clock buffers, clock gates, the tree's dummy loads and tie cells
are left as they are. Afterwards the swapped cells on the worst setup or
hold path are put back until both are at their earlier worst, and the
swapped drivers of any new slew miss are put back.

Two points were found while writing it:

* After ``replace_cell``, ``report_worst_slack`` read -6,519.5 ps and
  -5,757 ps on databases where every path group was met in
  ``report_checks`` and in a new session. The stage reads the worst slack
  from ``find_timing_paths`` instead.
* A swapped tie cell dropped its constant from the incremental timing;
  tie cells are left out.

4. Trials on the release 1.3 database
=====================================

Both trials ran on R18's ``reroute.odb`` and ``reroute.spef``, outside
the build folder, on one or two threads beside run R20.

=================================  ===============  ====================  ===============
Figure (SS unless named)           Release 1.3      Trial 1               Trial 2
=================================  ===============  ====================  ===============
Cells swapped                      0                27,432                26,444 before
                                                                          put-backs
Setup, ``clk_core``                +10.8 ps         -0.9 ps               see below
Hold (SS and FF)                   +5.0 ps          +5.25 ps              see below
Slew pins (stage's extraction)     57               68                    68, stopped
Standard-cell leakage, default     2.00 mW          0.95 mW               not read
activity
Idle against full load at SS       21.5%            **19.0%**             not measured
=================================  ===============  ====================  ===============

Trial 1 was a first version of the stage: it read the slack of a
register's output only, so the register of ``line_data[31]`` went to
RVT and its setup time took the path from +10.8 to -0.9 ps. It also
swapped the tree's dummy loads (``clkload*``). Its database gave:

::

   idle_power: PASS, idle 7.070 mW is 19.0% of full load 37.253 mW
   (limit 20%) at SS, 0.63 V, 100 C; dynamic 5.711 of 36.353 mW,
   leakage 1.359 of 0.899 mW

Trial 2 is the committed stage without its slew put-back: its setup and
hold put-back left both at their earlier worst, and it then stopped on
its own check (``leakage: slew misses rose from 57 to 68``). The
put-back of swapped drivers for slew was added, and trial 3 with it was
started on the same database; section 5 gives its state.

5. Status
=========

The stage is not in the default flow: ``FINAL_FROM`` stays ``reroute``,
and ``make final FINAL_FROM=leakage`` takes the views from it. No trial
has been signed off, and none ran in a ``make signoff`` build. Trial 3
never ended: the machine that ran it was shut down with its build
folders, so no figure of it exists. The stage has not yet run to its
end with the slew put-back. Not done: sign-off of a
database from the stage, the own checks other than idle power on it, and
the stage in a build from an empty folder.
