.. ===========================================================================
.. r16_repeatable_flow.rst : synthesis and placement made to repeat
.. ===========================================================================

=============================================
R16 synthesis and placement made to repeat
=============================================

1. Why
======

R15 (``r15_rebuild.rst``, section 3) found two stages that give another
result from run to run on the same input: synthesis (same statistics,
other internal net numbers and, in some cells, another technology-map
line named as source) and ``optimize_mirroring`` at the end of the
placement stage (33,810 to 33,813 cells flipped on the same legalized
placement). Every later stage repeats given the same input, so these two
alone made two builds of one commit differ, and with them which build
meets the ``DRT-1231`` stops of the ECO stage. R16 finds the causes and
changes the two stages. All runs below use the committed RTL, constraints
and scripts of this record's commit on the machine of R15 (AMD EPYC, 15
cores), beside R15's ECO stage on twelve threads, and compare the files
with ``cmp`` or ``md5sum``.

2. Synthesis
============

Yosys 0.69 runs some passes (``opt_clean`` among them) on a pool of
threads whose size it takes from the machine unless ``YOSYS_MAX_THREADS``
is set; ORFS's ``NUM_CORES`` does not bound it. The runs:

=====================================  ===============================  ==========================================
Runs (folder)                          Setting                          Result
=====================================  ===============================  ==========================================
syn1, syn2 (side by side)              as committed before, one core    netlists differ (1,614 lines of ``diff``);
                                       for ORFS                         ``1_1_yosys_canonicalize.rtlil`` equal
syn3, syn4 (side by side)              the same under ``setarch -R``    netlists differ at the same line
                                       (no address randomization)
syn5, syn6 (side by side)              ``YOSYS_MAX_THREADS=1``          netlists equal byte for byte
d16a, d16b (side by side; ``make      ``export YOSYS_MAX_THREADS = 1``  netlists equal byte for byte; against
place`` with ``NUM_CORES`` 2 and 1)    in ``flow/config.mk``            syn5 one ``src`` attribute differs (which
                                                                        of two technology-map lines is named for
                                                                        one cell); ``floorplan.odb`` from syn5's
                                                                        netlist equals d16a's and d16b's byte for
                                                                        byte
=====================================  ===============================  ==========================================

The input of the mapping script was already the same in every run; the
threads of Yosys's own passes made the difference between two runs side
by side, and address randomization did not. Between runs in other folders a
difference remained (sections 5 and 6). With one thread the cell statistics are those of
R15 (87,291 cells, 23,329.3 um2) and synthesis takes about 3 minutes
instead of 2. The one ``src`` attribute that still differed between two
pairs of runs does not reach the floorplan database (OpenROAD's netlist
reader does not keep it); it has the cause of section 6.

3. Mirroring
============

The runs of placement up to ``detailed_placement``, without the
mirroring, wrote the same database byte for byte on three, two and one
thread(s), so the placement before the mirroring repeats. The mirroring
was then run on that database in sessions of their own:

=================================================  ======================  ================================
Runs                                               Cells mirrored          ``place.odb``
=================================================  ======================  ================================
R15's placement, mirroring read from the database  33,813 and 33,813       equal (one thread each)
d16a's placement, own session, two threads, x3     33,759 each             equal in all three
d16a's placement, own session, one thread, x2      33,758 each             equal, other than two threads'
d16a's placement, own session, twelve threads, x2  33,760 each             equal
=================================================  ======================  ================================

In its own session, ``optimize_mirroring`` repeats at a given thread
count and gives another set of cells at another count; at the end of the
placement session it did not repeat even on one thread (R15). The
placement stage therefore now writes ``place_legal.odb`` after
``detailed_placement``, and ``flow/mirror.tcl``, run by the same make
rule in a session of its own, mirrors the cells and writes
``place.odb``. The flow runs every stage on ``NUM_CORES`` threads (12 by
default), so two builds with the same setting repeat; a build with
another ``NUM_CORES`` gives another placement; the placement stage's
content stamp therefore holds ``NUM_CORES``, as those of the routing
stages already did. The mirroring gains 1.2%
of HPWL as before (644,327.3 to 636,878.6 um in d16a).

4. Synthesis to global route, twice
===================================

With both changes committed, ``make groute`` ran twice side by side from
empty build folders (r16a and r16b, ``NUM_CORES`` = 3, 01:07 to 01:34,
beside R15's sign-off run). Every database of the two runs is equal byte
for byte: ``1_synth.v``, ``floorplan.odb``, ``scan.odb``,
``place_legal.odb``, ``place.odb`` (33,760 cells mirrored in both),
``cts.odb``, ``hold.odb`` and ``groute.odb``; the global-route logs differ
only in run times and memory. The following table sets its global route
beside R15's (twelve threads, the netlist and mirroring of R15); the
figures are ``clk_core`` on the stage's own estimate.

============================================  ================  ================
Point                                         R15               R16 (3 threads)
============================================  ================  ================
Global route, first route: setup SS           -18.6 ps          -9.4 ps
Hold repair at global route: worst before     -18.9 ps          -27.3 ps
Hold repair at global route: buffers (func)   242               268
End of global route: setup SS (closing)       +30.3 ps          +37.3 ps
Slew repair at global route: pins found       119               109
End of global route: slew pins (estimate)     144               188
Overflow                                      0                 0
============================================  ================  ================

These are two samples of one flow on two netlists, not a comparison of
settings; a build at the default twelve threads gives another placement
again.

5. A build from an empty folder at twelve threads
=================================================

``make signoff`` at commit ``f678ecb`` from an empty build folder (twelve
threads, the default) was started at 03:53 as run R17, beside CI; the
run was stopped during its detailed route when this work was landed,
so it has no figures after global route. Its synthesis gave the same statistics (87,291 cells) but
**not the same netlist** as d16a: 160 lines of ``diff`` outside the
``src`` attributes, all internal net numbers. With the one-attribute
difference between syn5 and d16a (section 2), this shows that one Yosys
thread removed the differences between two runs side by side (three
pairs: syn5 and syn6, d16a and d16b, r16a and r16b) but not between runs
made at other times, in other folders or with another ``NUM_CORES``;
section 6 gives the cause (the order of ``submod``'s ports) and the
change that removes it. R17's global route read
(``clk_core`` at SS): first route -18.6 ps, hold before repair -19.5 ps
(231 buffers), closing setup +38.2 ps at ``line_data[13]``, slew repair
found 121 pins, closing estimate 144 pins, no overflow; its placement
mirrored 33,811 cells.

6. The remaining difference: submod and the memory layout
==========================================================

Runs of ``make synth`` at commit ``3080f0c`` located the difference of
section 5 (all from empty folders under ``/var/cache/kelowna_gmp``; the
``sy`` runs with ``write_rtlil`` added after each step of the script):

==============================================  =====================================
Runs                                            Result
==============================================  =====================================
R18's synthesis (``build/flow``, 12 threads)    equal to R17's byte for byte (same
and R17's, 90 minutes apart                     folder, other time)
``sx1`` (``NUM_CORES=3``), ``sx2`` (12)         equal to each other, not to R17's
``sxlonger1`` (3), path 6 characters longer     differs from ``sx1``
``sy1`` and ``sz2`` again, with one unused      differ from the runs without it
environment variable of 300 characters added    from the bank loop on (``sz2``:
                                                first at the sixth bank's
                                                ``submod``)
==============================================  =====================================

``NUM_CORES`` and the time of the run do not matter; the length of the
folder's path and of the environment do. With ``write_rtlil`` after each
step of ``flow/synth.tcl``, the canonicalized input and the design after
the generic synthesis were equal in every run, the selection of each
bank's flops was equal, and the first difference was the sixth bank's
``submod``: the same ports, numbered ``n0``, ``n1`` and so on in another
order (one port moved from ``n147`` to ``n128``). Yosys's hash containers
key its objects by a creation index, so the order that changes with the
environment is the order of the moved cells' addresses in memory:
address randomization shifts the whole heap and keeps that order, which
is why two runs side by side agreed, but a longer path or environment
changes the sizes of earlier allocations and so the order. The numbered
ports then gave other hidden names after ``flatten`` and other net
numbers after ABC.

The mapping script now calls ``submod -hidden``, whose ports take the
names of the nets they carry. Two versions were run:

* ``submod -hidden`` with ``sort`` (objects of every module in the order
  of their names) after the bank loop and after the flattened design is
  cleaned, committed as ``f4424a6``: three runs (``sz1`` at 3 threads,
  ``szlongername_test`` at 12 threads with a 15 characters longer path,
  and a copy of the checkout in another folder with a 500-character
  unused variable) gave one netlist, the third equal after removing the
  ``src`` attributes, which name the RTL files by their path. A sort
  alone, without ``-hidden``, made the run with the added variable equal
  but not the longer path. But the sorted order gave ABC another input
  and a larger netlist, 87,558 cells and 23,351.7 um2 (R15 to R18: 87,291
  cells, 23,329.3 um2), which the frozen outline holds at 53.04% at
  floorplan; CI from a clean clone of ``f4424a6`` failed
  ``check-floorplan`` (planned 52% within 1.0).
* ``submod -hidden`` alone, committed after it: five runs gave one
  netlist, byte for byte in one checkout (two path lengths, a
  500-character variable, a 37-character variable with ``NUM_CORES`` 12)
  and equal without ``src`` attributes from a copy of the checkout at a
  longer path. It has the statistics of every earlier run (87,291 cells,
  23,329.3 um2); against R18's netlist only the internal names differ:
  every flop with an RTL name is the same, and the 276 flops and 74 clock
  gates with generated names keep their cell types under other numbers.

Without the sort the order in which later passes visit a bank's objects
still follows the addresses, but in these runs it did not change the
netlist; that it never does is not shown. R18 (``make signoff`` at
``3080f0c``, started before this change) builds the earlier netlist.

The new netlist was taken to global route as run R19: CI's clean clone of
``62ec3ef`` (which passed, 23 min 14 s) synthesized and placed it at
twelve threads, and ``make NUM_CORES=12 OPENROAD="taskset -c 12-14
openroad" groute`` in that clone ran the tree, hold and global-route
stages on three cores at twelve threads beside R18. Against R17 and R18,
which share one database up to global route (section 5 and
``r18_rebuild.rst``):

============================================  ================  ================
Point (``clk_core``, SS)                      R17, R18          R19
============================================  ================  ================
Cells mirrored at placement                   33,811            33,782
Global route, first route: setup              -18.6 ps          -27.9 ps
Hold before repair at global route            -19.5 ps          -10.0 ps
Hold buffers at global route (func)           231               234
Slew repair at global route: pins found       121               118
End of global route: setup (closing)          +38.2 ps          +48.7 ps
End of global route: slew pins (estimate)     144               204
Overflow; wire length                         0; 1,044,326 um   0; 1,046,923 um
============================================  ================  ================

The closing path of R19 ends at a client gate's enable
(``g_client_gate[4].u_icg_clone_12/ENA``), that of R17 at
``line_data[13]``. R19 was not taken further.

7. Not done
===========

* No full build has run with the two changes: the detailed route and
  the ECO stage were not run from the R16 databases, and no ``make
  signoff`` has run at this record's commit. The ECO stage's first pass
  repeated on one routed database (R15, section 4); the detailed route
  was never run twice on one input.
* The chain to global route was run twice at three threads only; at
  twelve threads only the mirroring was run twice (section 3).
* With the change of section 6 synthesis was run five times and its
  netlist taken to global route once (R19); no detailed route or
  sign-off has used it. Other passes may
  still visit objects by address; the five runs found none.
