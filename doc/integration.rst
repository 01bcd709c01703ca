.. =============================================================================
.. integration.rst: placing and connecting txps in the chip
.. =============================================================================

=======================
TXPS integration notes
=======================

1 Column
========

Sixteen copies of ``txps``, one for each subcarrier and polarization, stand
in one column between the symbol mapper on the west and the subcarrier
combiner on the east. All copies are placed in R0 orientation at the same x,
with the south edge of each copy on the north edge of the copy below. Copy 0
is at the bottom of the column and takes the sync bus from the chip.
Copy 15 is at the top of the column.

No copy may be mirrored. A copy mirrored about the x axis would swap its sync
input and output edges, and one mirrored about the y axis would put its
sample pins on the west side.

The size of the column is shown below. The measured figures are the frozen
outline of the final layout.

==========================  ==============  =====================================
Item                        Plan            Measured
==========================  ==============  =====================================
Copy outline (um)           180 x 90        223.56 x 111.78
Column, 16 copies (um)      180 x 1,440     223.56 x 1,788.48
==========================  ==============  =====================================

The macro routes signals on M1 to M7 and carries its grid on M8 and M9, so
no chip-level wire crosses the column.

2 Sync bus
==========

2.1 Chain
---------

The sync bus carries a frame marker, a swap strobe and an 8-bit timestamp.
The ``sync_out_*`` pins on the north edge of copy k lie at the same x offsets
and on the same layer as the ``sync_in_*`` pins on the south edge of copy
k+1, and the two connect by abutment. The chip drives ``sync_in_*`` of copy 0.
``sync_out_*`` of copy 15 may be left open.

Each copy passes the bus through one register without a reset, so copy k
sees the bus k cycles after copy 0. A copy in reset still forwards the bus.
The path from one copy's sync register to the next is timed at chip level
with the Liberty models. It has no wire outside the copies, so hold between
neighbours depends on the clk skew that the chip's tree leaves between them
and must be checked at FF.

The hold margin between neighbours is the earliest clock-to-output at a
``sync_out_*`` pin, into the load of the neighbour's ``sync_in_*`` pin at
zero wire, less the hold requirement at that pin, both against ``clk`` as
the Liberty views give them. It is the most by which the upper copy's clk
may arrive after the lower copy's. The margins of the views of run 34
(``make sync-hold``) are listed below. The worst pin is ``sync_out_time[6]``
on its falling edge at every corner.

======  ===================  ==================================
Corner  Margin               With the top's 0.95 early derate
======  ===================  ==================================
SS      235.1 ps             213.1 ps
TT      166.1 ps             149.6 ps
FF      123.1 ps             109.9 ps
======  ===================  ==================================

2.2 Swap window
---------------

A swap request is one cycle with ``sync_in_frame`` and ``sync_in_swap`` both
high on copy 0, with a timestamp on ``sync_in_time``. When the request
passes a copy's sync register, the copy arms and records the timestamp in
STATUS if LOADED is set, that is, if its shadow holds a complete version
that has not been swapped in. It then swaps at the next frame start that
reaches its filter input at least two cycles after the request leaves its
sync register. A copy without LOADED ignores the request and sets MISSED in
STATUS, and it does not swap later on its own.

All 16 copies swap on the same frame only if the request lies in the window
of the interface definition, section 5. The request must be on ``sync_in_*``
of copy 0:

- at least 15 + 64 + 3 = 82 cycles (chain, largest bulk delay, input
  pipeline) before the target frame's first symbol reaches the west edge of
  any copy, and
- after the previous frame start has passed the filter input of every copy,
  which it does at most 3 + 64 = 67 cycles after it reached the west edge.

Software writes VERSION in all copies and waits for LOADED in each before it
sends the request. After the frame, it reads STATUS in each copy. The new
version with MISSED clear in every copy shows that every copy swapped, and
only a request inside the window ensures that they swapped on the same
frame. A copy with MISSED set, for example one that was reset alone after
its load, keeps its old taps, and software then loads the version into every
copy again and sends a new request. Under this rule, frame starts must be at
least 67 + 1 + 82 = 150 cycles (1,200 symbols) apart, or no cycle meets both
conditions.

As an example, take frames of 2,048 symbols (256 cycles) that reach the
west edges of all copies together, and bulk delays between 0 and 64 cycles.
Frame N-1 starts at the west edges in cycle 0 and frame N in cycle 256. The
timeline is shown below.

============  ========================================================================
Cycle         Event
============  ========================================================================
0             start of frame N-1 at all west edges
3 to 67       start of frame N-1 at the filter inputs (bulk delay 0 to 64)
68            first cycle allowed for the request
120           request on ``sync_in_*`` of copy 0
135           request on ``sync_in_*`` of copy 15; every copy is armed from cycle 137
174           last cycle allowed for the request (256 - 82)
256           start of frame N at all west edges
259 to 323    start of frame N at the filter inputs, where each copy swaps
============  ========================================================================

A request in cycle 250 misses the window. Copy 0 arms in time for frame N,
but copy 15 has the request on its registered bus in cycle 266 and is armed
from cycle 267, so with a bulk delay under 9 cycles it swaps at frame N+1.
Both copies then read the new version, the same timestamp and MISSED clear.

The request arms every copy, and each swaps to the taps in its shadow
registers. A VERSION write to one copy therefore takes effect in that copy
at the next column-wide request.

3 Clocking
==========

``clk`` reaches the 16 copies and the combiner from one balanced tree of the
chip. The macro's insertion delay is defined in the *TXPS specification*,
section 6.2: the mean arrival at the register and SRAM clock pins from an
ideal edge at the clock pin, extracted, without driver or derate. It is
held there to 300 to 350 ps at SS. Each Liberty view carries the earliest
and latest arrival of its corner as clock tree path arcs (section 7), and
the chip balances the combiner to those.

The sample output delay is counted against the combiner's clock, which the
chip balances to the macro's insertion delay. The chip's wires and repeaters
from the east pins of a copy to the combiner's capture flops, with their
setup, must fit in that output delay. The combiner's flops sit at the far end
of the column, so this path is longest for the farthest copy. The symbol
inputs and the sync bus are counted against the same balanced clock. The
budgets are in the specification, section 6.3.

``hclk`` is asynchronous to ``clk`` and needs no balance with it. In shift
mode both clocks run at 10 ns.

4 Power grid
============

The supply pins are the macro's M9 straps. They run the full height of the
macro at a fixed pitch and offset (specification, section 5.4), so the
straps of neighbouring copies meet at the common edge and continue through
the whole column. The chip connects its grid to these straps.

The macro's static drop is held to 3% of the supply, measured from its M9
pins. The drop in the chip's grid up to those pins adds to it, so the chip's
IR budget must leave the macro its 3% and give the chip level the rest.

5 Resets
========

5.1 Rules
---------

``rst_n`` is asynchronous and is synchronized inside the macro. ``hresetn``
follows the AHB rule: it may be asserted asynchronously and must be released
on an ``hclk`` edge, and once released it must stay high for at least two
``hclk`` cycles. Each reset must be held low
for at least four cycles of its own clock, with that clock running, because
all registers are reset synchronously. Either reset may be asserted alone at
any time, and the copies may have one reset net in common or one each.

5.2 Start-up
------------

The start-up sequence of one copy is shown below.

====  =========================================================================
Step  Action
====  =========================================================================
1     Start ``clk`` and ``hclk``.
2     Hold ``rst_n`` and ``hresetn`` low for at least four cycles of each clock.
3     Release both resets, in either order.
4     Read STATUS until the transfer ends with OKAY.
5     Write the tap rows of each version in use, low word before high word.
6     Write DELAY and SHIFT.
7     Write VERSION and read STATUS until LOADED is set.
8     Send the swap request on the sync bus (section 2.2).
====  =========================================================================

A transfer that reaches the slave before the clk side is ready ends with
ERROR and changes nothing, which is why step 4 polls. Until the first swap
the active taps are zero, and the copy drives valid samples of zero.

5.3 Reset of one domain in operation
------------------------------------

After ``rst_n`` alone, a copy has lost its taps, its delay and its
registers, and it drives ``smp_valid`` low until symbols pass again. A
transfer that was in flight ends with ERROR and may or may not have taken
effect, so software repeats it. A tap-row write is repeated with both words,
because the reset clears the holding register. The copy needs steps 4, 6 and 7 of the
start-up and a new column-wide swap request before it carries signal again.
Step 5 is not repeated, because the tap stores are not reset.

After ``hresetn`` alone, the slave returns to idle. A transfer that had
already reached the clk side completes there, and the data path is not
disturbed. Software repeats any transfer whose response it did not see.

6 Scan
======

The scan ports lie on the west edge and are listed below.

=================  =====  =========================================================
Port               Dir    Use
=================  =====  =========================================================
``scan_en``        in     shift enable, held low in functional operation
``test_mode``      in     bypasses the reset synchronizers, held low in functional operation
``scan_in[6:0]``   in     chains 0 to 6 on ``clk``
``scan_in[7]``     in     chain 7 on ``hclk``
``scan_out[6:0]``  out    chains 0 to 6
``scan_out[7]``    out    chain 7
=================  =====  =========================================================

Shift runs at 100 MHz on both clocks. The chain lengths are given in the
specification, section 7. The chip may join chains of the same clock across
copies or drive the copies in parallel. Links between copies run in the
channel along the west side of the column.

7 Hand-off views
================

7.1 Views
---------

The views handed to the chip team are listed below. Each is built from the
committed files by the target given. The SRAM macros have typical views
only, so the timing of paths through them at SS and FF, and the SRAMs' share
of power and drop, are estimates in every view that holds them.

=====================  ====================  =====================  ===============  ==========================================
View                   File                  Target                 Corner or mode   Note
=====================  ====================  =====================  ===============  ==========================================
GDS                    ``txps.gds``          ``make final``         --               cells and SRAM macros merged
Netlist                ``txps.v``            ``make final``         --               final netlist with the scan chains
SPEF                   ``txps.spef``         ``make final``         single RC        the kit's one extraction corner
Abstract LEF           ``txps.lef``          ``make views``         --               pins, blockages on M1 to M9, M9 supply pins
Liberty SS             ``txps_SS.lib``       ``make views``         0.63 V, 100 C    SRAM arcs derated typical (estimate)
Liberty TT             ``txps_TT.lib``       ``make views``         0.70 V, 25 C     SRAM arcs typical
Liberty FF             ``txps_FF.lib``       ``make views``         0.77 V, 0 C      SRAM arcs derated typical (estimate)
SDC, functional        ``txps_func.sdc``     ``make handoff-sdc``   func             written at SS, stands alone
SDC, scan shift        ``txps_shift.sdc``    ``make handoff-sdc``   shift            written at SS, stands alone
=====================  ====================  =====================  ===============  ==========================================

``make final`` writes under ``build/txps/final``, ``make views`` under
``build/txps/views`` and ``make handoff-sdc`` under ``build/txps/handoff``. The flow's
own SDC (``build/txps/final/txps.sdc``) leaves the test controls free and is
not a hand-off view.

7.2 Liberty views
-----------------

Each Liberty view is written in a session of its own corner, from the
functional SDC without port drivers and without on-chip variation derates,
so that the top's own drivers and derates reach its arcs. The ``rst_n`` arc
is left out, because the pin enters the reset synchronizer under a
max-delay exception, and the top must bound that crossing again.

Each view holds ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on
``clk`` and ``hclk``. They give the earliest and latest arrival of each
clock edge at the register and SRAM clock pins, from the clock pin without
driver or derate, in a table on the clock pin's transition from 0 to
160 ps. The figures of run 34 at an ideal edge are listed below, with the
insertion delay of the specification, section 6.2.

======  ==========================================  ==========================================
Corner  ``clk`` min / insertion / max               ``hclk`` min / insertion / max
======  ==========================================  ==========================================
SS      310.2 / 324.9 / 346.2 ps                    65.2 / 73.1 / 80.1 ps
TT      233.5 / 245.5 / 262.6 ps                    49.5 / 55.5 / 60.5 ps
FF      189.3 / 200.2 / 215.3 ps                    40.5 / 45.6 / 49.5 ps
======  ==========================================  ==========================================

In release 1.0 the latest arrivals were those of the SRAM clock pins, up to
363.0 ps at SS; release 1.1 moved them to a branch of their own (section
8.3), and the latest sink is now a register of the output stage. The
project's clock tree check reads the same minimum and maximum from the
final layout, and a mean of 325.0 ps at SS.

``make check-liberty`` compares every view with flat timing of the final
netlist and SPEF at five points of each corner: an ideal edge with 5 fF on
the outputs, and then the slew of the port driver BUFx4_ASAP7_75t_R (33.5,
21.5 and 15.3 ps at SS, TT and FF) or 80 ps at the data inputs, with the
driver's slew at ``clk`` and ``hclk`` and 5 fF or 20 fF on the outputs. The
slow slew is what the driver gives into about 100 um of top-level wire.
Setup, hold, clock-to-out and the clock tree arcs must agree within 10 ps or
3%, whichever is larger. In run 34 every arc agreed at every point, and the
worst gap at each corner is listed below.

======  ===================  =============================================
Corner  Worst gap            Arc and point
======  ===================  =============================================
SS      +4.9 ps              setup of ``hresetn``, 80 ps slew, 5 fF
TT      +3.3 ps              setup of ``hresetn``, 80 ps slew, 5 fF
FF      +2.7 ps              setup of ``hresetn``, 80 ps slew, 5 fF
======  ===================  =============================================

All three views read the kit's single extraction corner.

7.3 SDC
-------

``txps_func.sdc`` and ``txps_shift.sdc`` are written by the timer from a
session of their mode on the final netlist with its SPEF at SS. The port
budgets, which the mode constraints count from the mean clock arrival, are
written as delays against one register clock pin, so each file stands alone
and names no other file. ``make check-handoff-sdc`` times each file again in
a fresh session and finds the same endpoints, worst slack and port slack as
the session that wrote it.

The figures of run 34 at SS are listed below.

======  =====  ==============  =============  =========
Mode    Clock  Setup slack     Hold slack     Endpoints
======  =====  ==============  =============  =========
func    clk    +43.5 ps        +37.3 ps       14,473
func    hclk   +764.5 ps       +32.7 ps       304
shift   clk    +5,047.3 ps     +41.2 ps       382
shift   hclk   +5,567.4 ps     +51.2 ps       30
======  =====  ==============  =============  =========

Note that OpenSTA passes no rising edge through a clock gate whose test
enable is held at 1, so in shift mode it times only the 382 clk and 30 hclk
endpoints that no gate clocks (330 in release 1.0; the new registers are
ungated). The sign-off timer propagates the clock
through the gates and checks hold at every scan input in shift mode.

7.4 Abutment
------------

``make check-abutment`` stacks two copies of the final GDS as section 1
places them and checks their common edge. Every ``sync_out_*`` pin meets the
``sync_in_*`` pin of the same suffix on the same layer (M5), at the same x
and width, and all 80 M9 straps (40 VDD, 40 VSS) continue across the edge.
Apart from these pins, the wires drawn onto them and the straps, no shape
lies closer to the edge than the smallest spacing of its layer in the kit's
DRC deck, and no two shapes of different nets across the edge are closer
than the largest spacing of their layer. In runs 25 and 34 it passed, and
the nearest other shape was an M5 via landing 0.037 um from the south edge
(rule 0.024 um). ``make check-abutment-bad`` moves ``sync_in_time[3]`` one M5
track east, and the check fails.

8 Release 1.1
=============

8.1 What changed
----------------

Release 1.1 adds the CLIP register at 0x1010 (interface definition,
section 7.5). It was built as a functional ECO on the routed layout of
release 1.0, not by a new run of the flow, and it keeps the pins, their
places and order, the outline, the grid and the placement of every cell of
release 1.0. The changes that a chip team sees are listed below.

======================  ====================================  ====================================
Item                    Release 1.0                           Release 1.1
======================  ====================================  ====================================
Register map            0x1010 to 0x1FFF unmapped (ERROR)     0x1010 CLIP; 0x1014 to 0x1FFF unmapped
Samples, latency, pins  --                                    unchanged
Outline, pins, LEF      --                                    unchanged
Registers               7,012                                 7,045 (33 for CLIP)
Scan chains 0 to 6      981 or 982 flops each                 981 to 996 flops (section 6)
Spare cells             none                                  480 in 32 clusters (section 8.2)
``clk`` insertion, SS   322.6 ps                              324.9 ps
Latest sink, SS         363.0 ps (SRAM clock pins)            346.2 ps
======================  ====================================  ====================================

A user of release 1.0 changes software only. Code that relied on an ERROR
response at 0x1010 must move to an address that stays unmapped. The scan
chains are longer, so the chip's test patterns are generated again from the
release 1.1 netlist. The chip's floorplan, grid, clock tree and sync bus
stay as they are; the clock tree paths in the views moved inside the
window (section 8.3).

8.2 Spare cells
---------------

The macro holds 480 spare cells, for fixes after tape-out that change metal
only. They stand in 32 clusters on an 8 x 4 grid over the core, at a pitch
of 26.86 um in x and 25.79 um in y; two sites that fell on the tap store
``g_store[1]`` were moved to its side. Every register lies within 18.65 um
of a cluster's centre (``make check-spares``, limit 20 um). Each cluster
holds the cells below, all LVT.

========================  =====  ==========================================
Cell                      Count  Use
========================  =====  ==========================================
``TIELOx1_ASAP7_75t_L``   1      ties every input of the cluster low
``INVx1_ASAP7_75t_L``     2      inversion
``INVx4_ASAP7_75t_L``     1      inversion with drive
``BUFx2_ASAP7_75t_L``     1      delay, isolation
``BUFx4_ASAP7_75t_L``     1      repeater
``NAND2x1_ASAP7_75t_L``   2      gating, decode
``NOR2x1_ASAP7_75t_L``    2      gating, decode
``AOI21x1_ASAP7_75t_L``   1      and-or term
``OAI21x1_ASAP7_75t_L``   1      or-and term
``XOR2x1_ASAP7_75t_L``    1      compare, parity
``SDFHx1_ASAP7_75t_L``    2      scan flops, clock and scan enable tied low
========================  =====  ==========================================

The spares are named ``spare_<cluster>_<index>``, with the tie cell at index
0 and its net ``spare_<cluster>_low``. Their outputs are open and they are
marked ``dont_touch``, so that no optimization removes or resizes them; a
fix clears that mark on the cells it uses. A spare flop used in a fix must
be moved from the tie net to a clock leaf and into a scan chain, and the
scan check run again.

8.3 Views
---------

The views of release 1.1 are written by the same targets (section 7) from
the ECO's final layout. The LEF's pins, blockages and outline are those of
release 1.0. The Liberty views differ in the clock tree path arcs and in
the setup and hold arcs of the AHB address and control inputs, whose decode logic was replaced. The SRAM clock
buffers of release 1.0 hung on one leaf with 60 registers, and the SRAM
clock pins arrived 29 to 35 ps after the registers' mean at SS, up to
363.0 ps. In release 1.1 they hang on a branch buffer of their own, taken
two levels higher up the tree, and every sink lies inside the window. The
figures at an ideal edge are listed below, from the views of run 27 and
run 34; the skew is the own clock tree check's, over all sinks taken midway.

======  ==============================  ==============================  =========
Corner  ``clk`` min / mean / max, 1.0   ``clk`` min / mean / max, 1.1   Skew 1.1
======  ==============================  ==============================  =========
SS      309.2 / 322.6 / 363.0 ps        310.2 / 324.9 / 346.2 ps        21.6 ps
TT      232.8 / 243.8 / 273.6 ps        233.5 / 245.5 / 262.6 ps        19.3 ps
FF      188.6 / 198.9 / 223.2 ps        189.3 / 200.2 / 215.3 ps        18.4 ps
======  ==============================  ==============================  =========

The minimum and maximum are the earliest early and latest late arrival,
and the mean takes each sink midway, as the specification, section 6.2,
defines it. ``hclk`` is unchanged (65.2 / 73.1 / 80.1 ps at SS).

9 Release 1.2
=============

9.1 What changed
----------------

Release 1.2 makes a read of CLIP clear it (interface definition, section
7.5). It was built as a metal-only ECO on the routed layout of release 1.1:
two spare cells of cluster 5 take the new term of the clear, and only the
wiring on M1 to M3 and the V1 and V2 cuts change. Every cell, fill and tap
stays where it was, at its size, and the pins, the outline, the abstract,
the clock tree and every layer from V3 up are those of release 1.1. The
changes that a chip team sees are listed below.

======================  ====================================  ====================================
Item                    Release 1.1                           Release 1.2
======================  ====================================  ====================================
Read of CLIP            returns CLIP, no side effect          returns CLIP and clears it
Write of CLIP           bit 0 set clears                      unchanged
Samples, latency, pins  --                                    unchanged
Cells and placement     --                                    unchanged (0 added, removed, moved, resized)
Masks                   --                                    M1, V1, M2, V2 and M3 change
Spare cells             480 in 32 clusters                    2 in use, 446 logic cells and flops left
======================  ====================================  ====================================

A user of release 1.1 changes software only, as section 9.3 describes. The
chip's floorplan, grid, clock tree, sync bus, scan patterns and abstract
stay as they are. The views of release 1.2, written by the same targets
from its final layout, gave the figures of sections 7.2 and 7.3 again
(run 50's layout): the clock tree arcs, the worst Liberty gaps and the
hand-off SDC slacks did not move.

9.2 The fix
-----------

In the release 1.1 netlist the clear of CLIP is one AND3 gate of the
address match, the access strobe, ``access_write`` and ``access_wdata[0]``,
with ``access_write`` entering through an OA211 gate that feeds the AND3
alone. The fix feeds both gates, in place of ``access_write`` and
``access_wdata[0]``, with the term ``!access_write | access_wdata[0]``,
made by a spare INVx1 (``spare_5_1``) and a spare NAND2x1 (``spare_5_6``)
of cluster 5, 7.7 um from the AND3. The plan, with the nets cut and the
reason for each connection, is ``flow/metal_eco.toml``.

Four pins left their nets (the AND3's A, the OA211's C and three inputs
of the spare cells on the cluster's tie net), and their wire on M1 to M3
was removed back to the nearest joint. The four nets that gain pins were
routed on M2 and M3 around the rest of the layout held fixed, and the
wire of the two existing nets was kept as it was, with branches added.
One M3 stub of the cut ``access_wdata[0]`` net stays where it lands on an
M4 via of that net, so that M3 and V3 stay as drawn there. The close-up
below shows the kept wire of the changed nets in blue, the removed wire in
red and the new wire in green, with the spare cells in yellow and the
outline of tap store 0 in the middle; the other nets are not drawn. It
spans 18 to 50 um in x and 40 to 50 um in y and is made by ``make
figure`` in a checkout of 88e6797.

.. image:: figures/txps_patch_1_2.png

The masks that change are M1 (via landings only), V1, M2, V2 and M3. The
sign-off command's frozen check holds every other layer, the cells and
their places, the fill, the pins and the clock tree to release 1.1.

9.3 Software
------------

Each read of CLIP now returns the clips since the previous read or clear
and clears them, and the counts of successive reads add up to every
clipping cycle between them. Software must therefore:

- read CLIP once and take CLIPPED and CLIPS from that one word, since a
  second read returns only the clips after the first;
- drop the write-back of 1 that release 1.1 needed after a read, which now
  clears only the clips between the read and the write;
- let one agent own CLIP, since two readers each get part of the count;
- mark CLIP in the chip's register description as cleared by a read, so
  that debugger views and register dumps skip it, and never reach it by a
  burst or a wide access, which reads it and may drop the data on the
  ERROR at 0x1014;
- treat the counts as lost when ``hresetn`` cuts a read of CLIP in flight.
  The clk side may complete the read and clear CLIP, and the host then
  gets no data. Software that needs every clip reads CLIP once after the
  fabric reset and counts the interval before it as clipped, with an
  unknown count. A read cut by ``rst_n`` loses nothing more, because
  ``rst_n`` clears CLIP.

A CLIPS value of 65,535 means 65,535 or more clipping cycles since the
last read or clear.

9.4 Spare cells left
--------------------

The fix uses two of the 480 spare cells. Cluster 5 keeps its tie cell,
one INVx1, the INVx4, both buffers, one NAND2x1, both NOR2x1, the AOI21,
the OAI21, the XOR2 and both flops, and the other 31 clusters are whole,
as section 8.2 lists them. Every register still lies within 18.68 um of a
cluster's centre, taken from the cells that stay spare (``make
check-spares``, limit 20 um); the used cells are counted as used, and
their inputs are no longer tied. The fix passes through DEF, which carries
no ``dont_touch`` mark, so the release 1.2 database holds none on the spare
cells: a later fix that lets an optimization step run must set the mark
again first.

10 Not yet checked
==================

The following points are not yet checked:

- The kit's DRC deck on two abutted copies. The abutment check holds the
  pins, straps and edge spacing only (section 7.4).
- Timing of the views at more than one extraction corner, since the kit's
  extraction rules have a single corner.

11 Speed grade at 1.2 GHz
=========================

11.1 Grade
----------

The level ``txps_1200`` runs ``clk`` at 0.833 ns (1.2 GHz) for subcarriers
of 9.6 GBd. Its clocks, port budgets and targets are given in the
specification, section 9. It fits the column of section 1 in place of the
1.0 GHz level. Release 1.3 is its first signed-off release, built by a
flow run of its own from the RTL of ``rtl/``, whose reset bypass is an
equivalent form of release 1.2's (run record 19). Release 1.4 gates the
grade's memory clocks (section 12). Release 1.2 of ``txps`` stays as it is.

11.2 Views of each grade
------------------------

The views of each grade are built by the targets of section 7.1 with
``GRADE=1200`` for the grade, in folders of their own.

=====================  =================================  ======================================
View                   ``txps``                           ``txps_1200``
=====================  =================================  ======================================
GDS, netlist, SPEF     ``build/txps/final``               ``build/txps_1200/final``
Abstract LEF, Liberty  ``build/txps/views``               ``build/txps_1200/views``
Hand-off SDC           ``build/txps/handoff``             ``build/txps_1200/handoff``
=====================  =================================  ======================================

Both LEFs name the macro ``txps``, so a chip holds one grade only, and its
netlist must read the views of that grade.

11.3 What differs
-----------------

The hand-off items in which the grade differs from release 1.2 are listed
below.

====================  ======================================  ========================================================
Item                  Release 1.2                             ``txps_1200``, release 1.3
====================  ======================================  ========================================================
Liberty SS, TT, FF    views of section 7.2                    the grade's own, each written in a session of its corner
Hand-off SDC          ``clk`` at 1.0 ns, sync budgets 500 ps  ``clk`` at 0.833 ns, sync budgets 416 ps
Power at TT           71.26 mW on the sustained stream        87.50 mW on the sustained stream at 0.833 ns (run 67)
Macro power for drop  3.0 and 1.5 mW per macro, 9 mW in all   3.6 and 1.8 mW per macro, 10.8 mW in all
Clock tree at SS      310.2 / 324.9 / 346.2 ps                302.6 / 320.0 / 344.5 ps (min / insertion / max)
Abstract blockages    RVT implant shapes                      none of them, since the grade has no RVT logic cells
====================  ======================================  ========================================================

The grade's clock tree arcs at TT and FF are 228.6 / 241.4 / 261.1 ps and
185.7 / 196.7 / 213.3 ps. The macro's static drop stays within 3% of the
supply at the grade's power: 1.72% on VDD and 1.06% on VSS (run 67), both
at the first bulk-delay file. A column of the grade draws more
current than one of release 1.2, and the chip's grid must carry it within
its own share of the drop (section 4). The GDS, the netlist and the scan
chains come from the grade's own layout, so the chip's test patterns for
the grade are generated from its netlist.

11.4 What is identical
----------------------

The items below are the same in both grades, so that the chip's floorplan,
grid and column do not depend on the grade. Each is shown with the check
that holds it and its result on release 1.3.

======================  ==================================================  ================================
Item                    Check                                               Result
======================  ==================================================  ================================
Outline                 sign-off goals on ``die_width_um`` (223.56 um) and  met in runs 63, 67 and 68
                        ``die_height_um`` (111.78 um), review finding G4
Pins, shapes and        ``make GRADE=1200 check-lef-identity``: the         486 pins, every shape and the
M9 supply straps        abstract against release 1.2's, for outline, pin    122 M9 shapes of each net the
                        names, directions, layers, shapes and positions,    same; it fails on one moved pin
                        and the M9 straps                                   (``check-lef-identity-bad``)
Latency and function    the same testbench at both periods, and the         all twelve runs pass at both
                        latency goal of at most 11 cycles                   periods, 7 cycles at each
Sync bus                the same pin script and budgets of half a period,   10 pin pairs meet and 80 M9
                        the abutment check of section 7.4 and the           straps continue; register to
                        neighbour timing of ``make GRADE=1200 sync-hold``   ``sync_out`` 194.8 ps and
                                                                            ``sync_in`` to register 149.1
                                                                            ps, each of 387 ps, the path
                                                                            324.2 of 803 ps; hold at FF
                                                                            100.6 ps derated
Spare plan              the spare check of section 8.2 (32 clusters of 15   480 cells, none in use, every
                        cells, every register within 20 um of a cluster)    register within 18.52 um
======================  ==================================================  ================================

The abstracts differ only in their blockages: release 1.2 blocks the RVT
implant layers, which the grade, with no RVT logic cell, does not use. The
grade's M5 and M6 straps over the bulk-delay files lie under layers that
both abstracts block whole, so the chip sees no difference there.

11.5 Columns
------------

The chip must clock a whole column at the period of one grade. A column at
1.2 GHz holds copies of ``txps_1200`` only, because a copy of release 1.2 is
not timed at 0.833 ns.

11.6 Not yet checked
--------------------

The items of section 10 are not checked for the grade either. The
grade's hold margin at FF inside the macro is +5.0 ps (runs 67 and 68),
on the bulk-delay write address into the first bulk-delay file, whose
timing view is typical only. Flat timing of the chip with the macro's
netlist and SPEF may read hold inside the block a few picoseconds worse
than the macro's own sign-off, and is the place to confirm that path.

12 Release 1.4 of the 1.2 GHz grade
===================================

12.1 What changed
-----------------

Release 1.4 of ``txps_1200`` lowers the grade's power by clocking each
memory only in the cycles that use it (specification, sections 2.4 and
9.8). The changes that a chip team
sees are listed below.

=========================  ========================================  ===============================================
Item                       Release 1.3                               Release 1.4
=========================  ========================================  ===============================================
Tap store clocks           every edge                                only in cycles in which a load or a register
                                                                     access uses the store
Bulk-delay file clocks     every edge                                first file at delays 1 to 64, second file and
                                                                     relay register at 32 to 64
Memory clock pins          on a buffer one level above a register    on a planned gated branch of their own, inside
                           leaf                                      300 to 350 ps at SS like every register
Clock tree buffers         BUFx12_ASAP7_75t_L                        BUFx8_ASAP7_75t_L
Power, clock tree arcs     section 11.3                              the README's power table and run record 20
=========================  ========================================  ===============================================

Release 1.4 is built by a flow run of its own, so its GDS, netlist, SPEF,
scan chains and Liberty views come from a new layout. The views are written
by the targets and into the folders of section 11.2. The chip's test
patterns for the grade are generated again from the release 1.4 netlist.
Every clock gate takes ``scan_en`` as its test enable, so the memories are
clocked in scan shift as before.

Release 1.3 can still be built from its own commit 975b9b5, by ``make
GRADE=1200 final`` in a checkout of it.

12.2 What is identical
----------------------

The items below are those of release 1.3, so the chip's floorplan, grid,
column and software do not change:

- function at the pins, register map and reset behaviour
- pins, pin order, outline and abstract
- the M9 grid and its supply straps
- the form of the timing views (the same arcs, clock tree path arcs
  included, at SS, TT and FF)
- the sync bus, its pins and budgets
- latency (7 + D cycles at bulk delay D), throughput, and the gap that a
  DELAY write leaves (interface definition, section 6)

They are held by the checks of section 11.4, which are run again on the
release 1.4 layout.

12.3 Power to budget per copy
-----------------------------

The power of a copy depends on its bulk delay, as listed below.

==========  =======================================  ===============================================
Delay       Bulk-delay memories clocked              Power
==========  =======================================  ===============================================
0           none (bypass register)                   lowest, the figure of the sign-off's workload
1 to 31     first file                               between the two
32 to 64    both files and the relay register        highest, measured at delay 64
==========  =======================================  ===============================================

The sign-off's workload runs at delay 0, so the signed-off power is the best
case. DELAY can be written at any time, and the chip must budget each copy
at the delay-64 figure, which the power probe measures on the final netlist
and parasitics (specification, section 9.8). The macro's static drop is
probed at that power as well. The figures of both delays are those of the
README's power table and of run record 20. The tap stores are clocked only
during loads and tap-store accesses in every band.

12.4 Not yet checked
--------------------

The items of section 10 still apply. Section 11.6 applies as well, with the
hold paths into the first bulk-delay file now clocked through its gate, and
sign-off checks them again on the release 1.4 layout. The following points
are not yet checked:

- Glitch power is not counted in the power figures.
- The gating is checked in RTL simulation only (specification, section
  9.8), not on the final netlist.
- The power probe drives a stream of its own bench, not the sign-off's
  workload. On release 1.3 the two read 87.59 and 87.50 mW at delay 0
  (run record 20, section 1), and no other layout or delay was compared.

13 Release 1.5 of the 1.0 GHz level
===================================

13.1 What changed
-----------------

Release 1.5 of ``txps`` is a new layout from the RTL of release 1.4 of the
grade, so both levels are now built from one RTL. It clocks each memory
only in the cycles that use it, as section 12.1 describes for the grade
(specification, sections 2.4 and 10). Releases 1.0 to 1.2 are rebuilt in
a checkout of commit 88e6797 (``make final`` there), and the chips that
carry release 1.2 keep its views.

13.2 What a column built with release 1.2 keeps
-----------------------------------------------

The items below are those of release 1.2, so the column's floorplan,
grid, sync bus, software and system function do not change:

- function at the pins, register map and reset behaviour, the clear on
  read of CLIP included
- pins, pin order, outline and abstract, compared with release 1.2's
  hashed abstract (``make check-lef-identity``)
- the M9 grid and its supply straps
- the sync bus, its pins and budgets, and the swap window
- latency (7 + D cycles at bulk delay D), throughput, and the gap that a
  DELAY write leaves (interface definition, section 6)

13.3 What it must take anew
---------------------------

The items below change, and the chip must take them from release 1.5:

=============================  ==============================================================
Item                           Release 1.5
=============================  ==============================================================
Liberty views at SS, TT, FF    new arcs; worst agreement gap with flat timing +4.1 ps at SS
GDS, netlist, SPEF             new layout (run 104)
Scan chains                    new order and lengths (``build/txps/final/scan_chains.txt``);
                               the chip's test patterns are generated again
Clock tree                     BUFx8, every ``clk`` sink 305.8 to 338.4 ps at SS, the memory
                               clock pins on gated branches of their own
Power to budget per copy       the delay-64 figure of the README's power table, with the
                               bands of section 12.3
Static drop at that power      1.44% VDD, 0.89% VSS (release 1.2: 1.43%, 2.49%)
=============================  ==============================================================

The macro's current at delay 0 is lower than release 1.2's, and at delay
64 it is lower as well, so a grid sized for release 1.2 carries it.
Every clock gate takes ``scan_en`` as its test enable, so the memories
are clocked in scan shift as before.

13.4 Not yet checked
--------------------

The items of sections 10 and 12.4 apply to release 1.5 too. The gating is
checked in RTL simulation at 1.0 ns only, and the hold margin of +11.9 ps
at FF is not checked in flat timing of a chip.

14 Release 1.6 of both levels
=============================

14.1 What changed
-----------------

Release 1.6 of ``txps`` and of ``txps_1200`` is a new layout of each level
from one RTL, in which a transfer sampled while the clk domain is in reset
never acts (interface definition, sections 8.2 and 9.1). In earlier
releases a write sampled in the first 2 ns of an ``rst_n`` pulse of four
to six cycles could end with ERROR and still land after the reset. The
clk side now becomes ready only after the slave has seen it not ready with
no request up, and no earlier than seven clk cycles after it leaves reset
(specification, section 8.1). It is ready at most 13 ns after ``rst_n``
rises, still inside the 12 ``hclk`` cycles of section 9.1, so the start-up
of section 5.2 is unchanged.

14.2 What a column keeps
------------------------

Function at the pins apart from the point above, the register map, the
pins, pin order, outline, abstract (compared with release 1.2's hashed
abstract), M9 grid, sync bus and its budgets, the swap window, the latency
and the throughput are those of release 1.5 and of release 1.4.

14.3 What it must take anew
---------------------------

The items below change at both levels and are taken from release 1.6:

=============================  ==============================================================
Item                           Release 1.6
=============================  ==============================================================
Liberty views at SS, TT, FF    new arcs (README, the own checks of each level)
GDS, netlist, SPEF             new layouts (``txps``: run 112; ``txps_1200``: run 117)
Scan chains                    new order and lengths; the chip's test patterns are generated
                               again
Clock tree                     new; every ``clk`` sink inside 300 to 350 ps at SS at both
                               levels (README)
Power to budget per copy       the delay-64 figures of the README
=============================  ==============================================================

14.4 Stopping hclk
------------------

``hclk`` may stop while no transfer is in flight (interface definition,
section 2.2), also across an ``rst_n`` pulse. Release 1.6 fails one case of
this. If ``hclk`` stops after an ``rst_n`` pulse before the clk side is ready
again, and a second pulse falls within the stop, the clk side can become
ready during the stop on the reset-seen level that the slave set in the
first pulse. A write sampled at the restart edge then either ends with ERROR
and still acts, or ends with OKAY where section 9.1 gives ERROR. With
release 1.6, ``hclk`` must not be stopped after an ``rst_n`` pulse before a
transfer has completed with OKAY (a read of STATUS, for example). With that
rule every stop that the bench makes passes (run record 22, section 7).
Release 1.7 mends the crossing, and the rule does not apply to it (section
15).

14.5 Not yet checked
--------------------

The items of sections 10, 12.4 and 13.4 apply to release 1.6 too. With
``hclk`` running, the seven-cycle settle time alone keeps a stale request
out, and a settle count of four or a reset-seen level set with a request up
still pass the bench (run record 22, sections 3 and 7).

15 Release 1.7 of both levels
=============================

15.1 What changed
-----------------

Release 1.7 of ``txps`` and of ``txps_1200`` is a new layout of each level
from one RTL, in which ``hclk`` may stop at any point while no transfer is
in flight, also after an ``rst_n`` pulse before the clk side is ready again
and across further pulses within the stop. A transfer sampled at the
restart gets the response of the interface definition, section 9.1. The
clk side raises a reset query after each ``rst_n``, and the slave's
reset-seen level answers only that query (specification, section 8.1).
The slave sees ready again at most 21 ns after ``rst_n`` rises, inside the
12 ``hclk`` cycles of section 9.1, so the start-up of section 5.2 is
unchanged. The rule of section 14.4 is not needed with release 1.7.

15.2 What a column keeps
------------------------

Function at the pins apart from the point above, the register map, the
pins, pin order, outline, abstract (compared with release 1.2's hashed
abstract), M9 grid, sync bus and its budgets, the swap window, the latency
and the throughput are those of release 1.6.

15.3 What it must take anew
---------------------------

The items below change at both levels and are taken from release 1.7:

=============================  ==============================================================
Item                           Release 1.7
=============================  ==============================================================
Liberty views at SS, TT, FF    new arcs (README, the own checks of each level)
GDS, netlist, SPEF             new layouts (``txps``: run 127; ``txps_1200``: run 129)
Scan chains                    new order and lengths; the chip's test patterns are generated
                               again
Clock tree                     new; every ``clk`` sink inside 300 to 350 ps at SS at both
                               levels; the grade's mean is 318.2 ps, 21 ps earlier than in
                               release 1.6 (README)
Power to budget per copy       the delay-64 figures of the README
=============================  ==============================================================

15.4 Not yet checked
--------------------

The items of sections 10, 12.4 and 13.4 apply to release 1.7 too. Three
terms of the crossing have no effect in a simulation without delays: the
request in the set of reset seen, the ready in the set of reset seen and
the request in the rise of ready. The request terms keep one ``hclk`` cycle
between the drop of a stale request and the rise of reset seen, against
skew between the two synchronizers, and the ready term restates what the
order of the exchange already ensures. A mutant that drops any one of
them, or both request terms, passes the bench (run record 23, section 3).

16 Release 1.8 of the 1.2 GHz grade
===================================

16.1 What changed
-----------------

Release 1.8 of ``txps_1200`` is release 1.7's layout with a power ECO on
its repaired database (specification, section 9.8). The registers of size
4 take size 3, and logic cells and registers take smaller or LVT cells
where the paths through them keep the flow's recovery margin. The grade's
power to budget per copy at delay 64 falls to the figure of the README,
inside the aim of 10% below release 1.3. The 1.0 GHz level stays at
release 1.7.

16.2 What a column keeps
------------------------

Function at the pins, the register map, the RTL, the pins, pin order,
outline, abstract (compared with release 1.2's hashed abstract), M9 grid,
sync bus and its budgets, the swap window, the latency and the throughput
are those of release 1.7. The clock tree keeps release 1.7's buffers; some
registers at its leaves changed size, and their leaf nets were routed
again. The scan chains keep release 1.7's order and lengths.

16.3 What it must take anew
---------------------------

=============================  ==============================================================
Item                           Release 1.8
=============================  ==============================================================
Liberty views at SS, TT, FF    new arcs (README, the grade's own checks)
GDS, netlist, SPEF             the layout of release 1.8 (``release/txps_1200_1_8.sha256``)
Power to budget per copy       the delay-64 figure of the README
=============================  ==============================================================

16.4 Not yet checked
--------------------

The items of sections 10, 12.4, 13.4 and 15.4 apply to release 1.8 too.
The ECO sizes each cell by its setup slack at SS on extracted wires, not
by a power figure: the probe at delay 64 judges the result as a whole, and
it lies inside the aim by the margin that the README gives.

17 Release 1.9 of both levels
=============================

17.1 What changed
-----------------

Release 1.9 of ``txps`` is release 1.7's layout, and release 1.9 of
``txps_1200`` is release 1.8's, each with a layout ECO on its last routed
database (specification, section 5.4). The change is in metal alone:

- The bulk-delay files' M7 to M8 cut arrays, 40 in each level, had M7 pads
  0.712 um wide, past the kit's 0.64 um. Their cuts now stand closer, and
  the pads are 0.628 um wide; the M8 pads and the number of cuts are those
  of the release before.
- About 650 places in each level where an M2 or M3 line end stood nearer
  another wire than the kit's rules allow (25 nm to a long edge, 31 nm to
  another line end): the wire ends were moved in place, and the nets of
  the last few, each beside a tap store, were routed again (five in
  ``txps``, four in ``txps_1200``).

17.2 What a column keeps
------------------------

Function at the pins, the RTL, the netlist (equal byte for byte to that of
each level's release before), every cell and its place, the clock tree and
the scan chains, the register map, the pins, pin order, outline, abstract
(compared with release 1.2's hashed abstract), M9 grid, sync bus and its
budgets, the swap window, the latency and the throughput.

17.3 What it must take anew
---------------------------

=============================  ==============================================================
Item                           Release 1.9
=============================  ==============================================================
GDS, DEF, SPEF                 the layouts of release 1.9 (``release/txps_1_9.sha256``,
                               ``release/txps_1200_1_9.sha256``)
Liberty views at SS, TT, FF    arcs written again from the new SPEF (README, the own checks of
                               each level)
Power to budget per copy       the delay-64 figures of the README
=============================  ==============================================================

17.4 Not yet checked
--------------------

The items of sections 10, 12.4, 13.4, 15.4 and 16.4 apply to release 1.9
too. The whole-die gap check measures M2, M3, M8 and M9. M1 and M4 to M7
are left to the sign-off's DRC, which reads a share of the die's windows
in each run: M4 to M7 because their rules do not depend on edge length,
and M1 because it holds, besides the kit's cells and the rails, the
router's landing pads under its V1 cuts, which on the cells' pins leave
gaps at short edges of the classes that the flow's own ``gcd`` block shows
(S.2, S.4-5 and the mixed lengths: 36 gaps of 18 to 27 nm in ``txps`` and
39 of 18 to 29 nm in ``txps_1200``, run record 26). The macros have no
drawn layout, so no gap to their metal is measured in the GDS. In ``txps``
one M3 line end stands 25 nm from the edge of tap store 0's abstract,
which meets the kit's 25 nm to a long edge but not the router's stricter
26 nm, and is left.
