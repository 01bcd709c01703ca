.. =============================================================================
.. 05_synthesis_derate.rst: synthesis aims past the layout derate
.. =============================================================================

=============================================
Run 6: synthesis aims past the layout derate
=============================================

1 Cause
=======

Synthesis builds each adder just fast enough for its own estimate of the
layout. In run 5 it reported the clock met with nothing to spare, and built
the final adders of the FIR lanes as ripple chains. Placement, with its wires,
port buffers and 5% late derate, then left them 54 ps short (record 04).

2 Fix
=====

The synthesis script sets a late cell derate of 1.10 in place of the 1.05 of
the constraints, so that synthesis keeps about 5% of each path for the
layout. The constraints themselves are unchanged. The figures before and
after are listed below.

==========================  ==========  ==========
Figure                      Run 5       Run 6
==========================  ==========  ==========
synthesis late derate       1.05        1.10
logic cells                 40,519      40,682
synthesized area (um2)      7,926.9     7,934.1
placed clk WNS (func)       -54.4 ps    +5.4 ps
placed clk TNS (func)       -155.0 ps   0.0 ps
placed hclk WNS (func)      +735.5 ps   +738.5 ps
placed area (um2)           8,853       8,854
==========================  ==========  ==========

The change costs 0.4% more cells and 0.1% more area. The SLVT share stays
at 4.1% of the cells after synthesis.

3 Not checked
=============

The margin has only been seen at placement, with ideal clocks. The clock
tree, hold repair and routing will take some of it back.
