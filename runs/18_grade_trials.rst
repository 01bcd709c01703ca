.. =============================================================================
.. 18_grade_trials.rst: 1.2 GHz grade, trials and closure plan
.. =============================================================================

==============================================================
Runs 54 to 60: 1.2 GHz grade, trials and closure plan
==============================================================

1 Trials
========

Each trial below starts from a cause that the baseline (run 53, run record
17) showed, and needs neither an RTL nor a testbench change. Each was judged
at global routing with ``make GRADE=1200 report-classes CLASS_STAGE=groute``,
and each keeps the settings of the one before.

=====  ==========================================================  ==========================================
Run    Change                                                      Cause in the baseline
=====  ==========================================================  ==========================================
54     The slot clock gates of the sample registers and            sample registers 24 to 30 ps after the
       ``smp_valid`` leave the tree two buffers up, each group     mean arrival, at the end of the gated
       with a buffer of its own beside the leaf buffer that it     branches; sample ports +12.8 ps
       replaces (``flow/clock_early.tcl``, POST_CTS_TCL)
55     Repair may take SLVT cells, and aims 40 ps past every       every data-path class within 12 to 30 ps
       setup requirement (SETUP_SLACK_MARGIN = 40)                 of zero, cell delay 95% of each path
56     M5 and M6 VSS straps over each bulk-delay file, from the    the file's drop at 1.0 GHz, 2.49% of VSS,
       middle of its stripes to the M9 VSS strap that crosses it   mostly along 1.7 um of M4 stripe and one
       (``flow/pdn.tcl``, GRID_FILE_STRAPS)                        stack (run record 8)
=====  ==========================================================  ==========================================

The results at global routing, setup at SS and hold at FF in ps, are listed
below beside the baseline.

=================================  ===========  ===========  ===========  ===========
Class                              53 base      54 branch    55 Vt plan   56 grid
=================================  ===========  ===========  ===========  ===========
stage 1                            +17.3        +14.8        +62.6        +62.3
stage 2                            +93.0        +78.4        +127.3       +118.2
final adder                        +27.3        +9.5         +53.9        +56.8
output stage                       +497.0       +488.1       +530.7       +534.8
configuration                      +83.4        +23.5        +83.4        +75.9
``cfg_shift`` to sample registers  +30.4        +10.3        +82.7        +76.1
sample ports                       +12.8        +40.7        +37.7        +39.6
symbol ports                       +119.6       +90.3        +119.1       +100.7
sync bus                           +126.1       +65.0        +125.4       +127.7
``rst_n`` (false, section 2)       -366.3       -412.7       -274.4       -274.6
hold at FF, worst class            +18.4        +2.9         -1.9 (1)     -8.5 (1)
SLVT cells                         380 (0.58%)  453 (0.68%)  6,522        6,109
                                                             (10.21%)     (9.63%)
gcell edges over capacity          233          282          41           39
=================================  ===========  ===========  ===========  ===========

Run 54 shows finding G1 of the design review as it stands: the branch moved
28 ps to the sample ports and took 20 ps from ``cfg_shift`` to the sample
registers, whose sum grew by 8 ps only. Repair, which stops at zero, spent
the rest on other paths (the final adder fell to +9.5 ps). With the margin
of run 55 both sides of the sample registers keep more than 37 ps, and every
data-path class gains 30 to 45 ps. Repair took 6,100 to 6,500 SLVT cells for
it, under 11% of the cells, against the limit of 25%. With fewer buffers the
global routes left 41 gcell edges over capacity instead of 233. Run 56
leaves timing within the spread between runs (3 to 10 ps either way).

The SLVT cells of run 56 are listed below by the class of the worst setup
path through them. Cells that lie on no endpoint's worst path are counted
apart, and cells shared with the false ``rst_n`` paths count there.

===============  =====
Class            SLVT
===============  =====
stage 1          1,324
sample ports     695
final adder      408
``rst_n``        319
input to window  153
taps             135
stage 2          103
others           34
on no worst      2,938
path
===============  =====

2 ``rst_n`` through the reset bypass
====================================

The one failing class of every run is ``rst_n`` into the clk registers,
through the consensus input of the OA222 that synthesis makes of the reset
bypass (run record 17, section 3.1). Run 57 synthesized the grade with the
net ``reset_n`` held whole (``set_dont_touch``) in a scratch copy of the
synthesis script: the bypass was again one OA222 with the consensus term,

.. code-block:: text

   OA222x2 _063848_  A1 = !test_mode  A2 = X  B1 = test_mode  B2 = Y  C1 = X  C2 = Y

and the estimated slack fell from -12.4 to -78.1 ps, since the kept net
serves its 179 loads unbuffered. Synthesis settings therefore cannot close
this class. It needs the RTL (section 4).

3 Hold
======

Hold at FF after global routing is met by every class in runs 53 and 54.
With SLVT cells (runs 55 and 56) one endpoint each misses: in run 56 the
scan input of a final adder register, fed from a sample register of the
early branch, which the clock reaches 51 ps before the adder's register at
FF. The flow repairs hold at the tree and again after detailed routing with
a 20 ps margin, and no route was run here.

4 Closure plan
==============

The grade is to be closed from the settings of run 56 with the changes
below, in this order. The latency stays 7 cycles, the bench's figure.

.. list-table::
   :header-rows: 1
   :widths: 14 46 24 16

   * - Class
     - Fix
     - Expected gain
     - RTL
   * - ``rst_n``
     - The reset bypass behind a wrapper of kit cells that synthesis keeps,
       as the clock gates are: a NAND2 on ``test_mode`` and ``rst_n``, which
       ``test_mode`` at 0 closes in the timer, a NAND2 on the inverted
       ``test_mode`` and the synchronized reset, and a NAND2 joining them.
       The same for the ``hclk`` domain's bypass.
     - The class leaves. Only the synchronizer's first stage sees ``rst_n``.
     - yes; no register moves
   * - sample ports
     - The early branch of run 54 with the margin of run 55. The flop, its
       inverter and the port buffer are SLVT (695 cells). The sample
       registers stay within 22 ps of the mean, inside the sign-off's
       window for port registers.
     - +38 to +40 ps at global route. Detailed routing gave the 1.0 GHz
       level 20 to 45 ps more.
     - no
   * - ``cfg_shift`` to sample registers
     - Shares the early branch's cost with the ports (finding G1). The
       margin keeps both above 35 ps.
     - +76 to +83 ps
     - no
   * - final adder
     - Repair margin and SLVT (408 cells). If routing takes more than
       40 ps, the top carry levels move into the output stage, which has
       490 ps to give: ``total`` is held in two parts and the carry joins
       them before the shift.
     - +54 to +57 ps. The move frees about 150 ps.
     - only if the routed slack misses
   * - stage 1
     - Repair margin and SLVT (1,324 cells). If routing takes more than
       40 ps, the stage 1 registers move one compressor level up
       (FIRST_LEVELS from 4 to 3), into stage 2, which has 118 ps.
     - +62 ps. One level is about 40 to 60 ps.
     - only if the routed slack misses
   * - hold
     - Scan chains restitched after the early branch is built, so that no
       chain runs from an early register into a late one, and hold repair
       after detailed routing.
     - The two endpoints of runs 55 and 56 met.
     - no
   * - static drop
     - The straps of run 56 over the bulk-delay files.
     - VSS from 2.99% to 0.99% on the release layout (section 5); VDD
       stays at 1.72%.
     - no

The SLVT share of run 56 is 9.63% of the cells. The plan keeps it under 12%.

5 Static drop and power
=======================

The drop check needs extracted wires and the workload at the grade's
clock, so the grade's unrouted layouts cannot be judged (the command found
no routed net on the tree of run 56). The drop was therefore judged on the
routed layout of release 1.2, whose grid is the grade's apart from the
straps of run 56, with the grade's configuration: the workload at
0.833 ns and the counted macro power of 3.6 and 1.8 mW (run 58, ``make
GRADE=1200 drop-release``). Run 59 (``drop-macros``) counts 1 uW for each
macro instead, since the command takes no zero, and run 60 (``drop-grid``)
copies the supply wiring that run 56 added and took out into the release
layout with ``scripts/grid_probe.py``. Its signal wires are unchanged, so
that layout serves the drop analysis alone. The worst point of each rail is
listed below.

=====  ==========================================  =======================  =========================
Run    Layout and macro power                      VDD                      VSS
=====  ==========================================  =======================  =========================
58     release 1.2 grid, 3.6 and 1.8 mW            1.72%, 12.0 mV at the    2.99%, 20.9 mV at the
                                                   first bulk-delay file    first bulk-delay file
59     release 1.2 grid, 1 uW                      1.35%, 9.4 mV, the same  2.35%, 16.4 mV, the same
60     straps of run 56, 3.6 and 1.8 mW            1.72%, 12.0 mV, the      0.99%, 6.9 mV at a hold
                                                   same                     buffer; the file 6.4 mV
=====  ==========================================  =======================  =========================

At the release grid the worst VSS point lies at each bulk-delay file, 14 mV
above the cells beside it (6.9 mV). The counted 1.8 mW of the file gives
4.5 mV of the 20.9 mV, and the file's own current from its Liberty view on
the workload gives most of the rest, which the analysis feeds in at the
middle of the file's stripes. The straps of run 56 land beside that middle
and take the file's VSS point from 20.9 to 6.4 mV. VDD, whose M9 strap
crosses the stripes near their middle, stays at 1.72%. The figures depend on
where the analysis feeds the files, since the macros have no power view.

The power at TT on the sustained stream, 1,278 to 4,888 ns of the workload
at 0.833 ns, was 85.49 mW in run 58 (71.26 mW at 1.0 GHz, run 51), of which
46.56 mW internal, 27.55 mW switching, 0.58 mW leakage and 30.72 mW in the
macros (10.8 mW of it counted). The SLVT cells of run 56 add little:
``scripts/leakage.py`` sums the standard cells' Liberty leakage at TT as
0.122 mW on the tree of run 53 and 0.226 mW on that of run 56. The grade's
power at TT on the sustained stream is therefore expected near 86 mW.

6 Sign-off items run
====================

The CI run on commit 6368c5e, from a clean checkout, gave these lines for
the grade (``make ci``, its ``ci-grade`` part). The placed DEF equals that
of run 56.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 21 s
   PASS  bench        16 of 16 items passed, 95 s
   figures: bench_stream_start_ns=1278 bench_symbols_per_cycle=8 bench_latency_cycles=7 bench_workload_end_ns=4888

   signoff run signoff/txps_1200.toml --early build/txps_1200/place/txps.def
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 11 s
   PASS  constrained  19 of 19 items passed, 155 s
   PASS  exceptions   3 of 3 items passed, 155 s
   PASS  sdc          21 of 21 items passed, 156 s

   check_floorplan: floorplan utilization 46.48% (target 46.0%)
   check_floorplan: PASS (0 failures)

The equivalence check of the placed netlist against the RTL passed in the
same run.

7 Not checked
=============

Nothing was routed in detail, and nothing of the grade was signed off
beyond the function checks and ``--early``. The slack figures are estimates
at global routing, the SRAM arcs rest on typical views with a 10% derate,
and the spread between runs of equal intent was 3 to 10 ps.
