# TXPS: transmit pulse-shaping macro

`txps` is the transmit pulse-shaping and dispersion-precompensation filter of
a 400G coherent DSP, built as one ASAP7 hard macro that the chip places 16
times in a column. Each cycle of the 1.0 GHz sample clock it takes eight
16QAM symbols, delays them by 0 to 64 cycles in two register-file macros,
filters them with a 32-tap complex FIR filter at two samples per symbol,
and drives 16 complex 10-bit samples. The taps come from two 256x64 SRAM
tap stores through shadow registers that swap at a frame start. A 32-bit
AHB-Lite slave on a 500 MHz fabric clock reaches the stores and registers.

![Routed layout](doc/figures/txps_final.png)

The picture is the routed layout of release 1.6 (run 112, `make figure`):
tap stores upright in their own halves with pins east, bulk-delay files
beside the west symbol pins, the 16 lanes' sample pins in stripes on the
east edge and the sync pins near the east end of the north and south
edges, as in every release since 1.0.

## Status

The macro comes in two levels, built from the one RTL in `rtl/`. `txps`
runs the sample clock at 1.0 GHz and `txps_1200` at 1.2 GHz (0.833 ns) for
9.6 GBd subcarriers (specification, section 9). Both are at **release
1.6**, in which a transfer sampled while the clk domain is in reset no
longer acts after a short `rst_n` pulse (interface definition, sections 8.2
and 9.1; specification, section 8.1; integration notes, section 14). Both
levels have the function apart from that point, the latency, throughput,
pins, pin order, outline, M9 grid and abstract of release 1.2, so a column
planned with release 1.2 takes either. A column holds copies of one level
only.

Release 1.6 is not signed off in full. The sign-off command gives SIGNOFF
PASS at both levels, but two items stand open in `signoff/pending`. A write
sampled at the restart of an `hclk` stop that began after an `rst_n` pulse,
before the clk side was ready again, with a second pulse within the stop,
can end with ERROR and still act (`make bench-stop-before-ready` fails,
run record 22, section 7). Until the crossing is mended the chip must not
stop `hclk` after an `rst_n` pulse before a transfer has completed with
OKAY (integration notes, section 14.4). The grade's power aim at delay 64
is missed as well.

| Release | Level | Commit | Sign-off run | Record | Rebuilt by |
|---|---|---|---|---|---|
| 1.0 | `txps` | 1c68ba7 | run 27 | `runs/14_release.rst` | `make start` in a checkout of 88e6797 |
| 1.1 | `txps` | b95a9ad | run 37 | `runs/15_release_1_1.rst` | `make eco-final` in a checkout of 88e6797 |
| 1.2 | `txps` | 0f480b3 | run 51 | `runs/16_release_1_2.rst` | `make final` in a checkout of 88e6797 (run 97) |
| 1.3 | `txps_1200` | 975b9b5 | run 68 (release), run 67 (record) | `runs/19_grade_closure.rst` | `make GRADE=1200 final` in a checkout of 975b9b5 (run 70) |
| 1.4 | `txps_1200` | acae641 | run 90 (release), run 89 (record) | `runs/20_power_recovery.rst` | `make GRADE=1200 final` in a checkout of a3a9246, `make check-grade-release` there |
| 1.5 | `txps` | a535e0f | run 109 (release), run 105 (record) | `runs/21_release_1_5.rst` | `make final` in a checkout of a3a9246, `make check-release-1-5` there |
| 1.6 | `txps` | 93524cf | run 120 (release), run 118 (record) | `runs/22_release_1_6.rst` | `make final` (`build/txps/final`), `make check-release` |
| 1.6 | `txps_1200` | 93524cf | run 120 (release), run 119 (record) | `runs/22_release_1_6.rst` | `make GRADE=1200 final` (`build/txps_1200/final`), `make GRADE=1200 check-release` |

Releases 1.0 to 1.2 were built as a chain (release 1.0 from its own RTL,
release 1.1 as a functional ECO, release 1.2 as a metal-only fix), and
chips carry release 1.2, so the chain stays buildable in a checkout of
commit 88e6797, whose README describes it. Release 1.2's abstract, written
once from that commit (`make reference-abstract`), is the reference of both
levels' LEF, and its SHA-256 is committed in `release/txps_1_2.lef.sha256`.
Releases 1.4 and 1.5 are built from the RTL before the crossing's mend,
whose last commit is a3a9246; their final DEF, netlist and SPEF are held
by the hashes in `release/txps_1200_1_4.sha256` and
`release/txps_1_5.sha256`, which that commit's `make check-grade-release`
and `make check-release-1-5` compare (runs 107 and 109).

`make signoff` builds both levels' final layouts and release 1.2's
abstract side by side, compares each level's final DEF, netlist and SPEF
with release 1.6's hashes (`release/txps_1_6.sha256`,
`release/txps_1200_1_6.sha256`), signs both levels off under the release
bars (`--release`) side by side, and then runs each level's own checks
with their failing cases, views and their checks, the LEF comparison with
release 1.2's abstract, the gating check and the power probe at delay 64.
Only a SIGNOFF PASS of the sign-off command (`signoff`, a tool that the
project needs) is signed off.

The figures below come from the layouts of run 112 (`txps`) and run 117
(`txps_1200`), built by `make final` from commit 8393b34 (the same files
as the release commit 93524cf, which adds documents), their recorded
whole sign-offs, runs 118 and 119 (`make record`), and the own checks and
power probes of runs 112, 120 and 122. The release run 120
(`make signoff` in a clean checkout of 8b7856f, which adds the hashes to
93524cf, on a new host, 57 minutes) rebuilt both final layouts equal to
release 1.6's hashes, signed both levels off under the release bars with
**SIGNOFF PASS**, 29 checks passed each (the figures compared with
`runs/signoff.csv`), and passed every own check of both levels with its
failing cases; its figures of `txps` equal those of run 112. CI on
8b7856f (run 121) passed 19 of 19 targets in 5.5 minutes. The bench then
gained its `hclk` stop parts (run 124, run record 22, section 7), and the
release run 125 (`make signoff` in a clean checkout of f2b8479 on a third
host, 57 minutes) gave the same: both layouts equal to the hashes, SIGNOFF
PASS with 29 checks passed at each level under the release bars, with the
new bench at RTL and gate level, and every own check passed. CI on
ebd60a9 (run 126) passed 19 of 19 targets in 5.9 minutes. The figures of
this README are from commit f2b8479 and the runs named with them.

### Release 1.6: the crossing after a short reset

A write whose address phase was sampled in the first 2 ns after the clk
domain entered reset, during an `rst_n` pulse of four to six cycles, could
end with ERROR and still land after the reset. The slave had raised its
request from a stale ready, and the clk side became ready again while the
request was still in its synchronizer. The clk side now becomes ready only
after the slave has seen it not ready with no request up, and no earlier
than seven clk cycles after it leaves reset (specification, section 8.1).
The project's bench expects ERROR with no effect from every transfer
sampled while the domain is in reset, and its `reset_clk` run writes in
204 short and repeated resets; on the RTL before the mend it fails with
1,047 errors (run 113, run record 22, section 3). The new flops moved the
grade's layout, and 59 of its registers came 0 to 4.9 ps past the
insertion window; route repair now gives the late branches of the grade's
clock tree larger buffers (run record 22, section 4).

Both levels' whole sign-offs ended in **SIGNOFF PASS** with 28 checks
passed (runs 118 and 119, `make record`, which wrote their figures to
`runs/signoff.csv`; excerpts in `runs/signoff_excerpt.txt` and
`runs/signoff_excerpt_1200.txt`).

| Target | Specification or plan | `txps` (1.0 GHz) | `txps_1200` (1.2 GHz) | State |
|---|---|---|---|---|
| Throughput, latency | 8 symbols per cycle, at most 11 cycles | 8 and 7 (bench at 1.0 ns, run 118) | 8 and 7 (bench at 0.833 ns, run 119) | met |
| Transfer during a reset of one domain | ERROR and no effect from edge e+2 until ready again, `hclk` may stop (interface definition, sections 2.2, 8.2 and 9.1) | met with `hclk` running and across every stop of the `hclk_stop` part; 6 of 144 rounds act when `hclk` stops before the clk side is ready (run 124) | the same at 0.833 ns | **missed**, pending |
| Sample clock at SS with 5% OCV | 1.0 GHz, 1.2 GHz | setup +92.2 ps (func), +5,200 ps (shift) | setup +54.0 ps (func), +5,312 ps (shift) | met |
| Fabric clock at SS | 500 MHz | met (run 118) | met (run 119) | met |
| Hold at FF, func and shift | at least +10 ps | +14.6 ps | +14.4 ps | met |
| Insertion delay at SS | every `clk` sink within 300 to 350 ps, the six memory clock pins included | 307.8 to 332.4 ps, mean 318.5 ps; memory pins 316.7 to 321.8 ps | 315.4 to 348.4 ps, mean 339.5 ps; memory pins 321.0 to 344.1 ps | met |
| Clock skew at SS | at most 80 ps | 24.6 ps (own check) | 32.9 ps (own check) | met |
| Port registers against the mean arrival | ASAP7 limit in sign-off | 14.0 ps (limit 50) | 23.7 ps (limit 41.65) | met |
| SLVT share | limit 25% (plan 2% and 12%) | 322 of 61,267 logic cells, 0.53% | 6,661 of 62,525, 10.65% | met |
| Power on the sign-off's workload, delay 0, TT | `txps`: at most 57.0 mW (20% below release 1.2); grade: near 65 mW (plan) | 54.26 mW, 23.9% below | 67.94 mW | met / -- |
| Power to budget per copy, delay 64, TT | `txps`: at most 65.74 mW; grade: at most 78.96 mW (10% below release 1.3) | 65.18 mW, 8.8% below release 1.2 (probe, runs 112 and 120) | 81.13 mW, 7.5% below release 1.3 (probe, run 120) | met / **missed**, pending |
| Static drop, each rail | at most 3% | delay 0: 0.66% (run 118); delay 64: 1.44% VDD, 0.89% VSS (run 112) | delay 0: 0.73% VDD, 0.58% VSS (run 119); delay 64: 1.72% VDD, 1.07% VSS (run 120) | met |
| Starting utilization | 46% | 46.40% at the floorplan, 50.76% final | 46.43% at the floorplan, 51.20% final | met |
| Outline, pins, pin order, M9 straps | as release 1.2 | equal to the hashed release 1.2 abstract (`check-lef-identity`) | equal (`check-lef-identity`) | met |
| Cell count | about 50,000 | 52,534 logic cells in synthesis, 7,049 registers | 52,401, 7,055 registers | met |
| Liberty agreement at SS, TT and FF | 10 ps or 3% | worst +4.7 ps (SS), +3.2 ps (TT), +2.6 ps (FF) | worst +5.1 ps (SS), +3.4 ps (TT), +2.8 ps (FF) (run 120) | met |
| Hand-off views | GDS, LEF, netlist, SPEF, SDC per mode, Liberty x3 | all built: `make final views handoff-sdc` | all built: `make GRADE=1200 final views handoff-sdc` | met |

The power at TT by group, in mW, is listed below for release 1.6 of both
levels: the whole sign-off and the probe at delay 64 of the release run
120, and the probe at delays 0 and 16 of run 122 on the same layouts. The
macro powers of the limits stand in every column (9.0 mW at 1.0 GHz, 10.8
mW at 1.2 GHz). Release 1.5's and release 1.4's are in run records 21 and
20.

| Group | `txps` sign-off | delay 0 | delay 16 | delay 64 | `txps_1200` sign-off | delay 0 | delay 16 | delay 64 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| bulk-delay files | 0.258 | 0.258 | 5.661 | 11.047 | 0.258 | 0.258 | 6.752 | 13.225 |
| tap stores | 0.318 | 0.258 | 0.258 | 0.258 | 0.324 | 0.258 | 0.258 | 0.258 |
| macro powers of the limits | 9.000 | 9.000 | 9.000 | 9.000 | 10.800 | 10.800 | 10.800 | 10.800 |
| registers, lanes | 10.288 | 10.289 | 10.289 | 10.289 | 12.396 | 12.398 | 12.398 | 12.398 |
| registers, window | 0.572 | 0.572 | 0.572 | 0.572 | 0.937 | 0.940 | 0.940 | 0.940 |
| registers, output stage | 0.806 | 0.798 | 0.798 | 0.798 | 1.698 | 1.693 | 1.693 | 1.693 |
| registers, other units | 0.266 | 0.239 | 0.188 | 0.249 | 0.312 | 0.282 | 0.221 | 0.295 |
| data-path logic | 18.885 | 19.053 | 19.048 | 19.071 | 23.719 | 23.883 | 23.876 | 23.905 |
| repair buffers | 8.313 | 8.290 | 8.290 | 8.290 | 9.965 | 10.003 | 10.003 | 10.003 |
| clock buffers and gates | 4.484 | 4.479 | 4.495 | 4.541 | 6.180 | 6.173 | 6.193 | 6.253 |
| hold buffers | 0.752 | 0.714 | 0.712 | 0.778 | 0.873 | 0.830 | 0.827 | 0.913 |
| port buffers | 0.315 | 0.286 | 0.286 | 0.286 | 0.476 | 0.442 | 0.442 | 0.442 |
| tie, spare, fill, tap, decap | 0.001 | 0.001 | 0.001 | 0.001 | 0.001 | 0.001 | 0.001 | 0.001 |
| Total | 54.259 | 54.235 | 59.596 | 65.180 | 67.939 | 67.960 | 74.403 | 81.125 |

A chip must budget each copy at the delay-64 figure. At 1.0 GHz this is
65.18 mW, 8.8% below release 1.2's 71.46 mW by the same probe, within the
aim of 8%. The grade's is 81.13 mW, 7.5% below release 1.3's 87.73 mW and 1.89 mW
above release 1.4's 79.24 mW, so the aim of 10% (78.96 mW) is missed by
2.17 mW. Against release 1.4 at delay 64 the repair buffers rose by 1.27
mW to 10.00 mW, the clock tree by 0.60 mW, the data path by 0.29 mW and
the hold buffers by 0.18 mW, less 0.24 mW of registers and 0.22 mW of port
buffers. The grade's layout before the late-branch sizing (run 112) gave
80.86 mW, so the sizing and the hold repair after it took 0.27 mW and the
placement of the mended RTL the rest (run record 22, section 5).

The own checks of both levels passed, and each failing case failed as it
must (run 112 for `txps`, the release run 120 for both levels):

| Own check | `txps` (runs 112 and 120) | `txps_1200` (run 120) |
|---|---|---|
| Clock tree at SS | sinks 307.8 to 332.4 ps, mean 318.5 ps, skew 24.6 ps; memory pins 316.7 to 321.8 ps | sinks 315.4 to 348.4 ps, mean 339.5 ps, skew 32.9 ps; memory pins 321.0 to 344.1 ps; early port branch 321 sinks |
| SLVT share, starting utilization | 0.53%, 46.40% | 10.65%, 46.43% |
| Scan flush, four-state reset | 8 chains, none faulty; reset check passed | the same |
| Spare cells | 480 in 32 clusters, farthest register 18.68 um (at most 20) | farthest register 18.53 um |
| Liberty agreement, hand-off SDC | every arc within 10 ps; both modes' SDC time as written | the same |
| Abutment, neighbour timing | copies abut; sync bus 184.3 and 167.7 ps of 470 ps | copies abut; 204.6 and 187.5 ps of 387 ps |
| LEF against release 1.2's abstract | outline, pins, pin order and straps the same | the same |
| Gating, chained copies | memories clocked only when used; chain at 1.0 ns | the same; chain at 1.0 and 0.833 ns |
| Final layout against release 1.6's hashes | DEF, netlist, SPEF equal | equal |

Open for release 1.6:

- A write sampled at the restart of an `hclk` stop can end with ERROR and
  still act, or end with OKAY where ERROR is due, when the stop began after
  an `rst_n` pulse before the clk side was ready and a second pulse falls
  within it: 6 and 4 of the 144 rounds of the bench's `stop_before_ready`
  part at 1.0 ns, 6 and 3 at 0.833 ns (run 124). The crossing's reset-seen
  level still holds the first pulse's value through the stop, and the
  clk side rises on it. No mend was tried in this release. The item stands
  in `signoff/pending`, and the integration notes, section 14.4, give the
  rule that avoids it.
- The grade's power aim at delay 64 (at most 78.96 mW, 10% below release
  1.3's 87.73 mW) is missed: 81.13 mW by the probe of the release run 120, 2.17 mW over.
  The files' clock energy, which delay 64 needs (13.2 mW), and the repair
  buffers on the window's broadcast (10.0 mW) limit it, as in run record
  20, section 5. Against release 1.4 the repair buffers, clock tree and
  data path draw 2.16 mW more on the new placement, 0.27 mW of it from the
  late-branch sizing, and no run of this release tried to recover it. The
  item stands in
  `signoff/pending`, as it did for release 1.4 at 79.24 mW.
- The gating check reads RTL simulation only, and the hold margins (+14.6
  and +14.4 ps) are left to the chip's flat timing, which the closing
  guide of the sign-off command reads 4 to 6 ps worse than a block alone.

### Earlier releases

The figures of the earlier releases are listed below. Their records hold
the rest, and the README of each release commit gives its own tables.

| Release | Level | Setup at SS | Hold at FF | `clk` sinks at SS | Power, delay 0 (sign-off) | Power, delay 64 (probe) | SLVT |
|---|---|---|---|---|---|---|---|
| 1.2 | `txps` | +68.8 ps | +12.7 ps | 310.2 to 346.2 ps | 71.26 mW | 71.46 mW | 0.07% |
| 1.3 | `txps_1200` | +56.4 ps | +5.0 ps | 307.9 to 339.1 ps | 87.50 mW | 87.73 mW | 10.63% |
| 1.4 | `txps_1200` | +44.3 ps | +12.7 ps | 312.0 to 338.5 ps | 66.05 mW | 79.24 mW | 9.00% |
| 1.5 | `txps` | +90.5 ps | +11.9 ps | 305.8 to 338.4 ps | 54.27 mW | 65.23 mW | 0.52% |

Release 1.3 was the grade's first signed-off release, release 1.4 gated
the memory clocks of the grade and release 1.5 those of the 1.0 GHz level,
both from the RTL of release 1.4. Releases 1.4 and 1.5 can let a write
sampled in the first 2 ns of a short `rst_n` pulse land after the reset,
which release 1.6 mends.

## RTL freeze

The RTL and the outline were frozen at commit a9b3748, and the outline is
fixed in `flow/config.mk` (die 223.56 x 111.78 um, core 214.92 x 103.14 um,
die_area_um2 24,990 in the sign-off placement figures). The RTL changed in
commit 3e5fc60, for the review findings R12 and R14 (`doc/design_review.rst`),
in commits 706c604 and 871795f for release 1.1, in commit e0b5534 for
release 1.2, in commit 914967c for the 1.2 GHz grade (the reset bypass
in kept cells, called for by the `rst_n` class of run 56), and in commit
7a275a6 for release 1.4 of the grade (the memories' clock gates, called for
by the power split of run 70), and in commit d285bb8 for release 1.6 of
both levels (the crossing's reset-seen level and settle time, called for
by a write that a short `rst_n` pulse let land after the reset, review
finding C1). Release 1.5 of the 1.0 GHz level took the RTL of release 1.4
unchanged, so both levels are built from the RTL of `rtl/`. The RTL of releases 1.0 to 1.2 is rebuilt in a checkout of
88e6797, whose `make start-rtl` writes it from the committed differences.
A later RTL change needs a reason from a report, a review finding, a
failing test or a release, named in its commit, and moves both levels.

## Known weaknesses

- No AHB transfer can meet a running version load at the specified clocks
  (a load lasts 6 clk cycles, transfers reach the clk side at least 16
  apart), so the loader's priority over an access (the failing case of
  review finding R2) is not exercised by the bench at the pins.
- The mutants that survive the default draw and the draws of seeds 2 and 3
  change only logic that no pin can observe at the specified clocks. The
  reasoning for each is in `runs/12_mutant_survivors.rst` and
  `runs/13_review_cases.rst`. It was worked through by hand and by probing
  the bench, not proved. Two survivors shorten the crossing's hold-off
  after `hresetn` from seven cycles to five or three, so the hold-off has
  margin that no test shows.
- On the RTL of releases 1.4 to 1.6 the default draw's mutant 9 (runs 89,
  105, 118 and 119) inverts the test enable of tap store 1's clock gate, so the
  store is clocked in every cycle and no pin changes. The locked bench
  cannot catch it; the gating check, run on a copy of the RTL with that
  change, fails (run record 20, section 8). Any mutant that holds a
  memory's gate open is of this kind.
- With `hclk` running, the seven-cycle settle time alone keeps a stale
  request out, so the crossing's reset-seen level is seen at the pins only
  across an `hclk` stop. The bench's `hclk_stop` part catches ready rising
  without it and a reset seen that is never cleared, but a reset seen set
  with a request up and a settle count of four pass the bench (run record
  22, sections 3 and 7). The bench's short-reset part writes at phases that
  drift with `hclk`.
- The grade's late clock branches are sized after repair on the layout's
  own extraction, and the hold repair that follows adds about 1,200 hold
  buffers, since the sized branches launch earlier (run record 22,
  section 4).
- The bench sees only the pins. A transfer that the clk side completed just
  before `rst_n` is checked only through its OKAY outcome, and a swap
  request in the very cycle of a load start cannot be told from one during
  the load (design review, section 3).
- The scan check shifts at zero delay, so shift hold is judged only by
  sign-off's timing in shift mode. The reset check has one scenario with
  both resets together.
- The SRAMs have typical timing views only, so their paths, power and drop
  are estimates.
- The Liberty views leave out the cell derates (the top applies its own)
  and the `rst_n` arc, which enters the reset synchronizer under a
  max-delay exception that the model drops; the top must bound that
  crossing again. All three views read the kit's single extraction
  corner, and the hand-off SDCs are written at SS only.
- The views and the flat timing select the clock tree sinks with the same
  procedure, so their agreement on the clock tree arcs shows that the two
  timers agree, not that the sink set is right.
- In shift mode OpenSTA passes no rising edge through a clock gate whose
  test enable is held at 1, so the hand-off shift SDC times only the 360
  ungated endpoints there. The sign-off command times the gated ones.
- The DRC deck checks a fifth of the die's windows a run, and its report
  does not name them, so the share of windows that the six draws covered
  is not known.
- The weaknesses of the release 1.1 ECO and the release 1.2 fix (a patch
  that copies its cones, chains of 981 to 996 flops, the hand-made mapping
  of the fix, its routing in a scratch copy, no `dont_touch` mark on the
  two spare cells in use) stay with release 1.2 and are listed in the
  README of 88e6797.
- The spare flops are on no chain and their clock is tied; a fix that uses
  one must clock and stitch it. No fix has used one. The spare check measures from register
  centre to cluster centre, not along a route, and takes any tie cell as
  the driver of a spare input.
- A read of CLIP cut by `rst_n` one edge after its edge can end with ERROR
  although the clk side executed it. The bench expects OKAY where an `hclk`
  edge saw the acknowledge and ERROR where none did, but no committed run
  meets the ERROR outcome at either period: at 1.0 ns the timed read cannot
  reach it, and at 0.833 ns only scratch runs at other phases did. The
  bench finds the read's edge with a timed SHIFT write.
- At 0.833 ns the bench's `clk` is 832 ps, and 2,002 and 832 share the
  factor 26, so the `hclk` phase against `clk` takes 32 values, 26 ps
  apart, instead of drifting through every value. The watchdogs count
  `clk` cycles (the longest run at 0.833 ns uses 94,000 of 300,000).
- Round 4 of `r1_reset_in_flight` shows its outcome only as
  OKAY or ERROR, not whether the read executed. At 1.0 ns the bench's
  timed starts span most of a cycle, so the three reads cut by `hresetn`
  meet `hclk` at different phases.
- The bench's saturation checks run two streams of 65,600 cycles, which
  take most of the workload run's time and of the gate-level runs'.
- The bench cannot reach the clip limits at shift 5 (the largest sum at
  TAPS=32 is 12,288), cannot tell the priority of `rst_n` over a clear in
  the same edge at the pins, and a mutant that drops the reset of the clip
  flags is masked by the reset of the sums' valid.
- The neighbour check (`sync-hold`) applies no derate to the upper
  copy's setup arcs, since the views carry none, so that copy's part is
  optimistic by its OCV share (about 20 ps at SS). It takes the mean clock
  arrival from the views, not from the sign-off's reference pin, with a
  clock slew of zero.
- The chained bench's check that no two clock edges meet has no failing
  case, since its clocks are built so that they cannot meet. The reset bad
  case names the cell to cut, and is not derived from the netlist.
- `flow/route_repair.tcl` repeats the legalization of new cells of
  `flow/eco_spares.tcl`, and its sizing of the memory branches repeats
  that of `flow/clock_gated_memories.tcl` on extracted wires.
  `flow/clock_repair_1000.tcl` repeats the last six lines of the grade's
  `flow/clock_repair_1200.tcl`, which is left as it is so that the grade's
  layout cannot move.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (`lock`, `design`, `bench`,
`coverage`, `mutants`) of the 1.0 GHz level on cores of their own, beside
that level's floorplan and scan check, the equivalence of the placed
netlist with the RTL, the early sign-off on its placed DEF, the flow to
the final layout, the own checks on it, the abutment check, the gating
check at 1.0 ns, the comparison of the final layout with release 1.6's
hashes, and the failing cases of all of them. On a third share of
the cores it runs, for the 1.2 GHz grade, `lock`, `design` and `bench` at
0.833 ns, the flow through placement with the floorplan and scan check,
`--early` on the placed DEF, the equivalence of the placed netlist, the
chained-copies bench at both periods with its failing case, and the gating
check with its failing case. `.ci/run` splits the cores by `nproc`. Its
last runs are listed in the run record of each release.

CI needs about 4 GB of free disk. `make ci` sets `FLOW_SCRATCH=drop`,
under which each layout stage empties the layout tool's results folder of
databases, layouts, DEF and SPEF once it has copied out its own, and after
each target the simulator images of that target's stream are dropped. It
prints the disk at its start and end.

CI leaves to `make signoff` the grade's flow after placement, the whole
sign-off of both levels (timing, drop, DRC, LVS, equivalence, gate
simulation), the views and their checks, the hand-off SDC, the LEF
comparison with release 1.2's abstract, the comparison of the grade's
layout with release 1.6's, the power probes and the neighbour timing.
`make signoff` needs the repository's history, since it builds release
1.2's abstract from commit 88e6797. `make record` (with `GRADE=1200` for
the grade) runs one level's whole sign-off and writes its figures to
`runs/signoff.csv`, which a release run is held to.

Without `GRADE`, or with `GRADE=1000`, a target serves the 1.0 GHz level,
under `build/txps`; with `GRADE=1200` it serves the grade, under
`build/txps_1200`.

Targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist and cell counts under `build/txps/synth` |
| `make floorplan`, `place`, `cts`, `groute`, `route` | floorplan with scan flops, macros, pins and grid; placed design; clock tree with the gated memory branches; global and detailed routes |
| `make route-repair`, `final` | repair on the extracted routed layout, and the final DEF, GDS, netlist, SPEF and chain list under `build/txps/final` |
| `make equivalence` | placed netlist proved equal to the RTL |
| `make early` | early sign-off on the placed DEF |
| `make checks`, `make checks-bad` | the own checks, and their failing cases |
| `make chain`, `make chain-periods` | the chained copies at the level's period, and at 1.0 and 0.833 ns |
| `make views`, `make check-liberty` | abstract LEF and Liberty at SS, TT and FF under `build/txps/views`, and their agreement check |
| `make handoff-sdc`, `make check-handoff-sdc` | hand-off SDC of each mode under `build/txps/handoff`, and its check |
| `make check-abutment`, `make sync-hold` | two stacked copies checked at their common edge; neighbour margins of the sync bus |
| `make reference-abstract`, `make reference-hash` | release 1.2's abstract built from 88e6797 into `build/reference` and checked against `release/txps_1_2.lef.sha256`; the hash written anew |
| `make check-lef-identity`, `check-lef-identity-bad` | the level's abstract against release 1.2's, and its failing cases |
| `make check-gating`, `check-gating-bad` | the memories' clock edges at the level's period on the bench's workload and bulk-delay runs and on the probe bench's sweep of every delay, and the failing cases with the second file's gate forced open |
| `make power-probe POWER_DELAY=64`, `power-probes`, `power-split`, `power-groups-bad` | power and drop at TT with the probe bench's stream at a bulk delay, the split by group of any power run (the ECO cells of release 1.2 included), and its failing inputs |
| `make check-release`, `check-release-bad` | the level's final DEF, netlist and SPEF against release 1.6's hashes |
| `make bench-stop-before-ready` | the bench's `stop_before_ready` part at both periods, which the RTL of release 1.6 fails (a listed miss, outside CI and `make signoff`) |
| `make signoff` | both levels' final layouts, each level's whole sign-off under the release bars, its own checks, views and their checks |
| `make record`, `make GRADE=1200 record` | one level's whole sign-off, writing `runs/signoff.csv` |
| `make figure`, `make GRADE=1200 figure-grade` | the pictures above |
| `make report-classes CLASS_STAGE=place`, `cts`, `groute` or `final` | setup and hold by path class, slack histogram, worst paths and SLVT cells |
| `make check-floorplan`, `signoff-function` | floorplan check and the function checks of the sign-off command |

Each stage reruns only when the content of its inputs changes. `build/` may
be a link to a cache folder, and is never committed.

The project needs the installed sign-off command `signoff` (configuration in
`signoff/txps.toml`, which includes the locked limits `signoff/txps.limits.toml`,
and in `signoff/txps_1200.toml` for the 1.2 GHz grade),
OpenROAD-flow-scripts with its ASAP7 platform, KLayout, ImageMagick for the
picture, and the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst`, where their versions and the step each one runs are
listed. Only a SIGNOFF PASS of the whole run signs the design off.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, chained-copies testbench, the macros' simulation models, the gating monitor and the power probe bench |
| `model/` | bit-exact Python reference model |
| `tests/` | model vectors, bad inputs of the own checks, scan and reset testbenches |
| `constraints/` | SDC for the func and shift modes and for the flow |
| `flow/` | flow settings and hook scripts (floorplan, pins, grid, scan, clock tree, spares, repair after routing) of both levels, the reference abstract and the views |
| `release/` | SHA-256 of release 1.2's abstract and of the final layouts of releases 1.4 (the grade), 1.5 (the 1.0 GHz level) and 1.6 (both) |
| `scripts/` | the own checks, the power split and the check and make includes |
| `tools/` | everything that names a specific tool |
| `signoff/` | sign-off configuration and locked limits of both grades, the power probe configuration of each level, and the pending list of the project's own targets |
| `designs/` | the design files of the 1.2 GHz grade and of the power probe of each level |
| `doc/` | specification, interface definition, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
