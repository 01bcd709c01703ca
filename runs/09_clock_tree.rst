.. =============================================================================
.. 09_clock_tree.rst: planned clock tree, SRAM clocks and root delay
.. =============================================================================

==========================================
Runs 13 to 15: clock tree and root delay
==========================================

1 Tree as planned
=================

Run 13 built the tree as the architecture plan, section 7, describes it.
Clock wires are estimated on M5, the tree is built of BUFx12 LVT buffers with
a BUFx16f root, and the tree builder is held to a skew of 50 ps. The six
SRAM clock pins are taken off the clock net before the tree and joined to it
afterwards. Timing is then repaired in the hook, after the flow SDC is read
again so that the port budgets count from the mean register arrival, with
a hold margin of 20 ps at FF and scan_en and test_mode left free.

The tree came out short. At SS on placement estimates the mean register
arrival was 252 ps, below the 300 ps that the chip plans with. Each SRAM pin
had been joined to the nearest leaf net, and the leaf of the bulk-delay
files then drove four macro pins and their wire. Its registers arrived up
to 47 ps after the earliest. The tree builder's own figures are in the
tools' log excerpts, section 2.5.

2 Fix
=====

Each SRAM now gets a BUFx12 of its own, driven from the net above the leaf
buffer nearest to its clock pin, so that it is clocked at the depth of the
registers around it and loads no leaf. The hook then adds BUFx12 buffers at
the root, beside the clk pin, one at a time until the mean register arrival
at SS reaches 315 ps, which leaves room for the routed wires. Run 14 aimed
at 325 ps and came out at 340 ps with four buffers. Run 15 aimed at 315 ps
and needed three.

The figures at SS on placement estimates after the hook's repair are
listed below. The spread is over register clock pins, without the macros.

===  ===================  ============  ============  ======  ===========  ============
Run  SRAM clock pins      Root buffers  Mean arrival  Spread  Setup, func  Hold buffers
===  ===================  ============  ============  ======  ===========  ============
13   on the nearest leaf  0             252.1 ps      47 ps   +32.1 ps     4,690
14   own buffer           4             339.8 ps      24 ps   +46.3 ps     4,429
15   own buffer           3             317.6 ps      --      +40.4 ps     4,434
===  ===================  ============  ============  ======  ===========  ============

Of the 4,429 hold buffers of run 14, 3,274 drive a scan input and 691 more
lie in chains in front of those, so most of the hold repair is in the shift
paths that review finding R7 is about. Another 47 guard the SRAM inputs,
which need 50 ps of hold.

3 Result after routing
======================

The timing and clock checks of the sign-off command passed on the routed run
15. Its clock figures at SS are below.

.. code-block:: text

   pass port_skew/func/SS/clk 0.01182 ns (at most 0.05), u_input.in_symbols[6]$_DFF_P_/CLK at 0.3238, mean 0.312; 0 of 378 port registers over
   pass slew/func/TT 22.65 ps (at most 60), ...; 0 of 7009 pins over
   figures: clock_latency_ns 0.312  clock_skew_ns 0.0225  hold_slack_ns 0.014154

The routed tree of run 15 therefore meets the plan: an insertion delay of
312 ps at SS (300 to 350), 22.5 ps of skew between registers (at most 80)
and 22.7 ps of clock slew at TT (at most 60).

4 Not checked
=============

The SRAM clock pins arrive 20 to 35 ps after the mean register arrival at
SS, through their own buffers. The sign-off skew leaves macros out, and the
timing of their paths is checked as slack. The hclk tree has no target. It
is 108 ps long at SS with 7 ps of skew.
