.. =============================================================================
.. 17_grade_baseline.rst: 1.2 GHz grade, baseline at the release settings
.. =============================================================================

==================================================================
Runs 52 and 53: 1.2 GHz grade, baseline at the release settings
==================================================================

1 The run
=========

The grade ``txps_1200`` was built from the release 1.2 RTL with the release
floorplan and flow settings unchanged: clk at 833 ps in the constraints,
the spare clusters of release 1.1 placed after detailed placement, and
nothing else (``make GRADE=1200 groute``, eight threads). The flow runs
through synthesis, floorplan, placement, clock tree and global routing.
Slack by class comes from ``make GRADE=1200 report-classes`` at each stage,
timed with the functional constraints at SS and FF. Estimates are from
placement up to the tree and from the global routes after it.

2 Run 52: static test controls timed in 1 ps
============================================

The first synthesis reported -576.9 ps, and the placed design -558.6 ps on
134 hclk endpoints, all from ``scan_en`` into the scan enables and clock
gates of the hclk domain:

.. code-block:: text

   hclk      -558.6       3     118.2  scan_en -> u_ahb.data_held[31]$_DFF_P_/SE

The flow leaves ``scan_en`` and ``test_mode`` free so that hold repair sees
the shift paths, and budgets them against clk. With clk at 833 ps and hclk
at 2,000 ps an edge of each comes within 1 ps of the other, so a clk-timed
input into hclk logic gets 1 ps. At 1.0 GHz the same paths got a full clk
period. Both controls are static while the clocks run at speed, and the
shift constraints time them against each clock at 10 ns. The grade's flow
SDC (``constraints/txps_flow_1200.sdc``) now times their paths into the hclk
domain against hclk alone, at 40% of its period, and cuts the clk-timed copy
between the two clocks. The sign-off modes hold both controls by case
analysis and are not affected.

3 Run 53: baseline
==================

Synthesis gave 52,343 cells (52,160 logic, 7,045 registers, 4 macros),
2,190 of them SLVT (4.2%), with a worst estimated slack of -12.4 ps. The
floorplan netlist fills 46.48% of the core (release 1.2: 45.99%). The spare
step placed 480 cells in 32 clusters, every register within 18.52 um of a
cluster centre. The root buffers brought the tree from 247.3 to 337.0 ps
from the pin at SS (target 338 ps).

Setup at SS and hold at FF by class, worst path to each endpoint, are
listed below (WNS in ps, failing endpoints in parentheses).

=================  ============  ===========  ===========  ==========  ==========
Class              Endpoints     Placed       Tree         Global      Hold, FF
                                 (ideal)                   route       global
=================  ============  ===========  ===========  ==========  ==========
stage 1            5,888         -25.5 (6)    +15.7        +17.3       +19.9
stage 2            1,920         +163.7       +134.0       +93.0       +20.0
final adder        960           +1.9         +18.4        +27.3       +20.1
output stage       347           +517.8       +503.2       +497.0      +20.2
configuration      58            +141.0       +34.3        +83.4       +20.4
taps               2,381         +361.2       +316.3       +282.5      +19.3
input to window    427           +201.5       +162.5       +145.2      +20.8
SRAM pins          --            --           --           --          --
symbol ports       33            +278.7       +135.6       +119.6      +19.6
sample ports       321           +17.2        +12.1        +12.8       +26.5
sync bus           20            +167.7       +98.5        +126.1      +21.1
AHB                116           +799.9       +757.0       +766.4      +20.4
``rst_n``          1,943         -439.1       -372.5       -366.3      +145.6
                                 (1,581)      (1,591)      (1,828)
test ports         8             +348.8       +260.3       +254.9      +18.4
=================  ============  ===========  ===========  ==========  ==========

The SRAM class is empty because every path to or from a macro pin ends or
starts at a register of another class: the worst, ``cfg_delay`` to the read
address of a bulk-delay file, is counted under configuration. The paths
into and out of the sample registers, which the review (finding G1) asks to
see together, are listed below.

===============================  ============  ========  =============
Paths                            Placed        Tree      Global route
===============================  ============  ========  =============
``cfg_shift`` to sample regs     +53.9         +42.8     +30.4
sample registers to ``smp_*``    +17.2         +12.1     +12.8
Sum                              +71.1         +54.9     +43.2
===============================  ============  ========  =============

The plan scaled release 1.2 to the shorter period and expected -98 ps on
``cfg_shift`` to the sample registers and -52 ps on the sample ports
(specification, section 9.3). Synthesis at 833 ps restructured the logic,
and every class of the data path meets at the release settings, with 12 to
30 ps to spare. The one failing class is ``rst_n``.

3.1 ``rst_n`` through the reset bypass
--------------------------------------

In functional mode ``test_mode`` is 0 and the reset of the clk domain comes
from the synchronizer alone, so ``rst_n`` only reaches its first stage. At
833 ps synthesis built the bypass ``test_mode ? rst_n : reset_synced`` into
one OA222 with its consensus term, and merged it into the logic behind:

.. code-block:: text

   OA222x2 _080132_  (A1 = !test_mode | A2 = X) & (B1 = test_mode | B2 = Y) & (C1 = X | C2 = Y)

With ``test_mode`` at 0 the output is Y whatever X is, but the timer only
blocks arcs whose output the constant fixes, and the consensus input C1
stays open. 1,828 endpoints, mostly the active tap registers, then see
``rst_n`` with its 40% budget as a one-cycle path. The path is false in the
functional mode: the netlist is proved equal to the RTL, whose bypass selects
the synchronizer. Release 1.0 got a NAND2 on ``test_mode`` and ``rst_n``,
which the constant closes. A trial synthesis with ``reset_n`` kept whole
(``set_dont_touch``) built the same OA222 on its own and lost 78 ps
elsewhere, so synthesis settings do not remove it (run record 18).

3.2 Clock tree and worst paths
------------------------------

The worst data paths at the tree, with clock arrivals against the mean
arrival (351.4 ps, placement estimates; late for the launch and early for
the capture, 5% derates included), are listed below.

===========  ======  =====  ========  ========  ======  =======
Class        Slack   Cells  Cell ps   Wire ps   Launch  Capture
===========  ======  =====  ========  ========  ======  =======
sample port  +12.1   2      45.6      3.0       +28.8   --
stage 1      +15.7   11     650.9     10.8      +20.7   -27.9
final adder  +18.4   24     665.9     9.4       +24.6   -29.0
===========  ======  =====  ========  ========  ======  =======

Cell delay is almost all of each path. The sample registers sit behind the
slot clock gates at the end of the gated branches and see the clock 24 to
30 ps after the mean, which the sample ports pay for. The spread of launch
and capture on the stage paths is mostly the 5% derate on 350 ps of tree.

The clk endpoints at SS after global routing are shown below by slack. All
1,828 below zero are ``rst_n`` endpoints.

================  =========
Slack, ps         Endpoints
================  =========
below 0           1,828
0 to 25           337
25 to 50          317
50 to 100         1,385
100 to 200        1,236
200 and more      9,370
================  =========

3.3 Cells, routing and power
----------------------------

Repair could not add SLVT in this run (the release setting), and the flow's
sizing gave back most of what synthesis chose: 548 SLVT cells at the tree
and 380 after global routing, 0.58% of 65,443 cells. Global routing left 233
gcell edges 234 tracks over their adjusted capacity, all with free tracks
(no overflow). Hold at FF is met in every class, by at least 18.4 ps.

The static drop was not computed on this layout, since the drop check needs
extracted wires. It was judged on the routed release 1.2 layout at the
grade's clock and macro power instead (run record 18, section 5).

4 Not checked
=============

Nothing was routed in detail. The figures are estimates from placement and
global routes, at SS with the functional constraints, and the SRAM arcs rest
on typical views with a 10% derate.
