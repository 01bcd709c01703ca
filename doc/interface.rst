.. =============================================================================
.. interface.rst: ports, registers and transfer rules of txps
.. =============================================================================

=========================
TXPS interface definition
=========================

1 Overview
==========

The ``txps`` macro takes eight 16QAM symbols per cycle of the sample clock
``clk``, delays them by a programmed number of cycles, filters them with a
complex FIR filter at two samples per symbol and drives 16 complex 10-bit
samples per cycle. A 32-bit AHB-Lite slave on the fabric clock ``hclk``
gives access to the two tap stores and to the control registers. A sync bus
enters on the south edge, passes one register and leaves on the north edge,
so that stacked copies form a chain.

``TAPS`` is the filter span in real taps per output (even, 16 to 32). Each
phase has ``K = TAPS/2`` complex taps. Every rule below holds for any legal
``TAPS``; figures are given for the chosen value where it matters.

2 Ports
=======

2.1 Port list
-------------

All ports are listed in the table below. Widths are in bits.

=====================  =====  =====  ======  =========================================
Port                   Dir    Width  Clock   Function
=====================  =====  =====  ======  =========================================
``clk``                in     1      --      sample clock, 1.0 GHz
``rst_n``              in     1      --      clk-domain reset, active low
``hclk``               in     1      --      fabric clock, 500 MHz, asynchronous to clk
``hresetn``            in     1      --      hclk-domain reset, active low
``sym_data``           in     32     clk     eight symbols, symbol i in bits [4i+3:4i]
``sym_valid``          in     1      clk     the cycle carries eight symbols
``sym_frame``          in     1      clk     symbol 0 of the cycle starts a frame
``smp_data``           out    320    clk     16 complex samples, sample j in [20j+19:20j]
``smp_valid``          out    1      clk     the cycle carries 16 samples
``sync_in_frame``      in     1      clk     sync bus from the copy below
``sync_in_swap``       in     1      clk     swap request
``sync_in_time``       in     8      clk     timestamp of the request
``sync_out_frame``     out    1      clk     sync bus to the copy above
``sync_out_swap``      out    1      clk
``sync_out_time``      out    8      clk
``ahb_sel``            in     1      hclk    HSEL
``ahb_addr``           in     13     hclk    HADDR, byte address
``ahb_trans``          in     2      hclk    HTRANS
``ahb_write``          in     1      hclk    HWRITE
``ahb_size``           in     3      hclk    HSIZE
``ahb_wdata``          in     32     hclk    HWDATA
``ahb_ready``          in     1      hclk    HREADY from the bus
``ahb_readyout``       out    1      hclk    HREADYOUT
``ahb_rdata``          out    32     hclk    HRDATA
``ahb_resp``           out    1      hclk    HRESP
``scan_en``            in     1      --      scan shift enable
``test_mode``          in     1      --      test mode, bypasses the reset synchronizers
``scan_in``            in     8      --      scan chain inputs
``scan_out``           out    8      --      scan chain outputs
=====================  =====  =====  ======  =========================================

``scan_en`` and ``test_mode`` must be held low in functional operation. The
RTL leaves ``scan_in`` unread and drives ``scan_out`` low. Chains 0 to 6
hold clk flops and chain 7 holds the hclk flops, once they are stitched in
the layout.

2.2 Resets
----------

``rst_n`` is asynchronous to ``clk`` and passes a two-stage synchronizer.
Let e be the first rising edge of ``clk`` at which ``rst_n`` is low. The clk
domain is reset from edge e+2 on, and symbols on the pins at edges e and e+1
are still taken. Likewise, if e is the first edge at which ``rst_n`` is high
again, the domain leaves reset at edge e+2, which is the first edge that
takes symbols. In test mode the synchronizer is bypassed.

``hresetn`` follows the AHB rule: it may fall at any time, asynchronously
to ``hclk``, and it rises synchronously to ``hclk``. Its fall passes a
two-stage synchronizer: if e is the first rising edge of ``hclk`` at which
``hresetn`` is low, the hclk domain runs normally at edges e and e+1 and is
reset from edge e+2 on. Its rise acts at once, without the synchronizer: the
first edge at which ``hresetn`` is high again runs normally and samples an
address phase. Once high, ``hresetn`` must stay high for at least two
``hclk`` cycles before it falls again. In test mode the synchronizer is
bypassed and ``hresetn`` resets the domain at every edge at which it is low.

Every register is reset synchronously, so each clock must run while its
reset is low. ``hclk`` may stop while no transfer is in flight; the hclk
cycles counted in section 9.1 are cycles in which it runs. Either reset may
be asserted alone, at any time, for at least four cycles of its own clock.

3 Data formats
==============

3.1 Symbols
-----------

Each symbol is four bits. Bits 3:2 are the in-phase dimension and bits 1:0
the quadrature one. In each pair the upper bit is the sign (1 is negative)
and the lower bit the magnitude (1 is 3), as the following table shows.

=====  =====
Bits   Level
=====  =====
00     +1
01     +3
10     -1
11     -3
=====  =====

Symbol 0 of ``sym_data`` is the earliest of the cycle. A cycle with
``sym_valid`` low carries no symbols, and ``sym_frame`` is ignored in it.

3.2 Taps
--------

A tap is a complex number with 8-bit two's complement real and imaginary
parts, real part in the low byte. Tap store p (p = 0 or 1) holds the taps
of output phase p. Version v (0 to 63) occupies rows 4v to 4v+3, and row
4v+r holds taps 4r to 4r+3, tap k in bits [16(k mod 4)+15 : 16(k mod 4)].
Only the first ceil(K/4) rows of a version are read.

3.3 Filter
----------

Let x[n] be the n-th valid symbol at the filter input, counting every
symbol that has left the bulk delay since the clk-domain reset. Symbols
that precede x[0] are absent and count as zero. For phase p the filter
computes

    y_p[n] = sum over k = 0 .. K-1 of h_p[k] * x[n-k]

in complex arithmetic, where h_p are the active taps. The real part is
the sum of hr*xr - hi*xi and the imaginary part the sum of hr*xi + hi*xr,
2K products each, in 15-bit two's complement without overflow.

Each part s is then shifted right by the programmed shift r (0 to 5) with
round half up, ``(s + 2^(r-1)) >> r`` for r > 0 with an arithmetic shift,
and saturated to [-512, 511].

3.4 Samples
-----------

The samples of symbol i of a cycle (i = 0 to 7) are sample 2i (phase 0)
and sample 2i+1 (phase 1). Sample j occupies ``smp_data[20j+19:20j]``,
real part in bits [20j+9:20j] and imaginary part in [20j+19:20j+10]. While
``smp_valid`` is low, ``smp_data`` is zero.

4 Timing of the data path
=========================

With bulk delay D, the samples of the symbols that are on the pins in cycle
T (``sym_valid`` high) appear on ``smp_data`` with ``smp_valid`` high in
cycle T + 7 + D. Cycles with ``sym_valid`` low give cycles with
``smp_valid`` low at the same distance. The macro takes eight symbols in
every cycle and has no back-pressure.

While the clk domain is in reset, ``smp_valid`` is low and symbols on the
pins are dropped. The first symbol accepted after a reset is x[0], so the
first samples after reset see absent symbols before it, not a preamble.

5 Sync bus
==========

The sync bus passes one register without a reset: ``sync_out_*`` in cycle
c+1 equals ``sync_in_*`` in cycle c, also while the clk domain is in reset.

A cycle in which the registered bus (the value on ``sync_out_*``) has both
frame and swap high is a swap request. A request is processed at the edge
that ends its cycle; it is ignored, and changes nothing, if the clk domain
is in reset at that edge (section 2.2), so the first edge out of reset
processes it. Otherwise the request is taken if, in its cycle, the shadow
taps hold a complete version that has not been swapped in (LOADED set), no
swap takes place, and no load starts (section 7.4). A taken request arms the
swap, records the timestamp and clears MISSED. Taking a request again while
armed records the new timestamp. A request that is not taken leaves ARMED
and the timestamp as they are and sets MISSED, so a copy that has no new
version never swaps later on its own.

An armed swap takes effect at the first valid cycle whose symbol 0 carries a
frame start at the filter input (cycle T + 3 + D for a frame start on the
pins in cycle T), if it was armed in the cycle before, which is the cycle of
the swap. A request must therefore be on the registered bus at least two
cycles before the frame start reaches the filter input to take that frame.
The samples of every symbol of that cycle use the new taps. The swap clears
ARMED and LOADED, so a further request finds no new version until the next
load has completed; a request in the cycle of the swap is not taken. A load
that starts while a swap is armed clears ARMED and sets MISSED, because the
armed version is leaving the shadow.

In a column of copies, copy k sees the bus k cycles after copy 0. All
copies swap on the same frame if every copy has LOADED set when the request
reaches it, and the request is on copy 0's ``sync_in_*`` at least
15 + 64 + 3 = 82 cycles before that frame's first symbol reaches the west
edge of any copy, and after the previous frame start has passed the filter
input of every copy. The rule is sufficient for any bulk delays, though not
necessary: a copy with a long bulk delay can take a later request. A copy
without LOADED when the request reaches it does not swap, keeps its active
taps and sets MISSED; software reads STATUS in every copy after the request
and repeats the load and the request for the whole column if any copy shows
MISSED.

6 Bulk delay
============

The bulk delay D (0 to 64 cycles) is added between the input register and
the filter input. Delay 0 is a bypass. A write of DELAY takes effect at one
clk edge W between the write's address phase and the cycle in which the
write completes on the bus. At edge W + 1 the filter input still takes a
symbol of the old delay, at the next D edges it takes none, and from edge
W + D + 2 it takes the symbols that the input register took at edge W or
later, exactly D cycles later than with delay 0. Symbols taken before W that
the filter input had not taken by edge W + 1 are dropped. A write of the
value already held restarts the delay in the same way. The filter history
(section 3.3) is kept across the change.

From release 1.4 of the 1.2 GHz grade ``txps_1200`` each bulk-delay file is
clocked only at the delays that use it (*TXPS specification*, section 2.4).
The samples, the latency, the registers and the effect of a DELAY write are
the same as in every earlier release.

7 Registers
===========

7.1 Address map
---------------

The 13-bit byte address space holds the tap stores in its lower half and
the registers above, as the following table shows. Only 32-bit transfers
to word-aligned addresses are accepted.

===============  ===========  ==========================================
Address          Name         Access
===============  ===========  ==========================================
0x0000-0x07FF    TAPS0        tap store 0: row addr[10:3], word addr[2]
0x0800-0x0FFF    TAPS1        tap store 1: row addr[10:3], word addr[2]
0x1000           VERSION      read and write
0x1004           DELAY        read and write
0x1008           SHIFT        read and write
0x100C           STATUS       read only
0x1010           CLIP         read to clear, write 1 to clear
0x1014-0x1FFF    --           unmapped
===============  ===========  ==========================================

7.2 Register fields
-------------------

The register fields are listed below. Bits not listed read as zero and
ignore writes.

==========  =======  =====  ===========================================
Register    Bits     Reset  Function
==========  =======  =====  ===========================================
VERSION     [5:0]    0      version select; a write starts a load
DELAY       [6:0]    0      bulk delay in cycles; a value above 64 is stored as 64
SHIFT       [2:0]    0      output right shift; a value above 5 is stored as 5
STATUS      [5:0]    0      version of the active taps (0 also before the first swap)
STATUS      [15:8]   0      timestamp recorded at the last arming
STATUS      [16]     0      LOADING: a load is running
STATUS      [17]     0      LOADED: the shadow holds a complete version not yet swapped in
STATUS      [18]     0      ARMED: a swap is armed
STATUS      [19]     0      MISSED: the last swap request was not taken, or a load started while a swap was armed
CLIP        [0]      0      CLIPPED: an output cycle clipped since the last clear; a read or a write of 1 clears
CLIP        [31:16]  0      CLIPS: output cycles that clipped since the last clear, up to 65,535; a read or a write of 1 clears
==========  =======  =====  ===========================================

All registers are in the clk domain and are reset by ``rst_n``.

7.3 Tap store access
--------------------

A tap-store row is 64 bits, written through a 32-bit holding register that
both stores share. A write of the low word (addr[2] = 0) loads the holding
register and leaves the store unchanged. A write of the high word writes the
whole row, high word from the transfer and low word from the holding
register. A high-word write with no low-word write before it since the
clk-domain reset writes zeros in the low word. A read of either word reads
the row from the store and returns that word. The holding register is reset
by ``rst_n``; the store contents are not reset.

From release 1.4 of ``txps_1200`` each store is clocked only in the cycles in
which a load or an access uses it. Accesses, their timing and their results
are unchanged.

7.4 Version load and swap
-------------------------

A write of VERSION starts a load of rows 4v to 4v+ceil(K/4)-1 from both
stores into the shadow taps, at one clk edge between the write's address
phase and its completion. The load start clears LOADED and ARMED, sets
LOADING, and sets MISSED if a swap was armed. When the last row is in,
LOADING clears and LOADED sets. A new write of VERSION during a load restarts
it with the new value. The swap (section 5) copies the shadow taps into the
active taps and the shadow's version into STATUS[5:0], and clears LOADED.

The active taps are zero after a clk-domain reset, LOADED is clear, and no
load runs until VERSION is written, so the macro drives zero-valued valid
samples until the first swap. The shadow taps are not reset, since no swap
can read them before a load has completed.

7.5 Clip status
---------------

An output cycle clips when ``smp_valid`` is high and the rounded value of
at least one real or imaginary part of its 16 samples lies outside -512 to
511 before saturation (section 3.3), with the shift that scales that cycle.
Each such cycle sets CLIPPED and adds one to CLIPS, which stays at 65,535
once it gets there.

Let cycle n be the cycle in which a clipping cycle's samples are on
``smp_data``. CLIP takes the clip at the clk edge that ends cycle n.

A read of CLIP clears it. The read takes effect at one clk edge R, the edge
at which a write of SHIFT issued with the same timing would take effect,
since both take the same path through the crossing. A SHIFT write that
takes effect at the edge that ends cycle k first changes the samples on the
pins in cycle k + 2. The read returns CLIP as it stands in the cycle that R
ends, which holds the clips of every earlier cycle, and at R the register
loads the clip of the cycle that R ends instead of adding it. Each clip is
therefore returned by exactly one read, or stays in the register, and the
CLIPS values of successive reads add up to the clipping cycles between them
while the count stays below 65,535. The outcomes of a single clipping cycle
next to the read, with CLIP clear before it, are listed below.

=====================================  =======================  ===========================
Clipping cycle                         Value returned           CLIP after R and that cycle
=====================================  =======================  ===========================
the cycle before the one that R ends   CLIPPED 1, CLIPS 1       CLIPPED 0, CLIPS 0
the cycle that R ends                  CLIPPED 0, CLIPS 0       CLIPPED 1, CLIPS 1
the cycle after the one that R ends    CLIPPED 0, CLIPS 0       CLIPPED 1, CLIPS 1
=====================================  =======================  ===========================

A write of CLIP with bit 0 set clears it at one clk edge W, found in the
same way, and at W the register also keeps the clip of the cycle that W
ends, so no clip is lost. The outcomes of a single clipping cycle next to
the clear are listed below.

=====================================  ================================
Clipping cycle                         CLIP after W and that cycle
=====================================  ================================
the cycle before the one that W ends   CLIPPED 0, CLIPS 0
the cycle that W ends                  CLIPPED 1, CLIPS 1
the cycle after the one that W ends    CLIPPED 1, CLIPS 1
=====================================  ================================

A write of CLIP with bit 0 clear changes nothing, and bits 15:1 read as
zero and ignore writes. Both kinds of write answer OKAY, as does a read. The
data on ``ahb_wdata`` during a read has no effect. Reads of every other
address leave CLIP as it is. CLIPS stops at 65,535, which therefore means
65,535 or more clipping cycles. ``rst_n`` clears CLIP, and ``hresetn``
leaves it as it is.

A read of CLIP that a reset cuts after R has cleared the register, and its
value may never reach the host. If ``rst_n`` cuts it, the reset clears CLIP
as well, and the transfer ends as section 9.1 states. If ``hresetn`` alone
cuts it, the clk side completes the read at R but the slave returns no
data (section 9.2), so the clips counted before R are lost, and CLIP counts
on from R. The integration notes, section 9.3, give the handling that this
asks of software.

8 AHB-Lite slave
================

8.1 Transfers
-------------

The slave samples the address phase when ``ahb_sel``, ``ahb_ready`` and
``ahb_trans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY
response. Each accepted transfer crosses to the clk domain, and the slave
holds ``ahb_readyout`` low until the clk side has answered. Write data is
taken from the first cycle of the data phase.

A transfer completes with OKAY and changes the target as section 7 states.
``ahb_rdata`` holds the data of the most recent OKAY read and is zero after
``hresetn``. A transfer takes at most 40 hclk cycles from the edge that
samples its address phase to the edge that ends its data phase, plus the
rest of a version load that is running when it reaches the clk side.

8.2 Errors
----------

The following transfers get a two-cycle ERROR response (``ahb_resp`` high
with ``ahb_readyout`` low, then both high) and change nothing:

- a size other than 32 bits, or an address that is not word-aligned;
- an unmapped address (0x1014 to 0x1FFF), or a write to STATUS;
- any transfer while the clk domain is in reset or not yet ready after it.

8.3 Order and conflicts
-----------------------

The cases in which two requests meet on one address or resource have the
outcomes listed below.

==============================================  ===============================================
Case                                            Outcome
==============================================  ===============================================
AHB access to a store while a load runs         the load has the port; the access waits and completes after it
VERSION written during a load                   the load restarts with the new version
Swap request before the load completes          not taken: MISSED is set and no swap follows
Swap request in the cycle of a swap             not taken: the swap takes place and MISSED is set
Load started while a swap is armed              the swap is cancelled and MISSED is set
Load started in the cycle of a swap             the swap takes place and MISSED is set
Swap request in the cycle of a load start       not taken: the load runs and MISSED is set
DELAY written in mid-stream                     as section 6: one more old symbol, none for D edges, then the new delay
SHIFT written in mid-stream                     samples leaving the output stage from one edge on use the new shift
CLIP cleared in the cycle of a clip             the clip is kept, as section 7.5 states
CLIP read in the cycle of a clip                the clip is kept, not returned, as section 7.5 states
Tap store row written while it is loaded        the order is free: the shadow gets the old or the new row
rst_n alone in mid-traffic                      see section 9
hresetn alone in mid-traffic                    see section 9
==============================================  ===============================================

At the specified clocks a load lasts ceil(K/4) + 2 = 6 clk cycles, and two
transfers reach the clk side at least 16 clk cycles apart, so the first two
rows of the table cannot arise from the AHB port alone. They are stated
because the arbitration exists.

9 Resets of one domain
======================

9.1 rst_n alone
---------------

The clk domain drops its symbols, clears the bulk delay, the filter history,
the taps, the registers and the holding register, and drives ``smp_valid``
low with ``smp_data`` zero. The sync bus is still forwarded.

Let e be the first ``clk`` edge at which ``rst_n`` is low (section 2.2). A
transfer whose address phase is sampled at edge e+2 or later, while the clk
domain is in reset or before it is ready again, gets ERROR and changes
nothing. A transfer whose address phase was sampled before edge e+2 and that
the clk side had not completed by then gets ERROR, and it may or may not
have taken effect. If it took effect, it used the registers and the holding
register as they stood before the reset. If the clk side had completed it,
it ends with its normal response, and a read returns the data read before
the reset. The clk side has completed a transfer in this sense once its
acknowledge has reached the hclk side. A read of CLIP that the clk side
executed before the reset may therefore end with ERROR and still have
cleared CLIP, which the reset clears in any case.

A transfer whose address phase is sampled at the first ``hclk`` edge after
``rst_n`` rises gets ERROR, because the clk side is not yet ready. The clk
side is ready again at most 12 ``hclk`` cycles after ``rst_n`` rises, and
from then on transfers complete normally. The hclk domain keeps its state
apart from the transfer in flight.

9.2 hresetn alone
-----------------

From edge e+2 of section 2.2, the slave is idle with ``ahb_readyout`` high,
``ahb_resp`` low and ``ahb_rdata`` zero. A transfer sampled while
``hresetn`` holds the slave in reset gets a zero-wait OKAY and has no
effect, so the master must not address a copy whose ``hresetn`` is low. A
transfer that had already reached the clk side completes there. A transfer
whose address phase is sampled at the first edge at which ``hresetn`` is
high again is accepted and waits (``ahb_readyout`` low) until the clk side
has finished any transfer from before the reset, then completes with its own
response. The data path is not disturbed, and CLIP keeps counting. A read of
CLIP cut in this way still clears CLIP on the clk side, and its value is
lost (section 7.5).

9.3 Words across the crossing
-----------------------------

The request word (address, data, direction) and the response word (read
data, error) have no reset. The hclk side loads a new request word only when
the crossing is idle: no request up, acknowledge and busy both low, and at
least seven ``hclk`` cycles after ``hresetn`` or after an ERROR that dropped
a request. The clk side loads the response word only when it completes an
access. A reset of either domain therefore never changes a word while the
other side may still copy it.
