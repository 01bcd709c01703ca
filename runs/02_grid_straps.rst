.. =============================================================================
.. 02_grid_straps.rst: M8 straps kept out of the rows
.. =============================================================================

==========================================
Run 7: M8 straps kept out of the rows
==========================================

1 Finding
=========

The architecture plan, section 6, asks for M1 and M2 rails, M8 horizontal and
M9 vertical straps, and via stacks between them. The rails rise to the M9
straps through stacks from M2 to M9. Two trial grids were built on the
floorplan of run 6:

- M8 straps of 0.32 um, each centred on a rail of its own net, every 10.8 um.
- No M8 straps over the rows, and an M8 and M9 ring 0.5 um outside the core.

In both the grid generator found no room for the stacks of the rails within
about 0.6 um of an M8 wire, of either net, and stopped with rails that reach
no strap. The messages are in the tools' log excerpts, section 2.1.

2 Fix
=====

M8 carries only the horizontal sides of a ring in the core margin, 1.5 um
clear of the rows. The ring ties the M9 straps into a mesh at the north and
south edges. The core margin became 4.32 um to hold it (record 01).

The trial results are listed below.

=================================================  ============================
Grid                                               Rail bands left unconnected
=================================================  ============================
M8 straps over the rows, every 10.8 um             35
M8 ring 0.5 um from the core                       3 (the outermost rails)
M8 ring 1.5 um from the core (adopted)             0
=================================================  ============================

3 Not checked
=============

Static drop was not computed at this stage. With the M9 straps as pins over
their full length, the drop is set by the via stacks and the rails between
straps 2.7 um apart. The grid has not been through the DRC deck.
