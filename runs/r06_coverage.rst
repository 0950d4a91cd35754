.. ===========================================================================
.. r06_coverage.rst : line and branch coverage of the bench
.. ===========================================================================

=========================
R06 Coverage of the bench
=========================

1. Runs
=======

``make coverage`` runs ``signoff run signoff/kelowna_gmp.toml --only
lock,design,bench,coverage`` (three threads here) into
``build/signoff/coverage``. The twelve bench runs together must reach 90% of
the RTL's lines and of its branches. The figures before and after the
changes of section 2 are given in the following table.

=========================  =====================  =====================
Figure                     Before                 After
=========================  =====================  =====================
Lines                      99.454% (1274/1281)    100% (1277/1277)
Branches                   99.22% (509/513)       100% (511/511)
Points excluded            none                   2
Bench run time, 12 runs    18.3 s                 17.5 s
=========================  =====================  =====================

The run time is the tool's ``rtl_simulation_s``, the sum of the runs' own
times on a machine shared with flow runs, against the 40 s that the bench
may take. The tool's own lines of the last run were::

   PASS  coverage     5 of 5 items passed, 118 s
   lines pass 100 % (at least 90), 1277 of 1277 covered
   branches pass 100 % (at least 90), 511 of 511 covered
   note: 1 of 729 points left out, in kgmp_ahb_regs: the bus state ...
   note: 1 of 729 points left out, in kgmp_gmp_engine: the service state ...

2. Points not reached
=====================

The first run left four points, listed in ``coverage/uncovered.txt``::

   rtl/kgmp_ahb_regs.sv:206     kgmp_ahb_regs    case       default: begin
   rtl/kgmp_gmp_engine.sv:136   kgmp_gmp_engine  if         if (row == 2'd3) begin
   rtl/kgmp_gmp_engine.sv:228   kgmp_gmp_engine  cond_then  last_slot[k] <= hit ? sweep_slot : ...
   rtl/kgmp_gmp_engine.sv:386   kgmp_gmp_engine  case       default: begin

Two of them are behaviour that the specification defines and no run used.

* The OPU4 position restarts on each ``line_frame_start`` and otherwise
  advances by one word per request (datasheet, section 8.1). The framer
  model always opened a frame with a frame start, and the line checker
  failed any frame entered without one. In the ``interleaved`` run the
  framer now withholds the frame start of frame 80, the first frame of the
  second multiframe. The checker runs its position on into the next frame,
  with the OMFI advanced and the multiframe boundary and its Cm handover
  taken there, and the run requires one such frame and two boundaries. The
  MFAS of a frame entered without a frame start is not given by the
  specification, so the checker does not check that frame's PSI byte.
* The JC bytes of a client are carried in the frame whose OMFI is one below
  the client's highest slot (datasheet, section 8.5). No map gave slot 80 to
  a client, so the frame with OMFI 79 never carried JC bytes. The
  ``quiet_clients`` run now uses the contiguous map moved up by two groups
  (client ``k`` owns slots ``8k + 17`` to ``8k + 24``), so that the last
  client, the one that sends, owns slot 80 and announces its Cm at OMFI 79.

Both checks were seen to fail on a bad design. A copy of the RTL outside the
repository had the position keep its OMFI when it runs on, and the last
slot of a client taken from the sweep before slot 80. The two runs then
ended with ``BENCH FAIL``, and their first lines were::

   interleaved:    ERROR 78848.500 ns: client 0: ODU2 frame 0 row 1 column 1 is 00, expected f6
   quiet_clients:  ERROR 76835.500 ns: JC1 at OMFI 78 of a slot without a client is e4

3. Exclusions
=============

The other two points cannot be reached from any input. Each is excluded in
``signoff/kelowna_gmp.toml`` with the reason given in the following table.

=================  ====================  ==========================================
Module             Point                 Reason
=================  ====================  ==========================================
kgmp_ahb_regs      ``default`` of the    the bus state takes only its five encoded
                   bus state case        values from reset on, so the default of
                                         its full case is never entered
kgmp_gmp_engine    ``default`` of the    the service state takes only its six
                   service state case    encoded values from reset on, so the
                                         default of its full case is never entered
=================  ====================  ==========================================

4. Not checked
==============

Coverage counts lines and branches of the RTL only. It says nothing about
the values carried, which the line checker, the counters and the mutants
(R05) judge. The position that runs on without a frame start is
covered for one frame at a multiframe boundary only.
