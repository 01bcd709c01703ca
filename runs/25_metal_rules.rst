.. =============================================================================
.. 25_metal_rules.rst: M7 pad width and M2, M3 line ends, release 1.9
.. =============================================================================

=====================================================================
Runs 149 to 158: M7 pad width and M2, M3 line ends (release 1.9)
=====================================================================

1 Faults
========

The final GDS of release 1.7 (``txps``) and release 1.8 (``txps_1200``)
broke two of the kit's rules that the sign-off's DRC did not report:

- M7.W.2, the M7 width of at most 0.64 um, at (5.320, 36.576), (5.320,
  66.000), (10.720, 45.792) um and further places. The sign-off's DRC runs
  the flow's deck on 56 of the die's 276 windows of 10 um, drawn anew by
  ``--seed``; its default draw had not held these places.
- Gaps at short edges. The flow's deck codes the spacing rules whose
  figure depends on the lengths of the two facing edges (M1 to M3 S.2 to
  S.4-5, M8 and M9 S.2 and S.3) as checks on the polygons of the gaps that
  touch no long edge, so a gap between a short edge and a long one, or two
  line ends whose corners touch long edges, is never measured.

Run 149 rebuilt both levels from 1a98e9f on a new host (``make final``
side by side, 12 minutes), equal to ``release/txps_1_7.sha256`` and
``release/txps_1200_1_8.sha256``, and again in a clean clone of the same
commit, equal too.

2 M7 width
==========

The bulk-delay files' grid (``GRID_FILE_STRAPS``, both levels) joins each
M6 VSS strap to the M9 strap above it through stacks with a cut pitch of
0.34 um in x, which keeps the V6 bars 52 nm apart (``flow/pdn.tcl``). The
generator gave the M7 to M8 array of these stacks three columns at that
pitch: 3 x 32 + 2 x 308 = 712 nm of M7, 40 stacks in each level. The M6 to
M7 array below it has an M7 pad of 628 nm.

The layout ECO (section 4) closes the array's columns to a pitch of 0.298
um, so that its M7 pad is the 628 nm of the array below, and raises its M8
enclosure from 11 to 53 nm in x, so that the M8 pad stays 734 nm wide. The
nine V7 cuts stay, 266 nm apart (the rule asks 46 nm). No other via of
either level has an M7 pad over 0.64 um; the step checks this and stops
if one has. The routed wires do not move: the router kept its tracks off
the wider pad.

Changing the grid generator itself would change the floorplan, and with it
every later stage of both levels, where the grade's power at delay 64 met
its aim by 0.005 mW; the ECO on the routed database changes only the cut
arrays.

3 Gaps at short edges
=====================

3.1 Measurement
---------------

``scripts/check_metal_gaps.py`` (``make check-metal-gaps``) measures every
gap of M2, M3, M8 and M9 in the final GDS, all cells flattened, that has a
short edge on at least one side, as the euclidian distance between whole
edges, against the rule for the two edge lengths as the deck words it: on
M2 and M3 25 nm between an edge of 36 nm or less and a longer one (S.2), 27
nm between two of 24 to 36 nm (S.3), 31 nm between two of 24 nm or less
(S.4-5); on M8 and M9 43 and 46 nm (S.2, S.3). Gaps between two long edges
stay with the deck (S.1). Its failing case is a small GDS with one gap
below its rule on each of M2, M3 and M8 beside gaps at their rules
(``make check-metal-gaps-bad``). Its first form read distances through
KLayout's edge-pair distance, which rounds to the database unit; the case
at 30.8 nm on a 1 nm grid read 31 nm and passed, so the check now computes
the distance itself. On the release layouts both forms gave the same
counts.

On the layouts of run 149:

===========  =========  ==========  ===========  =====
Level        M2.S.4-5   M3.S.2      M3.S.4-5     Total
===========  =========  ==========  ===========  =====
txps         153        82          416          651
txps_1200    120        65          438          623
===========  =========  ==========  ===========  =====

None on M8 or M9. The M2 and M3 S.4-5 gaps are ends of wires on adjacent
tracks, 18 nm apart across the tracks and 20 nm along them, 27 nm corner
to corner against 31. Of the M3.S.2 gaps about half are M3 line ends 20 nm
below the 142 nm M3 pad of a rail's via stack (M2 to M9), and the rest line
ends 20 nm from long edges of signal wires.

3.2 Cause
---------

The technology LEF gives M2 and M3 ``SPACING 0.018 ENDOFLINE 0.025 WITHIN
0.02 (M3: 0.0125) ENDTOEND 0.031 PARALLELEDGE 0.025 WITHIN 0.02``: 18 nm
ahead of a line end, and only beside a parallel edge, and 31 nm between
two ends that face each other. The router and its rule check held that
rule, and read none of the faults above. With a rule file of 25 nm ahead
of every line end over 20 nm to each side (``flow/line_end_rules.lef``),
the router's check found 650 markers in ``txps`` and 620 in the grade,
the same places as the measurement.

3.3 Layout ECO
--------------

``tools/layout_eco.tcl``, stage ``layout-eco`` (``flow/grade.mk``), runs on
the database of route repair (``txps``) or of the power ECO
(``txps_1200``), reads the rule file, and mends the markers. Trials:

=====  =====================================================  ==============  ==============  ===========
Run    ECO                                                    Gaps left       Grade setup     Grade probe
                                                              (txps, grade)   (flow, SS)      (delay 64)
=====  =====================================================  ==============  ==============  ===========
150    25 nm; markers mended in place once, then the nets of  1, 3            +2.9 ps         --
       the rest (143 and 117) routed again whole
151    26 nm ahead; the same                                  0, 0            +2.9 ps         78.975 mW
152    26 nm; mended in place while the count falls, then     --, 0           +7.8 ps         78.956 mW
       only the nets left (4) routed again
153    as 152, and a line end 25 nm or more from a macro's    0, 0            +7.8 ps         78.956 mW
       abstract left and reported
=====  =====================================================  ==============  ==============  ===========

At 25 nm the router reads the end of the next track as a side, so four
ends were left 25 nm apart along the tracks, 30.8 nm corner to corner; at
26 nm they lie 31.6 nm apart. Routing some 140 whole nets again in runs
150 and 151 cost the grade 0.023 mW at delay 64, above its aim of 78.957
mW, and 4.9 ps of setup in the flow's view. Mending in place added some
26 um of wire to the grade's 532 mm in a trial on its database; in run 152 the markers fell from 626
to 72, 4 and 4, and four nets were routed again (one twice) to none.

In ``txps`` the same order left, after three rounds of rerouting, one M3
line end of net ``_009857_`` 25 nm above the top edge of tap store 0's
abstract, where the net's M4 wire runs along the store. The kit asks 25
nm between a line end and a long edge, and the macro has no drawn metal
in the GDS; the rule file's 26 nm serves the ends of adjacent tracks. The
step therefore leaves a marker between one net and a macro's abstract
whose gap is 25 nm or more, reports it (``FLW-0871``), and stops on any
other. In run 153 ``txps`` went from 659 markers to 95, 6 and 6 by mending,
and five nets were routed again, leaving that one. Every marker left
after mending lay beside a tap store at both levels.

No cell was added, moved or resized at either level: the netlists equal
those of releases 1.7 and 1.8, and the hold pass of the step found no end
below its margin. The grade's worst setup path in the flow's view is the
decoded symbol path of release 1.8, at +7.8 ps.

4 Checks
========

- ``make check-metal-gaps`` on run 153: no gap at a short edge below its
  rule at either level (94 and 93 gaps measured on M3, none on M2, M8 or
  M9 under 31 and 46 nm); the failing case fails with its three gaps.
- The sign-off's DRC with the draws that hold the first place of section
  1 (``signoff run ... --only drc``, ``--seed 6`` for the grade and
  ``--seed 22`` for ``txps``, each in its own ``--out``): passed on the
  layouts of runs 151 and 153.
- Runs 154 and 155: ``make record`` and ``make GRADE=1200 record``, SIGNOFF
  PASS with 28 checks passed at each level; figures written to
  ``runs/signoff.csv``, excerpts in ``runs/signoff_excerpt.txt`` and
  ``runs/signoff_excerpt_1200.txt``.
- Run 156: each level's own checks with their failing cases, views and
  their checks, the LEF comparison, the gating check, the chained benches
  and the power probes at delays 0, 16 and 64. The check of the grade's
  probe against its listed figure first ran with release 1.8's 78.95 mW
  and failed on 78.956 mW; with release 1.9's 78.96 mW it passed, and its
  failing cases failed.

============================  ===========================  ===========================
Figure                        ``txps`` 1.7 -> 1.9          ``txps_1200`` 1.8 -> 1.9
============================  ===========================  ===========================
setup at SS, func             +95.1 -> +95.1 ps            +16.5 -> +16.5 ps
output setup at SS            +140.7 -> +139.7 ps          +41.7 -> +41.1 ps
setup at SS, shift            +5,123 -> +5,124 ps          +5,191 -> +5,192 ps
hold at FF, func and shift    +14.9 -> +14.9 ps            +14.2 -> +14.3 ps
``clk`` sinks at SS           321.4 to 346.9 ps,           301.0 -> 301.6 to 333.7 ps,
                              mean 334.5 ps (unchanged)    mean 318.5 ps
skew (own check)              25.5 ps                      32.7 -> 32.2 ps
power, workload, delay 0      53.91 -> 53.91 mW            65.76 -> 65.77 mW
power, probe, delay 0 / 16    53.88 / 59.24 mW             65.78 / 72.22 mW
power, probe, delay 64        64.825 -> 64.828 mW          78.952 -> 78.956 mW
drop, delay 0                 0.83%, 0.44%                 0.54%, 0.47%
Liberty agreement (SS, TT,    +4.5, +3.0, +2.5 ps          +5.0, +3.3, +2.7 ps
FF)
sync bus, register to         268.3 ps of 470 ps           279.3 -> 279.2 ps of 387 ps
``sync_out``
spares, farthest register     18.52 um                     18.56 um
wire length (sign-off)        521,227 -> 521,244 um        531,283 -> 531,310 um
============================  ===========================  ===========================

The grade's probe at delay 64 reads 78.956 mW, 0.001 mW inside the aim of
78.957 mW (10% below release 1.3's 87.73 mW). The listed figure of
``check-power-listed`` is read to 0.01 mW, so that check would also pass a
probe of up to 78.964 mW, which lies above the aim; the figure here is the
probe's own. In the sign-off's control draw of mutants at 1.0 GHz, mutant
96 was set aside by its rule and redrawn (18 of 20 caught, against 17 of
20 in run 130); survivors 9, 98 and 115 stay as listed in the README.

5 Release run and CI (runs 157 and 158)
=======================================

Run 157 was ``make signoff`` in a clean clone of 9746c28 in a folder
beside the repository's, with an empty build folder (72 minutes). Both
final layouts were built side by side and equal ``release/txps_1_9.sha256``
and ``release/txps_1200_1_9.sha256``; each list with one hash changed
failed as it must. Release 1.2's abstract was rebuilt equal to its hash.
Under ``--release`` both levels ended in SIGNOFF PASS with 29 checks
passed, each with the record check at 19 of 19 against
``runs/signoff.csv``. Each level's own checks, failing cases, views and
their checks, the gap check and its failing case, the LEF comparison, the
gating check and the chained benches then passed, and the probes at delay
64 read 64.828 mW (``txps``) and 78.956 mW (``txps_1200``), where
``check-power-listed`` passed and its failing cases failed.

Run 158 was ``.ci/run`` on a clean clone of 9746c28 with an empty HOME:
21 of 21 targets passed in 7.3 minutes, with a build folder of 2.9 GB,
``check-metal-gaps`` and its failing case among them. Its 1.0 GHz final
DEF, netlist and SPEF equal ``release/txps_1_9.sha256``.

6 Not checked
=============

- The gap check measures M2, M3, M8 and M9. M1, which holds the router's
  V1 landing pads besides the kit's cells and the rails (run record 26),
  and M4 to M7, whose rules do not depend on edge length, are left to the
  sign-off's DRC, which reads about a fifth of the die's windows in each
  draw. Only the draws of seeds 6 and 22 and each record's default draw
  were run on the new layouts.
- The macros have no drawn layout, so the GDS check measures no gap to
  their metal; the router's check reads their abstracts, and one line end
  in ``txps`` stands 25 nm from one (section 3.3).
- The rule file holds the kit's rules as the deck words them; the design
  rule manual itself was not read, since this host has no PDF reader.
- The grade's power margin to the aim is 0.001 mW. No power recovery was
  tried after the ECO.
