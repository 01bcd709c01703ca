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

2.2 Swap window
---------------

A swap request is one cycle with ``sync_in_frame`` and ``sync_in_swap`` both
high on copy 0, with a timestamp on ``sync_in_time``. When the request
passes a copy's sync register, the copy arms and records the timestamp in
STATUS if LOADED is set, that is, if its shadow holds a complete version that
has not been swapped in. It then swaps at the next frame start that reaches
its filter input. A copy without LOADED ignores the request and sets MISSED
in STATUS, and it does not swap later on its own.

All 16 copies swap on the same frame only if the request lies in the window
of the interface definition, section 5. The request must be on ``sync_in_*``
of copy 0:

- at least 15 + 64 + 3 = 82 cycles (chain, largest bulk delay, input
  pipeline) before the target frame's first symbol reaches the west edge of
  any copy, and
- after the previous frame start has passed the filter input of every copy,
  which it does at most 3 + 64 = 67 cycles after it reached the west edge.

Software writes VERSION in all copies and waits for LOADED in each before it
sends the request. After the frame, it reads STATUS in each copy: the new
version with MISSED clear in every copy shows that the column swapped
together. A copy with MISSED set, for example one that was reset alone after
its load, keeps its old taps, and software then loads the version into every
copy again and sends a new request. Under this rule, frame starts must be at least
67 + 1 + 82 = 150 cycles (1,200 symbols) apart, or no cycle meets both
conditions.

As an example, take frames of 2,048 symbols (256 cycles) that reach the
west edges of all copies together, and bulk delays between 0 and 64 cycles.
Frame N-1 starts at the west edges in cycle 0 and frame N in cycle 256. The
timeline is shown below.

============  ====================================================================
Cycle         Event
============  ====================================================================
0             start of frame N-1 at all west edges
3 to 67       start of frame N-1 at the filter inputs (bulk delay 0 to 64)
68            first cycle allowed for the request
120           request on ``sync_in_*`` of copy 0
135           request on ``sync_in_*`` of copy 15, all copies armed one cycle later
174           last cycle allowed for the request (256 - 82)
256           start of frame N at all west edges
259 to 323    start of frame N at the filter inputs, where each copy swaps
============  ====================================================================

A request in cycle 250 would miss the window. Copy 0 would arm in time for
frame N, but copy 15 would arm only at about cycle 266, and with a bulk
delay under 7 cycles it would swap at frame N+1.

The request arms every copy, and each swaps to the taps in its shadow
registers. A VERSION write to one copy therefore takes effect in that copy
at the next column-wide request.

3 Clocking
==========

``clk`` reaches the 16 copies and the combiner from one balanced tree of the
chip. The macro's insertion delay at each corner is stated in its Liberty
model (section 7) and is held to the targets of the *TXPS specification*,
section 6.2.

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

The views handed to the chip team are listed below. ``make final`` writes
the GDS, netlist, SPEF and SDC of the routed layout, and ``make views`` the
abstract LEF and the three Liberty views. The README of the repository
tracks each view.

===============  ============================================================  ==============
View             Content                                                       Status
===============  ============================================================  ==============
GDS              full layout, with cells and SRAM macros merged                built
Abstract LEF     outline, pins, blockages on M1 to M9, M9 supply pins          built
Netlist          final Verilog netlist with the scan chains                    built
SPEF             parasitics extracted from the final layout                    built
SDC              clocks, port budgets and modes (func, shift)                  built
Liberty SS       0.63 V, 100 C                                                 built
Liberty TT       0.70 V, 25 C                                                  built
Liberty FF       0.77 V, 25 C                                                  built
===============  ============================================================  ==============

Each Liberty model is written in a session of its own corner, from an SDC
without a driving cell. Its port setup, hold and clock-to-out must agree with
the macro's own extracted timing within 10 ps or 3%, whichever is larger. The
SRAM macros have typical views only, so the SS and FF models rest on derated
typical SRAM arcs and are estimates where SRAM paths set a port's timing.

The Liberty views carry no cell derates, so the top's own on-chip
variation reaches their arcs. The ``rst_n`` arc is left out of the models,
because the pin enters the reset synchronizer under a max-delay exception,
and the top must bound that crossing again.

The insertion delay of each corner is listed below as the project's clock
tree check measures it on the final layout of run 22 (mean arrival at the
register clock pins, with the clock port's driving cell, extracted
parasitics, no on-chip variation). The views record it without the driving
cell, which the top supplies: 300.3 ps at SS, 227.1 ps at TT and 185.4 ps
at FF for ``clk``.

======  ===========================================  ===========================================
Corner  ``clk`` insertion delay                      ``hclk`` insertion delay
======  ===========================================  ===========================================
SS      321.0 ps (skew 21.7 ps)                      105.5 ps (skew 8.5 ps)
TT      236.7 ps (skew 16.0 ps)                      74.8 ps (skew 6.3 ps)
FF      189.2 ps (skew 14.6 ps)                      58.2 ps (skew 5.2 ps)
======  ===========================================  ===========================================

8 Not yet checked
=================

The following points are not yet checked:

- DRC across the common edge of two abutted copies, since the macro's own
  sign-off checks one copy.
