.. =============================================================================
.. 20_power_recovery.rst: 1.2 GHz grade, power recovery
.. =============================================================================

==============================================================
Runs 70 to 71: 1.2 GHz grade, where the power goes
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
