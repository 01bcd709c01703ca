.. =============================================================================
.. 01_floorplan.rst: outline and floorplan sizes from the first netlist
.. =============================================================================

=================================
Run 1: outline from first netlist
=================================

1 Outline
=========

The outline is derived from the first synthesized netlist at TAPS=24, with
every flop but the ten synchronizer flops counted at the area of its scan
twin, as the floorplan script does before the rows are made. The figures
are listed below.

===================================  =============
Quantity                             Value
===================================  =============
cells after the scan swap            6,844 um2
macros (two 256x64, two 32x46)       1,609 um2
target utilization                   46%
core area needed                     18,376 um2
core height (347 rows of 0.27 um)    93.69 um
core width                           196.02 um
core margin                          4.32 um
die                                  204.66 x 102.33 um
utilization reached                  46.03%
===================================  =============

The die is exactly 2:1. Its height is the core height plus two margins, and
the core width follows as twice the die height less two margins. The row
count is the one whose utilization lies nearest 46%, so the outline moves in
steps of one row (about 0.5 point) until it is frozen at RTL freeze. The
floorplan check held the swapped netlist to 46.01% of the core.

2 Margins and keep-outs
=======================

The core margin holds the M8 and M9 ring of record 02, which needs 3.2 um
(1.5 um clear of the rows, two 0.6 um wires, 0.5 um between them). The margin
is rounded up to 4.32 um, a multiple of 2.16 um, which is a whole number of
rows (0.27 um) and of M4 tracks (0.048 um). The core edges then lie on both
grids, so tap store 0 sits flush on the south edge with its M4 pins on
track. Store 1 is snapped down to the M4 grid and ends 0.042 um below the
north edge.

Every macro has a keep-out of 2.16 um (eight rows) on each side. The rows are
cut there, which leaves room for pin access and for the hold buffers that
each SRAM input will need after the clock tree is built.

3 Macros and pins
=================

The macro and pin positions follow the data flow, as the table below gives
them (lower left corners, in um).

====================  ===================  =====================================================
Object                Position             Reason
====================  ===================  =====================================================
bulk-delay file 1     (4.32, 30.38), MY    flush west, below the symbol channel
bulk-delay file 2     (4.32, 55.15), MY    flush west, above the symbol channel
tap store 0           (22.52, 4.32), MY    south half, flush south, west part
tap store 1           (43.58, 55.97), MY   north half, flush north, east of store 0 and both keep-outs
====================  ===================  =====================================================

The two bulk-delay files stand 4 um either side of the midline. The 8 um
channel between them holds the 34 symbol pins and clk at 0.192 um (four M4
tracks), 6.7 um in all, with clk at the middle of the west edge. The 89 AHB,
hclk and hresetn pins start 0.5 um above the core's south edge at 0.24 um and
end at 25.9 um, below the lower file (30.4 um). The 19 reset and test pins
run at 0.48 um down from 0.5 um below the north edge and start at 88.9 um,
above the upper file (72.0 um).

On the east edge each of the 16 lanes has a stripe of 93.69 / 16 = 5.86 um,
and its 20 sample pins span 4.56 um at 0.24 um. The sync pins sit at 0.48 um
from 16 um west of the east die edge, south for the inputs and north for the
outputs, on M5.

The M9 straps are 0.8 um wide and alternate VDD and VSS every 2.7 um
(5.4 um pitch), so both nets cross each 6.08 um bulk-delay file.

4 Open
======

The outline is derived afresh on every run and is not frozen yet. It will
grow with TAPS (record 06).
