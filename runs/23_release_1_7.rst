.. =============================================================================
.. 23_release_1_7.rst: crossing across hclk stops, release 1.7
.. =============================================================================

===============================================================
Runs 127 to 135: the crossing across hclk stops (release 1.7)
===============================================================

1 Fault
=======

Release 1.6 failed the bench's ``stop_before_ready`` part (run record 22,
section 7). ``hclk`` stops a few edges after an ``rst_n`` pulse, before the
clk side is ready again, and a second pulse falls within the stop. The
slave's reset-seen level was cleared only when the slave saw ready high, so
it still held the level of the first pulse. The clk side raised ready
during the stop once its settle count was done, and the write sampled at
the restart was raised against the ready that the slave had seen before
the stop, ended with ERROR and was still executed (6 of 144 rounds at 1.0
and 0.833 ns, and 4 and 3 rounds answered OKAY where ERROR was due).

2 Mend
======

A reset-seen level that belongs to one reset needs a statement from the
clk side that the slave can answer. The clk side now raises a reset query,
which ``rst_n`` clears and which rises once the clk side sees reset seen
low. The slave clears reset seen while it sees the query low, and sets it,
while it sees the query high, once it sees ready low with no request up.
Ready rises only on a reset seen that answers the query, with the request
low. The query crosses to ``hclk`` through a synchronizer of its own
(``u_sync_reset_query``), which joins the crossing constraints and the
sign-off's list of synchronized levels.

Every rise of reset seen therefore follows a query raised after the clk
side's last reset, and the slave sees that query only after ready has
fallen, so no stale ready can sit in its synchronizer when it answers. A
level held through a stop answers no later query, because the slave must
see the query low first. The seven-cycle settle count is removed: it kept
out a request raised against a ready pulse that a reset cut short, which
the exchange now does, since reset seen must fall and rise again after each
reset.

The exchange is longer than the settle count. Ready rises at most six
``hclk`` and five clk cycles after ``rst_n`` rises (17.0 ns at 1.0 GHz,
16.2 ns at 1.2 GHz), and the slave sees it within two more ``hclk`` edges,
21 ns against the 12 ``hclk`` cycles (24 ns) of the interface definition,
section 9.1. The specification, section 8.1, gives the derivation.

3 Bench and mutants (run 127)
=============================

``stop_before_ready`` now runs in ``reset_clk`` after ``hclk_stop``, so the
sign-off's bench and gate-level runs and CI carry it, and its separate
target is gone.

=============================  ==========================  ==========================
Item                           RTL of release 1.6          Mended RTL
=============================  ==========================  ==========================
``stop_before_ready``, 1.0 ns  6 act after ERROR, 4 OKAY   144 rounds, none OKAY,
                                                           none acts
``stop_before_ready``, 0.833   6 act after ERROR, 3 OKAY   the same
``hclk_stop``                  passes                      passes; first completed
                                                           write 10 ``hclk`` cycles
                                                           after the restart (7 to 10
                                                           at 0.833 ns)
design and bench, both levels  --                          pass, 16 of 16 runs each
=============================  ==========================  ==========================

Copies of the RTL with one change each in the new logic ran ``reset_clk``
at both periods with seed 1.

==============================================  ==============================================
Change in ``txps_cdc``                          ``+test=reset_clk``, 1.0 and 0.833 ns
==============================================  ==============================================
ready rises without the query                   fails: a DELAY write sampled in a short reset
                                                acts, and the samples show its gap
query not cleared by ``rst_n``                  fails: the query has no known value, and the
                                                clk side is never ready after start-up
query raised without reset seen low             fails: a tap-store high word written in an
                                                ERROR transfer lands
reset seen cleared on ready high (release 1.6)  fails: the clk side is never ready after
                                                start-up
reset seen never cleared                        fails in the same way
reset seen set with a request up                passes
reset seen set with ready high                  passes
reset seen set on the query alone (both)        passes
ready rises with the request up                 passes
both request terms dropped                      passes
==============================================  ==============================================

The terms that pass have no effect without delays. A request that the
slave raised against a stale ready is dropped at the first edge at which
it sees ready low, which is the earliest edge at which reset seen could
rise without the request term, and the clk side samples both levels through
synchronizers of equal length, so it never sees reset seen high and the
request still up. Each request term keeps one ``hclk`` cycle between the
two against skew between the synchronizers. Ready high in the set of reset
seen cannot occur at all: when the slave first sees the query high after
seeing it low, its ready synchronizer holds only samples taken after the
query rose, and ready stays low until reset seen has risen. This was
reasoned through, not proved.

4 Layouts (runs 127 to 129, 132)
================================

Each run below is ``make final`` on eight threads; setup and hold are the
flow's view with the functional constraints, the sinks those of the own
clock tree check at SS.

=====  =====  ========================================  ===========  ===========  ==========================================
Run    Level  Change                                    Setup SS     Hold FF      Sinks at SS
=====  =====  ========================================  ===========  ===========  ==========================================
127    1.0    mended crossing, flow of release 1.6      +88.3 ps     +15.1 ps     321.4 to 346.9 ps, every one inside
127    1.2    mended crossing, flow of release 1.6      +23.7 ps     +14.7 ps     325.2 to 361.6 ps, 1,082 outside
128    1.2    root aimed at 330 ps (three buffers)      +28.4 ps     +9.3 ps      not checked
129    1.2    hold repaired again on extracted wires    +28.3 ps     +14.6 ps     302.9 to 332.8 ps, every one inside
132    1.0    rebuilt with the flow of 129              +88.3 ps     +15.1 ps     byte for byte equal to run 127
=====  =====  ========================================  ===========  ===========  ==========================================

The grade's tree routed only 4 ps ahead of its root's aim in run 127: four
root buffers landed at 349.4 ps on placement estimates and the registers'
mean at 345.6 ps, and 1,082 sinks lay past 350 ps, up to 361.6 ps at the
second file's clock pins. The late-branch sizing of release 1.6 found 8
late registers and sized ``clkbuf_3_4__f_clk``, ``clkbuf_4_3__f_clk`` and
``clk_port_1``, which could not move a mean. The sinks spread 20 ps before
and 16 ps after the mean, so the mean had to fall by at least 7 ps, and
the root buffers step by about 22 ps. Run 128 aims the root at 330 ps,
which three buffers meet at 327.2 ps. Its first hold repair read 14.3 ps
on its own wires, but the buffers on the memory write data read 9.3 ps
at FF once placed, routed and extracted::

    [INFO FLW-0990] repair: repaired slow max 29.0 slow min 35.3 fast max 76.8 fast min 9.3
    [INFO FLW-0997] repair: 0 clk registers more than 9 ps after the mean of 341.9 ps, in 0 branches

In release 1.6 the late-branch passes repaired hold again on the extracted
layout, but run 128 needed none. Run 129 repairs hold once more on the
extracted layout wherever it lies below the margin at FF
(``flow/route_repair.tcl``). It found 3 endpoints below 14 ps, inserted
859 hold buffers, most of them padding that the repair adds to endpoints
that meet hold narrowly, and read 14.6 ps at FF. The 1.0 GHz level reads
15.2 ps there and takes no extra pass, and run 132 rebuilt it from the
floorplan with the new flow settings byte for byte equal to run 127.

5 Checks and records (runs 127, 129 to 131, 133)
================================================

The own checks of both levels ran on the layouts of runs 127 and 129
(``make checks``), and run 133 ran each level's checks with their failing
cases, views and their checks, the gating and chained benches and the
power probes at delays 0, 16 and 64 (``make level-checks`` and ``make
power-probes``). Every check passed and every failing case failed as it
must.

==============================  ====================================  ====================================
Check                           ``txps``                              ``txps_1200``
==============================  ====================================  ====================================
clock tree at SS                sinks 321.4 to 346.9 ps, mean 334.5   sinks 302.9 to 332.8 ps, mean 318.2
                                ps, skew 25.5 ps; memory clock pins   ps, skew 29.9 ps; memory clock pins
                                324.4 to 336.9 ps                     302.9 to 332.8 ps; early port branch
                                                                      321 sinks; none of 5 targets missed
SLVT                            321 of 60,619 logic cells, 0.53%      5,552 of 61,966, 8.96% (plan 12%,
                                (plan 2%, limit 25%)                  limit 25%)
utilization                     46.38% at the floorplan, 50.44%       46.48% at the floorplan, 51.01%
                                final                                 final
scan, reset                     8 of 8 chains shift, none faulty;     the same
                                reset clean, its bad case fails
spare cells                     480 in 32 clusters, none in use,      farthest register 18.57 um
                                farthest register 18.52 um
Liberty agreement               worst gap +4.5 ps (SS), +3.0 ps       +4.9 ps (SS), +3.3 ps (TT), +2.7 ps
                                (TT), +2.5 ps (FF), limit 10 ps       (FF)
hand-off SDC                    both modes time again as written      the same
abutment                        sync pins meet, 80 M9 straps          the same
                                continue
sync bus                        268.4 and 180.2 ps of 470 ps          235.9 and 191.1 ps of 387 ps
                                (register to ``sync_out``,
                                ``sync_in`` to register)
LEF against release 1.2         outline, pins, pin order and M9       the same
                                straps equal
gating                          passes; its bad case fails            the same
chained bench                   16 copies swap on one frame at        at 1.0 and 0.833 ns
                                1.0 ns
==============================  ====================================  ====================================

The 1.0 GHz level's tree routed later as well: its mean rose from 318.5 to
334.5 ps with the root aim of release 1.6, and its latest sink lies 3.1 ps
inside the window. Its register to ``sync_out`` path grew from 184.3 to
268.4 ps, at ``sync_out_frame``, whose clock-to-output reads 574 ps at SS
against 466 to 544 ps at the other sync outputs; it keeps 201.6 ps of the
470 ps budget, and the path was not traced further.

Runs 130 and 131 are the recorded whole sign-offs (``make record`` and
``make GRADE=1200 record``). Both ended in SIGNOFF PASS with 28 checks
passed and wrote release 1.7's figures to ``runs/signoff.csv`` in place of
release 1.6's. Excerpts are in ``runs/signoff_excerpt.txt`` and
``runs/signoff_excerpt_1200.txt``.

========================  ==============  ==============  ==============  ==============
Figure                    ``txps``        ``txps``        ``txps_1200``   ``txps_1200``
                          1.6 (run 118)   1.7 (run 130)   1.6 (run 119)   1.7 (run 131)
========================  ==============  ==============  ==============  ==============
setup at SS, func         +92.2 ps        +95.1 ps        +54.0 ps        +39.4 ps
setup at SS, shift        +5,200 ps       +5,123 ps       +5,312 ps       +5,296 ps
hold at FF, func, shift   +14.6 ps        +14.9 ps        +14.4 ps        +14.4 ps
port skew, clk at SS      14.0 ps         13.5 ps         23.7 ps         11.4 ps
                                                                          (limit 41.65)
power at TT, delay 0      54.26 mW        53.91 mW        67.94 mW        66.95 mW
drop VDD / VSS, delay 0   0.66 / 0.40%    0.83 / 0.44%    0.73 / 0.58%    0.56 / 0.47%
logic cells (synthesis)   52,534          52,447          52,401          52,547
cell area                 9,560.7 um2     9,490.9 um2     9,657.7 um2     9,615.6 um2
wire length               528,595 um      521,227 um      544,495 um      528,587 um
mutants caught            29 of 30,       29 of 30,       29 of 30,       29 of 30,
                          18 of 20        17 of 20        18 of 20        18 of 20
========================  ==============  ==============  ==============  ==============

The survivors are mutant 9 of the whole draw at both levels (store 1's
gate test enable inverted, which the gating check catches on a copy of
the RTL), and in the control draw 98 (reset seen set on the query alone,
section 3) and 115 (``!reset_n`` inverted in the enable of the crossing's
copy gate, mutant 114 of release 1.6) at both levels, and 96
(``read_valid`` stuck at 1 in the shadow write) at 1.0 GHz, which the
grade's draw set aside by the command's rule.

The power of both levels at TT is listed in the README by group: the whole
sign-offs split by ``make power-split`` and the probes of run 133.

==========  ==========  ==========  ==========  ==========  ====================
Level       Sign-off    Delay 0     Delay 16    Delay 64    Drop at delay 64,
                                                            VDD / VSS
==========  ==========  ==========  ==========  ==========  ====================
txps        53.912      53.880      59.235      64.825      1.44 / 0.89%
txps_1200   66.953      66.955      73.401      80.138      1.72 / 1.07%
==========  ==========  ==========  ==========  ==========  ====================

Against release 1.6 the 1.0 GHz level draws 0.36 mW less at delay 64 and
the grade 0.99 mW less. The grade's groups moved as listed below, in mW.

=============================  ============  ==========================================
Group                          Delay 64      Cause
=============================  ============  ==========================================
repair buffers                 -1.55         5,027 cells, 8.45 mW, on the new placement
clock buffers and gates        -0.26         694 cells; three root buffers, no
                                             late-branch sizing
data-path logic                -0.07         the new placement
hold buffers                   +0.09         3,099 cells, 859 of them from the hold
                                             pass on extracted wires
port buffers                   +0.17         the new placement
registers, lanes               +0.64         not traced
Total                          -0.99
=============================  ============  ==========================================

The aim of 10% below release 1.3 (78.96 mW) is missed by 1.18 mW. No run
of this release aimed at it, and the item stays in ``signoff/pending``
with the figure of run 133.

6 Release run and CI (runs 134 and 135)
=======================================

Run 134 was ``make signoff`` in a clean clone of 80c458a, which adds the
README to the release commit 6404f46, with an empty build folder and an
empty HOME. It ended with exit 0 after 62 minutes. A first start in a
clone outside the work folder found no locked limits to compare (``lock``
not applicable, 28 checks passed at each level) and was stopped after
its sign-offs; run 134 repeats it whole.

==========================================  ==============================================
Step                                        Result
==========================================  ==============================================
final layouts of both levels, side by       equal to release 1.7's hashes
side                                        (``release/txps_1_7.sha256``,
                                            ``release/txps_1200_1_7.sha256``); the bad
                                            case of one hash changed fails at each level
release 1.2's abstract from 88e6797         SHA-256 matches ``release/txps_1_2.lef.sha256``
``signoff run --release``, both levels,     ``txps``: SIGNOFF PASS, 29 passed, record 19 of
side by side                                19; ``txps_1200``: SIGNOFF PASS, 29 passed,
                                            record 19 of 19; bench 16 of 16 and gate-level
                                            simulation 24 of 24 with ``stop_before_ready``
                                            in ``reset_clk``
mutants, both levels                        29 of 30 (survivor 9); control 18 of 20
                                            (survivors 98 and 115; 96, 97 and 111 set
                                            aside by the command's rule and redrawn)
level checks of both levels                 every check and bad case passed with the
                                            figures of section 5; probe at delay 64
                                            64.825 and 80.138 mW, drop 1.44 / 0.89% and
                                            1.72 / 1.07%
==========================================  ==============================================

Run 135 was ``.ci/run`` on a clean clone of 80c458a with an empty HOME
and an empty environment apart from the tools' paths, alone on the host.
It passed 19 of 19 targets in 6.0 minutes, with the build folder at 2.7 GB
at the end; its function checks ran ``stop_before_ready`` in ``reset_clk``
at both periods, and its 1.0 GHz final DEF, netlist and SPEF matched
``release/txps_1_7.sha256``.

7 Not checked
=============

- The three terms of section 3 were reasoned about, not proved, and no
  simulation with delays or injected synchronizer skew was run.
- The rise of the lanes' register power in the grade (+0.64 mW at delay
  64) and the longer ``sync_out_frame`` path of the 1.0 GHz level were not
  traced.
- The power probes drive random symbols and random taps, and glitch power
  is not counted.
- The hold margins of +14.9 and +14.4 ps at FF are not checked in flat
  timing of a chip, which the closing guide of the sign-off command reads
  4 to 6 ps worse than the block alone. The gating check reads RTL
  simulation, not the final netlist.
