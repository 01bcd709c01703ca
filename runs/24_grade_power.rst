.. =============================================================================
.. 24_grade_power.rst: the grade's power at bulk delay 64, release 1.8
.. =============================================================================

=================================================================
Runs 136 to 147: the grade's power at bulk delay 64 (release 1.8)
=================================================================

1 Figure to meet
================

The grade's power to budget per copy, at TT and bulk delay 64 by the power
probe (``make GRADE=1200 power-probe POWER_DELAY=64``), has an aim of at
most 78.96 mW, 10% below release 1.3's 87.73 mW by the same probe. Release
1.4 missed it at 79.24 mW, which was the figure on record while the aim
stood missed. Release 1.7 read 80.138 mW on its new layout (run 133),
above that figure. A new layout or an ECO had to bring the grade to at most
79.24 mW with the aim still the target, and keep every other figure of
release 1.7: setup at SS with OCV, hold at least +10 ps at FF, every
``clk`` sink within 300 to 350 ps at SS, skew at most 80 ps, SLVT within
the plan's 12%, drop within 3% per rail, Liberty agreement, the abstract,
abutment, ``sync-hold``, the chained bench, spares and the gating check.
The 1.0 GHz level stays as released in 1.7.

The probe's split of release 1.7, in mW: bulk-delay files 13.226, macro
powers of the limits 10.800, tap stores 0.258, lane registers 13.036,
window registers 0.940, output registers 1.685, other registers 0.294,
data-path logic 23.833, repair buffers 8.453, clock buffers and gates
5.996, hold buffers 1.002, port buffers 0.611. The files and the limits'
macro powers (24.28 mW) are fixed by the delay and the limits, and leakage
is 0.66 mW, so the rest is the dynamic power of the cells and wires.

2 Registers of size 4
=====================

The probe's table of release 1.7 holds 424 registers of size 4 at SLVT
(``SDFHx4_ASAP7_75t_SL``) and 3 at LVT, with a mean internal power of
4.78 uW each against 1.52 uW for the 6,353 registers of size 1: the 299
sample registers of ``u_output``, 121 of the window's decoded symbols, 3 of
``u_regs.cfg_shift``, ``smp_valid`` and 3 lane registers. None is in the
synthesized netlist; repair after placement and the tree took them for
their shorter clock to output delay. The kit's Liberty at TT gives the
clock pin of size 4 about 1.6 times the internal energy of sizes 1 to 3
(the middle entry of the falling-edge table, 0.86 against 0.53 at LVT,
1.04 against 0.63 at SLVT), and a clock pin capacitance of 0.65 fF
against 0.48 to 0.51 fF, and that energy is drawn every cycle. Size 3 is
the largest of the others and is narrower, 1.458 against 1.674 um.

On release 1.7's final layout, with the masters swapped in the timer
alone, the worst setup path at SS in the flow's constraints fell from
+29.0 to +9.3 ps, at the sample outputs: the clock to output delay of size
3 is about 20 ps longer into the same 2 fF (66.8 against about 47 ps). The
decoded symbols kept +45 to +70 ps.

3 Register ECO (run 136)
========================

The power ECO is a new stage of the grade's flow on the repaired layout
(``flow/power_eco.tcl``, ``make GRADE=1200 power-eco``), and the final
layout starts from it. Route repair's procedures for the extracted timing,
the placing and routing of changed cells and the last hold pass moved to
``flow/repair_common.tcl``, which both stages source. Run 136 rebuilt both
levels from their routed layouts with that file: the grade's repaired
database is equal byte for byte to release 1.7's, and the 1.0 GHz level's
final DEF, netlist and SPEF equal ``release/txps_1_7.sha256``.

In its first form the ECO swapped the 427 registers to size 3 of their own
threshold, kept size 4 out, repaired setup to the route repair's margin of
20 ps with sizing, swaps and buffers (751 cells added or resized, the
sample outputs' inverters and port buffers among them) and hold to 14 ps,
and placed and routed the changed cells. Setup in the flow's constraints
ended at +12.0 ps at the sample outputs, which repair could not bring back
to 20 ps, and hold at +14.6 ps. The probe read 79.659 mW: the window's
registers 0.940 to 0.774 mW, the output registers 1.685 to 1.301 mW, the
clock 5.996 to 5.958 mW, with 201 more hold buffers (+0.04 mW) and +0.07
mW in repair and port buffers. The registers of size 3 saved 1.3 uW each,
less than the clock pin alone suggested, and the figure stayed 0.42 mW
above 79.24 mW.

4 The layout tool's power recovery (run 137)
============================================

The repair command's power recovery (``repair_timing -recover_power 100``
with a setup margin) gives the slack above the margin for power. Route
repair uses it only for threshold swaps, since without
``-skip_size_down`` and ``-match_cell_footprint`` it changed no cell in
run record 20. It was tried again here:

=======================================  ========  ===========================================
Layout                                   Margin    Result
=======================================  ========  ===========================================
repaired, before the swap (timer only)   15 ps     no cell: its sizing step was taken back
repaired, before the swap (timer only)   10 ps     1,080 cells resized, 43 buffers, worst +15.1 ps
after the swap, extracted (timer only)   20, 8 ps  no cell
after the swap, extracted (timer only)   10 ps     1,055 cells resized, 56 buffers, worst +11.7 ps
after the swap, extracted (timer only)   5 ps      1,174 cells resized, 64 buffers
ECO stage, before the swap               20 ps     no cell
ECO stage, after the swap's repair       10 ps     no cell: 4,034 cells resized took the worst
                                                   path to +8.2 ps and were all taken back
ECO stage, after the swap, extracted     10 ps     no cell
=======================================  ========  ===========================================

The recovery takes a whole step back when its last move leaves a path
below the margin, and whether it does so changed with the margin and the
state of the wires, not in order with the margin. A stage that resizes
nothing at one margin and a thousand cells at a lower one could not be
held to the recovery margin of route repair, so it was not used.

5 Smaller cells where slack allows (runs 138 to 141)
====================================================

The ECO's second step is a sizing pass of its own. Each logic cell in
turn takes the LVT cell of its size, and then each smaller size of its
kind, as long as the worst path through its output keeps route repair's
recovery margin of 15 ps at SS on the extracted wires; the first size
that breaks it ends the cell's trial. Hold is repaired after the pass, the
changed cells are placed and routed again, and the last hold pass of route
repair follows. The clock network, spares and the port buffers, which set
the pins' load and drive in the views, keep their cells, and XOR2 and XNOR2
keep their size, since the kit's size 1 has larger inputs (1.6 against
0.95 to 1.0 fF) and area than size 2. The trials are listed below, each a
probe at delay 64 (mW) on the ECO's final layout.

=====  ===========================================  ======  ======  ======  ======  ======  ======
Run    ECO                                          Lanes   Window  Logic   Repair  Hold    Total
=====  ===========================================  ======  ======  ======  ======  ======  ======
133    release 1.7 (no ECO)                         13.036  0.940   23.833  8.453   1.002   80.138
136    registers of size 4 to size 3                13.032  0.774   23.845  8.502   1.039   79.659
138    and logic cells, one pass                    13.016  0.737   24.089  7.772   1.042   79.118
139    drivers of mostly XOR inputs kept, hold      13.020  0.740   23.818  8.031   1.016   79.087
       buffers in
140    registers in, with the paths to their data   12.986  0.634   23.783  8.101   0.998   78.968
       pins; synchronizers kept
141    a second pass on the layout extracted again  12.986  0.631   23.784  8.061   1.009   78.940
=====  ===========================================  ======  ======  ======  ======  ======  ======

Run 138 resized 4,983 cells, mostly inverters and buffers of the repair
(-0.78 mW on the cells themselves), but the cells left as they were drew
0.23 mW more, and the XOR2 and XNOR2 gates among them 0.32 mW more, behind
slower edges.
Split by load, the drivers whose loads were at least half XOR2 and XNOR2
inputs saved 0.22 mW on themselves and their loads drew 0.32 mW more. Run
139 therefore keeps such drivers as they are, and lets the hold buffers
take part, since a smaller hold buffer only delays more: the logic came
back by 0.27 mW and the repair buffers saved 0.26 mW less, a net 0.03 mW.
Run 140 lets the scan registers take part too, checking the paths into
their data pin as well, since sizes 1 to 3 load the clock alike; the
synchronizers keep their cells. The window's decoded symbols fell to size
1 to 3 at LVT where their slack allowed, -0.11 mW, and the total came to
78.968 mW, 0.008 mW above the aim. A cell visited early in the pass saw
the larger inputs of the cells that shrank after it, so run 141 ends the
ECO with a second pass on the layout extracted again: 701 more cells, and
78.940 mW.

The ECO of run 141 swapped 427 registers; its first pass changed 5,075
cells of 11,387 tried and its second 701 of 3,398, with 3,729 and 468 of
them placed again. Setup in the flow's constraints ended at +11.5 ps at
SS, hold at +14.2 ps at FF. Run 141 was ``make GRADE=1200 final`` in a
build folder of its own; the grade's own build folder then built the same
final DEF, netlist and SPEF byte for byte.

6 Slew after the sizing (runs 142 and 143)
==========================================

Run 142 was the recorded whole sign-off of run 141's layout (``make
GRADE=1200 record``). It ended in SIGNOFF FAIL with 27 checks passed: the
electrical check found 195 pins over the slew limit of 0.32 ns at SS (64
at TT and FF) in both modes. The worst were the scan-enable pins of 64
``hclk`` registers (``u_ahb.data_held``, ``u_ahb.host_addr``,
``u_cdc.request_wdata``, ``u_cdc.request_addr``) at 0.84 ns, behind an
inverter of the repair that the pass had taken to size 1: a static
control's buffers keep a slack that is no timing margin, and the pass
judged slack alone. Every other check passed, and so did the level's own
checks on that layout, run beside it.

The ECO now runs ``repair_design`` after each pass, before hold repair, as
route repair does before its timing repair. In run 143 it found 12 slew
and 1 load violations after the first pass and 11 and 1 after the second,
and resized 22 cells and added 2 buffers; the passes changed 5,075 and 732
cells. The sign-off's slack and electrical checks (``--only
slack,electrical``) passed on the new layout, with setup +16.5 ps at SS
(+70.2 ps at TT, +85.8 ps at FF; +5,191 ps in shift) and hold +14.2 ps at
FF, and the probe read 78.952 mW at delay 64 (the repaired cells +0.012
mW against run 141). The worst setup path in the flow's constraints now
starts at a decoded symbol that the passes took to size 1 at LVT, at +7.8
ps in the flow's view.

7 Checks and record of release 1.8 (runs 144 and 145)
=====================================================

Run 144 built the grade's final layout again in its own build folder from
commit 2b6366c (``make GRADE=1200 final``): route repair's database equal
byte for byte to release 1.7's, and the final DEF, netlist and SPEF equal
to run 143's, whose SHA-256 are now ``release/txps_1200_1_8.sha256``. Its
recorded whole sign-off (``make GRADE=1200 record``) ended in SIGNOFF PASS
with 28 checks passed and wrote the grade's figures to
``runs/signoff.csv`` in place of release 1.7's; the excerpt is in
``runs/signoff_excerpt_1200.txt``. Run 145 ran the level's own checks with
their failing cases, views and their checks, the gating and chained
benches and the power probes at delays 0, 16 and 64 (``make GRADE=1200
level-checks`` and ``power-probe``), beside run 144. Every check passed and
every failing case failed as it must. The check of the probe against the
listed figure first ran with the figure of run 141 (78.94 mW) and failed
on 78.952 mW; with the figure of this layout, 78.95 mW, it passed, and its
failing cases failed.

===========================  ========================  ========================
Figure                       release 1.7               release 1.8
                             (runs 131, 133)           (runs 144, 145)
===========================  ========================  ========================
setup at SS, func            +39.4 ps                  +16.5 ps
output setup at SS           +59.3 ps                  +41.7 ps
setup at SS, shift           +5,296 ps                 +5,191 ps
hold at FF, func, shift      +14.4 ps                  +14.2 ps
``clk`` sinks at SS          302.9 to 332.8 ps,        301.0 to 333.7 ps,
                             mean 318.2 ps             mean 318.5 ps
skew (own check)             29.9 ps                   32.7 ps
port registers (sign-off)    11.4 ps                   10.9 ps
SLVT                         5,552 of 61,966, 8.96%    2,168 of 62,791, 3.45%
utilization, final           51.01%                    50.76%
power, workload, delay 0     66.95 mW                  65.76 mW
power, probe, delay 16       73.40 mW                  72.22 mW
power, probe, delay 64       80.14 mW                  78.95 mW
drop, delay 0                0.56%, 0.47%              0.54%, 0.47%
drop, delay 64               1.72%, 1.07%              1.72%, 1.07%
Liberty agreement            +4.9, +3.3, +2.7 ps       +5.0, +3.3, +2.7 ps
(SS, TT, FF)
sync bus, register to        235.9 ps of 387 ps        279.3 ps of 387 ps
``sync_out``
spares, farthest register    18.57 um                  18.56 um
mutants (all, control)       29 of 30, 18 of 20        29 of 30, 18 of 20
===========================  ========================  ========================

The earliest sink is tap store 1's clock pin at 301.0 ps, 1.9 ps earlier
than in release 1.7. The registers of size 3 load the tree 0.17 fF less
each, which would make the branches above them earlier; this was not
traced. The register to
``sync_out`` path grew by 43.4 ps and keeps 107.7 ps of its budget. The
LEF equals release 1.2's hashed abstract in outline, pins, pin order and
straps, two copies abut, and the scan chains keep release 1.7's order.
The sign-off's mutant survivors are those of release 1.7: 9 in the whole
draw, 98 and 115 in the control draw, with 96, 97 and 111 set aside by
its rule.

8 Release run and CI (runs 146 and 147)
=======================================

Run 146 was ``make signoff`` in a clean clone of 9c3eef1 in a folder
beside the repository's, with an empty build folder (60 minutes). Both
final layouts were built side by side; the 1.0 GHz level's final DEF,
netlist and SPEF equal ``release/txps_1_7.sha256`` and the grade's equal
``release/txps_1200_1_8.sha256``, and each list with one hash changed
failed as it must. Release 1.2's abstract was rebuilt equal to its hash.
Under ``--release`` both levels ended in SIGNOFF PASS with 29 checks
passed, each with the record check at 19 of 19 against
``runs/signoff.csv``. Each level's own checks, failing cases, views and
their checks, the LEF comparison, the gating check and the chained benches
then passed, and the probes at delay 64 read 64.825 mW (``txps``) and
78.952 mW (``txps_1200``), where ``check-power-listed`` passed and its
failing cases failed.

Run 147 was ``.ci/run`` on a clean clone of 7312263 (the release commit
with the tools' documents and specification 9.8 after it) with an empty
HOME: 19 of 19 targets passed in 5.3 minutes, with a build folder of 2.7
GB. Its 1.0 GHz final DEF, netlist and SPEF equal
``release/txps_1_7.sha256``, and the grade's stream ran
``check-power-listed-bad``, whose failing cases failed.

9 Not checked
=============

- The sizing pass was judged only by the probe at delay 64 and the
  sign-off's checks on the result; no other order of the cells, margin or
  number of passes was tried, and the pass does not weigh a cell's power.
- The probe's figure meets the aim by 0.005 mW. Rebuilds were equal byte
  for byte at 8 threads; another thread count places differently.
- The hold of the ECO's new hold buffers is left to the sign-off at FF
  (+14.2 ps) and to the chip's flat timing, as before.
- The 1.0 GHz level was rebuilt only through its final layout (run 136);
  its sign-off figures are those of release 1.7 (run 130).
