.. =============================================================================
.. 19_grade_closure.rst: 1.2 GHz grade, closure to sign-off
.. =============================================================================

==============================================================
Runs 61 to 69: 1.2 GHz grade, closure to sign-off
==============================================================

1 Reset bypass in kept cells (run 61)
=====================================

The one failing class of the trials was ``rst_n`` through the reset bypass,
which synthesis had merged into the reset logic (run record 18, section 2).
The bypass of each domain is now the module ``txps_reset_bypass``: an
inverter and three NAND2 cells of the kit, instantiated in the RTL, which
synthesis keeps as it keeps the clock gates. With ``test_mode`` held low by
the functional constraints, the timer stops ``rst_n`` at the first NAND
gate. No exception was added.

=======================  ==============================  =============================
Class at global route    Run 56 (merged bypass)          Run 61 (kept cells)
=======================  ==============================  =============================
``rst_n``                -274.6 ps on 1,182 endpoints    +35.6 ps on 1 endpoint, the
                                                         synchronizer's first stage
=======================  ==============================  =============================

Shift mode still hands the resets to ``rst_n`` and ``hresetn``: the scan
flush and the reset check pass on the grade's final netlist (section 7),
and the sign-off's ``crossings`` finds the reset scheme on ``rst_n`` in
``func`` (6 of 6 items, runs 63 and 67). The grade's own reset check cuts
the functional input of the ``hclk`` bypass, since a cut found from the
reset port would land on the test-mode input, which the bench holds low.

The RTL of ``rtl/`` now differs from that of release 1.2. The checks read
the following RTL.

=====================================  ===============================================
Check                                  RTL read
=====================================  ===============================================
Grade: every check of its sign-off     ``rtl/`` (``designs/txps_1200.json``)
1.0 GHz: ``bench``, ``coverage``,      ``rtl/`` (``design.json``), whose bypass is an
``mutants``, ``rtl``                   equivalent form of release 1.2's
1.0 GHz: ``equiv``                     the release 1.2 RTL, synthesized (``make
                                       fix-synth``), against the final netlist
1.0 GHz layout                         release 1.0 RTL, then the 1.1 and 1.2 ECOs
=====================================  ===============================================

The release 1.2 RTL is ``rtl/`` with ``release/rtl_1_3.diff`` taken out
(``make release-diff``). ``make final`` rebuilt the release 1.0 floorplan
with the new scripts, found it equal in content to the one before, and
left the DEF of run 51 in place, byte for byte.

The final adder and stage 1 stayed in place. At global routing they had
+44.6 and +44.7 ps (run 62), and on the routed and extracted layout +49.0
and +49.6 ps (run 66), so routing took nothing from them, against the
plan's threshold of 40 ps.

2 Detailed routing and the grid (run 62)
========================================

The first detailed route of the grade ended with 940 violations, all on
VSS, at the M5 straps over the bulk-delay files:

.. code-block:: text

   Viol/Layer          M5     V5
   Cut Short            0    360
   Cut Spacing          0    400
   Metal Spacing       20      0

``flow/grid_straps.tcl`` adds four V5 cuts beside every M5 to M6 via over a
macro, because the grid generator gives those stacks one cut. The file
straps' M5 to M6 vias already hold five cuts, so the copies overlapped.
Vias that hold more than one cut are now left as they are, and the route
ended clean. The 1.0 GHz floorplan came out equal to the one before.

3 Repair after routing (runs 62 and 63)
=======================================

``make GRADE=1200 route-repair`` extracts the routed database, repairs
setup and hold, and routes again only the nets of new and resized cells
(``flow/route_repair.tcl``). With the flow's hold margin of 20 ps it found
396 endpoints under the margin, inserted 1,280 hold buffers and took setup
from +48.1 to +0.8 ps (run 62), although hold at FF was already +6.9 ps.
With a margin of 8 ps, and the setup margin kept, it inserted 40 buffers
and setup stayed at +45.1 ps (run 63).

4 First sign-off (run 63)
=========================

The whole sign-off of run 63 passed 27 checks and failed two: ``record``,
since ``runs/signoff.csv`` had no row for the grade, and ``drc``:

.. code-block:: text

   fail rule/M7.W.2: 3 of 'Max. horizontal width of M7 : 640nm' at (10.72, 47.33) ...
   fail rule/V6.S.1-2-3: 9 of 'Min. spacing between V6 : 45nm' at (10.72, 47.44) ...

Both lie where an M6 file strap reaches the M9 VSS strap at the file's
east edge. The V6 cuts of an M6 strap's stack are bars 0.288 um long,
placed 0.322 um apart, so 34 nm apart, and seven columns of V7 cuts made
the M7 pad 0.716 um wide. The M6 to M9 connection now takes a cut pitch of
0.34 um across the strap. The DRC windows that held the three places in
run 63 held none of these markers in run 64. Run 63 also gave +56.7 ps of
setup at SS, +14.0 ps of hold at FF, 85.78 mW at TT and a drop of 1.72% on
VDD and 0.96% on VSS.

5 Clock tree (runs 63 to 66)
============================

The own clock tree check now requires every ``clk`` sink at SS, not only
the mean, to lie within 300 to 350 ps, and shows the early branch apart.

=====  =====================================================  ===============  =============================
Run    Branches                                               Range at SS      Outside the window
=====  =====================================================  ===============  =============================
63     sample gates and ``smp_valid`` two buffers up; SRAMs   288.9 to 355.3   ``smp_valid`` 288.9; second
       on a register leaf's parent                            ps               bulk-delay file 355.3
64     ``smp_valid`` one buffer up; SRAMs two levels up       282.1 to 340.8   113 sample registers, from
                                                                               282.1
65     sample gates one buffer up                             293.4 to 336.1   both tap stores, 293.4 and
                                                                               297.4
66     SRAMs one level up                                     307.9 to 339.1   none
=====  =====================================================  ===============  =============================

Two buffers up gave a lead of 33 to 41 ps, which moved with the tree's
shape from run to run. One buffer up gives 10 ps or less, and the sample
ports still keep +34.3 ps (section 7).

6 Starting utilization and threshold voltages (runs 63 to 66)
=============================================================

The own utilization check found the grade's start at 46.67% (run 63),
which does not round to the specification's 46%. The floorplan step repairs
timing with ideal clocks right after the pin hook, before the starting
figure is taken. The grade's netlist misses there on the ``smp_valid``
port, which the early branch mends later, and the repair, aiming 40 ps
past every requirement, upsized cells. It also runs without a dont-use
list: in run 65 it swapped 48,229 cells to RVT, which the layout bars and
which lasted to the final layout (13,876 RVT logic cells). The grade now
sets the dont-use list in its pin hook (``flow/footprint_1200.tcl``) and
removes the synthesis buffers at the floorplan instead of repairing
(REMOVE_ABC_BUFFERS), and its synthesis aims at the layout's late derate
of 1.05 and for area.

=====  ==================================================  ========  ==========
Run    Change                                              Start     RVT cells
=====  ==================================================  ========  ==========
63     release synthesis settings                          46.67%    0
64     synthesis at a late derate of 1.05                  46.61%    0
65     synthesis for area                                  46.57%    13,876
66     no floorplan repair, dont-use list set              46.44%    0
=====  ==================================================  ========  ==========

``flow/route_repair.tcl`` sets the dont-use list too, which the first
version lacked, and then returns SLVT cells to LVT down to 30 ps of setup
slack without a change of footprint (recover mode of the repair). In run
66 it returned 445 of 7,204 SLVT cells. The rest lie on paths within the
margin, or next to them; 3,145 of them lie on no endpoint's worst path. The
SLVT cells of the final layout by the class of the worst setup path
through them are listed below.

===============  =====
Class            SLVT
===============  =====
stage 1          1,221
sample ports     962
final adder      551
output stage     307
stage 2          182
taps             176
input            120
configuration    60
others           34
on no worst      3,145
path
===============  =====

The share is 6,758 of 63,552 logic cells, 10.63%, under the plan's 12%
and the limit of 25%.

7 Final layout (run 66)
=======================

Run 66 is built by ``make GRADE=1200 final`` from the committed files. Its
slack by class on the extracted final layout (``make GRADE=1200
report-classes CLASS_STAGE=final``), setup at SS and hold at FF, is listed
below beside global routing of run 62.

=================================  =============  ==============  ============
Class                              Run 62 global  Run 66 final    Hold, run 66
=================================  =============  ==============  ============
stage 1                            +44.7          +49.6           +18.8
stage 2                            +122.0         +101.8          +19.6
final adder                        +44.6          +49.0           +19.5
output stage                       +95.8          +80.4           +11.2
configuration                      +78.0          +81.5           +20.9
``cfg_shift`` to sample registers  --             +106.5          --
taps                               +73.5          +108.8          +18.8
input                              +99.5          +118.5          +6.3
symbol ports                       +86.4          +98.4           +29.2
sample ports                       +40.3          +34.3           +21.2
sync bus                           +144.1         +182.4          +16.3
AHB                                +765.3         +782.4          +19.8
``rst_n`` to the synchronizer      +44.2          +82.5           --
=================================  =============  ==============  ============

The own checks on the final layout of run 66 (``make GRADE=1200 checks``)
all pass:

=================  ===================================================================
Check              Figure
=================  ===================================================================
clock tree         ``clk`` at SS 307.9 to 339.1 ps, mean 320.0 ps, skew 31.2 ps; early
                   branch 321 sinks on 6 buffers; hclk as at 1.0 GHz
SLVT               6,758 of 63,552 logic cells, 10.63%
utilization        46.44% at the floorplan
scan               8 of 8 chains shift through
reset              no fault
spares             480 cells in 32 clusters, none in use, farthest register 18.52 um
=================  ===================================================================

8 Sign-off (run 67)
===================

``make GRADE=1200 record`` ran the whole sign-off of run 66 and wrote the
grade's figures to ``runs/signoff.csv``. It ended in SIGNOFF PASS, with 28
checks passed and five with nothing to judge (frozen, antenna, rebuilt,
levels, faults):

.. code-block:: text

   PASS  crossings    6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS txps_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ==================================================
Figure                              Run 67
==================================  ==================================================
Setup at SS, TT, FF (func)          +56.4, +86.8, +99.6 ps
Setup in shift at SS                +5,356 ps
Hold at FF (func and shift)         +5.0 ps, from ``u_bulk_delay.write_address[4]``
                                    into the first bulk-delay file (typical SRAM view)
Port registers against the mean     10.8 ps at SS (limit 41.65 ps)
Clock skew (sign-off)               24.2 ps
Power at TT, 1,278 to 4,888 ns      87.50 mW (leakage 0.66 mW)
Static drop                         VDD 1.72% (12.0 mV), VSS 1.06% (7.4 mV), both at
                                    ``u_bulk_delay.u_first.u_macro``
DRC, router                         0 and 0 (40,160 markers of the stock rules that
                                    the kit's own blocks break, not judged)
Cells                               52,229 logic cells, 63,552 placed, 7,045 registers
Coverage, mutants                   100% lines and branches; 30 of 30 and 18 of 20
==================================  ==================================================

The hold margin of +5.0 ps is less than release 1.2's +12.7 ps. The path
ends at an SRAM pin whose timing comes from a typical view, so it is an
estimate.

9 Release run (runs 68 and 69)
==============================

Run 68 is ``make signoff`` in a clean checkout of the release commit
975b9b5, with an empty build folder, on a machine of its own. A first try
of it was cut off during the grade's sign-off when its machine was shut
down; run 68 is the whole command again from an empty build folder. It
built both final layouts side by side (the 1.0 GHz level on cores 7 to
14, the grade on cores 0 to 7, eight threads each) in 17 minutes, then
signed off each level under ``--release`` and ran its own checks, views
and their checks. It ended with exit 0 after 73 minutes.

=============================  ==============================  ==============================
Item                           1.0 GHz level (release 1.2)     Grade (release 1.3)
=============================  ==============================  ==============================
Sign-off under ``--release``   SIGNOFF PASS, 30 passed         SIGNOFF PASS, 29 passed
                               (``frozen``, ``record`` among   (``record`` among them: 19 of
                               them)                           19 items, against run 67)
Setup SS / hold FF (func)      +68.8 / +12.7 ps                +56.4 / +5.0 ps
Power at TT, drop (worst       71.26 mW; 2.49%                 87.50 mW; 1.72%
rail)
Own checks                     7 of 7 pass                     6 of 6 pass
Views, ``check-liberty``       pass; worst +4.9 ps (SS)        pass; worst +4.6 ps (SS)
``check-handoff-sdc``,         pass                            pass
``check-abutment``,
``sync-hold``
``chain`` / ``chain-periods``  pass at 1.0 ns                  pass at 1.0 and 0.833 ns
``check-lef-identity``         --                              outline, pins and straps those
                                                               of release 1.2
=============================  ==============================  ==============================

The grade's figures in run 68 equal those of runs 66 and 67: the 17
figures of the record comparison, and, read from the reports, setup at SS,
TT and FF, hold at FF, skew 24.2 ps, port skew 10.8 ps, drop 1.72% (VDD)
and 1.06% (VSS), 52,229 logic cells, the clock tree 307.9 to 339.1 ps,
SLVT 10.63% and spares within 18.52 um.
``runs/signoff_excerpt_1200.txt`` holds the verdicts of runs 67 and 68.

Run 69 rebuilt release 1.2 from its own commit, 0f480b3, by ``make final``
in a clean checkout with an empty build folder (cores 0 to 7, eight
threads, 8 minutes), on the same machine as run 68, and compared the
result with run 68's 1.0 GHz layout, built from 975b9b5. The start DEF
of release 1.0, the final DEF of the release 1.1 ECO and the final DEF,
netlist, SPEF and chain list of release 1.2 are equal byte for byte. The
two GDS files differ only in the date stamps of their 159 library and
structure headers. So ``make final`` on the release 1.3 commit still
gives the layout of release 1.2.

CI (``.ci/run``, that is ``make ci``) passed 16 of 16 targets in 14
minutes from a clean checkout of 975b9b5 with an empty HOME, after run 68
and on its own: the lock of both levels, the 1.0 GHz level's flow to its
final layout with its own checks and their failing cases, and the grade's
function checks, flow through placement, ``--early``, equivalence and the
chained bench at both periods with its failing case. Its release 1.2 final
DEF equals run 68's, and its grade placed DEF equals run 68's.

10 Not run or not checked
=========================

- The final adder's carry move and the stage 1 register move were not
  made, since no routed slack called for them.
- The Vt recovery is the repair's own recover mode at one margin. No
  finer pass (a cell at a time, timed) was tried.
