.. =============================================================================
.. 20_power_recovery.rst: 1.2 GHz grade, power recovery
.. =============================================================================

==============================================================
Runs 70 to 89: 1.2 GHz grade, power recovery (release 1.4)
==============================================================

1 Release 1.3 by group (runs 70 and 71)
=======================================

Run 70 rebuilt the grade's release 1.3 layout from a clean checkout of
975b9b5 (``make GRADE=1200 final``, 4 minutes on this machine) and ran its
whole sign-off. It ended in SIGNOFF PASS with 29 checks passed, the record
comparison with ``runs/signoff.csv`` among them (19 of 19 items), in 27
minutes at eight threads with 7.2 GB at most. ``scripts/power_groups.py``
splits the sign-off's per-instance power (``power/instances.tsv``, workload
run, 1,278 to 4,888 ns, TT) by group. The macro power of the limits is not
in that table, since the sign-off adds it to each macro copy, and stands as
a group of its own. The groups add up to the sign-off's 87.50 mW.

Run 71 measured the same layout with the power probe (``make GRADE=1200
power-probe``), a stream of random symbols at a set bulk delay from a probe
bench of its own (``tb/probe/txps_power_tb.sv``), with the sign-off's own
power and drop checks at TT.

The split of release 1.3 is listed below in mW.

===============================  ============  ===========  ===========  ======
Group                            Sign-off      Probe,       Probe,       Cells
                                 (run 70)      delay 0      delay 64
===============================  ============  ===========  ===========  ======
bulk-delay files (Liberty)       13.191        13.191       13.229       2
tap stores (Liberty)             6.734         6.724        6.724        2
macro powers of the limits       10.800        10.800       10.800       --
registers, lanes                 12.331        12.334       12.334       4,432
registers, window                0.947         0.950        0.950        162
registers, output stage          1.548         1.540        1.540        347
registers, other units           0.303         0.272        0.281        2,104
data-path logic                  23.868        24.055       24.077       44,978
repair buffers                   9.675         9.702        9.702        5,125
clock buffers and gates          6.225         6.221        6.220        535
hold buffers                     1.266         1.226        1.299        4,800
port buffers                     0.606         0.577        0.577        473
tie, spare, fill, tap, decap     0.001         0.001        0.001        84,280
Total                            87.497        87.591       87.734
===============================  ============  ===========  ===========  ======

Release 1.3 draws the same power at every delay, 87.52 mW at delay 16 as
well, because each memory takes every clock edge and its Liberty energy is
almost all clock-pin energy (3.36 mW per store and 6.6 mW per file at
1.2 GHz). The probe reads 0.09 mW above the sign-off at delay 0. Its fully
random symbols add 0.19 mW to the data path, where the workload sends
saturating patterns in part of its window. The workload's AHB writes,
version loads and sync bus toggling, which the probe leaves out, add
about 0.1 mW the other way. The drop is 1.72% on VDD and 1.07% on VSS at
every delay, at the first bulk-delay file.

Of the 8.8 mW that the plan sets as the aim at delay 64 (10% of 87.73 mW),
the tap stores give 6.7 mW. The rest must come from the flow: the repair
buffers, 8.6 mW of which (2,685 cells) drive the window's decoded symbols
to the 16 lanes, the clock tree, whose 439 BUFx12 buffers drew 4.96 mW,
and the hold buffers.

2 Clock gates of the memories (RTL)
===================================

Each tap store is clocked through a gate of its own, open in the cycles in
which the version loader or a register access enables the store. The first
bulk-delay file is clocked at delays 1 to 64, the second file and the relay
register at 32 to 64 (specification, section 9.8). The grade's bench passes
16 of 16 runs on the new RTL at 0.833 ns.

A gate stuck open changes no pin, so the gating check (``make GRADE=1200
check-gating``) reads the simulated activity of the bench's workload and
bulk-delay runs through a monitor bound into the design. On the workload
run each store was clocked 88 and 86 times in 147,460 clk cycles, every
time with its chip enable high. On the bulk-delay run the first file's
clock pins rose at every visited delay from 1 to 64 and at none at delay
0, the second file's and the relay register's at every visited delay from
32 to 64 and at none below. With the second file's gate forced open at
delays 1 to 31 (``check-gating-bad``) the check fails with one finding for
each visited delay of that band. The bench's run visits 0 to 5, 30 to 34,
40 and 62 to 64, so a gate that is wrong only at other delays is not
seen (section 11 adds a sweep of every delay). Five RTL faults of the gate enables (each enable stuck open, the
second gate on the first file's enable) passed the bench and failed the
check.

The 1.0 GHz level keeps the release 1.2 RTL: ``release/rtl_1_4.diff`` gives
back the release 1.3 RTL, and ``make start-rtl`` the release 1.2, 1.1 and 1.0
RTL, each equal to its release commit's. The 1.0 GHz level's design file
now names the release 1.2 RTL, so its bench, coverage, mutants, ``rtl`` and
``equiv`` checks read the RTL that its layout implements.

=====================================  ===============================================
Check                                  RTL read
=====================================  ===============================================
Grade: every check of its sign-off     ``rtl/`` (``designs/txps_1200.json``)
1.0 GHz: ``bench``, ``coverage``,      the release 1.2 RTL (``design.json``, files
``mutants``, ``rtl``                   under ``build/txps/rtl_1_2``)
1.0 GHz: ``equiv``                     the release 1.2 RTL, synthesized (``make
                                       fix-synth``), against the final netlist
1.0 GHz layout                         release 1.0 RTL, then the 1.1 and 1.2 ECOs
=====================================  ===============================================

``make final`` on this commit rebuilt the 1.0 GHz level's start, release
1.1 and final DEF, netlist and SPEF equal byte for byte to those rebuilt
from 975b9b5, which run 69 found equal to release 1.2's own.

3 Gated memory clock branches (runs 72 to 74)
=============================================

Release 1.3 took the memory clock pins off their nets before the tree and
hung each on a buffer at a register leaf after it. Behind a gate that net
has no register leaf, so the flow now takes each memory gate's clock input
off ``clk`` before the tree, and builds a branch for it afterwards
(``flow/clock_gated_memories.tcl``).

=====  ====================================  ======================================================
Run    Branch                                Result
=====  ====================================  ======================================================
72     gate and buffer beside the memory,    pins at 353 to 358 ps estimated (aim 352.5); the trunk
       fed from the best trunk net           nets' stubs made the registers 6.3 ps later on average;
                                             108 sinks over 350 ps; func hold at FF -5.5 ps on
                                             the sample ports, whose reference register lies
                                             under those trunks
73     gate (and buffer) beside the feed     pins at 391 to 419 ps estimated: the gate's weak
       net's driver                          output drives the wire to the memory
74     tap buffer beside the feed net's      pins at 346 to 363 ps estimated; registers 1.4 ps
       driver, gate and buffer beside the    later; func hold at FF +10.3 ps after the tree
       memory
=====  ====================================  ======================================================

Routed and extracted, the pins of run 74's branches landed 10 to 46 ps
earlier than estimated, the more the longer the branch, against 20 to 23
ps for the registers. ``flow/route_repair.tcl`` therefore sizes each
branch's tap buffer and pin buffer again on the extracted wires, to the
register mean. The CTS step aims the branches 15 ps ahead of the mean.

4 Hold at FF
============

In release 1.3 the worst hold path ran from ``u_bulk_delay.write_address[4]``
to the first file's read address. Its file was clocked 38 ps after the
counter at FF (229.4 against 191.1 ps), since its clock pin hung two
buffers below a register leaf's parent, and the file's typical view asks
50 ps of hold. The repair after routing, aiming at 8 ps, inserted 90 hold
buffers elsewhere and left that endpoint at 6.3 ps (``RSZ-0064``, unable
to repair within margin), and the sign-off's own extraction read the path
1.3 ps shorter, hence +5.0 ps. With the memory branches at the register
mean, the files are no longer late, and the repair after routing aims at
14 ps: the 10 ps that the sign-off must read, the 1.3 to 1.8 ps by which
its extraction read hold shorter than the flow's, and 2 ps besides.

5 Flow levers (runs 75 to 87)
=============================

Each lever was measured with the sign-off's power check on the locked
workload at delay 0 (its figure), and the last ones also with the probe at
delay 64. Figures are in mW at TT, with the macro powers of the limits.

=====  ==============================================  ==========  ==========  ==================================
Run    Change                                          Delay 0     Delay 64    Other effect
=====  ==============================================  ==========  ==========  ==================================
74     gated memories, tap buffer branches, BUFx12     67.64       --          clock buffers 6.57 mW
       tree
75     tree of BUFx8                                   66.49       --          clock 5.58 mW; skew 26.8 ps;
                                                                               earliest sink 299.3 ps
76     tree of BUFx4 to BUFx12, sized by load          66.58       --          clock 5.38 mW; skew 39 ps; a
                                                                               memory pin at 355.6 ps
77     setup margin 25 ps after the tree (tree of      --          --          placement unchanged (5,454 repair
       BUFx4 to BUFx12)                                                        buffers); memory pins 288.8 ps
78     timing-driven placement off                     --          --          13,307 repair buffers after the
                                                                               tree, setup +9.8 ps; stopped
79     run 76 with the memory branches sized after     --          --          mean 339.6 ps, skew 54.3 ps,
       routing                                                                 registers up to 355.0 ps
80     tree of BUFx8, root aimed at 350 ps, branches   66.47       --          every clk sink 317.1 to 344.0 ps;
       sized after routing                                                     sign-off +56.0 / +17.3 ps
81     run 80 with the threshold recovery restored     --          --          SLVT 6,452 to 6,190
82     hold margin 12 ps after the tree, BUFx8 at      66.43       --          hold buffers 0.70 mW, but 770
       every tree root                                                         clock cells drew 6.12 mW
83     placement keeps only its late repair pass       --          --          6,558 repair buffers after
                                                                               placement, against 5,454; stopped
84     run 80 with hold margin 12 ps after the tree    66.15       79.34       2,076 hold buffers (0.64 mW);
                                                                               sign-off +52.3 / +12.6 ps
85     RTL clock gates held at ICGx1                   --          --          773 clock buffers after the tree,
                                                                               against 525; stopped
86     run 84 with setup margin 25 ps after the tree   --          79.22       sign-off +44.7 / +10.7 ps
87     run 86, recovery margin 15 ps, hold margin      --          79.24       sign-off +44.3 / +12.7 ps
       14 ps after routing
=====  ==============================================  ==========  ==========  ==================================

Run 74 already took 19.9 mW off the sign-off's figure, all from the
memories (stores 6.73 to 0.26 mW, files 13.19 to 0.26 mW). Of the flow
levers, the tree of BUFx8 gave 1.0 mW and the lower hold margin 0.3 mW.
The mixed tree saved 0.2 mW more than BUFx8, but its skew put sinks
outside the window (runs 76 and 79). The power recovery with downsizing
(``repair_timing -recover_power`` without ``-skip_size_down``) changed no
cell, and took back its buffering, in runs 79 and 80.

The repair buffers on the window's decoded symbols (7.8 mW in run 74) are
placed by the timing-driven placement, whose first pass buffers a rough
placement. Neither placement without timing (run 78) nor keeping only its
late pass (run 83) lowered their number, and a lower setup margin after
the tree (runs 77, 86) did not touch them, because they stand before the
tree. The lanes' registers drew 0.34 mW more with the BUFx8 tree than with
BUFx12, from the slower clock edges at their pins.

6 Release layout and sign-off (runs 88 and 89)
==============================================

Run 88 is ``make GRADE=1200 final`` from the committed settings of run
87: its DEF and netlist equal run 87's byte for byte. Run 89 is its whole
sign-off with ``--record`` (``make GRADE=1200 record``), which ended in
SIGNOFF PASS with 28 checks passed and wrote the grade's figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 280 s
   PASS  clocks       16 of 16 items passed, 792 s
   PASS  gatesim      24 of 24 items passed, 1177 s
   PASS  mutants      2 of 2 items passed, 1378 s
   PASS  ir           2 of 2 items passed, 1433 s
   SIGNOFF PASS txps_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The grade's figures before and after are listed below.

==================================  =============================  =============================
Figure                              Release 1.3 (runs 67, 70)      Release 1.4 (runs 88, 89)
==================================  =============================  =============================
Setup at SS, TT, FF (func)          +56.4, +86.8, +99.6 ps         +44.3, +84.9, +100.8 ps
Setup in shift at SS                +5,356 ps                      +5,300 ps
Hold at FF (func and shift)         +5.0 ps                        +12.7 ps
Clock skew, port skew (sign-off)    24.2, 10.8 ps                  26.9, 18.3 ps
``clk`` sinks at SS (own check)     307.9 to 339.1 ps              312.0 to 338.5 ps, memory pins
                                                                   325.5 to 334.1 ps
Power at TT, workload (delay 0)     87.50 mW                       66.05 mW
Power at TT, probe at delay 64      87.73 mW                       79.24 mW
Drop, workload (VDD, VSS)           1.72%, 1.06%                   0.63%, 0.64%
Drop, probe at delay 64             1.72%, 1.07%                   1.72%, 1.07%
SLVT share (own check)              10.63%                         9.00% (5,454 of 60,571)
Logic cells, registers              52,229, 7,045                  52,240, 7,045
Coverage, mutants                   100%; 30 of 30, 18 of 20       100%; 29 of 30, 18 of 20
==================================  =============================  =============================

The setup margin at SS fell by 12.1 ps, since repair after the tree now
aims at 25 ps, and stays above the sign-off's bar. The drop at the
workload fell with the files' current, and at delay 64 it is that of
release 1.3, at the first bulk-delay file.

The own checks, the views and their checks passed on run 88: clock tree,
SLVT, utilization (46.49%), scan flush (8 of 8 chains), reset, spares
(480 in 32 clusters, farthest register 18.49 um), Liberty agreement (worst
+4.7 ps at SS, +3.1 ps at TT, +2.6 ps at FF), the hand-off SDC of both
modes, the abstract against release 1.2's, the abutment of two copies,
``sync-hold`` (241.2 and 166.7 of 387 ps, the path 390.6 of 803 ps), the
chained copies at both periods, and the gating check with its bad case.

7 Power to budget (runs 71 and 88)
==================================

The power probe at delays 0, 16 and 64 on the layout of run 88, against
release 1.3's, is listed below in mW, split by group as in section 1.

============================  ==============  ==============  ==============  ==============
Group                         Release 1.3,    Release 1.4,    Release 1.4,    Release 1.4,
                              delay 64        delay 0         delay 16        delay 64
============================  ==============  ==============  ==============  ==============
bulk-delay files              13.23           0.26            6.75            13.22
tap stores                    6.72            0.26            0.26            0.26
macro powers of the limits    10.80           10.80           10.80           10.80
registers                     15.10           15.56           15.50           15.57
data-path logic               24.08           23.59           23.59           23.62
repair buffers                9.70            8.73            8.73            8.73
clock buffers and gates       6.22            5.58            5.60            5.65
hold buffers                  1.30            0.65            0.64            0.73
port buffers                  0.58            0.66            0.66            0.66
Total                         87.73           66.08           72.52           79.24
Drop, VDD and VSS             1.72%, 1.07%    0.63%, 0.63%    1.72%, 1.07%    1.72%, 1.07%
============================  ==============  ==============  ==============  ==============

The power to budget for a copy, at delay 64, is 79.24 mW, 9.68% below
release 1.3's 87.73 mW by the same probe. The aim of 10% (78.96 mW) is
missed by 0.28 mW. The tap stores gave 6.46 mW and the flow 2.02 mW: the
repair buffers 0.97, the clock tree 0.57, the hold buffers 0.57 and the
data path 0.46 mW, less 0.47 mW that the registers drew more behind the
slower edges of the BUFx8 tree and 0.08 mW of port buffers.
What remains is set by the files' Liberty clock energy, which delay 64
needs, and by the 8.7 mW of repair buffers on the window's broadcast,
which no placement or repair setting tried in section 5 lowered. The item
stands in ``signoff/pending`` with this figure.

8 Gating and mutants
====================

The sign-off's mutants of run 89 caught 29 of 30 in the whole draw and 18
of 20 in control logic. The new survivor, number 9, inverts the test
enable of tap store 1's clock gate, which opens the gate in every cycle
and changes no pin. The locked bench cannot see it. The gating check,
run on a copy of the RTL with that change, fails with 147,371 clock edges
of store 1 with its chip enable low on the workload run, while both bench
runs pass. The two control survivors are those of release 1.3 (numbers 96
and 115), listed in the README.

9 Not checked
=============

- The probe's stimulus is a stream of random symbols with random taps; a
  real filter's taps and a frame pattern of the chip were not tried.
- Glitch power is not counted, since the activity comes from a run
  without cell delays.
- The gating check runs on RTL only. Since section 11 its sweep visits
  every delay, each from a reset; a DELAY write without a reset is met
  only at the delays that the bench's bulk-delay run writes.
- Hold at FF of +12.7 ps is not checked in flat timing of a chip.

10 Release run (run 90)
=======================

Run 90 is ``make signoff`` in a clean checkout of the release commit
acae641, with an empty build folder. It built both final layouts side by
side in 17 minutes: the grade's DEF, netlist and SPEF equal run 88's, and
the 1.0 GHz level's start, release 1.1 and final DEF, netlist and SPEF
equal those built from 975b9b5 (release 1.2's, run 69). The two sign-offs
under ``--release`` then ran side by side, on seven cores each, 8.6 GB at
most:

.. code-block:: text

   SIGNOFF PASS txps_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS txps: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's ``record`` check passed 19 of 19 items against run 89, and the
1.0 GHz level's 19 of 19 against its recorded figures of release 1.2, with
``frozen`` 20 of 20. Each level's own
checks, views and their checks followed and passed, for the grade also
``check-lef-identity``, ``chain-periods``, ``check-gating``, its bad case,
and the power probe at delay 64 (79.24 mW, drop 1.72% and 1.07%). The
command ended with exit 0 after 75 minutes. Its figures equal those of
runs 88 and 89.

CI (``.ci/run``) from a clean clone of acae641 with an empty HOME passed 15
of 16 targets in 12.7 minutes. The 1.0 GHz level's function checks now
read the release 1.2 RTL that ``make start-rtl`` writes, and the flow
beside them ran ``start-rtl`` at the same time, so that one copy collided
with the other's (``cp: cannot create regular file ... File exists``).
Commit 78c01df copies each changed file under a name of its own and renames
it into place. On that commit CI passed 16 of 16 targets in 11.3 minutes,
the grade's gating check and its bad case among them.

11 After the release: CI disk and a sweep of every delay (runs 91 to 95)
========================================================================

CI on 4f56fee, on a host other than this machine, stopped after 310 s with
``No space left on device`` while the 1.0 GHz level's ECO synthesis wrote
its stages, and 7 of its 16 targets failed. Run 91 is the same ``.ci/run``
in a clean clone of 4f56fee here: it passed 16 of 16 in 21 minutes, and
its build folder, read every 15 s, grew to 9.8 GB at its end and stood at
5.8 GB when the 1.0 GHz start layout was written, where the other host's
run stopped. Of the 9.8 GB, 3.1 GB were the per-stage databases, layouts,
DEF and SPEF in the layout tool's results folders, which every stage of the
project's flow copies in again from its own stage folder, and 2.0 GB the
simulator's compiled images (1.4 GB for the chained bench).

``make ci`` now sets ``FLOW_SCRATCH=drop``: each stage of both levels'
flows, the release 1.1 ECO and the release 1.2 fix empties its results
folder of those files once it has copied out its own, the ECO drops its
patch SPEF, and the metal ECO its patched, scratch and routed DEF, which no
later step reads (commits 4bf0253 and 45c7017). After each CI target the
simulator images of that target's own stream are dropped; the chained
bench's failing case compiles again, about 50 s more on the grade's
cores. ``make ci`` prints the disk at its start and end. Runs 92 (4bf0253)
and 93 (1be734c) passed 16 of 16 in 22 and 21 minutes, with the build
folder, read every 5 and 3 s, at most 4.6 and 4.0 GB (3.7 GB at the end).
The flows under ``make`` without that setting keep every file as before.

The gating check's bulk-delay run, from the locked bench, visits 14 of the
65 delays. Commit 1be734c gives the power probe bench a sweep
(``+test=sweep``): the power run's stream, 128 cycles after the filter has
filled, at each delay from 0 to 64 in turn, each from a reset of both
domains, with every sample checked against the bench's reference filter and
the latency of 7 cycles plus the delay. ``check-gating`` runs it with the
monitor bound in (7 to 14 s) and then also wants each file's clock pins to
rise at every delay that uses the file. In run 93 the first file's read and
write clocks rose 318 to 446 times at each delay from 1 to 64 and never at
delay 0 (23,911 clk edges there, the loads and resets among them), the
second file's and the relay register's at each delay from 32 to 64 and at
none below; each store was clocked only with its chip enable high (520
edges each). With the second file's gate forced open at 1 to 31 the sweep
fails with 31 findings, one at each of those delays, and
``check-gating-bad`` requires the one at delay 10; a copy of that log with
the first file's read clock taken out at delay 40 fails with the finding
that the file was idle there. The power run's stimulus is unchanged: its
measure length became an argument, and the counters that it now sets at its
start held those values already.

None of these commits changes a layout. Run 95 built both levels' finals in
a clean checkout of acae641. Run 94, ``make GRADE=1200 final`` on 1be734c,
gave the grade's DEF, netlist and SPEF equal to run 95's (GDS equal but for
its date stamps), and the power probe at delay 64 gave 79.240 mW with drop
1.721% and 1.065%, as in run 88. In run 93 the 1.0 GHz level's start,
release 1.1 and final DEF, and its final netlist and SPEF, equal run 95's.
