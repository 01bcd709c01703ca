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

4 Release 1.1, default draw
===========================

The mutant check of the release 1.1 RTL (commit 871795f) passes on the
default draw with 30 of 30 mutants and 18 of 20 control mutants. Its two
survivors are the faults of default 95 and 112 in section 2, under new
numbers. Release 1.1 changed neither ``txps_tap_store.sv`` nor
``txps_cdc.sv``, and its CLIP clear is decoded from the access word under
``access_valid`` like every other register write. The reasoning of section
2 therefore still holds, and it is given below in more detail.

- 96 (``txps_tap_store.sv`` line 75, ``read_valid`` stuck at 1 in
  ``shadow_write``). The shadow row at ``read_row`` takes the tap store's
  read data in every cycle without a VERSION write. ``read_row`` follows the
  loader's issue row one cycle late. It is 0 from reset until the first
  load, it steps through rows 0 to 3 in the very cycles of the load's own
  writes, and it stays at 4, which is no row with TAPS = 32, from the end of
  a load until the next VERSION write. A VERSION write during a load adds
  one write to the row in flight, and the restarted load writes that row
  again. The shadow reaches the active taps only by a swap, a swap needs
  LOADED, and only the end of a whole load sets LOADED. A row written out
  of turn is therefore written again before it is used.
- 115 (``txps_cdc.sv`` line 160, ``reset_n`` inverted in the enable of
  ``u_gate_copy``). The copy of the request word (``access_addr``,
  ``access_write``, ``access_wdata``) reloads in every cycle out of reset,
  and the reset no longer clears it. Both designs load it at the take, and
  it is read only while ``access_valid`` is high. The register decode, the
  tap store access and the response word all wait for that bit. The request
  word changes only at a new request, which needs ``busy_sync`` low and the
  hold-off over. ``busy`` rises at the take and falls only after
  ``access_valid`` has fallen. A request dropped by ``hresetn`` or by an
  ERROR can still be taken, and ``busy_sync`` shows it within three hclk
  cycles of the drop, inside the seven-cycle hold-off. The word is thus
  steady whenever the copy is read.

To test this reasoning against the bench's own stimulus, a probe was bound
into the top for the twelve bench runs, outside the bench itself. It
models each mutant beside the real RTL. The shadow rows of survivor 96 are
compared with the real ones at every swap, and the copy of survivor 115
with the real one in every cycle with ``access_valid`` high. On each
mutated copy of the RTL the model followed the mutant in every cycle,
apart from the 9 power-up cycles of each run in which the copy model holds
X where the mutant holds zero. The sums over the twelve runs on the real
RTL are listed below.

========  ======================================  ======================  =============
Survivor  Mutant state apart from the RTL         Points of use           Apart at use
========  ======================================  ======================  =============
96        4,191 cycles, 95,806 extra row writes   100 swaps               0
115       19,997 cycles                           every access cycle      0
========  ======================================  ======================  =============

Most of the shadow differences (4,174 cycles) came from the run
``reset_edges``, which has no swap. All twelve runs passed on both mutated
copies, as the draw found, and on the real RTL.

No formal proof was run, so both points rest on reasoning and on the probe.
A scan capture (``scan_en`` low, ``test_mode`` high) clocks both groups of
registers differently from the RTL, so a capture pattern could show both
faults at ``scan_out``. Neither the bench nor the sign-off modes of the
specification (section 6.1) have a capture mode, and none was simulated.
Clock ratios outside the specification were not simulated either.
