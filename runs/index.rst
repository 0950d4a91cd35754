.. ===========================================================================
.. index.rst : table of runs
.. ===========================================================================

================
Kelowna-GMP runs
================

The runs that decided something are listed in the following table. Slack
figures are for ``clk_core`` at SS with 5% derates; "not run" means that the
run did not reach the stage that gives the figure.

=====  =========  =========  ==========  ========  ========  ========  ========  ===========================================
Run    Clients    Stage      WNS (ps)    TNS (ns)  Hold      Overflow  DRC       Area (um2, cells and macros)
=====  =========  =========  ==========  ========  ========  ========  ========  ===========================================
R01    10         synthesis  not run     not run   not run   not run   not run   27,862
R01    8          synthesis  not run     not run   not run   not run   not run   23,187
R02.1  8          placement  -236        -11.1     not run   not run   not run   25,021
R02.2  8          placement  -164        -10.7     not run   not run   not run   24,652
R02.3  8          placement  +25         0.0       not run   not run   not run   24,706
R02.4  8          placement  +5.4        0.0       not run   not run   not run   24,737
R03    8          RTL bench  not run     not run   not run   not run   not run   not run
R04    8          tree       +0.4        0.0       +1.3 FF   0         not run   25,911
R07    8          tree       +1.1        0.0       +0.1 FF   not run   not run   not measured
R07    8          groute     -437        not read  -13.8 FF  0         not run   not measured
R07    8          route      -452        not read  -9.5 FF   0         0         25,853
R08    8          synthesis  not run     not run   not run   not run   not run   22,902
R08    8          tree       -13.1       not read  +5.0 FF   not run   not run   not measured
R08    8          groute     -724        not read  -368 SS   0         not run   not measured
R08    8          groute     -224        not read  -20.7 SS  0         not run   not measured
R09    8          groute     -4.8        not read  -2.0 FF   0         not run   not measured
R09    8          route      -62.4       -2.11     -9.7 FF   0         0         26,301
R10    8          placement  +58.3       0.0       not run   not run   not run   not measured
R10    8          tree       +38.0       0.0       +3.2 FF   not run   not run   not measured
R10    8          groute     -267        not read  -16.2 FF  0         not run   not measured
R11    8          groute     -426.5      not read  -16.1 FF  0         not run   not measured
R11    8          route      -536.3      not read  -7.9 FF   0         0         not measured
R12    8          placement  +56.2       0.0       not run   not run   not run   not measured
R12    8          groute     +44.8       not read  -2.2 FF   0         not run   not measured
R12    8          route      +20.8       0.0       -1.4 FF   0         0         26,205
R12    8          ECO 1      -40.3       not read  -4.7 FF   0         0         not measured
R13    8          ECO 2      +25.0       not read  +4.2 FF   0         0         not measured
R13    8          release    +25.0       0.0       +4.0 FF   0         0         26,236
R13    8          reroute    +31.9       not read  +4.5      0         0         not measured
R14    8          rebuild    met         0.0       met       0         0         not measured
R15    8          route      +4.8        not read  -4.8      0         0         not measured
R15    8          release    +19.8       0.0       +0.3 FF   0         0         26,236
R18    8          groute     +38.2       not read  +5.0      0         not run   not measured
R18    8          release    +10.8       0.0       +3.5 FF   0         0         26,236
R19    8          groute     +48.7       not read  +5.0      0         not run   not measured
R20    8          groute     +48.7       not read  +5.0      0         not run   not measured
R20    8          sign-off   +8.4        0.0       -0.67 FF  0         0         26,257
R21    8          leakage 1  -0.9        not read  +5.25     0         0         not measured
R22    8          route      +19.6       not read  -2.58     0         0         not measured
R22    8          ECO 1      -86.8       not read  -8.43     0         0         not measured
R24    8          route      +31.65      not read  -4.67     0         0         not measured
R24    8          ECO 1      -139.26     not read  +3.68     0         0         not measured
R24    8          ECO 2      +5.67       not read  +4.17     0         0         not measured
R24    8          sign-off   +5.7        0.0       +5.0 FF   0         0         26,243
R25    8          reroute    +20.74      not read  +4.99     0         0         not measured
R25    8          sign-off   +20.7       0.0       +4.9 FF   0         0         26,242
=====  =========  =========  ==========  ========  ========  ========  ========  ===========================================

Records: ``r01_first_synthesis.rst``, ``r02_placement.rst``,
``r03_yosys_reading.rst``, ``r04_clock_tree_hold.rst``,
``r05_mutants.rst`` (25 of 30 mutants caught, bar 26),
``r06_coverage.rst`` (100% of lines and branches),
``r07_first_pass.rst`` (clock trees with gates at the first level, routing
without violations, the first full sign-off run, own checks) and
``r08_second_pass.rst`` (idle-power enables and RTL freeze, synthesis that
keeps register names, the second pass to global route) and
``r09_routed_pass.rst`` (repair on routed wires at global route, the
routed database, GDS and full sign-off run of the frozen RTL, own checks)
and ``r10_closure_pass.rst`` (RTL changes from the R09 reports, fixed
outline, scan chains, repair margins, rebuilt clock trees, the ECO stage,
the third mutant attempt, views and the two figures),
``r11_routed_pass.rst`` (detours over the packet-buffer row, changes tried
at global route, the routed pass and its sign-off run),
``r12_split_row.rst`` (packet buffers at both ends of the south edge, the
ECO stage, derates in the views), ``release_1_0.rst`` (the release run
and the two figures), ``r13_eco_release.rst`` (both ECO passes in the
build, the slew estimate against the extraction, the slew misses after
the ECO) and ``release_1_1.rst`` (the release run of the ECO database and
the two figures). The first R08 groute
row is read before repair with clock nets on M4 to M6, the second after
repair with clock nets on M4 to M7. The R09 groute row is read after the
second repair round on routed wires (merged flow constraints); the R09 route
row is the sign-off run's figure (setup in func at SS, hold worst over the
modes at FF) and its area is standard cells and macros (13,690 and 12,611 um2). The R07
route row is the sign-off run's figure, with extracted parasitics; its
area is standard cells and macros (13,242 and 12,611 um2). R03 ran the bench
on the RTL as synthesis reads it and found the scrambler state fault that
R01 and R02 carry. R04 built the clock trees and repaired hold on the
database of R02.3; its hold figure is the worst at FF. The R10 placement
row is read after repair with 50 ps of margin, the tree row after the hold
stage (placement parasitics), and the groute row after the first repair
and its route, before the repair rounds, whose stage had not finished.
The R11 groute row is read at the end of the stage with one repair
(``r11_routed_pass.rst``: detours over the packet-buffer row, the changes
tried at global route); its route row is the sign-off run's figure (setup in func at SS,
hold worst over the modes at FF), with no router violation. R12 splits
the packet buffers into two groups at the ends of the south edge
(``r12_split_row.rst``); its placement row is read after the placement
stage's repair as in R10 (a global route straight after placement read
+8.8 ps), its groute row at the end of the stage, its route
row the sign-off run of release 1.0 (``release_1_0.rst``), and its ECO row
the first ECO pass's own extraction after its route (worst over SS and
FF), which was not taken further. R13 runs both ECO passes on the R12
routed database in the build (``r13_eco_release.rst``); its ECO 2 row is
the second pass's own extraction after its route (worst over SS and FF),
and its release row the sign-off run of release 1.1 (``release_1_1.rst``;
hold worst over the modes, area standard cells and macros); its reroute
row is the second ``make reroute`` run's own extraction (worst over SS and
FF), which was not signed off.
R14 is ``make signoff`` from an empty build folder (``r14_rebuild.rst``);
its row is the sign-off run (slack passed in every mode and corner).
R15 is a second ``make signoff`` from an empty build folder
(``r15_rebuild.rst``), which failed in the ECO stage's first pass on three
``DRT-1231`` stops; its row is the routed database as the first ECO pass
extracted it (worst over SS and FF). Its record also gives the stages
that do not repeat from run to run (synthesis and ``optimize_mirroring``).
R15's run was then completed (its section 5) and its ECO database routed
again by ``make reroute``; the rerouted database, signed off, is release
1.2 (``release_1_2.rst``); its row is that sign-off run.
R16 (``r16_repeatable_flow.rst``) runs synthesis on one Yosys thread and
the mirroring in a session of its own: the mirroring then repeats at a
given thread count, and synthesis repeats between runs side by side but
not in general (its section 5, from R17, a build from an empty folder
that was stopped during its detailed route). Its section 6 finds the
cause (the order of ``submod``'s ports follows memory addresses) and
records the change that made five synthesis runs in other folders and
environments equal. Neither has a row.
R18 (``r18_rebuild.rst``) is ``make signoff`` from an empty build folder
at commit ``3080f0c`` that ran to its end; its final database is release
1.3 (``release_1_3.rst``), and its rows are its global route and the
sign-off run. R19 is the netlist of ``submod -hidden`` (R16, section 6)
taken to global route.
R20 (``r20_rebuild.rst``) is ``make signoff`` in a clean clone of commit
``ce1dd7e``, the first full build of that netlist; its global route equals
R19's, and its sign-off row fails hold by 0.67 ps at one scan input in
the scan modes at FF. R21 (``r21_leakage.rst``) is the leakage stage on
the release 1.3 database; its row is the first version's own timing at
SS and FF, whose idle power at SS was 19.0% of full load.
R22 (``r22_port_hold.rst``) is a clean clone of ``5a9348d`` to detailed
route, then ``make signoff`` at ``e348fba``, stopped in the ECO's second
pass; its rows are the routed database as the ECO read it (R20's
figures) and the ECO's first pass, whose port hold step cost 86.8 ps of
setup on ``line_req``.
R24 (``r24_reset_views.rst``) is ``make signoff`` in a clean clone of
``ca05d1e``, the RTL with the reset decision views, through both ECO
passes; the reroute stage was not run, the final database comes from the
ECO's second pass, and the parts of the sign-off recipe ran side by side
on it. Its rows are the routed database and the two ECO passes as the
flow extracted them, and the sign-off run (SIGNOFF OPEN).
R25 (``release_1_4.rst``) is ``make signoff`` at ``e949173`` in R24's
clone, whose stages up to the ECO's second pass were current: it ran the
reroute stage, the final database and the whole sign-off recipe. Its final
database is release 1.4. Its rows are the reroute stage as the stage
extracted it and the sign-off run (SIGNOFF OPEN).
