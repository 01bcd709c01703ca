.. =============================================================================
.. 07_taps32_lvt.rst: filter span 32 and the LVT cell set
.. =============================================================================

==================================================
Runs 10 to 12: filter span 32 and the LVT cell set
==================================================

1 Cause
=======

The filter-span sweep of run 8 put TAPS=32 nearest the planned 50,000
logic cells (51,215, against 48,623 at TAPS=30), so the RTL default moved
to 32. Run 10 placed it with the cell set of run 9, in which synthesis
mixed LVT, RVT and SLVT and took mostly RVT. Placed slack fell from
+5.4 ps to -119.7 ps. The failing paths all start at the window's decoded
symbols and end in the first tree stage of lanes 5 and 6, the farthest from
the window:

::

  clk  -119.7  12  968.2  u_window.decoded[147] -> phase[0].lane[6] ... stage1.held
  clk   -97.6  12  945.4  u_window.decoded[147] -> phase[0].lane[6] ... stage1.held

The path runs through a chain of small inverters on the broadcast net and
four RVT full adders (FAx1_ASAP7_75t_R) with input slews of 120 to 170 ps.

2 Fix
=====

LVT is unrestricted by the specification, so it is the main cell set. Run
11 gave synthesis LVT and SLVT only and left the clock gates, which the RTL
instantiates, on RVT. Synthesis then built every full adder in LVT, but the
timing-driven placement still traded 6,706 of the 11,038 LVT adders for
RVT twins of the same area on paths it judged easy, among them the
critical stage. Run 12 bars RVT in the layout too. The figures are listed
below.

==========================  ==========  ==========  ==========
Figure                      Run 10      Run 11      Run 12
==========================  ==========  ==========  ==========
logic cells (synthesis)     51,215      51,316      51,316
SLVT share (synthesis)      2.4%        3.2%        3.2%
placed clk WNS (func)       -119.7 ps   -21.3 ps    +60.8 ps
placed clk TNS (func)       -254.9 ps   -42.0 ps    0.0 ps
placed hclk WNS (func)      +732.4 ps   +707.8 ps   +822.3 ps
==========================  ==========  ==========  ==========

Run 12 has a die of 223.56 x 111.78 um and a placed utilization of 48%
(10,709 um2 of cells and macros).

3 Not checked
=============

Leakage rises with the LVT set. Power and static IR drop have not been run
yet. The slack is at placement with ideal clocks.
