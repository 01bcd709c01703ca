.. =============================================================================
.. 15_release_1_1.rst: release 1.1, clip status by a functional ECO
.. =============================================================================

=====================================================================
Runs 28 to 37: release 1.1, clip status by a functional ECO
=====================================================================

1 The change
============

Release 1.1 adds the CLIP register at 0x1010 (interface definition, section
7.5): a sticky flag and a saturating count of the output cycles in which a
valid sample saturates. The chip has already integrated release 1.0
(commit 1c68ba7) sixteen times, so the change goes in as a functional ECO
on the released routed database, with the pins, the outline, the
placement and the clock tree of release 1.0 kept.

The RTL changed in two commits that name release 1.1 as their reason:
706c604 (the register, its decode in the AHB slave and the register block,
and the clip detection in the output stage) and 871795f (one clip flag per
slot, section 3). ``release/rtl_1_1.diff`` holds the difference, and the
flow takes it out of ``rtl/`` to rebuild release 1.0 as the ECO's start,
so that the released design stays buildable from a checkout with or
without its history.

2 The ECO stage
===============

``make final`` now runs release 1.0's flow to ``build/txps/start`` and then
the ECO, in four steps that each rerun only when their inputs change.

1. ``eco-synth``: the new RTL with the release's synthesis settings.
2. ``eco-patch`` (``scripts/eco_cones.py``): the release's synthesized
   netlist and the new one are compared sink by sink (register D pins,
   clock gate enables, SRAM inputs, output ports). Both are simulated with
   the same 4,096 random patterns on ports, register outputs and SRAM
   outputs of the same name. The sinks that agree in every pattern go into
   one miter, which ABC's SAT sweep (``fraig``) proves equal sink by sink;
   a sink that it neither proves nor refutes counts as changed. The patch
   is the fan-in cones of the new registers and of the changed sinks, up to
   registers, SRAMs, ports and constants, from the new netlist.
3. ``eco-route`` (``flow/eco.tcl``): on the release's final database, the
   fill is taken out, the new registers (as scan flops) and cone gates are
   added, the changed registers take their new cones, and the gates that
   are left without a load are removed, over and over. A release net that
   gets four or more new loads feeds them through an isolation buffer. The
   new cells are placed at the mean of the pins that they reach and
   legalized with every start cell locked. Each new register takes the
   clock leaf and the scan enable branch of the nearest register that the
   clock reaches through buffers alone, and goes into the scan chain of its
   clock ahead of the chain flop nearest to it. The spare clusters are
   added (section 5) and the SRAM clock buffers move to a branch of their
   own (section 4). The touched nets are routed incrementally, the layout
   is extracted and timed, repair may size the new cells and buffer the
   touched nets and nothing else, start cells that repair shifted go back,
   the repaired nets are routed incrementally again, and the fill is put
   back.
4. ``final``: the flow's finishing step (extraction, GDS), the timing
   reports and the picture. It fails when the removed cells differ from
   the list of exceptions that ``make frozen-list`` wrote to
   ``signoff/txps.frozen.toml``.

The patch of the final run adds 33 registers and changes 35 sinks: the 30
bits of the read data word and the error flag of the crossing's response,
and three registers of the AHB slave (``phase[1]``, ``ahb_resp``,
``data_first``), whose address decode now maps 0x1010. Random simulation
found the read data bits; the SAT sweep left the other five unproven. The
cones hold 1,054 gates on 740 boundary nets.

3 Runs
======

=====  ================================================  ==================================================
Run    Change                                            Result
=====  ================================================  ==================================================
28     first patch: one ``clip_hit`` register behind a   setup -239.8 ps at SS after the patch route
       32-input compare and OR
29     one flag a slot, new cones on the release's nets  setup -4.8 ps (3 paths): ``cfg_shift`` drives 32
                                                         new comparators, and the release's sample paths
                                                         on it slowed
30     an isolation buffer on every boundary net         the detailed route stopped at 1,465 violations
                                                         (2,594 nets to route); the extraction refused it
31     isolation where a net gets four or more new       routed clean; setup -56.0 ps before repair;
       loads; SRAM clock unchanged                       the final step stopped at the exceptions list
32     SRAM clock branch (section 4)                     setup +15.7 ps, hold +12.7 ps; the new registers'
                                                         names lacked the release's escaped brackets, and
                                                         the clock tree check read them 14 ps early
33     escaped names                                     setup +1.7 ps: repair had aimed at zero
34     repair aims 40 ps past zero; start cells that     setup +39.0 ps, hold +12.7 ps (flow timing); the
       repair shifted go back                            layout signed off below
35     whole sign-off of run 34 with ``--record``        SIGNOFF PASS; power 39.5 mW, averaged over the
                                                         clip count's saturated stream too (section 6)
36     power taken on the sustained stream; whole        SIGNOFF PASS (29 pass, 5 N/A); setup +68.8 ps,
       sign-off with ``--record`` again                  hold +12.7 ps, 62.0 mW; ``runs/signoff.csv``
37     ``make signoff`` in a clean checkout of the       section 7
       release commit
=====  ================================================  ==================================================

The setup and hold figures of runs 29 to 34 are the flow's timing of the
final layout with the functional SDC (``timing_func.txt``), which runs
about 12 ps below the sign-off command's in release 1.0. Run 28's is the
ECO stage's own timing after the first route. In run 29 the worst path ran
from ``u_regs.cfg_shift[0]`` through the release's sample logic: the
register's output slew rose to 200 ps under the comparators' load. In run
33 the worst path was the new read data mux, whose gates stayed at their
synthesized size since repair had met its zero target on the stage's
estimates.

4 Finding 1: the SRAM clock branch
==================================

The release 1.0 views carried a ``max_clock_tree_path`` of 363.0 ps on
``clk`` at SS, over the 350 ps that the chip plans with. The latest sinks
were the SRAM clock pins. The flow's clock step hangs each SRAM on a buffer
of its own, driven from the net above the leaf nearest to its pin. Its
search stops at clock gates, and it found only one leaf that reaches
registers through buffers alone, so all four SRAM buffers hung on that
leaf. That leaf carried 13 loads
and 37.6 fF, took 38 ps, and gave the SRAM buffers an input slew of 51 to
63 ps; each SRAM clock pin adds 25 fF, so the SRAM buffers took 46 to 55 ps
against about 31 ps for a register leaf buffer. The SRAM path has as many
stages as a register path, but its last two took about 100 ps against
57 ps.

The ECO adds one BUFx12 (``eco_clk_sram_0``), fed from the net two levels
up, and moves the four SRAM buffers onto its output. A variant one level
up put the SRAM pins at 321.5 to 329.2 ps, but loaded the branch buffer
above it with 100 um of wire and made the registers of the old leaf 7.5 ps
later. The arrivals at an ideal edge in the views, before (run 27) and
after (run 34), with the own check's skew over all sinks taken midway:

======  ============================  ============================  ==================
Corner  min / mean / max, run 27      min / mean / max, run 34      Skew, 27 / 34
======  ============================  ============================  ==================
SS      309.2 / 322.6 / 363.0 ps      310.2 / 324.9 / 346.2 ps      42.2 / 21.6 ps
TT      232.8 / 243.8 / 273.6 ps      233.5 / 245.5 / 262.6 ps      32.1 / 19.3 ps
FF      188.6 / 198.9 / 223.2 ps      189.3 / 200.2 / 215.3 ps      27.8 / 18.4 ps
======  ============================  ============================  ==================

The latest sink at SS is now one of the new clip flags, whose 16 registers
share one leaf with the output stage's registers. The moved branch changes
the slack of the SRAM paths: at SS setup into the SRAMs lost 25 to 29 ps
and setup out of them gained 33 to 35 ps, and at FF hold into them gained
11 to 20 ps and hold out of them lost 14 to 19 ps, every path still with
more than 34 ps of hold (prototype on the release 1.0 layout).

5 Spare cells
=============

The stage adds 32 clusters of 15 cells (480 in all, 0.9% of the logic
cells) on an 8 x 4 grid at a pitch of 26.86 x 25.79 um, the smallest
regular grid whose worst point lies within 19 um of a site. Two sites that
fell on a tap store were moved to its side. The mix, and how a fix uses
it, is in the integration notes, section 8.2. ``make check-spares`` finds
every register within 18.65 um of a cluster's centre, the mix complete in
each cluster, every input on the tie net and every output open; its bad
case (``tests/cases/spares_far.def``, a register 30.57 um from the nearest
cluster) fails, and so does the release 1.0 layout, which has no spares.

6 Sign-off comparison with the start
====================================

The sign-off command compares the final layout with the release 1.0 final
DEF under ``[frozen]`` (``signoff/txps.frozen.toml``), keeping ports, pins,
pin order, outline, placement and clock tree. Its exceptions name the new
cells (``eco_*``), the new registers, the spare cells, the four SRAM clock
buffers that moved to the new branch, and the 109 cells of the old cones
that the patch removed. A first run (run 32's layout) failed two items:
the SRAM clock buffers' new driver was not yet listed, and the fill, which
the check does not count, was. Every item passes on the layout of run 34.
Its figures, and the main figures before and after, are listed below.

=====================================  ======================  ======================
Figure                                 Release 1.0 (run 27)    Release 1.1 (run 36)
=====================================  ======================  ======================
Cells added / removed                  --                      1,748 / 109
Cells resized / moved                  --                      0 / 0
Nets rerouted                          --                      2,939
Setup slack, func at SS                +77.8 ps                +68.8
Hold slack, FF (func and shift)        +13.2 ps                +12.7
Power on the workload, TT              60.84 mW                62.0 mW
IR drop, VDD / VSS                     1.43 / 2.49%            1.43 / 2.49%
Clock latency at SS (sign-off)         347.7 ps                350.2
Clock skew at SS (sign-off)            23.8 ps                 21.4
``clk`` insertion at SS (views)        322.6 ps                324.9 ps
``clk`` tree paths at SS (views)       309.2 to 363.0 ps       310.2 to 346.2 ps
Skew over all sinks (own check)        42.2 ps                 21.6 ps
Cell area                              9,461 um2               9,648 um2
Wire length                            509,729 um              548,825 um
=====================================  ======================  ======================

The whole sign-off of run 34's layout with ``--record`` (run 35) passed,
but gave 39.5 mW: the bench's workload run now ends with 65,600 cycles of
one saturating symbol pattern that checks the clip count's ceiling, and
the power was averaged over the whole run, of which the sustained random
stream is the first 5.2 us. The workload run now prints the end of its
sustained stream as a figure, ``[power]`` takes the activity up to it, and
the whole run was repeated (run 36): 62.0 mW, against 60.8 mW for release
1.0, the difference being the new logic. ``runs/signoff.csv`` holds the
figures of run 36.

7 Release sign-off
==================

Commit b95a9ad, the release commit, was cloned into an empty folder with
an empty build folder, and ``make signoff CPUS=0-7 THREADS=8`` was run
there (run 37). It rebuilt release 1.0 from its own RTL, and the start's
final DEF was byte-identical to release 1.0's (run 27); it then ran the
ECO, whose final DEF equalled run 34's, ``signoff run signoff/txps.toml
--release``, the own checks, the chained copies, the views and their
checks, the hand-off SDC check, the abutment check and the neighbour hold.
It ended with exit 0 after 48 minutes. The sign-off's last lines were:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1440 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS txps: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure lay within 2% of the record of run 36, and the frozen check
passed every item with the figures of section 6. The worst setup path at
SS is the release's own, ``u_regs.cfg_shift[2]`` to
``u_output.sample[1].sample_real[8]`` (+68.8 ps, +77.8 ps in release
1.0): the ``cfg_shift`` nets took an isolation buffer's pin and were
routed again. The worst hold path at FF is ``sync_in_swap`` to
``u_output.sync_out_swap`` (+12.7 ps). The mutant draw left the two
control survivors that release 1.0's draw left under other numbers; section
4 of record 12 gives the reasoning for release 1.1's draw. The own checks
gave: insertion 324.9 ps at SS (views; 325.0 ps own check), every sink
between 310.2 and 346.2 ps, skew 21.6 ps; SLVT 43 of 63,108 cells;
utilization 45.99% at the floorplan and 51.15% final; 8 of 8 chains; no
reset fault; 480 spares with every register within 18.65 um of a cluster;
all 16 chained copies on the target frame; every Liberty arc in agreement
(worst +4.9 / +3.3 / +2.7 ps at SS / TT / FF); both hand-off SDCs timed
again alike (func clk +43.5 ps setup, +37.3 ps hold at SS, 14,473
endpoints); the copies abutting; 123.1 ps of neighbour hold margin at FF.
The excerpt is in ``runs/signoff_excerpt.txt``.

CI (``.ci/run``) passed its 14 targets in 18 minutes from a clean checkout
of the same commit with an empty HOME, on cores 8 to 14 beside this run.

A copy of commit f5afebf's tree without its history (``git archive``) gave,
from ``make start-rtl``, the four changed RTL files of release 1.0 equal to
those of commit 1c68ba7, so the start needs no history. Only that step was
run on the copy.

8 Not checked
=============

The patch step's sinks that random simulation and the SAT sweep both take
as unchanged are not proved unchanged by the step itself; the equivalence
of the final netlist with the new RTL, which passed, covers them. The
spare cells were not used in a trial fix. Shift mode's hold at the new scan
links is judged only by the sign-off timing, as before. The kit's DRC deck
draws a fifth of the windows a run; the new cells' windows were not
targeted. The views rest on the kit's single extraction corner.
