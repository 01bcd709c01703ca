.. =============================================================================
.. 16_release_1_2.rst: release 1.2, clear-on-read CLIP by a metal-only ECO
.. =============================================================================

=======================================================================
Runs 38 to 51: release 1.2, clear-on-read CLIP by a metal-only ECO
=======================================================================

1 The change
============

Release 1.2 makes a read of CLIP clear it (interface definition, section
7.5). With the write clear of release 1.1 alone, software lost every clip
between its read and its clear. The change goes in the way a fix after
tape-out must: on the routed layout of release 1.1, with every cell, fill
and tap in place, and only metal and via layers rewired.

The RTL changed in commit e0b5534, which names release 1.2 as its reason.
``release/rtl_1_2.diff`` holds the difference, and the flow takes it and
then ``release/rtl_1_1.diff`` out of ``rtl/`` to rebuild release 1.0 and
release 1.1 as the starts of the two ECOs. ``make final`` in a checkout
without history rebuilds all three releases.

2 Mapping the change onto the netlist
=====================================

In the release 1.1 netlist the clear of CLIP is one gate:

.. code-block:: text

   eco__068583_  AND3   A = access_wdata[0]   B = access_addr == CLIP   C = eco__068521_
   eco__068521_  OA211  (B | other decode) & access_valid & access_addr[12] & access_write

The OA211 feeds the AND3 alone. Release 1.2 wants
``regs_done & (access_addr == CLIP) & (!access_write | access_wdata[0])``,
so both ``access_wdata[0]`` at the AND3 and ``access_write`` at the OA211
give way to the term ``!(access_write & !access_wdata[0])``. Cluster 5,
7.7 um from the AND3, gives an INVx1 (``spare_5_1``) for
``!access_wdata[0]`` and a NAND2x1 (``spare_5_6``) for the term. The plan,
``flow/metal_eco.toml``, lists the start's cells and nets that it expects,
the pins that it cuts and the connections that it makes; the stage stops
if the start differs. ``equiv`` then proved the fixed netlist equal to the
resynthesized release 1.2 RTL, and ``rtl`` equal to the RTL itself.

3 Routing on three metals
=========================

The changed nets had to be routed on M1 to M3 while every other wire, and
the parts of the changed nets on M4 and up, stayed exactly as drawn. The
trials, each in a scratch copy of the release 1.1 DEF with every other net
marked special, are listed below. Each was judged by the stage's own
comparison with the start (``splice``) and by the router's wiring check of
the spliced layout.

=====  ====================================================  ==========================================================
Run    Scratch copy                                          Result
=====  ====================================================  ==========================================================
38     patched nets regular, routing layers M2 and M3        the router rerouted both existing nets in full, since
                                                             their kept wire reached M4 and M5: 21 M4, 6 M5, 10 V3 and
                                                             4 V4 shapes changed
39     no layer limit                                        branches kept the old wire, but the new wire took M4 to M8
40     layers M2 to M7, M4 to M7 at zero capacity in the     new wire still on M4 to M6
       global route
41     kept wire above M3 as special wiring of the same      the router did not take the special wiring as joined to
       net, routing M2 and M3                                the net: it routed both nets anew on M2 and M3, and the
                                                             old M4 wire was left floating (6 M3 minimum-area markers)
42     a block pin on the landings of each kept piece        DRT-0302: a block pin with several shapes stops the router
43     a stand-in cell, one pin with a shape on each         the router joined the new pins but rerouted the kept M2
       landing                                               and M3 wire of the existing nets, with a 5.6 um ring and
                                                             one bare M3 landing
44     all kept wire special, a stand-in cell whose pin      59 scratch markers where the special copies overlap pins
       covers the kept wire on M2 and M3, the pins that it   taken off the scratch nets, the tie net's among them
       reaches taken off the scratch net
45     those pins left on the special net instead            the router routed them again: 105 new elements on the
                                                             tie net alone
46     as run 44, with only the nets that gain pins routed   8 scratch markers of the same kind; the patched layout
                                                             had 3 dead ends where the cuts' stubs met a joint
47     cuts pruned back to the nearest joint, where the      1 dead end (section 3.1); only M1, V1, M2, V2 and M3
       other elements still touch without the stub           change
=====  ====================================================  ==========================================================

The stage as committed is run 47. The cuts remove 16 route elements (the
via on each cut pin and the stubs that led only to it). The router adds
65 elements to the four routed nets; the kept wire of the two existing
nets (52 elements) is unchanged, with branches from it. In the patched
layout the router's rule check found no marker other than the dead end,
and the splice found no change on V3 or any layer above it.

3.1 The dead end
----------------

The cut of ``access_wdata[0]`` at the AND3 leaves an M3 stub of the start
(35.865, 47.052 to 48.330 um) beyond the new joint at 47.061 um, where
the branch to ``spare_5_1`` lands. The stub ends on an M4 via of the same
net, which must stay, and its removal would leave that via's M3 landing
alone (below the M3 minimum area). It is the start's own wire, unchanged,
and the only dead end of the layout.

4 Power window
==============

The sign-off power of releases 1.0 and 1.1 was the mean over 0 to
5,245 ns of the workload run, whose first 1,112 ns hold reset, the tap
store writes and a version load with no symbols in the filter. The bench
now prints ``stream_start_ns``, the start of the rate measurement 200
cycles after the first symbols, when the filter history is full, and
``[power]`` takes 1,312 to 5,245 ns. Over it every lane filters random
16QAM symbols at eight a cycle, the densest toggling that the data path
sees, with the register traffic of operation; the window ends before the
clip checks and the saturated stream, which hardly toggles.

=========================  ========================  ========================
Figure at TT               Release 1.1               Release 1.2
=========================  ========================  ========================
power, 0 to 5,245 ns       62.0 mW (run 37)          --
power, 1,312 to 5,245 ns   71.26 mW (run 49)         71.26 mW (run 49)
IR drop VDD / VSS          1.43% / 2.49%             1.43% / 2.49%
=========================  ========================  ========================

The drop did not move. Its worst points on both rails lie at the first
bulk-delay register file, whose current the macro's Liberty sets, and the
limit of 3% holds with 0.51 points to spare on VSS. Release 1.1 was
measured from a copy of its release commit with the one print line added
to its bench and the new window in its configuration; the copy is not
committed.

5 Sign-off
==========

Run 48 ran ``frozen``, ``equiv``, ``rtl``, ``routing`` and ``drc`` alone on
the layout of run 47, and all passed. Run 50 was the whole sign-off with
``--record`` and ended in SIGNOFF PASS (29 checks pass; antenna, rebuilt,
levels, faults and record have nothing to judge), and ``runs/signoff.csv``
was written from it. Its frozen figures are listed below.

.. code-block:: text

   PASS  frozen       20 of 20 items passed
   ports, pins, pin_order, outline, base_layers, clock_tree: 0 changes
   layer/V3 ... layer/M9, layer/V9, layer/Pad: 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 5

The figures before and after the fix are listed below. Release 1.1's are
those of run 37, its power and drop on the new window those of run 49.

=======================================  ========================  ========================
Figure                                   Release 1.1               Release 1.2 (run 50)
=======================================  ========================  ========================
setup, SS (worst, ``cfg_shift`` path)    +68.8 ps                  +68.8 ps
hold, FF                                 +12.7 ps                  +12.7 ps
clear of CLIP, setup at SS               +177.8 ps                 +177.7 ps
new term, setup at SS                    --                        +296.6 ps
power, TT, sustained stream              71.26 mW                  71.26 mW
IR drop VDD / VSS                        1.43% / 2.49%             1.43% / 2.49%
``clk`` at SS, min / mean / max (views)  310.2 / 324.9 / 346.2 ps  310.2 / 324.9 / 346.2 ps
skew, own check / sign-off               21.6 / 21.4 ps            21.6 / 21.4 ps
port skew (sign-off)                     13.2 ps                   13.2 ps
Liberty agreement SS / TT / FF           +4.9 / +3.3 / +2.7 ps     +4.9 / +3.3 / +2.7 ps
=======================================  ========================  ========================

The clear's and the new term's slack come from the hand-off functional SDC
with the final SPEF at SS (OpenSTA, ``report_checks -through`` the AHB
clear's AND3 output and the NAND2 output); the clear's worst path starts at
an address register in both releases. The own checks (clock tree, SLVT,
utilization, scan, reset, spares, ``check-patch-drc``), the views and
``check-liberty``, ``check-handoff-sdc``, ``check-abutment``, ``chain`` and
``sync-hold`` all passed on the same layout, with the figures of the README.

Run 51 is ``make signoff`` in a clean checkout of the release commit
0f480b3, with an empty build folder, on cores 0 to 7 with 8 threads. It
rebuilt release 1.0 (its start DEF equal to that of the development build),
the release 1.1 ECO (its final DEF equal to the one signed off in run 37,
and its removed cells those of ``release/frozen_1_1.toml``) and the release
1.2 fix (its final DEF equal to run 50's). The sign-off command under
``--release`` ended in SIGNOFF PASS (30 checks pass, ``frozen``,
``equiv``, ``rtl`` and the record comparison with ``runs/signoff.csv``
among them; antenna, rebuilt views, lower levels and project faults have
nothing to judge). Every own check, the chained copies, the views with
``check-liberty``, ``check-handoff-sdc``, ``check-abutment`` and
``sync-hold`` then passed, with the figures of run 50. The whole run took
60 minutes. ``runs/signoff_excerpt.txt`` holds its verdict and items.

CI (``make ci``, 15 targets) passed in 19 minutes from a clean checkout of
the same commit with an empty HOME, on 7 cores beside the release run.

A ``git archive`` copy of commit c51c57b, without history, gave from ``make
start-rtl`` the 15 RTL files of release 1.1 and of release 1.0 equal to
those of commits b95a9ad and 1c68ba7; only that step was run on it.

6 Not checked
=============

- The bench sees a read clear only at the pins, so the edge R is found with
  a timed SHIFT write, as for the write clear in release 1.1.
- A read of CLIP cut by ``rst_n`` one edge after R at the other ``hclk``
  phase can answer ERROR although the clk side executed it (interface
  definition, section 9.1). The bench's timed cases meet only the phase in
  which it answers OKAY.
- The sign-off command's DRC deck ran on a draw of windows that held none
  of the fix's shapes (run 48). ``make check-patch-drc`` runs the same deck
  on the fix's window before and after the fix: 788 markers in both,
  none added.
- The spare flops are still unchained, and no fix has used one.
