.. =============================================================================
.. 12_mutant_survivors.rst: mutants that no pin observes
.. =============================================================================

========================================
Bench runs: mutants that no pin observes
========================================

1 Result
========

The mutant check passes on the default draw and on the draws of seeds 2
and 3. The results of the three draws with the bench of commit 1deff3d are
listed below.

==========  ============  ================  =============================
Seed        All mutants   Control mutants   Survivors
==========  ============  ================  =============================
default     30 of 30      18 of 20          95, 112
2           30 of 30      19 of 20          90
3           28 of 30      16 of 20          11, 13, 92, 95, 99, 100
==========  ============  ================  =============================

The whole sign-off run of run 19, with the same bench, drew 30 of 30 and
18 of 20.

2 Why each survivor stays
=========================

Each survivor was given a test where one could reach it. Those below change
only logic whose effect no pin can show at the specified clocks. The
reasoning was worked through by hand and checked by probing the bench. It
was not proved.

- Default 95 (``txps_tap_store.sv`` line 75, ``read_valid`` stuck at 1 in
  the shadow write). It adds shadow-row writes while no load runs. After
  reset they go to row 0, which the next load rewrites. After a finished
  load the row pointer is 4, which is no row. The shadow is used only once
  LOADED is set, which needs a whole load.
- Default 112 and seed 3 92 (enable of the request copy gate in
  ``txps_cdc.sv``). The copy registers reload every cycle or lose their
  reset value. Their value is used only while ``access_valid`` is high, and
  the request word cannot change then, because a new request needs
  ``busy_sync`` low, which stays high from the take until the transfer
  ends.
- Seed 2 90 (hold-off count 7 made 5). The longest time from a dropped
  request to ``busy_sync`` rising is 3 hclk cycles, so a hold-off of 5 still
  covers it. It could show only with hclk at or above the clk frequency.
- Seed 3 11 and 13. Extra reads of a tap store, or extra writes to the
  second bulk-delay file, whose data no output uses.
- Seed 3 99. The reset value of the bulk-delay write pointer, whose reads
  are all relative to it.
- Seed 3 100. Input symbols load while invalid, and every reader is gated
  by the valid bit.
- Seed 3 95 (the load start sets ``read_valid``). It shows only if a VERSION
  write reaches the clk side 5 cycles after the previous one, and two
  transfers arrive at least 16 clk cycles apart.

3 Not checked
=============

No formal proof was run on these points. A clock ratio outside the
specification (hclk at or above clk) was not simulated.
