.. =============================================================================
.. 03_test_mode_reset.rst: test-mode reset paths in the flow SDC
.. =============================================================================

=========================================
Runs 1 and 2: test-mode reset paths
=========================================

1 Finding
=========

The first placed layout missed the clk bar of -50 ps under the flow SDC. The
worst path started at the test_mode pin, as the report of run 1 shows.

.. code-block:: text

   clock      wns_ps       tns_ps   failing
   clk         -76.7      -1879.8        95
   hclk        280.0          0.0         0

   clock   slack_ps  stages  delay_ps  start -> end
   clk        -76.7      16     584.2  test_mode -> u_bulk_delay.reached$_DFF_P_/D

The flow SDC leaves test_mode free, so that hold repair sees the shift paths
as well. With test_mode high, the reset multiplexer takes rst_n straight to
every reset of the clk domain, and the flow timed both pins through it at
1 GHz, with 400 ps of input delay. Sign-off never times these paths at that
speed: func holds test_mode low, and shift runs at 10 ns. The final adders of
two lanes missed by 71 ps in the same run. They met in run 2, which also had
a slightly newer RTL (39,991 logic cells against 40,071), so that change is
not counted as part of the fix.

2 Fix
=====

The flow SDC gives paths from test_mode and rst_n ten clk periods for setup
(the shift period) and keeps their hold check at the launch edge. The
sign-off SDCs are unchanged. The results before and after are listed below.

=======  ====================  ==========  ==========  ===========
Run      Flow SDC              clk WNS     clk TNS     hclk WNS
=======  ====================  ==========  ==========  ===========
1        as first written      -76.7 ps    -1880 ps    +280.0 ps
2        test-mode multicycle  -12.8 ps    -13 ps      +179.5 ps
=======  ====================  ==========  ==========  ===========

3 Not checked
=============

Hold on the test-mode reset paths is not judged before the clock tree is
built.
