.. =============================================================================
.. 22_release_1_6.rst: crossing after a short rst_n, release 1.6
.. =============================================================================

==================================================================
Runs 112 to 126: the crossing after a short reset (release 1.6)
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

Run 112 built the 1.0 GHz level, and ``make checks checks-bad`` and the
views with their checks passed on it, each bad case failing as it must.
The grade's layout of run 117 is hashed in
``release/txps_1200_1_6.sha256``; its own checks were run in the release
run 120 (section 6) on a layout equal to it byte for byte. The figures of
both levels are listed below.

==============================  ====================================  ====================================
Check                           ``txps`` (runs 112 and 120)           ``txps_1200`` (run 120)
==============================  ====================================  ====================================
clock tree at SS                sinks 307.8 to 332.4 ps, mean 318.5   sinks 315.4 to 348.4 ps, mean 339.5
                                ps, skew 24.6 ps; memory clock pins   ps, skew 32.9 ps; memory clock pins
                                316.7 to 321.8 ps                     321.0 to 344.1 ps; early port branch
                                                                      321 sinks; none of 5 targets missed
SLVT                            322 of 61,267 logic cells, 0.53%      6,661 of 62,525, 10.65% (plan 12%,
                                (plan 2%, limit 25%)                  limit 25%)
utilization                     46.40% at the floorplan, 50.76%       46.43% at the floorplan, 51.20%
                                final                                 final
scan, reset                     8 of 8 chains shift, none faulty;     the same
                                reset clean, its bad case fails
spare cells                     480 in 32 clusters, none in use,      farthest register 18.53 um
                                farthest register 18.68 um
Liberty agreement               worst gap +4.7 ps (SS), +3.2 ps       +5.1 ps (SS), +3.4 ps (TT), +2.8 ps
                                (TT), +2.6 ps (FF), limit 10 ps       (FF)
hand-off SDC                    both modes time again as written,     the same
                                none of the figures differ
abutment                        sync pins meet, 80 M9 straps          the same
                                continue
sync bus                        184.3 and 167.7 ps of 470 ps          204.6 and 187.5 ps of 387 ps
                                (register to ``sync_out``,
                                ``sync_in`` to register)
LEF against release 1.2         outline, pins, pin order and M9       the same
                                straps equal
gating                          passes; its bad case (second file's   the same
                                gate forced open) fails
chained bench                   16 copies swap on one frame at        at 1.0 and 0.833 ns
                                1.0 ns
==============================  ====================================  ====================================

Runs 118 and 119 are the recorded whole sign-offs (``make record`` and
``make GRADE=1200 record``). Both ended in SIGNOFF PASS with 28 checks
passed and wrote release 1.6's figures to ``runs/signoff.csv`` in place of
release 1.5's and release 1.4's. Excerpts are in
``runs/signoff_excerpt.txt`` and ``runs/signoff_excerpt_1200.txt``.

========================  ==============  ==============  ==============  ==============
Figure                    ``txps``        ``txps``        ``txps_1200``   ``txps_1200``
                          1.5 (run 105)   1.6 (run 118)   1.4 (run 89)    1.6 (run 119)
========================  ==============  ==============  ==============  ==============
setup at SS, func         +90.5 ps        +92.2 ps        +44.3 ps        +54.0 ps
setup at SS, shift        +5,199 ps       +5,200 ps       --              +5,312 ps
hold at FF, func, shift   +11.9 ps        +14.6 ps        +12.7 ps        +14.4 ps
port skew, clk at SS      17.0 ps         14.0 ps         --              23.7 ps
                                                                          (limit 41.65)
power at TT, delay 0      54.27 mW        54.26 mW        66.05 mW        67.94 mW
drop VDD / VSS, delay 0   0.68 / 0.41%    0.66 / 0.40%    --              0.73 / 0.58%
logic cells (synthesis)   52,428          52,534          52,409          52,401
cell area                 9,584.6 um2     9,560.7 um2     9,537.9 um2     9,657.7 um2
wire length               518,407 um      528,595 um      524,699 um      544,495 um
mutants caught            29 of 30,       29 of 30,       --              29 of 30,
                          18 of 20        18 of 20                        18 of 20
========================  ==============  ==============  ==============  ==============

A dash marks a figure that the record of that release does not hold here.
The survivors of both levels are mutant 9 of the whole draw (store 1's
gate test enable inverted, which the gating check catches on a copy of
the RTL) and the control mutants 96 and 114 (section 3).

The power of both levels at TT is listed in the README by group: the whole
sign-offs split by ``make power-split`` (54.259 and 67.939 mW), the probe
at delay 64 of the release run 120 and the probes at delays 0 and 16 of
run 122, all on the layouts above.

==========  ==========  ==========  ==========  ==========  ====================
Level       Sign-off    Delay 0     Delay 16    Delay 64    Drop at delay 64,
                                                            VDD / VSS
==========  ==========  ==========  ==========  ==========  ====================
txps        54.259      54.235      59.596      65.180      1.44 / 0.89%
txps_1200   67.939      67.960      74.403      81.125      1.72 / 1.07%
==========  ==========  ==========  ==========  ==========  ====================

The 1.0 GHz level is within 0.06 mW of release 1.5 at every delay. The
grade draws 1.88 mW more than release 1.4 at delay 0 and 1.89 mW more at
delay 64 (79.24 mW, run record 20, section 6). At delay 64 the groups
moved as listed below, in mW.

=============================  ============  ==========================================
Group                          Delay 64      Cause
=============================  ============  ==========================================
repair buffers                 +1.27         5,114 cells on the new placement, 10.00 mW
clock buffers and gates        +0.60         816 cells; new placement, late-branch
                                             sizing (section 4)
data-path logic                +0.29         the new placement, 3.8% more wire
hold buffers                   +0.18         3,504 cells, 1,189 of them after the
                                             late-branch sizing
registers                      -0.24         the new placement
port buffers                   -0.22         the new placement
Total                          +1.89
=============================  ============  ==========================================

The grade's layout before the late-branch sizing (run 112) gave 80.86 mW
at delay 64, so the sizing and the hold repair after it took 0.27 mW, and
the placement of the mended RTL, with its new flops, the rest. The
aim of 10% below release 1.3 (78.96 mW) is missed by 2.17 mW. No run of
this release tried to recover it: the attempts of run record 20, section
5, on the same limiting groups (the files' clock energy, which delay 64
needs, and the repair buffers on the window's broadcast) stand, and the
item stays in ``signoff/pending`` with the figure of run 120.

6 Release run and CI (runs 120 to 122)
======================================

Run 120 was ``make signoff`` in a clean clone of 8b7856f, which adds the
hashes of release 1.6 to the release commit 93524cf, with an empty build
folder, on a host that had not built the project (15 cores, 47 GB). It
ended with exit 0 after 56.9 minutes, at most 8.3 GB resident. An earlier
release run and CI run of the same commit on the host before were cut off
when that host was shut down, and left no result; runs 120 to 122 repeat
them whole.

==========================================  ==============================================
Step                                        Result
==========================================  ==============================================
final layouts of both levels, side by       1.0 GHz level: +82.6 / +14.9 ps in the flow's
side                                        view, as run 112; grade: +36.6 / +12.6 ps, as
                                            run 117
release 1.2's abstract from 88e6797         SHA-256 matches ``release/txps_1_2.lef.sha256``
``check-release``, its bad case, both       DEF, netlist and SPEF equal to
levels                                      ``release/txps_1_6.sha256`` and
                                            ``release/txps_1200_1_6.sha256``; the bad case
                                            of one hash changed fails
``signoff run --release``, both levels,     ``txps``: SIGNOFF PASS, 29 passed, record 19 of
side by side                                19; ``txps_1200``: SIGNOFF PASS, 29 passed,
                                            record 19 of 19
level checks of ``txps``                    every figure of section 5, equal to run 112;
                                            the bad cases fail; probe at delay 64 65.180
                                            mW, drop 1.44 / 0.89%
level checks of ``txps_1200``               the figures of section 5; the bad cases fail;
                                            probe at delay 64 81.125 mW, drop 1.72 / 1.07%
==========================================  ==============================================

Run 121 was ``.ci/run`` on a clean clone of 8b7856f with an empty HOME, on
the host of run 120 and alone on it. It passed 19 of 19 targets in 5.5
minutes, with the build folder at 2.7 GB at the end, and its final DEF,
netlist and SPEF of the 1.0 GHz level matched ``release/txps_1_6.sha256``.

Run 122 ran the power probe at delays 0 and 16 on both levels' layouts of
run 120 (``make power-probe POWER_DELAY=0`` and ``POWER_DELAY=16``, with
``GRADE=1200`` for the grade). Its figures are in section 5 and the
README.

7 hclk stops (runs 123 and 124)
===============================

Run 123 was ``.ci/run`` on a clean clone of 8d183ed with an empty HOME, on
a third host. It passed 19 of 19 targets in 5.5 minutes, and its 1.0 GHz
final DEF, netlist and SPEF matched ``release/txps_1_6.sha256``. ``make
final`` of both levels on that host matched both levels' hashes as well.

The interface definition, section 2.2, lets ``hclk`` stop while no
transfer is in flight, and the bench had never stopped it. Run 124 added
two parts to the bench, each of which holds ``hclk`` low in place of a
rising edge for an even number of picoseconds, so that the clocks still
never meet, with a write already on the bus for the edge that restarts it.
The ready limit of section 9.1 now counts only the time in which ``hclk``
runs, in every part.

``hclk_stop``, a part of the ``reset_clk`` run, makes six stops of 40 to
310 clk cycles alone, 16 stops with an ``rst_n`` pulse of 4.078 to 20.3
cycles inside and restarts 0 to 150 cycles after ``rst_n`` rose, and eight
restarts with the clk domain in reset. It passed at both periods and at
seeds 1 to 4, and so did every other run at seeds 2 to 4 (72 runs with the
simulator). The first write to complete after each restart was sampled 7
``hclk`` cycles after it. The part adds 5.7 us of simulated time at 1.0 ns
(``reset_clk`` 23,212 to 28,994 cycles) and 0.2 s of run time. With the new
bench the sign-off's design, bench and gate-level simulation passed at
both levels (``signoff run --only design,bench,gatesim``).

The part was run on copies of the RTL, each with one change in the
crossing. The bench before it passed every one of them at the specified
clocks (section 3).

==============================================  ==============================================
Change in ``txps_cdc``                          ``+test=hclk_stop``, 1.0 ns, seed 1
==============================================  ==============================================
ready rises without reset seen                  fails: a VERSION write at a restart ends
                                                with ERROR and still acts
reset seen never cleared                        fails in the same way
reset seen set with a request up                passes
settle count of four                            passes
settle count not reset by ``rst_n``             fails: the clk side is never ready (settle
                                                stays unknown); with a start value of 0 the
                                                ``short_rst`` part fails instead
==============================================  ==============================================

Reset seen set with a request up only moves the level one ``hclk`` edge
earlier, to the edge at which the slave drops the request, so the clk side
never sees both high together. The settle count decides nothing in these
stops, since reset seen is low through each of them.

``stop_before_ready`` stops ``hclk`` a few edges after a first ``rst_n``
pulse, before the clk side is ready again, with a second pulse of 4.078
cycles inside the stop and the restart from 3 clk cycles before to 8
cycles after the domain leaves that reset (144 rounds). The RTL fails it.

======  ==========================  ==========================
Period  ERROR, and the write acts    OKAY where ERROR is due
======  ==========================  ==========================
1.0 ns  6 of 144                    4 of 144
0.833   6 of 144                    3 of 144
======  ==========================  ==========================

The failing round at 1.0 ns, traced on a copy of the bench::

    76.777 ns  hclk rises, the slave's ready synchronizer takes the rise of ready
    78.779     hclk held low; reset seen is 1 (ready was low with no request)
    83.500     second reset: ready 0
    87.500     the domain leaves reset; reset seen on the clk side is still 1
    90.833     restart samples a write of 9 to DELAY; the slave sees the old ready
    92.835     request 1 and reset seen 0 on the old ready; the slave's ready now 0
    94.500     settle count done, reset seen still 1 on the clk side: ready 1
    94.837     the slave drops the request; the write ends with ERROR
    95.500     the clk side takes the request: DELAY is 9

Reset seen still holds the level that the slave set in the first reset,
because ``hclk`` stopped before the slave saw ready rise, and the settle
time of the specification, section 8.1, assumes that ``hclk`` runs. No
mend was tried in release 1.6: it needs a reset-seen level that belongs to
one reset, and both levels would need new layouts. The part stays out of
the sign-off's runs and CI, and ``make bench-stop-before-ready`` runs it at
both periods and fails. The item stands in ``signoff/pending``
(``hclk_stop_before_ready``) and the integration notes, section 14.4, give
the chip a rule that avoids it: ``hclk`` is not stopped after an ``rst_n``
pulse before a transfer has completed with OKAY. Every stop of the
``hclk_stop`` part keeps that rule.

8 Release run on the new bench (runs 125 and 126)
=================================================

Run 125 was ``make signoff`` in a clean clone of f2b8479, which holds the
new bench parts, the documents of section 7 and the pending row, with an
empty build folder, on the host of run 123. It ended with exit 0 after 57.3
minutes, at most 7.4 GB resident.

==========================================  ==============================================
Step                                        Result
==========================================  ==============================================
final layouts, release 1.2's abstract       both levels' DEF, netlist and SPEF equal to
                                            release 1.6's hashes, the bad cases fail; the
                                            abstract matches its hash
``signoff run --release``, both levels      ``txps``: SIGNOFF PASS, 29 passed, record 19 of
                                            19; ``txps_1200``: SIGNOFF PASS, 29 passed,
                                            record 19 of 19; bench 16 of 16 and gate-level
                                            simulation 24 of 24 with the new bench
mutants, both levels                        29 of 30 (survivor 9); control 19 of 20
                                            (survivor 114; 96, 97 and 110 set aside by the
                                            command's rule and redrawn)
level checks of both levels                 every check and bad case passed with the
                                            figures of section 5; probe at delay 64 65.180
                                            and 81.125 mW, drop 1.44 / 0.89% and 1.72 /
                                            1.07%
==========================================  ==============================================

Mutant 96 (``read_valid`` stuck at 1 in the shadow write) survived run 120
and was set aside and redrawn in run 125, whose control draw caught one
more mutant. ``make bench-stop-before-ready`` is not part of ``make
signoff`` and was run on its own (section 7).

Run 126 was ``.ci/run`` on a clean clone of ebd60a9, which adds this
record and the README to f2b8479, with an empty HOME on the same host. It
passed 19 of 19 targets in 5.9 minutes, with the new bench in its function
checks, and its 1.0 GHz final DEF, netlist and SPEF matched
``release/txps_1_6.sha256``.

9 Not checked
=============

- With ``hclk`` running, reset seen cannot be shown to matter at the
  specified clocks (section 3), and a settle count of four and a reset seen
  set with a request up pass the bench (section 7). Gate-level simulation
  runs the bench in the sign-off only.
- The fault of section 7 is not mended.
- The late-branch sizing was judged on the grade's layout of run 117 only;
  its effect on the grade's power is in the power table.
- The power probes drive random symbols and random taps, and glitch power
  is not counted. The grade's power at delay 64 was not worked on in this
  release (section 5).
- The hold margins of +14.6 and +14.4 ps at FF are not checked in flat
  timing of a chip, which the closing guide of the sign-off command reads
  4 to 6 ps worse than the block alone. The gating check reads RTL
  simulation, not the final netlist.
