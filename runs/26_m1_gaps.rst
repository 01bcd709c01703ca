.. =============================================================================
.. 26_m1_gaps.rst: what M1 holds, and its gaps at short edges (release 1.9)
.. =============================================================================

=====================================================================
Runs 159 to 161: M1 gaps at short edges (release 1.9)
=====================================================================

1 Purpose
=========

The whole-die gap check (``make check-metal-gaps``) measures M2, M3, M8 and
M9. Its description, specification 5.4 and integration notes 17.4 gave the
reason for leaving M1 out as M1 being drawn only by the kit's cells and the
rails. That is not so: the router draws an M1 landing pad under every V1
cut, as integration notes 9.2 already say of the release 1.2 fix. These
runs measure M1 on the layouts of release 1.9 and on the flow's own
``gcd`` block for ASAP7, so that the documents can say what M1 holds and
why it is left to the sign-off's DRC. No layout was changed.

The measure is ``scripts/measure_m1_gaps.py`` (``make measure-m1-gaps``,
with ``GRADE=1200`` for the grade). It counts the M1 gaps below the rule for
the lengths of their two edges, with the figures that the flow's deck gives
M1 (the same as M2 and M3: S.2 25 nm, S.3 27 nm, S.4-5 31 nm, and 27 nm
for one edge under 24 nm and the other 24 to 36 nm, as the gap check
asks), every cell flattened, in two ways: ``euclidian``, as the gap check
measures, between whole edges whether they face each other or not; and
``facing``, between edges whose projections overlap. Each is run once
with all M1 and once with the M1 of the via cells (``VIA*``, the router's
landing pads) left out. It passes or fails nothing; it exits 2 where it
cannot count (seen on a missing GDS, a missing top cell, and on the kit's
cell library, which has no via cell).

2 Runs
======

Run 159: the finals of both levels were rebuilt by ``make final`` on this
host (the build folder of run 157 was current; ``make check-release`` at
both levels: DEF, netlist and SPEF equal to ``release/txps_1_9.sha256`` and
``release/txps_1200_1_9.sha256``), then measured.

======================  ==================  ==================  ==================
Gaps below their rule   ``txps``            ``txps_1200``       ``gcd`` (run 160)
======================  ==================  ==================  ==================
facing, all M1          36                  39                  112
  S.2                   21, 18 to 24 nm     25, 18 to 24 nm     84, 18 to 24 nm
  S.4-5                 13, 22 to 27 nm     12, 22 to 29 nm     19, 19 to 28 nm
  mixed lengths         2, 25 nm            2, 25 nm            9, 20 nm
facing, no via pads     0                   0                   0
euclidian, all M1       133,326             128,980             267
euclidian, no via pads  133,264             128,934             94
======================  ==================  ==================  ==================

- Every gap between facing edges below its rule lies at a V1 landing pad:
  with the pads left out none is left. One in ``txps``: the pad under a V1
  cut on an ``XOR2x2`` cell's pin has a 22 nm edge at x = 181.642 um, y
  90.790 to 90.812 um, which faces the cell's own M1 edge at x = 181.660
  um, y 90.795 to 90.909 um (114 nm long), 18 nm away; S.2 asks 25 nm.
- The euclidian count is almost all the kit's own drawing: only 62
  (``txps``) and 46 (``txps_1200``) of it go with the pads. Without them
  its least gap is 20.1 nm, at corners that do not face each other, which
  the deck rules by M1.S.6 (20 nm corner to corner), not by S.2 to S.4-5.
  Cells of the kit measured alone, from its ASAP7 LVT library GDS:
  ``SDFHx1`` has 10 such corners, ``SDFHx2`` 8 and ``SDFLx1`` 11;
  ``DFFHQNx1``, ``NAND2xp5`` and ``INVx1`` have none. Each level has
  7,099 scan registers of the ``SDFH`` family; at 10 corners each, the
  6,916 ``SDFHx1`` of ``txps`` alone account for some 69,000 of its
  count. The rest was not traced to cells.

Run 160: the flow's own ``gcd`` for ASAP7, built from Verilog to GDS with
the installed flow and its default settings for that design, in a scratch
folder outside the repository (``make -f $FLOW_HOME/Makefile
DESIGN_CONFIG=$FLOW_HOME/designs/asap7/gcd/config.mk NUM_CORES=8``, 91 s
of stage time), then measured (``scripts/measure_m1_gaps.py --gds
results/asap7/gcd/base/6_final.gds --top gcd``; last column above). Its
V1 pads leave gaps of the same classes (S.2, S.4-5 and the mixed
lengths), and more of them for its size.

3 What the documents now say
============================

- Specification 5.4: M1 holds the cells' own drawing, the rails and the
  router's landing pads under its V1 cuts on the cells' pins.
- Integration notes 17.4 and the gap check's description: M1 is left to
  the sign-off's DRC because, besides the kit's cells and the rails, it
  holds the router's V1 landing pads, which leave gaps at short edges of
  the classes that the flow's own ``gcd`` block shows; the integration notes
  give the figures of run 159.
- Run record 25, section 6, and the README's open list say the same in
  short.

4 Not done
==========

- No layout, sign-off or DRC run: the gaps are of a stock block's classes
  and no layout change was made for them. The sign-off's windowed DRC is
  the only check of M1.
- Only the one stock block for ASAP7 on this machine (``gcd``) was built.
  The kit's design rule manual was not read (no PDF reader on this host).
- The measure takes the deck's wording of the rules, as the gap check
  does; a via cell is known by its name (``VIA*``).

Run 161 was ``.ci/run`` on a clean clone of 58c66bf with an empty HOME:
21 of 21 targets passed in 8.1 minutes.
