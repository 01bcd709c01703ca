.. =============================================================================
.. 06_taps_sweep.rst: cell count against TAPS
.. =============================================================================

===========================
Run 8: cell count by TAPS
===========================

1 Result
========

The RTL of run 6 was synthesized at five values of TAPS with the settings of
run 6. Logic cells are counted as the sign-off size check counts them, with
buffers and tie cells aside. The counts are listed below.

====  ===========  =========  =============  ========
TAPS  Logic cells  Registers  Cell area um2  SLVT
====  ===========  =========  =============  ========
16    29,752       4,713      6,124.8        3.6%
24    40,682       6,053      7,934.1        4.1%
28    46,279       6,435      8,769.4        2.8%
30    48,623       6,898      9,233.0        2.4%
32    51,215       7,009      9,603.4        2.4%
====  ===========  =========  =============  ========

TAPS=32 lies nearest 50,000 (1,215 over), and TAPS=30 next (1,377 under).
Both met the clock in the synthesis estimate within 2 ps.

2 Not checked
=============

Only TAPS=24 has been placed. The RTL was still changing during the sweep,
and the distances of TAPS=30 and TAPS=32 from 50,000 differ by only 162
cells, so the sweep must be repeated on the frozen RTL before TAPS is set.
