.. =============================================================================
.. 04_swap_exceptions.rst: crossing exceptions lost in the scan swap
.. =============================================================================

=============================================
Run 5: crossing exceptions lost in the swap
=============================================

1 Finding
=========

The scan swap rebuilds each flop as its scan twin under the same name. The
timer drops every exception that names an instance it no longer has, so the
SDC that the floorplan step wrote had lost the crossing exceptions whose
start points are flops of u_cdc. Only the two rst_n exceptions and the two
test-mode multicycles remained. From there on, placement timed the crossings
as synchronous paths between clk and hclk. The messages are in the tools'
log excerpts, section 2.2.

2 Fix
=====

The swap script reads the crossing constraints again once every flop is
swapped. The exceptions in the floorplan SDC before and after are listed
below.

========================================  ======  =====
Exceptions in the floorplan SDC           Before  After
========================================  ======  =====
rst_n into u_sync_reset (max, hold)       2       2
request level and word (max, hold)        0       4
status levels and response word           0       4
test-mode multicycles (setup, hold)       2       2
========================================  ======  =====

3 Result
========

Run 5 also took a newer RTL, whose final adders in the FIR lanes missed the
clk bar in func mode. The worst paths are listed below.

.. code-block:: text

   clock      wns_ps       tns_ps   failing
   clk         -54.4       -155.0         8
   hclk        735.5          0.0         0

   clock   slack_ps  stages  delay_ps  start -> end
   clk        -54.4      27     893.6  phase[0].lane[3].u_lane.sum[1].level[7].held_in.row[0].bit_[0].stage2.held$_DFF_P_/QN
                                       -> phase[0].lane[3].u_lane.sum[1].total[14]$_DFF_P_/D
   clk        -39.2      26     863.1  (same start) -> phase[0].lane[3].u_lane.sum[1].total[13]$_DFF_P_/D
   clk        -19.2      27     858.7  phase[1].lane[6].u_lane.sum[1].level[7] ... -> phase[1].lane[6].u_lane.sum[1].total[13]$_DFF_P_/D

Each is the 15-bit final adder of one lane, built as a ripple of 14 full
adders (about 40 ps each) behind the last carry-save row. Record 05 takes it
up.
