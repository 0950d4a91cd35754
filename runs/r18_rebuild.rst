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

4. Status
=========

At this record's commit the run is in the ECO stage's first pass
(started 07:08).
