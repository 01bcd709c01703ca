.. =============================================================================
.. spec.rst: txps specification, floorplan and clocking
.. =============================================================================

==================
TXPS specification
==================

1 Design
========

1.1 Function
------------

``txps`` shapes and precompensates the transmit signal of one subcarrier and
one polarization in a 400G coherent DSP. In each cycle of the 1.0 GHz sample
clock it takes eight 16QAM symbols, delays them by a programmed number of
cycles, filters them with a complex FIR filter at two samples per symbol and
drives 16 complex 10-bit samples. The filter merges the root-raised-cosine
pulse, the dispersion precompensation and the DAC response into one set of
taps per output phase. Each phase has 64 stored versions of that set, one
for each fractional delay, and the selected version is swapped in at a frame
start.

The chip carries eight digital subcarriers per polarization at 8 GBd each.
It places 16 copies of one GDS in a column between the symbol mapper on the
west and the subcarrier combiner on the east. Symbols enter on the west edge
and samples leave on the east edge. A sync bus enters each copy on its south
edge and leaves on its north edge through one register, so the copies form a
chain up the column. A 32-bit AHB-Lite slave on the fabric clock gives access
to the tap stores and the control registers.

The macro is one hardened level in ASAP7, closed at SS (0.63 V, 100 C) with
5% OCV and with hold closed at FF (0.77 V, 0 C). It is not partitioned,
because the filter's wiring crosses the block in both directions and any cut
would put the critical paths on partition ports.

Ports, data formats, registers and transfer rules are defined in the *TXPS
interface definition* and are not repeated here. The chip team's view of the
macro is in the *TXPS integration notes*.

1.2 Main figures
----------------

The main figures of the built macro are listed below. The plan's figures
(TAPS = 24, about 50,000 cells, about 180 x 90 um) stay in the sizing
derivations of sections 4 and 5.1.

==========================  ===============================================
Item                        Value
==========================  ===============================================
Sample clock ``clk``        1.0 GHz
Fabric clock ``hclk``       500 MHz, asynchronous to ``clk``
Throughput                  8 symbols (16 samples) in every cycle, no stalls
Latency at bulk delay 0     7 cycles (limit 11)
Bulk delay                  0 to 64 cycles
Filter span ``TAPS``        32 (section 4)
Tap versions                64 per phase
Output sample               10-bit real and 10-bit imaginary parts
Logic cells                 52,428 in the synthesized netlist
Registers                   7,045 (7,033 scan flops, 12 synchronizer flops)
Spare cells                 480 in 32 clusters, 64 of them scan flops
SRAM macros                 2 fakeram_256x64, 2 fakeregfile_32x46
Die outline                 223.56 x 111.78 um (24,990 um2), frozen with the RTL
Core outline                214.92 x 103.14 um (section 5.1)
==========================  ===============================================

The cell and register counts are those of release 1.5, from its whole
sign-off (run 105). Release 1.2 had 52,332 logic cells in its reference
synthesis (run 98), release 1.1 52,194 (run 36) and release 1.0 51,327
(run 27), each with 7,045 registers but release 1.0's 7,012.

1.3 Names
---------

The following names are used alike by the RTL, the constraints, the flow and
the sign-off configuration, and are fixed.

==========================  ===============================================
Item                        Name
==========================  ===============================================
Level and top module        ``txps``
Sample clock, 1.0 ns        ``clk`` (port and SDC clock)
Fabric clock, 2.0 ns        ``hclk`` (port and SDC clock)
Resets, active low          ``rst_n`` (clk domain), ``hresetn`` (hclk domain)
Modes                       ``func``, ``shift``
Filter span parameter       ``TAPS``
SRAM wrappers               ``txps_sram_sp256x64``, ``txps_sram_tp32x46``
Clock gate wrapper          ``txps_clock_gate``
Synchronizer wrapper        ``txps_sync``
==========================  ===============================================

2 Data path
===========

2.1 Units
---------

The RTL has one module per file. SRAMs, clock gates and synchronizers are
instantiated only through their wrappers. The units are listed below in
data-flow order.

=========================  ======  ==================================================================
Unit                       Clock   Function
=========================  ======  ==================================================================
``txps_input``             clk     input register at the west edge
``txps_bulk_delay``        clk     two cascaded 32x46 files with a register between
``txps_window``            clk     24-symbol history with a present bit per slot
``txps_fir_lane`` (16)     clk     partial products, carry-save tree, final adder
``txps_taps``              clk     shadow and active taps with their 3h values
``txps_tap_store``         clk     two 256x64 stores, version loader, port arbiter
``txps_output``            clk     shift, round, saturate, clip detection, output and sync registers
``txps_regs``              clk     VERSION, DELAY, SHIFT, STATUS and CLIP
``txps_ahb``               hclk    AHB-Lite slave with wait states
``txps_cdc``               both    four-phase request and acknowledge, held words
=========================  ======  ==================================================================

There are eight lanes for each output phase. A lane computes the real and
imaginary sums of one sample.

2.2 Arithmetic
--------------

A 16QAM dimension is plus or minus 1 or 3, so a partial product needs no
multiplier. It is a select among +h, -h, +3h and -3h, with 3h computed once in
the tap registers. The select-based multiply and the scaling of the sum follow
section 4 of *10.7 Gb/s transmission over 1200 km of standard single-mode
fiber by electronic predistortion using FPGA-based real-time digital signal
processing*. The symmetric-tap folding of that design is not used, because
the merged filter is not symmetric.

A tap part lies in [-128, 127], so a partial product lies in [-384, 384] and
takes 10 bits. Each real or imaginary output sums TAPS partial products. The
largest magnitude is 24 x 384 = 9,216 at the planned span and 32 x 384 =
12,288 at the largest. Both exceed the 14-bit range (8,191) and fit the
15-bit range (16,383), so the tree and the final adder are 15 bits wide for
every legal TAPS and no sum can overflow. The rounding constant of at most
16 keeps the sum inside 15 bits.

The output stage applies the shift, round and saturation of the interface
definition, section 3.3. Two's complement samples need no offset, and the
gain is a power of two set by SHIFT.

2.3 Pipeline and latency
------------------------

The planned pipeline is shown below. Cycle T is the cycle in which the last
symbol of a sample's window is on the pins, with bulk delay 0.

=============================================  ==================
Stage                                          Available in cycle
=============================================  ==================
Input register                                 T+1
Bulk-delay bypass register                     T+2
Window register                                T+3
Partial products and first tree stage          T+4
Second tree stage                              T+5
Final adder (15-bit sums)                      T+6
Shift, round and saturate, output register     T+7
=============================================  ==================

The latency is 7 cycles against the limit of 11. The 4 spare cycles are kept
for register stages on the tap and symbol broadcasts, to be added only if
placed timing needs them. Bulk delay D adds exactly D cycles. The workload
run of the testbench measures the latency and the throughput.

2.4 Memories
------------

The four SRAM macros are listed below.

=====================  =====  ============  ========  ===================================
Macro                  Count  Size (um)     Words     Use
=====================  =====  ============  ========  ===================================
fakeram_256x64         2      16.72 x 42.0  256 x 64  tap store, one per output phase
fakeregfile_32x46      2      6.08 x 16.8   32 x 46   bulk delay, cascaded
=====================  =====  ============  ========  ===================================

A tap is 16 bits (8-bit real and imaginary parts), so a 64-bit row holds four
taps, and a version of four rows holds up to 16 taps. That is K = TAPS/2 at
the largest span. Sixty-four versions of four rows fill the 256 rows. At
TAPS = 24 a version uses ceil(12/4) = 3 rows, and a load reads 3 rows from
each store in parallel. The fourth row of each version is then unused.

A bulk-delay row holds one input cycle, which is 32 symbol bits with valid
and frame (34 of the 46 bits). Delay 0 takes the bypass register. Delays 1 to
31 come from the first file alone and 32 to 64 from both files through the
register between them (the relay register). A file is written and read in
every cycle at the delays that use it. Each file runs as a ring of at most
31 rows, so that no row is read at the edge that rewrites it. All paths, the
bypass included, have the same fixed latency. A row that is read before it
has been written since the reset or the last delay change is marked invalid.

In releases 1.0 to 1.2 of the 1.0 GHz level and in release 1.3 of the
1.2 GHz grade every memory takes every clock edge, and the relay
register's gate opens at delays 32 to 64 and in reset. From release 1.4 of
the grade and release 1.5 of the 1.0 GHz level each memory is clocked
through a ``txps_clock_gate`` of its own. A tap store's gate opens exactly
in the cycles in which the version loader or a register access enables the
store, so an idle store sees no clock edge. The bulk-delay gates follow the
DELAY register as listed below.

=========  =================  ============  ====================================
Delay      Path               First file    Relay register and second file
=========  =================  ============  ====================================
0          bypass register    stopped       stopped
1 to 31    first file         clocked       stopped
32 to 64   both files         clocked       clocked
=========  =================  ============  ====================================

A bulk-delay gate opens on the first clock edge that uses the new delay, so
each file is clocked on exactly the edges on which it is written and read.
A stopped file holds only rows that the fill tracking reads as invalid after
the delay change, and the output stream, latency and pins are the same as
with the memories ungated. Sections 9.8 and 10 give the layout and power
of the change.

3 Control
=========

3.1 Register access
-------------------

Each AHB transfer crosses into the clk domain through one four-phase request
and acknowledge handshake. The hclk side holds the request word (address,
data, direction), and the clk side copies it into its own register when it
takes the request. The clk side holds the response word (read data, error).
Each crossing is therefore a held word qualified by a request or acknowledge
that passes a two-stage synchronizer. The slave holds ``ahb_readyout`` low
until the acknowledge has returned.

Register access and the version loader both use the single port of each tap
store. The loader has priority, and an AHB access waits for it.

3.2 Version load and swap
-------------------------

A write of VERSION loads ceil(K/4) rows from each store into the shadow taps.
A swap request on the sync bus arms a swap only while the shadow holds a
complete version that has not been swapped in. The armed swap copies the
shadow into the active taps at the next frame start that reaches the filter
input at least two cycles after the request, so all samples of that cycle
use the new taps. A request that finds no
such version is dropped and flagged in STATUS, so a copy that was reset or
not reloaded never swaps later on its own. The rules are those
of the interface definition, sections 5 and 7.4. The conditions under which
all 16 copies swap on one frame are in the integration notes, section 2.2.

3.3 Clip status
---------------

The output stage compares each valid sum with the range that the shift in
force leaves after rounding, for both parts of all 16 samples. Each slot
has a flag register beside its output register, loaded at the same edge, so
the OR of the 16 flags (``clip_hit``) is high in the cycle in which the
clipping samples are on the pins. The register block counts it into CLIP
at the next edge. The flags are kept per slot because the slots lie across
the whole block: one register behind a 32-input compare and OR would take
the die's width of wire and the compare in one cycle, which missed timing
by 240 ps at SS in the first patched layout (run 28).

CLIP is cleared by a read of it and by a write with bit 0 set. Both are
ordinary register accesses through the crossing, so each takes effect at
the same edge as a SHIFT write with the same timing. At that edge a read's
data is taken from CLIP as it stands, and CLIP loads ``clip_hit`` instead
of adding it, which keeps a clip in the cycle of the clear. A clip is
therefore either in the value that a read returns or in the register after
it, never in both and never in neither, and the counts of successive reads
add up to the clipping cycles between them. The register is reset by
``rst_n`` only. The rules are those of the interface definition, section
7.5. Release 1.1 cleared CLIP on a write only; release 1.2 adds the clear on
a read, with no other change at the pins.

4 Filter span
=============

``TAPS`` is planned at 24. It is set once, after the first synthesis, to the
even value from 16 to 32 whose synthesized cell count lies nearest 50,000.
Throughput and latency are the same for every value, and the chosen value is
fixed with the outline at RTL freeze.

The first synthesis counted logic cells (buffers and ties aside) at five
values, and TAPS = 32 lies nearest 50,000. The counts are recorded in runs/
(runs 8 and 12) and listed below.

==========================  ===============  ====================================
Item                        Plan             Measured
==========================  ===============  ====================================
TAPS                        24               32
Cells, synthesized netlist  about 50,000     51,316 (LVT and SLVT cell set)
Cells at other TAPS tried   --               29,752 (16), 40,682 (24), 46,279 (28), 48,623 (30)
==========================  ===============  ====================================

5 Floorplan
===========

5.1 Outline
-----------

The outline is a 2:1 rectangle with its long side running west to east. It
is sized so that the floorplan netlist, after the scan swap, fills 46% of the
core with standard cells and macros. The utilization starts this low because
the adder trees' fan-in wiring needs the room.

The plan's area budget is shown below.

=====================================  ============  ===============  ==========
Item                                   Count         Unit area (um2)  Area (um2)
=====================================  ============  ===============  ==========
Tap stores (16.72 x 42.0 um)           2             702.2            1,404
Bulk-delay files (6.08 x 16.8 um)      2             102.1            204
Scan flops (SDFHx1, 1.35 x 0.27 um)    about 5,000   0.365            1,823
Other cells (mean)                     about 45,000  0.09             4,050
Total                                                                 7,481
=====================================  ============  ===============  ==========

The core is then 7,481 / 0.46 = 16,264 um2. At 2:1 the height is
sqrt(16,264 / 2) = 90.2 um and the width 180.4 um, about 180 x 90 um.

The outline was then derived again by the same arithmetic from the measured
floorplan netlist of run 12 (TAPS = 32, after the scan swap). The figures
are listed below. The core has a margin of 4.32 um on every side for the
grid's ring.

==============================  ===============  ====================================
Item                            Plan             Measured
==============================  ===============  ====================================
Scan flops                      about 5,000      6,999
Standard-cell area (um2)        5,873            8,577.9
Core area at 46% (um2)          16,264           22,166.8 (45.95%)
Core outline (um)               180 x 90         214.92 x 103.14 (die 223.56 x 111.78)
==============================  ===============  ====================================

5.2 Placement
-------------

The floorplan follows the data flow. Symbols enter at the middle of the west
edge. The input register and the two bulk-delay files are placed beside the
pins, with the files' pins facing east, and feed the window at the west end
of the horizontal midline. The south half of the core holds the eight phase-0
lanes and the north half the eight phase-1 lanes. Each lane is a horizontal
stripe whose sums flow east. The output stage is a column along the east
edge, and each lane's 20 output pins lie at its own stripe, so the pin order
follows the stripes and not the bus index.

Tap store 0 lies in the south half and tap store 1 in the north half, each in
the west part of its half and flush with its outer edge, so each phase's taps
spread through its own half only. A store has its pins on M4 along one 42 um
side, and a FinFET macro is not turned by 90 degrees, so both stores stand
upright. Their pins lie on the west side of the macro's own outline, so the MY
orientation turns them to face east, as it does for the bulk-delay files.
Placed at the same x in a 90 um core, the stores would leave
90 - 2 x 42.0 = 6 um at the midline, less their halos. They are therefore offset in x, which
keeps the midline channel open for the symbol broadcast. The stores block M1
to M4 only, and wires may cross them on M5 to M7.

The AHB slave, the crossing and the registers are placed at the west edge near
their pins. The sync pins lie near the east end of the south and north
edges, at identical x offsets on the same layer, so stacked copies abut.

5.3 Pins
--------

Pins on the west and east edges are on M4 and pins on the north and south
edges on M5. Both layers have a 0.048 um track pitch, and pins are placed at
least two tracks (0.096 um) apart. The pin count of each edge is compared
with its length below, using the plan's outline.

=====  ===========  =====  ======================================  =====  ==========
Edge   Length (um)  Layer  Signals                                 Pins   Span (um)
=====  ===========  =====  ======================================  =====  ==========
East   90           M4     samples 320, valid 1                    321    30.8
West   90           M4     symbols 34, AHB 87, clocks and resets   143    13.7
                           4, test 18
North  180          M5     sync bus out 10                         10     1.0
South  180          M5     sync bus in 10                          10     1.0
=====  ===========  =====  ======================================  =====  ==========

The 484 pins fit with room to spare. On the east edge each of the 16 lane
stripes is 90 / 16 = 5.6 um high and takes its 20 pins in 1.9 um, with
``smp_valid`` at the midline. On the west edge the pins fill about 14 um
around the midline. The tap stores reach to within 3 um of the midline from
either side, so they stand back from the west edge, with the input register,
the bulk-delay files and the AHB logic between them and the pins.

5.4 Routing and power grid
--------------------------

Signals may use M1 to M7. The router is given M2 to M7; M1 holds the
cells' own drawing, the rails and the router's landing pads under its V1
cuts on the cells' pins. The power grid has M1 and M2 rails, M8
horizontal and M9 vertical straps, and via stacks between them. The M8
straps are 0.32 um wide, every 10.8 um for each net, each above a rail of
its own net. The supply
pins are the M9 straps. They run the full height of the macro at a fixed
pitch and offset, so that stacked copies continue each other's grid.

=====================  ==============================================
Item                   Value
=====================  ==============================================
M9 strap pitch         5.4 um for each net, 0.8 um wide
M9 strap offset        1.0 um from the core's west edge
=====================  ==============================================

Two of the kit's rules are held by neither the router nor the grid
generator, and the flow mends them on the routed design, before the final
layout (layout ECO, release 1.9): the M7 pad of a cut array is at most 0.64
um wide, and an M2 or M3 line end keeps 25 nm from a long edge and 31 nm
from another line end, corner to corner included. ``make
check-metal-gaps`` measures every gap at a short edge of M2, M3, M8 and M9
over the whole die of the final GDS.

The static IR drop must stay within 3% of the supply on each rail. For the
analysis each fakeram_256x64 counts 3 mW and each fakeregfile_32x46 counts
1.5 mW, which adds 9 mW of macro power to the standard cells' power on the
workload. The drop is taken from the M9 pins, so the chip's grid adds its
own drop on top of it.

6 Clocks and timing
===================

6.1 Clocks and modes
--------------------

The two clocks are listed below.

======  ==========  ===========  ==================================================
Clock   ``func``    ``shift``    Domain
======  ==========  ===========  ==================================================
clk     1.0 ns      10 ns        data path, taps, tap stores, registers
hclk    2.0 ns      10 ns        AHB slave and the hclk side of the crossing
======  ==========  ===========  ==================================================

The sign-off modes hold the test inputs by case analysis, as shown below.

=========  ===========  =============  =========================================
Mode       ``scan_en``  ``test_mode``  Use
=========  ===========  =============  =========================================
func       0            0              functional operation
shift      1            1              scan shift at 100 MHz on both clocks
=========  ===========  =============  =========================================

Clock uncertainty is 30 ps for setup and 8 ps for hold in both modes. Inputs
are driven by BUFx4_ASAP7_75t_R and outputs drive 5 fF, which stands for a
chip-level repeater beside the macro edge.

6.2 Clock tree
--------------

The clk tree must give an insertion delay of 300 to 350 ps at SS and a skew
of no more than 80 ps. The chip balances all 16 copies and the combiner on
one tree, and these two targets are what it plans with.

The insertion delay of a clock is defined once, as follows. It is the mean
arrival of the rising edge at the clock pins of the registers and SRAM
macros that the clock reaches, registers behind clock gates included and the
gates themselves not counted as sinks. It is counted from an ideal edge at
the macro's clock pin (no port driver, zero transition), on the routed layout
with extracted parasitics, and without on-chip variation. The clock gates'
library views give two conditional arcs from clock to gated clock, so a sink
behind a gate has an early and a late arrival even without variation. Each
sink's arrival is taken midway between the two, as the port budgets count
it, and the spread of these arrivals is the skew. The earliest early and the
latest late arrival are the clock's minimum and maximum clock tree paths. The window above applies to this
figure at SS. It is the figure that the Liberty views carry, that the clock
tree check measures and that the integration notes quote. Figures that count
the port driver or a late derate, such as those of the sign-off command and
of the flow's timer, are larger by about 20 ps and are not compared with the
window.

A stock tree at this size has measured up to 480 ps, an ICG adds about 50 ps
at SS, and the tree builder has clocked SRAMs 150 ps ahead of the flops. The
tree is therefore planned. Clock wires are estimated on M5, the clock buffers
are LVT with large drive, the tree builder is given a skew bound, and the SRAM
clock pins are moved onto the register tree after it is built. A tree that
comes out short is lengthened at its root, beside the clk pin, aiming at
325 ps, the middle of the window, so that a change of the root wire or of a
root buffer's drive strength after an ECO keeps it inside. A root buffer
adds about 22 ps at SS, so one buffer fewer would bring it near the lower
end. Port registers are kept within 40 ps (half the skew bound) of the mean
arrival.

In release 1.0 the SRAM clock buffers hung on the one register leaf near
them, and the SRAM clock pins arrived last, at up to 363.0 ps at SS, outside
the window. Release 1.1 feeds them from a branch buffer of their own, two
levels higher up, so that the latest late arrival of every sink also lies
inside the window (346.2 ps at SS, views of the layout of run 34). A chip tool that takes the
maximum clock tree path as the pin's insertion delay then sees the macro
inside the window too.

The 1.2 GHz grade clocked its memories in the same way up to release 1.3.
From release 1.4 each of its memories lies behind a clock gate, and a gated
net has no register leaf to hang on, so each memory gets a planned gated
branch instead (section 9.8), and so does release 1.5 of the 1.0 GHz level
(section 10). The window and the definition above apply to their memory
clock pins unchanged, and every sink, not only the mean, must lie in it.

The clk pin lies at the middle of the west edge and the hclk pin beside the
AHB pins. Clock gates are instantiated through ``txps_clock_gate`` for each
register group with an enable (taps, registers, AHB words, and the pipeline
stages on their valid), and from releases 1.4 and 1.5 for each memory
(section 2.4). The gate's test enable is ``scan_en``.

6.3 Port budgets
----------------

The port budgets count from the mean clock arrival at the registers. A port
path inside the macro has the period, less the outside delay, the 30 ps setup
uncertainty and 40 ps for a port register clocked away from the mean. The
budgets and the time they leave inside are shown below.

========================  =====  ===========  ============  ==============
Ports                     Mode   Input delay  Output delay  Left inside
========================  =====  ===========  ============  ==============
``sym_*``                 func   450 ps       --            480 ps
``smp_*``                 func   --           650 ps        280 ps
``sync_in_*``             func   500 ps       --            430 ps
``sync_out_*``            func   --           500 ps        430 ps
``ahb_*`` (hclk)          func   800 ps       800 ps        1,130 ps
test ports                func   40%          40%           --
all ports                 shift  40%          40%           --
========================  =====  ===========  ============  ==============

The sample outputs are the tight case, with 1,000 - 650 - 30 - 40 = 280 ps.
Each output register stands in the column at the east edge, and only the port
buffer that sign-off requires at a switching port lies between it and the
pin. One buffer or inverter is placed per pin, because the ASAP7 scan flop
has only a QN output. The flop, that buffer and the short wire are estimated
at about 130 ps at SS, which leaves about 150 ps of slack. The measured
slack is recorded in runs/ and replaces this estimate.

Hold at the ports counts from a minimum outside delay of zero.

6.4 Crossings and exceptions
----------------------------

The two clocks are asynchronous. Each path between them either carries a held
word or enters a two-stage synchronizer. These paths, and ``rst_n`` into its
synchronizer, are bounded by set_max_delay of one clk period (1.0 ns)
ignoring clock latency, with their hold check cut. The bound keeps a held
word settled well before the synchronized request or acknowledge that
qualifies it is used. Each exception in the constraints carries its reason.

``hresetn`` rises on an ``hclk`` edge, so it is timed as an AHB input. It
may fall at any time, and that fall reaches the hclk logic only through the
output of its own two-stage synchronizer, which is ORed with the pin. The
untimed fall therefore changes no register other than the synchronizer's
first stage.

6.5 Cells and estimates
-----------------------

SLVT cells are held to 25% of all cells (about 12,500 at 50,000 cells). LVT
is unrestricted.

The SRAM macros have typical views only. Their arcs are derated by 10% at
every corner, and each figure that rests on them is an estimate.

7 Test
======

Scan is full. The flops are swapped for scan flops after the floorplan and
stitched by location after the first global placement into the chains below.
Each chain holds one clock domain.

=========  =======  ============================  ====================================
Chains     Clock    Flops (plan)                  Flops (measured)
=========  =======  ============================  ====================================
0 to 6     clk      about 5,000 in all, balanced  981 to 996 each, 6,903 in all
7          hclk     the hclk domain               130
=========  =======  ============================  ====================================

The chains were balanced at 981 or 982 flops in release 1.0. Release 1.1
put each of its 33 new flops ahead of the chain flop nearest to it, which
left chain 4 with 14 more and chain 3 with none. The 64 spare scan flops
(integration notes, section 8.2) are on no chain.

ASAP7 scan flops have no asynchronous reset, so all registers are reset
synchronously behind reset synchronizers. The synchronizer flops stay off the
chains, and ``test_mode`` bypasses them. Chains are ordered by clock-gate
branch to keep shift hold paths local. At 100 MHz a clk chain of about 700
flops loads in about 7 us.

The flow's constraints leave ``scan_en`` and ``test_mode`` free, so that
hold repair sees both the functional and the shift paths. In the flow's timer
a clock gate whose test enable is held at 1 passes no edge, and the shift
paths under gated branches would otherwise go unrepaired. Only the sign-off
modes set the two inputs by case analysis (section 6.1). The sign-off timer
propagates the clock through the open gates: in its shift mode every
register is a clock sink, and the scan input of every chained flop has a
hold check, those behind clock gates included.

8 Special cases
===============

8.1 Reset of one domain
-----------------------

Either reset may be asserted alone at any time, with the rules of the
interface definition, sections 2.2 and 9. Because the resets are synchronous,
each clock must run while its reset is low.

Both resets reach the logic through plain two-stage synchronizers, so the
domain enters reset on a clock edge and every flop sees it at the same edge.
``rst_n`` also leaves reset through its synchronizer. ``hresetn`` leaves
reset at once, because AHB releases it on an ``hclk`` edge, so the first
address phase after it is sampled.

The clk side exports a ready level, a busy level and a reset query to the
slave, and the slave returns a reset-seen level that answers the query. Each
level crosses through a two-stage synchronizer of its own. ``rst_n`` clears
ready and the query, and the clk side raises the query once it sees reset
seen low. The slave clears reset seen while it sees the query low, and sets
it, while it sees the query high, once it sees ready low with no request up.
Ready rises only once the clk side sees reset seen high, with the query up
and the request low.

Every rise of reset seen therefore answers a query raised after the clk
side's last reset. Ready fell no later than the query, and the query rises
again only after a round trip, so when the slave sees the query high, its
ready synchronizer holds only samples taken after ready fell. A request that
the slave raised against a ready that was already falling is dropped, and
its transfer ended with ERROR, before reset seen rises, and the clk side
never takes it. This holds when ``hclk`` stops and restarts at any point of
the exchange, also across further ``rst_n`` pulses within the stop: a reset
seen held through a stop answers no later query, since the slave must first
see the query low. Reset seen has no reset of its own, so it answers during
``hresetn`` as well, and a clk side released during ``hresetn`` becomes
ready.

With ``hclk`` running, the slave sees the query fall within three ``hclk``
edges of the entry into reset and clears reset seen, and the clk side sees
that within three clk edges. The domain is in reset for at least four clk
cycles and leaves it at most three clk edges after ``rst_n`` rises, so the
query rises at most three ``hclk`` and two clk cycles after ``rst_n`` rises.
The slave answers within three ``hclk`` edges, and ready rises within three
more clk edges: at most six ``hclk`` and five clk cycles after ``rst_n``
rises, 17.0 ns at 1.0 GHz and 16.2 ns at 1.2 GHz. The slave sees it within
two more ``hclk`` edges, 21 ns in all against the 12 ``hclk`` cycles of the
interface definition, section 9.1. The slave's hold-off of seven ``hclk``
cycles after an ERROR that cut a transfer ends within ten ``hclk`` cycles of
the entry into reset, before that. After a restart of ``hclk`` the exchange
needs at most eight ``hclk`` and six clk cycles.

If ready falls while a request is pending, the slave drops the request and
ends the transfer with ERROR. After ``hresetn`` alone the slave raises no
new request until busy and acknowledge are both low. A transfer in the first
cycle after the reset then waits and completes with its own response.

The request and response words have no reset. Each is loaded only while the
handshake is idle (interface definition, section 9.3), so a reset of either
domain never changes a word that the other side is copying.

Each clock gate in front of registers that have a reset includes its
domain's synchronous reset in its enable, so that a reset reaches them.
After a clk-domain reset the window's present bits are clear, and absent
symbols contribute zero. The first samples after a reset therefore see
silence before the first symbol, rather than a run of 1+j, which the
all-zero symbol code would give.

The sync register has no reset, so a copy in reset still forwards the bus to
the copies above. A swap request is ignored at an edge at which the clk
domain is in reset (interface definition, section 5).

8.2 Idle cycles
---------------

Valid flops are never gated. The output register is enabled on its stage's
valid or on ``smp_valid``, and it loads zeros when the stage is invalid.
``smp_data`` is therefore zero in any cycle in which ``smp_valid`` is low.

8.3 Change of bulk delay
------------------------

A new delay applies as the interface definition, section 6, states. Rows
that have not been written since the change are read as invalid, so no
symbol from before the change reaches the filter through the new path.

8.4 Swap across the column
--------------------------

Copy k of the column sees the sync bus k cycles after copy 0, and the bulk
delays of the copies differ by up to 64 cycles. The copies swap on the same
frame only if the request meets the window of the interface definition,
section 5. The integration notes, section 2.2, work an example.

9 Speed grade at 1.2 GHz
========================

9.1 Grade
---------

The level ``txps_1200`` is a second speed grade of the macro. It runs the
sample clock at 1.2 GHz for subcarriers of 9.6 GBd. Release 1.3 of the grade
is built from the RTL of release 1.2, and release 1.4 adds the memories'
clock gates (section 9.8). Its function at the pins, latency in cycles (7,
limit 11), throughput (8 symbols per cycle), pins, pin order, outline
(223.56 x 111.78 um, long side west to east) and M9 grid are those of
release 1.2, so the chip can place either grade in the same column of 16
copies. Only the timing views and the power figures differ. The 1.0 GHz
level ``txps`` and its releases stay as they are and can still be built.

``make GRADE=1200 <stage>`` builds the grade in ``build/txps_1200`` with the
flow settings ``flow/config_1200.mk``. These start from the release settings
(``flow/config.mk``) and add only what differs. So far that is the spare plan
of release 1.1 (32 clusters of 15 cells, with every register within 20 um
of a cluster), which that release added by ECO and the grade places after
detailed placement. The grade is signed off with ``signoff/txps_1200.toml`` on the
design file ``designs/txps_1200.json``, against the limits locked in
``signoff/txps_1200.limits.toml``. It uses the constraint files of the
1.0 GHz level, which take the sample period and the sync bus budgets from
``TXPS_CLK_PERIOD_PS`` (833) and ``TXPS_SYNC_BUDGET_PS`` (416). Without
them the files give 1000 and 500, the figures of ``txps``.

The figures in which the two grades differ are listed below.

==================================  ==============  ================
Item                                ``txps``        ``txps_1200``
==================================  ==============  ================
Sample clock ``clk``                1.0 ns          0.833 ns
Symbol rate of one copy             8 GBd           9.6 GBd
Clock ratio, ``hclk`` to ``clk``    2               2.4
Sync bus budgets, in and out        500 ps each     416 ps each
Crossing bound, one clk period      1.0 ns          0.833 ns
Macro power for the drop analysis   3.0 and 1.5 mW  3.6 and 1.8 mW
==================================  ==============  ================

9.2 Clocks
----------

The clocks of the grade are listed below.

======  ==========  ===========  ==================================================
Clock   ``func``    ``shift``    Domain
======  ==========  ===========  ==================================================
clk     0.833 ns    10 ns        data path, taps, tap stores, registers
hclk    2.0 ns      10 ns        AHB slave and the hclk side of the crossing
======  ==========  ===========  ==================================================

The modes and their case analysis are those of section 6.1. Clock
uncertainty is 30 ps for setup and 8 ps for hold in every mode, with 5% OCV.
Setup is closed at SS (0.63 V, 100 C) and hold at FF, and the views are
written at SS, TT and FF, as for 1.0 GHz. The crossings keep their bound of
one clk period (section 6.4), which is now 0.833 ns.

9.3 Port budgets
----------------

The port budgets count from the mean clock arrival at the registers, as in
section 6.3. The symbol and sample budgets keep their values in picoseconds,
because they are mostly the top's wire along the column and the neighbours'
own clock-to-output and setup, none of which shrinks with the period. Each
sync bus budget is half of the period (section 9.4). The budgets are shown
below with the period less the outside delay, and with what is left inside
once the 30 ps setup uncertainty and the 40 ps for a port register clocked
away from the mean are taken off.

========================  =====  ===========  ============  ==================  ===========
Ports                     Mode   Input delay  Output delay  Period less delay   Left inside
========================  =====  ===========  ============  ==================  ===========
``sym_*``                 func   450 ps       --            383 ps              313 ps
``smp_*``                 func   --           650 ps        183 ps              113 ps
``sync_in_*``             func   416 ps       --            417 ps              347 ps
``sync_out_*``            func   --           416 ps        417 ps              347 ps
``ahb_*`` (hclk)          func   800 ps       800 ps        1,200 ps            1,130 ps
test ports                func   40%          40%           --                  --
all ports                 shift  40%          40%           --                  --
========================  =====  ===========  ============  ==================  ===========

The sample outputs are the tight case. Of their 183 ps the setup
uncertainty takes 30 ps, and the remaining 153 ps must hold the output
register's clock lateness against the mean (at most 40 ps), OCV, its
clock-to-output and the one port buffer that sign-off requires at every
switching port (section 6.3). Release 1.2 closes at 1.0 GHz with +68.8 ps
on its worst internal path, from ``cfg_shift`` through shift, round and
saturate to the sample registers, and with about +115 ps on the sample
ports. The period is 167 ps shorter, so at 0.833 ns the two would fail by
about 98 ps and 52 ps if the logic stayed as it is. Section 9.7 gives what
the grade's own synthesis and placement showed.

Hold at the ports counts from a minimum outside delay of zero, as at
1.0 GHz.

9.4 Sync bus between abutted copies
-----------------------------------

The sync bus joins abutted copies with no wire between them. The output
budget of copy k and the input budget of copy k+1 together stand for the
whole path between their registers, so they must fit in one period. Each
is half of it in whole picoseconds, 416 ps at 0.833 ns and 500 ps at
1.0 GHz.

A path from the ``sync_out_*`` register of copy k to the ``sync_in_*``
register of copy k+1 is counted below for a period T and a budget B, from
the mean clock arrival, which the chip's tree gives both copies alike.

=================================================  ================  ========  ========
Part of the path                                   Bound             0.833 ns  1.0 ns
=================================================  ================  ========  ========
Copy k, register to ``sync_out_*`` pin             T - B - 30 ps     387 ps    470 ps
Copy k+1, ``sync_in_*`` pin to register, setup     T - B - 30 ps     387 ps    470 ps
Both copies' parts                                 2T - 2B - 60 ps   774 ps    940 ps
Real path, period less one uncertainty             T - 30 ps         803 ps    970 ps
Left over                                          2B - T + 30 ps    29 ps     30 ps
=================================================  ================  ========  ========

Each copy's own check takes off the 30 ps setup uncertainty, but the real
path has it only once, so 30 ps is counted twice. The offset of each
register from its copy's mean arrival and the OCV of each copy's cells are
counted once, in that copy's part, as in the real path. The two budgets add
up to 832 ps, 1 ps less than the period, because 833 ps has no two equal
halves in whole picoseconds. That 1 ps goes to the two copies' parts, which
together get 774 ps instead of 773 ps, and it is paid from the doubled
uncertainty. The real path therefore fits in one period with 29 ps to
spare, against 30 ps at 1.0 GHz, whenever each copy meets its own budget.

Hold between the copies counts from the minimum outside delays of zero.
Copy k's hold check at ``sync_out_*`` then keeps the pin steady until at
least 8 ps (the hold uncertainty) after its mean arrival. Copy k+1's check
at ``sync_in_*`` keeps data that changes at the pin at its mean arrival out
of the register's hold window, again with 8 ps to spare. Between two copies
with the same mean arrival the data therefore changes at least 16 ps after
the end of the capture register's hold window, at either period. The chip
checks the real margin, which the Liberty views give, against the
difference of the neighbours' arrivals at FF (integration notes, section
2.1).

9.5 Targets
-----------

The targets below are those of the 1.0 GHz level and apply to the grade
unchanged.

==================================  ==========================================================
Item                                Target
==================================  ==========================================================
``clk`` insertion delay at SS       300 to 350 ps (section 6.2)
``clk`` skew                        at most 80 ps
SLVT cells                          at most 25% of all cells
Static IR drop                      at most 3% of the supply on each rail
Liberty views at SS, TT and FF      within 10 ps or 3% of the extracted timing, whichever is larger
==================================  ==========================================================

The drop analysis counts the macros' power as it scales with the clock, as
a memory's dynamic power does: 3.6 mW for each fakeram_256x64 and 1.8 mW for
each fakeregfile_32x46, 10.8 mW in all against the 9 mW of section 5.4. The
standard cells' power is taken on the workload at 0.833 ns, and its dynamic
part rises about with the clock.

9.6 Testbench at both clocks
----------------------------

The same testbench runs at both sample periods, which it takes from the
plusarg ``+period_ns`` (0.833 for the grade). It drives ``hclk`` at its own
period, high for 1,000 ps and low for 1,002 ps as at 1.0 GHz, so that its
phase against ``clk`` still sweeps. At 1 ps resolution 833 ps and 2,000 ps
have no common factor, so with ``clk`` at exactly 833 ps an edge of each
clock would meet once in every 2,000 clk cycles. Both halves of ``clk`` are
therefore an even number of picoseconds (416 ps at 0.833 ns, which makes the
bench's ``clk`` 0.12% fast, and 500 ps at 1.0 ns), and every ``hclk`` edge
falls on an odd picosecond from an odd start. The fabric side's events are
timed on ``hclk`` edges, and the bench fails if a ``clk`` edge and an
``hclk`` edge ever meet.

Every run must pass at both sample periods. The bench is then held
unchanged while the grade is closed.

9.7 Closure
-----------

The trial runs of the grade (run records 17 and 18) showed that synthesis at
833 ps restructures the data path, so the scaled figures of section 9.3 do
not hold. At the release settings every class of the data path met at
global routing, and one class failed, the reset pin ``rst_n`` through the
reset bypass. The grade was closed with the changes below (run record 19).

- The reset bypass of each domain is an inverter and three NAND2 cells of
  the kit, instantiated in the RTL as the clock gates are, so that
  ``test_mode`` at 0 stops ``rst_n`` at the first gate in the timer. Only
  the synchronizer's first stage sees ``rst_n`` in functional mode.
- The slot clock gates of the sample registers and ``smp_valid`` take the
  clock one buffer up the tree, on buffers of their own, so that the sample
  ports start near the mean arrival. The scan chains are stitched again
  after that branch is built, with its flops at the end of each chain, so
  that no shift path runs from an early flop into a later one.
- The SRAM clock buffers take the tree one level above the register leaf
  next to them, as release 1.1 took them two levels up.
- Repair may use SLVT cells and aims 40 ps past every setup requirement.
  After routing, setup and hold are repaired once more on extracted wires
  (hold to 8 ps), and SLVT cells return to LVT down to 30 ps of setup
  slack.
- M5 and M6 VSS straps join the middle of each bulk-delay file's stripes to
  the M9 straps that cross the file, under the fixed M9 pitch.
- Synthesis aims at the layout's late derate (1.05) and for area, and the
  floorplan step repairs nothing, so that the grade starts at 46.44% of the
  core in the outline of release 1.2.

No register moved between stages, and the latency stays 7 cycles. The
grade's layout keeps 10.63% of its logic cells as SLVT, under the plan's
12%.

9.8 Power recovery (release 1.4)
--------------------------------

Release 1.4 of the grade stops the clock of each memory in the cycles that
do not use it. In release 1.3 both tap stores and both bulk-delay files took
every clock edge, and each store drew about 3.4 mW at 1.2 GHz at TT, most of
it per clock edge whether the store was enabled or not. Release 1.5 of the
1.0 GHz level takes the same RTL (section 10).

The gates are listed below. Each is a ``txps_clock_gate`` and takes
``scan_en`` as its test enable, so scan shift clocks the memories as
before.

=========================================  =====================================  ================================
Gate                                       Clocks                                 Open when
=========================================  =====================================  ================================
``u_tap_store.g_store[p].u_gate_store``    tap store p (``g_store[p].u_sram``)    the store's chip enable is high
``u_bulk_delay.u_gate_first``              first bulk-delay file                  DELAY is 1 to 64
``u_bulk_delay.u_gate_second``             second bulk-delay file                 DELAY is 32 to 64
``u_bulk_delay.u_gate_relay``              relay register                         DELAY is 32 to 64
=========================================  =====================================  ================================

A store's chip enable is high in the cycles in which the version loader or
a register access uses that store. The relay register has no reset, so its
gate no longer opens during reset. Section 2.4 gives the delay bands and
why a stopped file changes no output. The function at the pins, the
register map, the reset behaviour, the latency (7 + D cycles at bulk delay
D) and the gap that a DELAY write leaves are those of release 1.3.

In release 1.3 the memory clock pins were taken off the clock net before
the tree was built and hung afterwards on a buffer one level above a
register leaf (section 9.7). A gated net has no register leaf, and one
ICGx1 can drive neither a file's two clock pins nor a store's pin inside the
window. Each memory therefore gets a planned gated branch of three cells: a
tap buffer beside a buffer of the clk tree, the memory's clock gate, and one
buffer beside the memory's clock pins, which drives both pins of a file.
The branch is fed from the tree level whose arrival, with the gate's delay
added, puts the memory's clock pins inside the window of 300 to 350 ps at
SS, like every register (section 6.2). The project's clock tree check takes
every memory clock pin as a sink. The first file's clock now passes a gate,
so the hold paths into it are checked again on the grade's final layout.
The grade's clock tree buffers are BUFx8_ASAP7_75t_L instead of
BUFx12_ASAP7_75t_L, which lowers the tree's own power.

The registers at the west end of the core hang below a branch that runs
from the root at the west edge to the middle of the core and back, and
repair after routing leaves them later than the placement estimates at
the tree show. Route repair therefore ends with up to two passes on the
extracted layout: registers more than 9 ps after the mean register arrival
are grouped by their branch below the tree's top three levels, and the
three lowest buffers that each group shares take the size that brings its
latest register earliest, after which hold is repaired again. A last pass
repairs hold on the extracted layout wherever it lies below the repair's
margin at FF. The root aims at 330 ps on placement estimates, and route
repair found no register more than 9 ps after the mean, so none of the
late-branch passes was needed (run record 23). In release 1.8 the sinks
lie 17.5 ps before to 15.2 ps after a mean of 318.5 ps at SS (run record
24).

From release 1.8 a power ECO follows route repair on the grade's extracted
layout. Repair takes registers of size 4 for their shorter clock to output
delay, and their clock pins draw about 1.6 times the power of sizes 1 to 3
in every cycle. They take size 3, with size 4 kept out, and setup is
repaired after them. Then, in two passes, each logic cell and scan
register takes the LVT cell of its size and each smaller size while the
worst path through it keeps the flow's recovery margin of 15 ps at SS.
XOR2 and XNOR2 gates and the cells that mostly drive them, synchronizers,
the clock network, spares and the port buffers keep their cells. Hold is
repaired after each step (run record 24).

The saving depends on the bulk delay. The workload of the sign-off runs at
delay 0, where both files are stopped, so the signed-off power figure is
the best case. A chip must budget each copy at delay 64, with both files in
use, and the figure at delays 1 to 31 lies between the two. The delay-64
figure is measured by the power probe (``make GRADE=1200 power-probe
POWER_DELAY=64``), which runs a probe bench of its own on the final netlist
and parasitics and probes the static drop at that power. The figures are in
the README's power table and in run records 20 and 24. The grade's own
check ``check-power-listed`` fails when the probe reads more than the
figure listed for the grade.

A gate stuck open changes no pin, so the testbench cannot see it. The
gating check (``make GRADE=1200 check-gating``) binds a monitor into the
design and checks the simulated clock activity of two bench runs and of a
sweep of every delay, with the rules below.

=============================  ============================  ============================================
Memory                         Run                           Clock pin may rise only
=============================  ============================  ============================================
Each tap store                 workload, bulk delay, sweep   in cycles in which the store is enabled
First bulk-delay file          bulk delay, sweep             at delays 1 to 64
Second file, relay register    bulk delay, sweep             at delays 32 to 64
=============================  ============================  ============================================

The bench's bulk-delay run visits delays 0 to 5, 30 to 34, 40 and 62 to 64.
The sweep, a run of the power probe bench, streams at each delay from 0 to
64 in turn, each from a reset, and checks every sample against its
reference filter; there each file's clock pins must also rise at every
delay that uses the file. The bad case (``make GRADE=1200
check-gating-bad``) forces the second file's gate open at delays 1 to 31 in
the bulk-delay run and in the sweep, and the check must fail on both, on
the sweep with a finding at delay 10.

10 Power recovery of the 1.0 GHz level (release 1.5)
=====================================================

10.1 Level
----------

Release 1.5 of ``txps`` is built from the RTL of release 1.4, with the
memory clock gates of section 9.8, at the 1.0 GHz period. Releases 1.0 to
1.2 were built as a chain from the release 1.0 RTL through a functional
and a metal-only ECO, with every memory clocked in every cycle. Release
1.5 is a new layout, not an ECO, since the gates and the branches behind
them change the clock tree and the spare cells hold no clock gate. The
level's name, clocks, modes, pins, pin order, outline, M9 grid and
abstract are those of release 1.2. Its Liberty views, its scan chain order
and its power figures are new. The RTL of releases 1.0 to 1.2 and their
layouts are rebuilt in a checkout of commit 88e6797.

10.2 Layout
-----------

The layout takes the grade's flow (section 9.8) with the settings below.

=============================  ==========================================  ================================================
Item                           Release 1.5                                 Reason
=============================  ==========================================  ================================================
Synthesis                      area, late derate 1.05                      +87 ps at placement with ideal clocks
Memory clock branches          tap buffer on the tree, gate, one buffer    as the grade, aimed 15 ps ahead of the register
                               at the pins, sized again after routing      mean
Clock tree                     BUFx8, root aimed at 340 ps                 registers 305.8 to 338.4 ps routed; 350 ps put
                                                                           the latest at 347.2 ps
Sample register branch         none                                        the sample ports keep about 100 ps at 1.0 GHz
Setup margin                   10 ps after the tree and after routing      +87 ps at placement; the sign-off read +90.5
                                                                           ps where the flow read +79.7 ps
Hold margin                    12 ps after the tree, 14 ps after routing   10 ps at sign-off, 1.3 to 1.8 ps of extraction
                                                                           difference and 2 ps besides
Grid                           M5 and M6 VSS straps over the files         2.49% of VSS drop at the first file in release
                                                                           1.2
Spare cells                    32 clusters of 15, within 20 um of every    the plan of release 1.1
                               register
=============================  ==========================================  ================================================

The flow SDC of the level (``txps_flow_1000.sdc``) is the grade's, which
times the test controls into the hclk domain against ``hclk`` alone.
``test_mode`` also selects the reset of the hclk registers, and with the
clk-timed budgets of release 1.2's flow SDC the ten-cycle exception of the
test-mode reset asked for 8.7 ns of hold at 43 hclk endpoints. The
sign-off modes hold ``test_mode`` by case analysis and are unchanged.

Release 1.2 has 43 SLVT cells, and the plan keeps release 1.5 within 2%.
Repair in the layout takes no SLVT cell at 1.0 GHz, and the 320 SLVT
flops that synthesis chose stay (0.52%).

10.3 Power
----------

The aims are set against release 1.2 at TT, with the limits' macro powers
of 3 mW for each 256x64 macro and 1.5 mW for each 32x46 macro.

=====================================  ================  ====================
Figure                                 Release 1.2       Aim of release 1.5
=====================================  ================  ====================
Sign-off's workload, bulk delay 0      71.26 mW          at most 57.0 mW
Power probe, bulk delay 64             71.46 mW          at most 65.74 mW
Static drop, each rail, both figures   2.49%             at most 3%
=====================================  ================  ====================

As in the grade, a chip budgets each copy at the delay-64 figure, which the
power probe measures (``make power-probe POWER_DELAY=64``). The measured
figures are in the README's power table and in run record 21.
