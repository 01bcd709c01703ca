.. =============================================================================
.. 22_release_1_6.rst: crossing after a short rst_n, release 1.6
.. =============================================================================

==================================================================
Runs 112 to 120: the crossing after a short reset (release 1.6)
==================================================================

1 Fault
=======

A transfer whose address phase was sampled in the first 2 ns after the
clk domain entered reset, during an ``rst_n`` pulse of four to six
cycles, ended with ERROR and was still executed after the reset. With
clk at 1.0 ns and hclk at 2.0 ns, ``rst_n`` low for 4.078 cycles and a
write of 9 to DELAY sampled 0.41 ns after edge e+2, DELAY read 9 once the
domain was ready again, and the samples showed the gap of a DELAY write a
few cycles after the reset.

The slave raises a request from ``ready_sync``, which still reads 1 for up
to two hclk edges after ``ready`` has fallen. The clk side set ``ready``
again at the first edge after the reset at which the synchronized request
was low. A short reset ends while such a request is still inside
``u_sync_request``, so ready rose, the request was taken one edge later,
and the slave, which had by then seen ready low, ended the transfer with
ERROR. Section 9.1 of the interface definition allowed only a transfer
that was already waiting when the reset came to have an effect.

The project's bench did not see it, because its reset rule was eased: it
expected either response for any transfer whose data phase started within
eight clk cycles of the ``rst_n`` fall, and took every ERROR write that
met a clk-domain reset as one that may or may not have acted.

2 Mend
======

The slave returns a reset-seen level through its own synchronizer. It is
set when the slave sees ready low with no request up, and cleared when it
sees ready high. Ready rises only on it, with the request low, and no
earlier than seven clk cycles after the domain leaves reset. The seven
cycles cover a reset that cuts a ready pulse short: the slave can still see
that pulse for two hclk cycles after entry and clear reset seen, which
reaches the clk side within three more clk cycles (7.0 ns at 1.0 GHz, 6.5
ns at 1.2 GHz, against 11 clk cycles from entry). Reset seen has no reset
of its own, so a clk side released during ``hresetn`` becomes ready, and a
transfer at the first edge after ``hresetn`` waits and completes as section
9.2 requires. The specification, section 8.1, gives the derivation; ready
rises at most 13 ns after ``rst_n`` rises.

The bench's rule now follows the interface definition, sections 8.2 and
9.1: a transfer sampled from edge e+2 until the domain leaves reset must
end with ERROR and change nothing, one sampled before e+2 and cut by the
reset may have acted only before it, and the zero-low-word allowance is
gone. A new part of the ``reset_clk`` run (``+test=short_rst`` alone)
writes DELAY, a tap-store high word and VERSION in the first cycles of
pulses of 4.078 to 7.078 cycles (80 writes), at the first hclk edge after
``rst_n`` rises (16), and in a second pulse 2 to 50 clk cycles after the
domain leaves a first one (108).

3 Bench (run 113)
=================

Run 113 ran ``signoff run signoff/txps.toml --only design,bench`` with the
new bench on the RTL before the mend (a3a9246) and on the mended RTL, then
coverage and mutants on the mended RTL.

=============================  ==========================================  ==============================
Item                           RTL of a3a9246                              Mended RTL
=============================  ==========================================  ==============================
bench                          FAIL: ``reset_clk`` 1,047 errors,           PASS, 12 runs, 10.1 s of run
                               ``reset_edges`` 1                           time
writes at 4.078 cycles         20 of 40 act, every one in the first 2 ns   none act
pulses of 4.3 / 5.55 cycles    10 of 10 / 5 of 10 act                      none act
pulses of 6.8 / 7.078 cycles   none act                                    none act
second pulses                  107 of 108 writes act                       none act
coverage                       --                                          100% of lines and branches
mutants                        --                                          29 of 30 and 18 of 20 caught
=============================  ==========================================  ==============================

Lines of the failing run on a3a9246::

    ERROR 2091.8 ns [reset_clk] write of 1004 sampled 0.243 ns after the entry into reset,
          rst_n low for 4.078 cycles: the register reads 00000009, expected 00000000
    ERROR 2189.9 ns [reset_clk] write of 09e4 sampled 0.321 ns after the entry into reset,
          rst_n low for 4.078 cycles: the low word reads 00000000, expected d28150c9
    ERROR 86100.7 ns [reset_edges] read of 0da0 returned 00000000, expected 3888865d

The survivors of the draw are 9 (store 1's gate test enable inverted), 96
(``read_valid`` stuck at 1 in the shadow write) and 114 (``!reset_n``
inverted in the enable of the crossing's copy gate), none in the new
logic. Eight mutants of the new logic made by hand on a copy of the RTL
showed what the bench can see at the specified clocks: no settle count,
and a settle count not reset by ``rst_n``, are caught by the second-pulse
part; a count of two is caught at 0.833 ns only; a count of four, and
every mutant of reset seen, survive. At 500 MHz hclk the slave drops a
stale request within two hclk cycles, so the seven-cycle settle count
alone keeps it out, and reset seen matters only at a slower ``hclk``.

4 Layouts (runs 112 and 114 to 117)
===================================

Each run below is ``make final`` on eight threads; setup and hold are the
flow's view with the functional constraints, the sinks those of the own
clock tree check at SS.

=====  =====  ========================================  ===========  ===========  ==========================================
Run    Level  Change                                    Setup SS     Hold FF      Sinks at SS
=====  =====  ========================================  ===========  ===========  ==========================================
112    1.0    mended crossing, flow of release 1.5      +82.6 ps     +14.9 ps     307.8 to 332.4 ps, every one inside
112    1.2    mended crossing, flow of release 1.4      +39.0 ps     +10.9 ps     315.4 to 354.9 ps, 59 outside
114    1.2    late gates two buffers up after repair    +38.9 ps     +10.9 ps     315.5 to 358.5 ps, 63 outside
115    1.2    late branch sized once (3 buffers)        +40.4 ps     +14.5 ps     317.9 to 350.9 ps, 11 outside
116    1.2    three passes, level-2 buffers sized       --           --           not checked: +12.0 ps setup on the repair's timer
117    1.2    two passes by branch below level 3        +36.6 ps     +12.6 ps     315.4 to 348.4 ps, every one inside
=====  =====  ========================================  ===========  ===========  ==========================================

The new flops moved the grade's placement, and 59 registers at the west end
of the core (the crossing's response word, DELAY, VERSION, the tap
version registers) arrived up to 15.3 ps after the mean. Their branch runs
from the west root to a level-1 buffer in the middle of the core and back
over 85 um, and repair left it about 9 ps later than before it; the
placement estimates at the tree put the same gates only 3 to 10 ps after
the mean, beside lane gates that routed inside the window, so no rule at
the tree could single them out. Run 114 fed the six late gates from two
buffers up after repair, which loaded the branch above them and made its
other registers late. Run 115 sized the three buffers that all late
registers share (``clkbuf_leaf_0_clk``, ``clkbuf_3_0_0_clk``,
``clkbuf_4_0__f_clk``, each to BUFx16f), which took the branch 24 ps
earlier on the repair's timer but left 11 lane registers 0.9 ps outside.
Run 116 took every late register of a second pass as one group, whose
common buffers were the level-1 and level-2 buffers; sizing a level-2
buffer made its half of the tree early and the mean fell, and the third
pass found 1,364 late registers. Run 117 groups the late registers by
their branch below the tree's top three levels and sizes the three lowest
buffers that each group shares, in at most two passes (``flow/route_repair.tcl``,
``CLOCK_LATE_SINK_PS = 9`` in ``flow/config_1200.mk``). The second pass
sized ``clkbuf_leaf_36_clk`` for 21 registers, and the hold repair after
each pass added 892 and 297 hold buffers, since the sized branches launch
earlier.

The 1.0 GHz level sets no limit, and every rebuild of it (runs 114 to 117)
wrote the final DEF, netlist and SPEF of run 112 byte for byte.

5 Checks and records (runs 112, 117 to 119)
============================================

GRADE_CHECKS

6 Release run (run 120)
=======================

RELEASE_RUN

7 Not checked
=============

- Reset seen cannot be shown to matter by the bench at the specified
  clocks (section 3). Gate-level simulation runs the new bench in the
  sign-off only.
- The late-branch sizing was judged on the grade's layout of run 117 only;
  its effect on the grade's power is in the power table.
- The grade's probes at delays 0 and 16 were not run on the layout of run
  117.
