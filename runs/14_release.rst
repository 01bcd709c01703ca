.. =============================================================================
.. 14_release.rst: insertion delay, hand-off views and release 1.0
.. =============================================================================

==============================================================
Runs 23 to 27: insertion delay, hand-off views and release 1.0
==============================================================

1 Findings
==========

A reading of the landed design (commit f646f4e) against what a chip team
needs at hand-off gave seven findings. Each was fixed at its cause or shown
wrong, and each has a run or a test. They are listed below with the figure
before and after.

====  ===========================================  ==========================================  ==========================================
No.   Finding                                      Before                                      After
====  ===========================================  ==========================================  ==========================================
1     insertion delay quoted with the port driver  321.0 ps quoted (own check, with driver);   322.6 ps, one definition, in the views and
                                                   300.3 ps in the SS view (run 22)            the own check alike (run 25)
2     views do not carry the insertion delay       partly wrong: the timing model wrote clock  measured arcs on every clock pin, compared
                                                   tree arcs of its own, unchecked and         with flat timing (run 25)
                                                   without the register files' ``wclk`` pins
3     Liberty agreement at one table point         1 point; worst +4.3 / +3.0 / +2.4 ps        5 points; worst +4.6 / +3.2 / +2.7 ps
                                                   (SS / TT / FF, run 22)                      (run 25)
4     hand-off SDC is the flow's                   one file, test controls free                ``txps_func.sdc``, ``txps_shift.sdc``,
                                                                                               each timed again to the same figures
5     abutment of stacked copies unchecked         no check                                    ``check-abutment`` passes, its bad case
                                                                                               fails; neighbour hold 123.0 ps at FF
6     specification lists the plan's figures       TAPS 24, about 180 x 90 um                  TAPS 32, frozen outline, release counts
7     a written test input outside tests/cases     ``tests/chain/column.hex``                  ``tests/cases/column.hex``
====  ===========================================  ==========================================  ==========================================

2 Insertion delay
=================

The README quoted 321.0 ps from the own check, which counted the clock
port's BUFx4 driver, and 326.3 ps from the sign-off command, which also
counts the late derate. The root was padded until the mean arrival with the
driver reached 315 ps on placement estimates. The SS view, which the chip
reads, recorded 300.3 ps, 0.3 ps inside the window.

The specification, section 6.2, now defines the figure once: the mean
arrival of the rising edge at the register and SRAM clock pins, from an
ideal edge at the clock pin, on the extracted layout, without driver or
derate. Measured so, with the SRAM pins added and the final SPEF, the own
check read the layout of run 22 at 297.4 ps, outside the window.

The root step now takes the driver's delay (the arrival at the input of the
buffer on the pin) off the mean arrival, adds BUFx12 buffers while the
figure is below the target, and gives the last one the drive strength that
lands nearest. A first version chose a weak buffer (BUFx4) at every step,
since each one alone came nearer the target. It was routed once and then
replaced, because a chain of weak buffers gains nothing over BUFx12 and
has slower edges. The runs are listed below.

===  ======  ==========================  =========  ===============  ===============
Run  Target  Root buffers                Estimate   Routed, late     Routed, midway
===  ======  ==========================  =========  ===============  ===============
--   340 ps  3 x BUFx4, BUFx2            339.6 ps   330.8 ps         --
23   340 ps  4 x BUFx12                  337.3 ps   329.3 ps         --
24   333 ps  3 x BUFx12, BUFx2           333.5 ps   327.4 ps         320.3 ps
25   338 ps  4 x BUFx12                  337.3 ps   --               322.6 ps
===  ======  ==========================  =========  ===============  ===============

The views of run 24 read 7 ps below the own check. The clock gates' library
views give two conditional arcs from CLK to GCLK, so a register behind a
gate has an early and a late arrival even without variation (307.5 and
320.4 ps at the earliest register at SS). The own check took the late one,
and the views and the port budgets the midway value. The definition now
takes the midway value for every sink, the own check prints the earliest
early and latest late arrival as the tree paths, and the target moved to
338 ps. Run 25 is the layout signed off below. Its figures at each corner,
from the views and the own check alike, are listed below.

======  ==========================  =========  ==========================
Corner  ``clk`` min / mean / max    Skew       ``hclk`` min / mean / max
======  ==========================  =========  ==========================
SS      309.2 / 322.6 / 363.0 ps    42.2 ps    65.1 / 73.1 / 80.1 ps
TT      232.8 / 243.8 / 273.6 ps    32.1 ps    49.4 / 55.4 / 60.5 ps
FF      188.6 / 198.9 / 223.2 ps    27.8 ps    40.4 / 45.6 / 49.5 ps
======  ==========================  =========  ==========================

The skew now includes the SRAM clock pins, which arrive 29 to 35 ps after
the registers' mean at SS. Over the registers alone it stays near 22 ps.

3 Views and their checks
========================

The timing model already wrote ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, from the registers and one clock pin of each
SRAM (``rclk`` but not ``wclk`` of the register files), so finding 2 was
partly wrong. Those arcs were never compared with anything. They are now
replaced by the measured arrivals at every sink, on a table of the clock
pin's transition, and the flat timing measures the same arrivals. On run
24 the two differed only in the maximum at SS (365.5 ps without ``wclk``,
366.1 ps with it).

The flat timing for the agreement check set each output load after reading
the SPEF, and the timer then kept stale reduced parasitics (20 fF was timed
without the net's wire). The check reads the SPEF again after each load
change. With that, every arc agreed at each of the five points a corner.

The hand-off SDCs reproduce the writing session exactly. In shift mode
OpenSTA passes no rising edge through a clock gate whose test enable is
held at 1, so it times only 330 clk and 30 hclk endpoints there. This is a
property of the timer, not of the file, and the integration notes say so.
The sign-off command propagates the clock through the gates and times every
scan input in shift mode (run 22, case 1 of record 13).

The abutment check found the sync pins and the M9 straps as the only shapes
that reach the north and south edges. The nearest other shape is an M5 via
landing 0.037 um from the south edge, against a spacing of 0.024 um.

4 Whole sign-off
================

The layout of run 25 was signed off as a whole with ``signoff run
signoff/txps.toml --record --out build/signoff/record -j 9`` on cores 4 to
12 (run 26). It took 25 minutes, ended in SIGNOFF PASS and wrote its
figures to ``runs/signoff.csv``. Its main figures against run 22 are listed
below.

=====================================  ============  ============
Figure                                 Run 22        Run 26
=====================================  ============  ============
Setup slack, func at SS                +83.9 ps      +77.8 ps
Hold slack, FF (func and shift)        +12.0 ps      +13.2 ps
Clock latency at SS (sign-off)         326.3 ps      347.7 ps
Clock skew at SS (sign-off)            23.7 ps       23.8 ps
Port skew                              16.8 ps       16.0 ps
Power on the workload, TT              60.6 mW       60.8 mW
Cell area                              9,466 um2     9,461 um2
IR drop, VDD / VSS                     1.43 / 2.49%  1.43 / 2.49%
=====================================  ============  ============

The sign-off command's clock latency counts the port driver and the late
derate, so it rose with the root by about as much as the insertion delay
(22 ps). The worst hold path is still ``scan_in[7]`` into
``u_ahb.host_write`` in both modes.

5 DRC windows
=============

The DRC deck runs on 56 of the die's 276 windows of 10 um, drawn by the
seed, and the draw favours windows that hold more wires. The report does
not name its windows, so five further seeds were run on the layout of
run 25 with ``signoff run signoff/txps.toml --only drc --seed N -j 4`` on
cores 0 to 3, each about 20 minutes. Every draw passed, with no marker in a
rule that stock blocks do not also break. The results are listed below.

====  ======  ==================================================
Seed  Result  Markers in rules that stock blocks also break
====  ======  ==================================================
0     PASS    38,173 in 18 rules (release run 27)
1     PASS    38,058 in 18 rules
2     PASS    39,130 in 21 rules
3     PASS    36,839 in 18 rules
4     PASS    38,276 in 15 rules
5     PASS    38,989 in 19 rules
====  ======  ==================================================

How many of the 276 windows the six draws covered together is not known,
since the windows are not named.

6 Release sign-off
==================

Commit 1c68ba7, the release commit, was cloned into an empty folder with
an empty build folder, and ``make signoff CPUS=4-11 THREADS=8`` was run
there (run 27). It built the layout from the RTL (the root step added the
same four BUFx12 buffers, and the flow's slack figures equalled run 25's),
ran ``signoff run signoff/txps.toml --release`` and then the own checks,
the chained copies, the views and their checks, the hand-off SDC check,
the abutment check and the neighbour hold. It ended with exit 0 after
50 minutes. The sign-off's last lines were:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS txps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure lay within 2% of the record of run 26, and setup (+77.8 ps),
hold (+13.2 ps), power (60.8 mW) and cell area came out the same. The own
checks gave the figures of run 25: insertion 322.6 ps at SS, SLVT 0 of
61,465 cells, utilization 45.99% at the floorplan and 50.31% final, 8 of 8
chains, no reset fault, all 16 chained copies on the target frame, every
Liberty arc in agreement, both hand-off SDCs timed again alike, the copies
abutting, and 123.0 ps of neighbour hold margin at FF. The excerpt is in
``runs/signoff_excerpt.txt``.

7 Not checked
=============

The share of the die's DRC windows that the six draws covered is not
known. The views rest on the kit's single extraction corner. The kit's DRC
deck was not run on two abutted copies. The hand-off SDCs are written at SS
only. The sink set of the views and of the flat timing comes from the same
procedure, so their agreement on the clock tree arcs shows that the two
timers agree, not that the set is right. The timing model's own arcs,
which differ only by the ``wclk`` pins, are the independent cross-check.
