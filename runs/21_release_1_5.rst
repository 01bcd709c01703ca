.. =============================================================================
.. 21_release_1_5.rst: 1.0 GHz level on the one RTL, release 1.5
.. =============================================================================

==================================================================
Runs 96 to 111: the 1.0 GHz level on the one RTL (release 1.5)
==================================================================

1 Release 1.2 by group (runs 96 to 99)
======================================

Run 96 built both levels on this host from commit 88e6797: the grade's
release 1.4 layout (``make GRADE=1200 final``, flow view +28.5 / +13.6 ps
as in run 88) and release 1.2 through its chain (``make final``: the
release 1.0 layout, the release 1.1 ECO and the release 1.2 metal fix).
Run 97 tried the route again in a fresh checkout of 88e6797 (``make
final``, which runs ``make start`` and ``make eco-final`` first). Its start,
release 1.1 and final DEF, final netlist and SPEF are equal byte for byte
to those of run 96. ``make reference-abstract`` builds release 1.2 a third
time in an exported tree of the same commit, with the same final files.

Run 98 is the whole sign-off of that release 1.2 layout with its own
configuration: SIGNOFF PASS, 29 checks passed, the record comparison 19 of
19 against release 1.2's figures (+68.8 / +12.7 ps, 71.26 mW). Run 99
measured the same layout with the power probe at 1.0 ns and the level's
own limits (``make power-probes POWER_LAYOUT=...``, the configuration of
``signoff/txps_power.toml`` with the 1.0 GHz macro powers of 3 mW for
each 256x64 macro and 1.5 mW for each 32x46 macro).

``scripts/power_groups.py`` stopped on release 1.2's netlist, which holds
1,167 cells that the release 1.1 ECO and the release 1.2 fix added or put
to use and that no rule named: 1,054 gates of the ECO's cones, 113
isolation buffers at their boundary and the two spare cells of the fix.
The cone gates now count as synthesized logic (their 22 buffers as repair
buffers), the isolation buffers as repair buffers and the two spare cells
as logic. The ECO's own repair cells were already matched. The 1,235
cells named ``eco_*`` draw 0.433 mW within the groups, and the groups add
up to the sign-off's 71.259 mW. A gate renamed to an ECO kind that no
rule knows is refused (``make power-groups-bad``).

The split of release 1.2 at TT is listed below in mW.

===============================  ============  ===========  ===========  ===========  ======
Group                            Sign-off      Probe,       Probe,       Probe,       Cells
                                 (run 98)      delay 0      delay 16     delay 64
===============================  ============  ===========  ===========  ===========  ======
bulk-delay files (Liberty)       11.018        11.018       11.042       11.046       2
tap stores (Liberty)             5.647         5.638        5.638        5.638        2
macro powers of the limits       9.000         9.000        9.000        9.000        --
registers, lanes                 10.807        10.816       10.816       10.816       4,432
registers, window                0.403         0.403        0.403        0.403        162
registers, output stage          0.712         0.703        0.703        0.703        347
registers, other units           0.258         0.231        0.179        0.236        2,104
data-path logic                  19.428        19.594       19.588       19.612       45,017
repair buffers                   7.289         7.295        7.295        7.297        4,832
clock buffers and gates          5.291         5.286        5.266        5.286        596
hold buffers                     0.833         0.790        0.778        0.881        4,531
port buffers                     0.572         0.541        0.541        0.541        481
tie, spare, fill, tap, decap     0.001         0.001        0.001        0.001        86,088
Total                            71.259        71.313       71.248       71.460
===============================  ============  ===========  ===========  ===========  ======

Release 1.2 draws nearly the same power at every delay, because each
memory takes every clock edge. The memories give 16.7 mW, of which the
gates of release 1.4 can stop 5.4 mW of the stores at any delay and
11.0 mW of the files at delay 0. The drop is 1.43% on VDD and 2.49% on
VSS at every delay, at the first bulk-delay file, the largest of either
level.

The aims of release 1.5 follow from these figures: at most 57.0 mW on the
sign-off's workload (20% below 71.26 mW) and at most 65.74 mW at delay 64
by the probe (8% below 71.46 mW).

2 The level's build on the one RTL
==================================

The 1.0 GHz level was built as the chain of releases 1.0 to 1.2: its
synthesis read the release 1.0 RTL, ``final`` was the metal-only fix, and
its sign-off configuration held the frozen-layer table and the release 1.2
synthesis as equivalence reference. The chain now lives only in commit
88e6797. From this release ``GRADE=1000`` builds ``rtl/`` in one pass, as
the grade does (``flow/grade.mk``), with these settings:

======================================  ==============================================
Item                                    Release 1.5
======================================  ==============================================
RTL                                     ``rtl/`` (``design.json``, at 1.0 ns)
Synthesis                               goal area, late derate 1.05
Flow settings                           ``flow/config_1000.mk``, which takes the
                                        grade's ``flow/config_1200.mk``
Flow SDC                                ``constraints/txps_flow_1000.sdc``
Clock tree                              BUFx8, root aimed at 340 ps, gated memory
                                        branches, no early port branch
Setup margin after the tree, routing    10 ps, 10 ps
Hold margin after the tree, routing     12 ps, 14 ps
Sign-off configuration                  ``signoff/txps.toml``, no frozen table,
                                        reference the synthesis of ``rtl/``
======================================  ==============================================

The grade's files are not changed. The 1.0 GHz settings live in files of
their own, or behind ``REPAIR_MARGIN``, whose default is the grade's 20 ps.
``make -n GRADE=1200 final`` writes the same flow commands as before,
and the grade's final DEF, netlist and SPEF are compared with release
1.4's in every release run (``make check-grade-release``, section 6).

The level's own checks are keyed to the release: every ``clk`` sink and
the six memory clock pins are judged at 1.0 GHz (``--every-sink``, with the
early-branch bad case), the spare check has no plan and fails with the
release 1.2 fix's plan, the reset bad case ties the functional input of
the kept reset selection that the bench exercises, and the patch DRC check
stays with release 1.2's route in 88e6797.

3 Layouts (runs 100 to 104)
===========================

Each run below is ``make final`` from an empty build folder on eight
threads. Setup and hold are the flow's view of the final layout with the
functional constraints (SS and FF), the sinks those of the own clock tree
check at SS, and the power that of the sign-off's power check at delay 0.

=====  ==================================  ==============  ==============  ==========  ==========================================
Run    Change                              Setup SS (ps)   Hold FF (ps)    Delay 0     Other effect
=====  ==================================  ==============  ==============  ==========  ==========================================
100    grade's flow at 1.0 ns, flow SDC    +83.0           +14.2           53.52 mW    43 hclk endpoints with 8.7 ns of hold to
       of release 1.2, root aim 350 ps                                                 give (below); sinks 315.2 to 343.7 ps
101    flow SDC ``txps_flow_1000.sdc``     +79.8           +14.2           54.08 mW    hold buffers 0.52 to 0.85 mW; sinks 317.1
                                                                                       to 347.2 ps
102    root aim 340 ps                     +79.7           +12.4           --          sinks 305.8 to 338.4 ps, memory pins 316.8
                                                                                       to 321.4 ps
103    root aim 343 ps                     +86.8           +13.0           --          sinks 313.8 to 346.0 ps
104    run 102's settings in               +79.7           +12.4           54.27 mW    DEF, netlist and SPEF equal to run 102's
       ``build/txps``                                                                  (the power of run 105)
=====  ==================================  ==============  ==============  ==========  ==========================================

In run 100 the flow's timer asked for 8.7 ns of hold at 43 hclk
endpoints. ``test_mode`` also selects the reset of the hclk registers, and
the release's flow SDC budgets it against ``clk`` with the ten-cycle
exception of the test-mode reset, so a path launched on ``clk`` and
captured on ``hclk`` got a hold requirement nine cycles late. Repair cannot
give that, and stopped early (``RSZ-0064``) with other endpoints
unrepaired. Release 1.2's own layout shows the same 43 endpoints in the
flow's view, and the sign-off's modes hold ``test_mode`` by case analysis,
so they were never signed off. The grade's flow SDC already times the test
controls into the hclk domain against ``hclk`` alone and cuts the
clk-timed copy, and ``txps_flow_1000.sdc`` takes it. Run 101 repaired hold
in full, with 2,239 hold buffers against 1,679.

The grade's root aim of 350 ps put the latest register 2.8 ps under the
window's top (run 101). At 340 ps the registers span 305.8 to 338.4 ps,
and at 343 ps 313.8 to 346.0 ps, so 340 ps leaves the most room at both
ends. The synthesis of area at a derate of 1.05 left +87 ps at placement
with ideal clocks, so the setup margins of 10 ps were enough, and no SLVT
cell was added by repair: the layout's 320 SLVT cells are flops that
synthesis chose.


4 Sign-off and record (runs 104 and 105)
========================================

Run 104 is ``make final`` in the level's own build folder, equal byte for
byte to run 102. Its own checks passed, each bad case failed as it must
(``make checks checks-bad``), and so did the views and their checks:

==============================  ==================================================================
Check                           Figure (run 104)
==============================  ==================================================================
clock tree at SS                6,913 sinks 305.8 to 338.4 ps, mean 322.6 ps, skew 32.6 ps; the
                                six memory clock pins 316.8 to 321.4 ps
SLVT                            320 of 61,657 logic cells, 0.52% (plan 2%, limit 25%), all flops
utilization                     46.43% at the floorplan, 50.87% final
scan                            8 of 8 chains shift
reset                           clean; the bad case (kept selection's functional input tied) fails
spare cells                     480 in 32 clusters, none in use, farthest register 18.82 um
Liberty agreement               worst gap +4.1 ps (SS), +2.8 ps (TT), +2.2 ps (FF), limit 10 ps
hand-off SDC                    both modes time again as written; 2 clocks and 482 ports
abutment                        10 sync pin pairs meet, 80 M9 straps continue
sync bus                        register to ``sync_out`` 187.5 ps and ``sync_in`` to register
                                162.1 ps, each of 470 ps
LEF against release 1.2         outline, pins, pin shapes, signal pin order and M9 straps equal
chained bench at 1.0 ns         16 copies swap on one frame inside the window
==============================  ==================================================================

Run 105 is the recorded whole sign-off (``make record``). It ended in
SIGNOFF PASS with 28 checks passed and wrote release 1.5's figures to
``runs/signoff.csv`` in place of release 1.2's. The frozen check has
nothing to judge, since release 1.5 is a new layout.

========================  ==================  ==================
Figure                    Release 1.2         Release 1.5
                          (run 98)            (run 105)
========================  ==================  ==================
setup at SS, func         +68.8 ps            +90.5 ps
setup at SS, shift        --                  +5,199 ps
hold at FF, func, shift   +12.7 ps            +11.9 ps
port skew, clk at SS      --                  17.0 ps (limit 50)
power at TT, delay 0      71.26 mW            54.27 mW
drop VDD / VSS, delay 0   1.43 / 2.49%        0.68 / 0.41%
logic cells (synthesis)   52,332              52,428
cell area                 9,647.5 um2         9,584.6 um2
wire length               548,858 um          518,407 um
mutants caught            --                  29 of 30, control 18 of 20
========================  ==================  ==================

The worst hold path at FF runs from ``scan_in[0]`` into a tap row's scan
input in both modes, as in the flow's functional view (+12.4 ps there).
The surviving mutant of all kinds is the grade's mutant 9 (store 1's gate
test enable inverted), which the gating check catches on a copy of the
RTL (run record 20).


5 Power (runs 105 and 106)
==========================

The power of both releases at TT is listed below in mW: release 1.2 by
its whole sign-off (run 98) and the probe (run 99), release 1.5 by its
recorded sign-off (run 105) and the probe (run 106).

==============================  =========  =========  =========  =========  =========  =========  =========  =========
Group                           1.2,       1.2,       1.2,       1.2,       1.5,       1.5,       1.5,       1.5,     
                                sign-off   delay 0    delay 16   delay 64   sign-off   delay 0    delay 16   delay 64 
==============================  =========  =========  =========  =========  =========  =========  =========  =========
bulk-delay files                11.018     11.018     11.042     11.046     0.258      0.258      5.661      11.047
tap stores                      5.647      5.638      5.638      5.638      0.319      0.258      0.258      0.258
macro powers of the limits      9.000      9.000      9.000      9.000      9.000      9.000      9.000      9.000
registers, lanes                10.807     10.816     10.816     10.816     10.190     10.194     10.194     10.194
registers, window               0.403      0.403      0.403      0.403      0.546      0.545      0.545      0.545
registers, output stage         0.712      0.703      0.703      0.703      0.804      0.794      0.794      0.794
registers, other units          0.258      0.231      0.179      0.236      0.260      0.233      0.181      0.242
data-path logic                 19.428     19.594     19.588     19.612     19.098     19.270     19.264     19.287
repair buffers                  7.289      7.295      7.295      7.297      7.814      7.815      7.815      7.815
clock buffers and gates         5.291      5.286      5.266      5.286      4.883      4.877      4.885      4.950
hold buffers                    0.833      0.790      0.778      0.881      0.850      0.819      0.817      0.885
port buffers                    0.572      0.541      0.541      0.541      0.247      0.218      0.218      0.218
tie, spare, fill, tap, decap    0.001      0.001      0.001      0.001      0.001      0.001      0.001      0.001
Total                           71.259     71.313     71.248     71.460     54.268     54.281     59.633     65.234
==============================  =========  =========  =========  =========  =========  =========  =========  =========

Against release 1.2 at the same delay, the groups moved as listed below,
in mW, on the layouts of runs 98 to 106.

=============================  ============  ============  ==========================================
Group                          Delay 0       Delay 64      Change that took it
=============================  ============  ============  ==========================================
tap stores                     -5.38         -5.38         RTL clock gates, gated branches
bulk-delay files               -10.76        0.00          RTL clock gates (stopped at delay 0)
clock buffers and gates        -0.41         -0.34         tree of BUFx8, no SRAM buffers at leaves
port buffers                   -0.32         -0.32         new layout (481 buffers, smaller drives)
data-path logic                -0.32         -0.33         synthesis of area at a derate of 1.05
registers                      -0.39         -0.38         new layout (lanes -0.62, window +0.14)
hold buffers                   +0.03         0.00          hold repaired to 14 ps after routing
repair buffers                 +0.52         +0.52         repair of the new placement
Total                          -17.03        -6.23
=============================  ============  ============  ==========================================

Release 1.5 draws 54.27 mW on the sign-off's workload, 23.8% below release
1.2's 71.26 mW (aim: 20%), and 65.23 mW at delay 64 by the probe, 8.7%
below release 1.2's 71.46 mW (aim: 8%). The probe reads 0.01 mW above the
sign-off at delay 0. The drop is probed at each power: at delay 0 0.68% on
VDD and 0.41% on VSS (release 1.2: 1.43% and 2.49%), at delays 16 and 64
1.44% and 0.89%, at the first bulk-delay file. With the M5 and M6 VSS
straps over the files, the VSS drop at delay 64 fell by 1.6 points.

The margin at delay 64 is 0.51 mW. Of the 65.23 mW, 11.05 mW is the bulk-
delay files' Liberty clock energy, which the gates cannot stop at delays
32 to 64, and 9.0 mW the limits' macro powers. The repair buffers rose by
0.52 mW; most of them carry the window's decoded symbols to the 16 lanes,
as in the grade (run record 20, section 1).

6 Abstract and the grade
========================

Release 1.2's abstract is the reference of both levels' LEF. ``make
reference-abstract`` exports commit 88e6797 into ``build/reference``,
builds release 1.2 there with that commit's Makefile at eight threads and
copies its LEF, whose SHA-256 is committed in
``release/txps_1_2.lef.sha256`` and checked before every comparison. The
abstract built so equals the one that the checkout of run 97 wrote with
its own ``make views``. The comparison now judges the order of the signal
pins too. Release 1.5 writes the supply pins at other places among them,
which is listed and not judged.

=================================  ==========================================================
Case                               Result
=================================  ==========================================================
release 1.5 (run 104)              outline, 486 pins, pin shapes, signal pin order and the
                                   122 M9 shapes of each net equal
the grade, release 1.4             equal, as before
``sync_in_time[3]`` one track      2 differences in pin shapes, named
east
``sync_in_time[3]`` after          1 difference in pin order, named
``sync_in_time[4]``
the reference with one byte        refused before any comparison (exit 2)
changed
=================================  ==========================================================

Release 1.5's views are written to ``build/txps/views``, so they never
replace the reference.

The grade's files are untouched, and ``make -n GRADE=1200`` of the final
layout, the checks, the views and their checks, the gating check, the
probe and the function checks gives the commands of 88e6797, but for the
content stamps, whose list of constraint files now holds
``txps_flow_1000.sdc``, and the renamed spare plan of the bad case. The
grade therefore reruns every stage, and run 107 rebuilt it on the release
1.5 flow commit with final DEF, netlist and SPEF equal to those of run 96
(``make check-grade-release``). Its bad case, the hash list with one
digit changed, fails on the DEF.

7 CI (run 108)
==============

``.ci/run`` on a clean clone of 217c82c (release 1.5's flow) with an empty
HOME passed 17 of 17 targets in 7.5 minutes, with the build folder at 2.7
GB at the end. The 1.0 GHz stream now builds release 1.5 and runs its
gating check and bad case at 1.0 ns; its final DEF equals run 104's.

8 Release run (run 109)
=======================

Run 109 was ``make signoff`` in a clean checkout of the release commit
a535e0f with an empty build folder, on a host that had never built the
project (15 cores, 47 GB). It ended with exit 0 after 81.6 minutes
(``time``: 428 minutes of user time).

==========================================  ==============================================
Step                                        Result
==========================================  ==============================================
final layouts, side by side (11 minutes)    1.0 GHz level: flow figures of run 104
                                            (+79.7 ps setup, +12.4 ps hold at FF); grade:
                                            +28.5 / +13.6 ps as run 88
release 1.2's abstract from 88e6797         SHA-256 matches ``release/txps_1_2.lef.sha256``
``check-grade-release``, its bad case       DEF, netlist and SPEF equal to release 1.4's
                                            hashes; the changed list fails on the DEF
``signoff run --release``, both levels,     ``txps``: SIGNOFF PASS, 29 passed, record 19 of
side by side (24 minutes)                   19; ``txps_1200``: SIGNOFF PASS, 29 passed,
                                            record 19 of 19
level checks of ``txps``                    clock tree 305.8 to 338.4 ps, skew 32.6 ps;
                                            SLVT 0.52%; 8 of 8 chains; 480 spares, 18.82
                                            um; views, Liberty, hand-off SDC, abutment,
                                            sync-hold, LEF identity and its three bad
                                            cases, gating and its bad case, chain; probe
                                            at delay 64 65.234 mW, drop 1.44 / 0.89%
level checks of ``txps_1200``               clock tree 312.0 to 338.5 ps, skew 26.5 ps;
                                            SLVT 9.00%, as run 88; the same checks and
                                            bad cases, chain at both periods; probe at
                                            delay 64 79.240 mW, drop 1.72 / 1.07%
==========================================  ==============================================

The mutants of both levels were those of runs 105 and 89: survivor 9 in
the whole draw, and the control survivors 96 and 115.

The final DEF, netlist and SPEF of run 104 were not hashed, and that
host's build folder is gone, so run 109's files are known equal to run
104's by their flow figures and the sign-off's recorded figures only. Run
109's files are now hashed in ``release/txps_1_5.sha256`` (written with
``sha256sum``), and ``make check-release-1-5`` compares a new build with
them, with a bad case of one hash changed. ``make signoff`` runs it beside
the grade's comparison, and CI after its final layout. Both passed, and
both bad cases failed, on run 109's files.

9 Release 1.3 at delay 16 (run 110)
===================================

The README's table of the grade lacked release 1.3 at delay 16. Release
1.3 was built again from a checkout of 975b9b5 (``make GRADE=1200 final``)
and measured with the probe at 0.833 ns (``make GRADE=1200 power-probe
POWER_DELAY=16``): 87.52 mW, between its 87.59 mW at delay 0 and 87.73 mW
at delay 64 (run 71), since every memory takes every clock edge in that
release. The column is in the README.

10 CI (run 111)
===============

``.ci/run`` on a clean clone of 72e6f89 with an empty HOME, on the host of
run 109, passed 19 of 19 targets in 8.1 minutes, with the build folder at
2.7 GB at the end. Its final DEF, netlist and SPEF of the 1.0 GHz level
matched ``release/txps_1_5.sha256`` (``make check-release-1-5``), and the
bad case of one hash changed failed on the DEF.

11 Not checked
==============


- The gating check reads RTL simulation at 1.0 ns, not the final netlist.
- The hold margin of +11.9 ps at FF is not checked in flat timing of a
  chip, which the closing guide of the sign-off command reads 4 to 6 ps
  worse than the block alone.
- The power at delay 64 meets its aim by 0.51 mW. The probe drives random
  symbols and random taps, and glitch power is not counted.
- The reference hashes of the grade are those of its build from 88e6797
  on the host of run 96; run 109 rebuilt them equal on another host. Runs 94 and 95 found that commit's and acae641's
  grade equal to run 88's on the host of that time; run 88's own files were
  not hashed then.
- ``flow/clock_repair_1000.tcl`` repeats six lines of the grade's
  ``flow/clock_repair_1200.tcl``, which stays as it is so that the grade's
  layout cannot move.
