.. =============================================================================
.. 13_review_cases.rst: reset, crossing and swap cases of a second review
.. =============================================================================

=================================================
Runs 21 and 22: second review cases and re-layout
=================================================

1 Cases
=======

A second reading of the plan against the requirements gave five cases. Each
was turned into a bench run or a sign-off figure and run on the RTL of
commit 72395df, before the change, and on that of commit 3e5fc60, after
it. The outcome of each is listed below. The review table (design review, findings
R12 to R15) holds the four that applied to the plan.

====  ==========================================  ===================  ==========================================
Case  Subject                                     Finding              Outcome
====  ==========================================  ===================  ==========================================
1     shift sign-off and gated scan flops         --                   sign-off times them, no change
2     reset assertion into synchronous logic      R12                  ``hresetn`` fall now synchronized
3     reset of a handshake word during its copy   R13                  words had no reset, no change
4     swap request without a loaded version       R14                  request now needs LOADED, MISSED added
5     first transfer after ``hresetn``            R15                  release already acted at once, no change
====  ==========================================  ===================  ==========================================

2 Cause and fix
===============

``rst_n`` already passed two plain flops with the pin on the first D input,
so its assertion reached the logic on a clock edge. ``hresetn`` went
straight into the hclk D logic, which is timed only if it falls on an edge,
while AHB lets it fall at any time. Its fall now passes a plain two-stage
synchronizer whose output is ORed with the pin. The rise still acts at
once, since AHB releases the reset on an edge, and so the first address
phase after it is still sampled (case 5).

The swap request armed whether or not the shadow held a complete version,
and the armed state stayed until a swap. A copy reset alone therefore
swapped on its own at the first frame after its next load. A request is now
taken only while LOADED is set, and not in the cycle of a swap or of a load
start. Otherwise it sets STATUS bit 19 (MISSED). A swap clears LOADED, and a
load that starts while a swap is armed cancels it and sets MISSED.

The request and response words of the crossing never had a reset, and the
slave raises a new request only when the crossing is idle, so case 3 did
not apply. The interface definition now states it (section 9.3).

3 Bench results
===============

The new run ``+test=reset_edges`` holds the reset sweeps, and
``+test=swap_timing`` holds the swap requests. Each sweep was run with the
new bench on the RTL before the change (commit 72395df) and after it. The
results are shown below.

=================================================  ==========================  ===================================
Sweep                                              RTL before                  RTL after
=================================================  ==========================  ===================================
``rst_n`` at tenths of a cycle across a row write  pass (70 trials)            pass: 20 ERROR old row, 10 ERROR
                                                                               new row, 40 OKAY
``hresetn`` at fifths of a cycle across a write    fail: slave reset at the    pass: 5 cut with the old row, 20
                                                   first low edge              with the new row, 15 OKAY
``rst_n`` around a read's completion               pass (64 trials)            pass: 16 ERROR, 48 OKAY with the
                                                                               data from before the reset
swap requests without a new version                fail: STATUS 00046100       pass
                                                   after a request before
                                                   any load
16 copies, copy 5 reset alone (``make chain``)     fail: copy 5 swaps two      pass: all 16 on the target frame
                                                   frames early
first transfer after ``hresetn``                   fail only on the reset      pass, also in test mode
                                                   timing of section 2.2
=================================================  ==========================  ===================================

The sweeps that pass on both designs were seen to fail on copies of the RTL
with a planted fault: a write acknowledged before it is done, a ready that
rises late, a slave that never aborts, a response word cleared by ``rst_n``,
and ``hresetn`` ignored in test mode.

One outcome of the ``rst_n`` sweep was not stated before. A high-word write
that reaches the clk side just after the reset ends with ERROR on the bus,
yet it writes its row with a zero low word, because the reset cleared the
holding register. The interface definition, section 9.1, now states it,
and the integration notes tell software to repeat both words.

The mutant draws with the new bench are listed below.

==========  ============  ================  ===================================
Seed        All mutants   Control mutants   Survivors
==========  ============  ================  ===================================
default     29 of 30      19 of 20          9, 91
2           30 of 30      19 of 20          90
3           28 of 30      16 of 20          12, 13, 92, 96, 100, 101
==========  ============  ================  ===================================

Survivors 9, 12 and 13 keep an SRAM's enable at 1, which adds reads whose
data no output uses. Survivors 90 and 91 shorten the hold-off after
``hresetn`` or an abort from seven to five or three hclk cycles. At the
specified clocks busy shows a taken request within three hclk cycles, so
the crossing stays protected. The others are those of record 12. None of
this was proved. The whole sign-off run below drew 30 of 30 and 18 of 20,
with survivors 96 and 113 (both of record 12).

4 Layout
========

The RTL change added three registers (7,012 in all) and moved no block.
The flow ran from synthesis with the frozen outline and the same settings
(run 21). The figures at each stage are listed below, in func mode, setup
at SS and hold at FF.

=============  ============  ===========  ==========  =========
Stage          Setup, SS     Hold, FF     Overflow    DRC
=============  ============  ===========  ==========  =========
placement      +58.8 ps      --           --          --
clock tree     +38.8 ps      +19.9 ps     --          --
global route   +34.6 ps      +19.9 ps     45 edges    --
final          +61.1 ps      +16.0 ps     --          0
=============  ============  ===========  ==========  =========

Run 19 had +63.0, +39.5, +43.9 and +76.7 ps at the same stages, and 21
edges of overflow. The 45 edges are over the capacity left after the 25%
reduction, with none short of tracks, and detailed routing ended with no
violation. The scan chains hold 981 or 982 flops on clk and 130 on hclk,
and the two new synchronizer flops stay off them.

5 Whole sign-off
================

``make signoff`` ran in a clean checkout of commit 715ba6a (run 22): the
flow, then ``signoff run signoff/txps.toml --out build/signoff/txps -j 8``
on cores 0 to 7, then the own checks, the chained copies and the views. The
command took 51 minutes, of which the sign-off took 38, beside a CI run on
the other cores. Every part passed, and the sign-off ended:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS txps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its main figures against run 20 are listed below.

======================  ==============  ==============
Figure                  Run 20          Run 22
======================  ==============  ==============
setup slack, SS         +88.4 ps        +83.9 ps
hold slack, FF          +16.1 ps        +12.0 ps
clk insertion, SS       316.3 ps        326.3 ps
clk skew, SS            23.8 ps         23.7 ps
IR drop VDD / VSS       1.43 / 2.49%    1.43 / 2.49%
power, TT               61.0 mW         60.6 mW
registers               7,009           7,012
======================  ==============  ==============

The worst hold path now runs from ``scan_in[7]`` to the scan input of
``u_ahb.host_write``, a register behind the clock gate ``u_gate_address``.
In shift mode every one of the 7,012 registers is a clock sink and all
7,000 scan flops have a hold check at their scan input, which answers
case 1. ``runs/signoff.csv`` now holds this run's figures, and
``runs/signoff_excerpt.txt`` its report.

6 Not checked
=============

The bench sees only the pins, so a transfer that the clk side completed
just before ``rst_n`` is checked only through its OKAY outcome, and the
request that lands in the very cycle of a load start cannot be told from
one during the load. The hold-off survivors are argued, not proved. The
DRC deck ran on 56 of the die's 276 windows.
