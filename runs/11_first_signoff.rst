.. =============================================================================
.. 11_first_signoff.rst: first full sign-off of the routed macro
.. =============================================================================

====================================
Run 19: first full sign-off
====================================

1 Layout
========

Run 19 is the first layout that went through the whole sign-off, in both
modes and at SS, TT and FF. Its figures at each stage of the flow are listed
below. Slack is in func mode, setup at SS and hold at FF, on placement
estimates up to the clock tree, on global routes after that and on the
flow's extraction at the end. The flow SDC, which leaves the test inputs
free, gave a hold slack of +16.3 ps at the final stage.

=============  ============  =========  ===========  ==========  =========
Stage          Setup, SS     TNS        Hold, FF     Overflow    DRC
=============  ============  =========  ===========  ==========  =========
placement      +63.0 ps      0          --           --          --
clock tree     +39.5 ps      0          +15.7 ps     --          --
global route   +43.9 ps      0          +20.0 ps     21 edges    --
final          +76.7 ps      0          +13.2 ps     --          0
=============  ============  =========  ===========  ==========  =========

The global route had no edge short of tracks, and 21 edges over the capacity
left after the 25% reduction (record 10). The hclk domain met setup by
810 ps and hold by 17 ps. The die is 223.56 x 111.78 um, and the cells,
taps and macros fill 50.6% of the core after routing.

2 Sign-off result
=================

The command was ``signoff run signoff/txps.toml --out build/signoff-full -j 7
--record``, on cores 8 to 14. It took 28 minutes. Of 34 checks, 27 passed,
six had nothing to judge and one failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 102 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_trans[0]
   SIGNOFF FAIL txps (not signed off): 27 passed; failed: structure; not applicable: frozen, antenna, rebuilt, levels, faults, record

The result of each class of check is listed below. Only the last one
misses, and it stands in ``signoff/pending``, so the verdict of the same
run would now read SIGNOFF OPEN.

=================  ======  =======================================================
Class              Result  Figure
=================  ======  =======================================================
setup              pass    +88.4 ps at SS, the final adder of lane 6, phase 0
hold               pass    +16.1 ps at FF, active taps of phase 0
shift hold         pass    +16.1 ps at FF (the same path), a scan link +37.8 ps at SS
electrical         pass    0 pins over slew or capacitance, every port buffered
port budgets       pass    sample outputs +142.5 ps at SS, port registers 13.0 ps from the mean
clocks             pass    316 ps insertion at SS, 23.8 ps skew, 28.0 ps slew at TT
IR drop            pass    1.43% on VDD, 2.49% on VSS, both at a bulk-delay file
DRC                pass    0 markers outside the stock rules, on 56 of 276 windows
LVS                pass    0 opens of 73,121 nets, 0 shorts, every port labelled
antenna            n/a     the kit has no antenna rules
equivalence        pass    7,009 of 7,009 registers against synthesis and the RTL
gate simulation    pass    22 of 22 runs, from three random starts and all ones
power              pass    61.0 mW on the workload at TT, 100% of pins annotated
other              fail    structure: ahb_trans[0] is an unread input
=================  ======  =======================================================

The worst lines of the timing and drop checks are these:

.. code-block:: text

   pass setup/func/SS 0.088427 ns (at least 0), phase[0].lane[6].u_lane.sum[1].level[8]...stage2.held$_DFF_P_/QN
        to phase[0].lane[6].u_lane.sum[1].total[14]$_DFF_P_/D
   pass hold/func/FF 0.016085 ns (at least 0), u_taps.phase[0].row[0].row_taps[7]$_DFF_P_/QN
        to u_taps.phase[0].active_triple[9]$_DFF_P_/D
   pass drop/VSS 2.4936 % (at most 3), 17.5 mV at u_bulk_delay.u_first.u_macro (7.36, 42.864)

3 The miss
==========

The AHB slave takes a transfer on ``ahb_trans[1]`` alone (NONSEQ or SEQ),
so ``ahb_trans[0]``, which only tells SEQ from NONSEQ and BUSY from IDLE, is
read nowhere in the RTL. The structure check asks for an ``[[allow]]`` entry
with ``what = "unread_input"`` and that reason in ``signoff/txps.toml``. It
is a configuration entry, not a layout change.

4 Not checked
=============

The DRC deck ran on 56 of the die's 276 windows of 10 um. The SRAM macros
have typical views only, so every path through them and their share of the
drop are estimates, and glitch power is left out. The crossing check does
not search the shift mode. The record check had no earlier figures to
compare with. This run wrote them to ``runs/signoff.csv``, and the next
whole run is held to them.

5 Second run
============

The entry was added, and ``signoff/pending`` emptied, on the same layout.
The whole run was started again as ``signoff run signoff/txps.toml --out
build/signoff-full2 -j 12`` on cores 0 to 13 (run 20 of the table). It took
21 minutes and ended:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 66 s
           note: unread inputs that are listed: 1
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS txps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure lay within 2% of this run's record in ``runs/signoff.csv``.
The checks that the command does not make (hand-off views and the Liberty
agreement) were not part of it.

