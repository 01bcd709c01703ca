.. =============================================================================
.. 08_grid_m8_straps.rst: M8 straps over the rows, macro supply stacks
.. =============================================================================

================================================
Runs 17 to 19: M8 straps and macro supply stacks
================================================

1 M8 straps
===========

The specification, section 5.4, asks for M8 horizontal straps, which record
02 had kept out of the rows. Trials on the floorplan of run 12 show the
cause. The grid generator keeps every via stack 0.54 um clear of any M8
strap, of either net and whatever the strap's width, while the rules ask
only 0.04 um beside an M8 wire narrower than 0.5 um. An M2 to M8 connection
brings back the rails that lie under a strap of their own net, but the rails
beside a strap of the other net stay cut off. The results are listed below,
and the messages are in the tools' log excerpts, section 2.4.

=====================================================  ============================
Grid                                                   Rail bands left unconnected
=====================================================  ============================
M8 straps 0.05 to 0.4 um wide every 10.8 um            38
the same, with an M2 to M8 connection                  19
M8 straps 0.6 um wide, with an M2 to M8 connection     38
straps drawn after the grid generator (adopted)        0
=====================================================  ============================

``flow/grid_straps.tcl`` now draws the straps once the generator is done:
one 0.32 um strap of each net every 10.8 um, each centred on a rail of its
own net. That rail's stacks tie the strap to every M9 strap of the net that
crosses it, and the stacks of the rails on either side keep 0.09 um from it.
The straps stop 1 um short of each macro, whose own stacks rise through M8.
There are 35 pieces, and both nets pass the grid check.

2 Drop at the bulk-delay files
==============================

The drop check on run 15 failed on both nets, at the two bulk-delay files
alone. Standard cells saw at most 6.1 mV.

.. code-block:: text

   fail drop/VDD: 4.213 % (at most 3), 29.5 mV at u_bulk_delay.u_first.u_macro (7.36, 43.632)
   fail drop/VSS: 5.1234 % (at most 3), 35.9 mV at u_bulk_delay.u_first.u_macro (7.36, 42.864)

The analysis feeds each of a file's eleven M4 stripes of a net at its
middle, and each stripe reaches the one M9 strap of that net that crosses
the 6.08 um file through one stack. In the analysis of run 17 each VSS
stripe carried 0.91 mA, 1.7 um along M4 and up its stack. With two cuts a
layer and the single V5 cut that the grid generator gives every stack
(11.8 ohm), the stack was the larger part of that path.

Run 17 let the macro stacks take every cut that fits (seven). Run 18 added
an M5 strap of each net across each file to join its stripes, which changed
nothing, because every stripe carries the same current. The deck, run on a
30 um window of run 17, found the seven-cut M7 pads 0.716 um wide, over the
0.64 um of rule M7.W.2. Run 19 takes six cuts a layer, and
``flow/grid_straps.tcl`` adds four V5 cuts beside the single one in every
stack over a macro (2,816 cuts), 0.114 um apart in pads wide enough for five.
The sign-off command's drops are listed below, beside those of the flow's
own analysis, which runs at SS with its default activity (tools' log
excerpts, section 2.8).

===  =============================  ==========  ==========  ================
Run  Macro stacks                   VDD drop    VSS drop    Flow, VDD / VSS
===  =============================  ==========  ==========  ================
15   2 cuts a layer, 1 on V5        4.21%       5.12%       4.57% / 5.21%
17   7 cuts a layer, 1 on V5        2.59%       3.57%       2.97% / 3.61%
18   as 17, M5 straps over files    2.59%       3.57%       2.97% / 3.61%
19   6 cuts a layer, 5 on V5        1.43%       2.49%       1.83% / 2.46%
===  =============================  ==========  ==========  ================

The drop of run 19 comes from the full sign-off run (record 11), whose deck
found no marker outside the rules that stock blocks break.

3 Not checked
=============

Before the full sign-off run the deck was run on two 30 um windows of run
19, one around a bulk-delay file and the edge of tap store 0 and one around
tap store 1. Outside the rules that stock blocks break, it found nothing more
than 1 um inside either window. The macros have no power view, so where
their current enters their pins is the analysis's assumption, and current
density is not judged.
