.. =============================================================================
.. 10_global_route.rst: placement density judged at global route
.. =============================================================================

===============================================
Runs 15 and 16: placement density and routing
===============================================

1 Finding
=========

At a placement density of 0.60 and 46% utilization the placer packs the
logic between the tap stores and about 20 um short of the east edge, and
leaves the west corners beside the bulk-delay files empty. At global route
run 15 had no gcell edge short of tracks, but 29 edges over the capacity
left after the 25% reduction on M2 to M7. The tightest area lay in the
phase-0 lanes near (142, 33) um, at 89% of what detailed routing can fill.
A global route of the same placement by OpenROAD, made for the congestion
picture, had no overflow on any layer. The upper layers are nearly empty:

======  ======
Layer   Usage
======  ======
M2      40%
M3      35%
M4      40%
M5      9%
M6      16%
M7      0.3%
======  ======

2 Trial
=======

Run 16 placed the same netlist at a density of 0.52 and stopped at global
route. The spread cells filled the channels beside the macros, and the
tightest area moved to the east side of tap store 1, near (59, 64) um, at
96%. The figures at global route are listed below, with setup at SS and hold
at FF in func mode, and the messages are in the tools' log excerpts,
section 2.6.

=======  =================  ===============  ==========  ==========  =============
Density  Edges over limit   Tightest area    Setup, SS   Hold, FF    Cell area um2
=======  =================  ===============  ==========  ==========  =============
0.60     29                 89%              +46.3 ps    +19.9 ps    11,216
0.52     184                96%              +44.9 ps    +18.1 ps    11,156
=======  =================  ===============  ==========  ==========  =============

Spreading gave no timing and more crowding at the macros, so the density
stays at 0.60. The overflow column of the runs table counts these edges. The edges over the reduced capacity all have free tracks, and
the detailed router closed on them: run 15 ended with no marker after its
sixth pass, and so did runs 17 to 19 (section 2.7 of the log excerpts).
The fill step placed 82,767 fillers and decaps, and the taps stayed.

3 Not checked
=============

The east strip of about 20 um is still empty. The sample outputs cross it to
their pins with 145 ps of slack at SS in run 15, so it costs no timing now.
The kit has no antenna rules, so the antenna passes of the flow found
nothing to repair.
