.. =============================================================================
.. 21_release_1_5.rst: 1.0 GHz level on the one RTL, release 1.5
.. =============================================================================

=======================================================
Runs 96 to 99: the 1.0 GHz level before release 1.5
=======================================================

1 Release 1.2 by group (runs 96 to 99)
======================================

Run 96 built both levels on this host from commit 88e6797: the grade's
release 1.4 layout (``make GRADE=1200 final``, flow view +28.5 / +13.6 ps
as in run 88) and release 1.2 through its chain (``make final``: the
release 1.0 layout, the release 1.1 ECO and the release 1.2 metal fix).
Run 97 tried the route again in a fresh checkout of 88e6797 (``make
final``, which runs ``make start`` and ``make eco-final`` first). Its start,
release 1.1 and final DEF, final netlist and SPEF are equal byte for byte
to those of run 96.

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
