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

The picture is the routed layout of release 1.9 (run 153, `make figure`):
tap stores upright in their own halves with pins east, bulk-delay files
beside the west symbol pins, the 16 lanes' sample pins in stripes on the
east edge and the sync pins near the east end of the north and south
edges, as in every release since 1.0.

## Status

The macro comes in two levels, built from the one RTL in `rtl/`. `txps`
runs the sample clock at 1.0 GHz and `txps_1200` at 1.2 GHz (0.833 ns) for
9.6 GBd subcarriers (specification, section 9). Both levels are at **release
1.9**: each is its release before (1.7 for `txps`; 1.8 for `txps_1200`,
the grade's release 1.7 with a power ECO on its layout) with a layout ECO
in metal alone, which brings the M7 pads of the bulk-delay files' cut
arrays and the M2 and M3 line ends within the kit's rules (specification,
section 5.4; integration notes, section 17). In both, `hclk` may stop at any point
while no transfer is in flight, also after an `rst_n` pulse before the clk
side is ready again, and a transfer sampled while the clk domain is in
reset never acts (interface definition, sections 2.2, 8.2 and 9.1;
specification, section 8.1; integration notes, sections 15 to 17). Both
levels have the function, the latency, throughput, pins, pin order,
outline, M9 grid and abstract of release 1.2 apart from those points, so a
column planned with release 1.2 takes either. A column holds copies of one
level only.

Both levels are signed off: the sign-off command gives **SIGNOFF PASS** at
each under the release bars (run 157) and in its recorded whole sign-off
(runs 154 and 155), and every own check passes (runs 156 and 157), the
whole-die check of gaps at short metal edges included. No project target stands open: the grade's power to budget per
copy at delay 64 is 78.956 mW, 0.001 mW inside its aim of 78.957 mW, and
`signoff/pending` is empty.

| Release | Level | Commit | Sign-off run | Record | Rebuilt by |
|---|---|---|---|---|---|
| 1.0 | `txps` | 1c68ba7 | run 27 | `runs/14_release.rst` | `make start` in a checkout of 88e6797 |
| 1.1 | `txps` | b95a9ad | run 37 | `runs/15_release_1_1.rst` | `make eco-final` in a checkout of 88e6797 |
| 1.2 | `txps` | 0f480b3 | run 51 | `runs/16_release_1_2.rst` | `make final` in a checkout of 88e6797 (run 97) |
| 1.3 | `txps_1200` | 975b9b5 | run 68 (release), run 67 (record) | `runs/19_grade_closure.rst` | `make GRADE=1200 final` in a checkout of 975b9b5 (run 70) |
| 1.4 | `txps_1200` | acae641 | run 90 (release), run 89 (record) | `runs/20_power_recovery.rst` | `make GRADE=1200 final` in a checkout of a3a9246, `make check-grade-release` there |
| 1.5 | `txps` | a535e0f | run 109 (release), run 105 (record) | `runs/21_release_1_5.rst` | `make final` in a checkout of a3a9246, `make check-release-1-5` there |
| 1.6 | both | 93524cf | runs 120 and 125 (release), 118 and 119 (record) | `runs/22_release_1_6.rst` | `make final` and `make GRADE=1200 final` in a checkout of df1ae53, `make check-release` there for each level |
| 1.7 | `txps` | 6404f46 | runs 134 and 146 (release), run 130 (record) | `runs/23_release_1_7.rst` | `make final` in a checkout of 1a98e9f, `make check-release` there (run 149) |
| 1.7 | `txps_1200` | 6404f46 | run 134 (release), run 131 (record) | `runs/23_release_1_7.rst` | `make GRADE=1200 final` in a checkout of ac2ba01, `make GRADE=1200 check-release` there |
| 1.8 | `txps_1200` | 0043df8 | run 146 (release), run 144 (record) | `runs/24_grade_power.rst` | `make GRADE=1200 final` in a checkout of 1a98e9f, `make GRADE=1200 check-release` there (run 149) |
| 1.9 | both | 1aaaf6d | run 157 (release), runs 154 and 155 (record) | `runs/25_metal_rules.rst` | `make final` and `make GRADE=1200 final` (`build/txps/final`, `build/txps_1200/final`), `make check-release` for each level |

Releases 1.0 to 1.2 were built as a chain (release 1.0 from its own RTL,
release 1.1 as a functional ECO, release 1.2 as a metal-only fix), and
chips carry release 1.2, so the chain stays buildable in a checkout of
commit 88e6797, whose README describes it. Release 1.2's abstract, written
once from that commit (`make reference-abstract`), is the reference of both
levels' LEF, and its SHA-256 is committed in `release/txps_1_2.lef.sha256`.
Releases 1.4 and 1.5 are built from the RTL before the crossing's first
mend, whose last commit is a3a9246, release 1.6 from the RTL before its
second, whose last commit is df1ae53, and the grade's release 1.7 from
the flow before its power ECO, whose last commit with release 1.7's
documents is ac2ba01, and release 1.7 of `txps` and release 1.8 of the
grade from the flow before the layout ECO, whose last commit is 1a98e9f. Their final DEF, netlist and SPEF are held by the
hashes in `release/txps_1200_1_4.sha256`, `release/txps_1_5.sha256`,
`release/txps_1_6.sha256`, `release/txps_1200_1_6.sha256`, `release/txps_1200_1_7.sha256`,
`release/txps_1_7.sha256` and `release/txps_1200_1_8.sha256`, which those
commits' `make check-grade-release`, `make check-release-1-5` and `make
check-release` compare (runs 107, 109, 120, 125, 134 and 149).

`make signoff` builds both levels' final layouts and release 1.2's
abstract side by side, compares each level's final DEF, netlist and SPEF
with its release's hashes (`release/txps_1_9.sha256`,
`release/txps_1200_1_9.sha256`), signs both levels off under the release
bars (`--release`) side by side, and then runs each level's own checks
with their failing cases, views and their checks, the LEF comparison with
release 1.2's abstract, the gating check and the power probe at delay 64,
and for the grade the check of that probe against its listed figure.
Only a SIGNOFF PASS of the sign-off command (`signoff`, a tool that the
project needs) is signed off.

The figures below come from the layouts of run 153 (`make final` and
`make GRADE=1200 final` from commit 1aaaf6d, whose final DEF, netlist and
SPEF are hashed in `release/txps_1_9.sha256` and
`release/txps_1200_1_9.sha256`), their recorded whole sign-offs, runs 154
and 155 (`make record`), and the own checks and power probes of run 156
on the same layouts. The release run 157 (`make signoff` in a clean
checkout of 9746c28, which adds this README's first form to 1aaaf6d, 72
minutes) rebuilt both final layouts equal to their hashes, signed both
levels off under the release bars with **SIGNOFF PASS**, 29 checks passed
each (the figures compared with `runs/signoff.csv`, record 19 of 19), and
passed every own check of both levels with its failing cases, with the
figures of run 156. CI on 9746c28 (run 158, an empty HOME) passed 21 of
21 targets in 7.3 minutes, its 1.0 GHz final layout equal to release
1.9's hashes. The figures of this README are from commit 1aaaf6d and the
runs named with them.

### Release 1.9 of both levels

The final GDS of releases 1.7 and 1.8 broke two of the kit's rules that
neither the router nor the grid generator holds, and that the sign-off's
DRC, which reads about a fifth of the die's windows in each draw, had not
met: the bulk-delay files' M7 to M8 cut arrays had M7 pads 0.712 um wide
against 0.64 um (M7.W.2, 40 places in each level), and 651 (`txps`) and
623 (`txps_1200`) gaps at short M2 and M3 edges lay below the kit's rules,
mostly ends of wires on adjacent tracks 27 nm apart corner to corner
against 31 nm, and line ends 20 nm from a long edge against 25 nm. The
flow's deck never measures a gap between a short edge and a long one.

Release 1.9 adds a layout ECO (`make layout-eco`, `tools/layout_eco.tcl`)
on the database that the final layout starts from, at both levels. The
cut arrays close their columns, so that their M7 pads are 0.628 um wide,
with the same M8 pads and cuts. The router then reads a line-end rule of
26 nm ahead of every M2 and M3 line end and 31 nm between two ends
(`flow/line_end_rules.lef`), mends its markers in place while their
count falls, and routes the nets of the last few again (five in `txps`,
four in the grade). No cell is added, moved or resized; the netlists
equal those of releases 1.7 and 1.8. `make check-metal-gaps` measures
every gap at a short edge of M2, M3, M8 and M9 over the whole die of the
final GDS, and finds none below its rule at either level (run 153); on
the layouts of releases 1.7 and 1.8 it fails with the counts above. The
sign-off's DRC with the draws that hold the first faulty place (`--only
drc --seed 6` for the grade, `--seed 22` for `txps`) passes (run record
25).

### Release 1.7 of `txps` and release 1.8 of `txps_1200`

Release 1.9 keeps all that this section describes, apart from the metal
of the layout ECO above.

In both levels the clk side raises a reset query after each `rst_n`, and
the slave's reset-seen level answers only that query: it clears while the
slave sees the query low, and sets, while the query is high, once the
slave sees ready low with no request up. Ready rises only on a reset seen
that answers the query, with the request low (specification, section
8.1). So `hclk` may stop at any point while no transfer is in flight, and
a transfer sampled while the clk domain is in reset ends with ERROR and
never acts. The slave sees ready again at most 21 ns after `rst_n` rises,
against the 12 `hclk` cycles (24 ns) of the interface definition, section
9.1. The bench's `reset_clk` test checks this, with the part
`stop_before_ready` (144 rounds at each period).

Both levels' layouts come from the one flow in `flow/`. The grade's clock
tree root aims at 330 ps with three root buffers, the 1.0 GHz level's at
340 ps, and route repair ends with a hold pass on the extracted layout
wherever hold lies below its margin at FF. The grade's final layout then
starts from a power ECO on its repaired layout (`flow/power_eco.tcl`,
specification, section 9.8): its 427 registers of size 4 take size 3,
whose clock pin draws about 1/1.6 of the power in every cycle, and in two
passes each logic cell and scan register takes the LVT cell of its size
and smaller sizes while the paths through it keep 15 ps of setup slack at
SS, with slew, load, fanout and hold repaired after each pass (run record
24). The grade's picture below is the routed layout of release 1.9 (run
153, `make GRADE=1200 figure-grade`).

![Routed layout of the 1.2 GHz grade](doc/figures/txps_1200_final.png)

Both levels' whole sign-offs ended in **SIGNOFF PASS** with 28 checks
passed (runs 154 and 155, `make record`, which wrote their figures to
`runs/signoff.csv`; excerpts in `runs/signoff_excerpt.txt` and
`runs/signoff_excerpt_1200.txt`).

| Target | Specification or plan | `txps` (1.0 GHz) | `txps_1200` (1.2 GHz) | State |
|---|---|---|---|---|
| Throughput, latency | 8 symbols per cycle, at most 11 cycles | 8 and 7 (bench at 1.0 ns, run 154) | 8 and 7 (bench at 0.833 ns, run 155) | met |
| Transfer during a reset of one domain | ERROR and no effect from edge e+2 until ready again, `hclk` may stop (interface definition, sections 2.2, 8.2 and 9.1) | met in every part of `reset_clk`, `stop_before_ready` included (run 154) | the same at 0.833 ns (run 155) | met |
| Sample clock at SS with 5% OCV | 1.0 GHz, 1.2 GHz | setup +95.1 ps (func), +5,124 ps (shift) | setup +16.5 ps (func), +5,192 ps (shift) | met |
| Fabric clock at SS | 500 MHz | met (run 154) | met (run 155) | met |
| Hold at FF, func and shift | at least +10 ps | +14.9 ps | +14.3 ps | met |
| Insertion delay at SS | every `clk` sink within 300 to 350 ps, the six memory clock pins included | 321.4 to 346.9 ps, mean 334.5 ps; memory pins 324.4 to 337.2 ps | 301.6 to 333.7 ps, mean 318.5 ps; memory pins 301.6 to 333.7 ps | met |
| Clock skew at SS | at most 80 ps | 25.5 ps (own check) | 32.2 ps (own check) | met |
| Port registers against the mean arrival | ASAP7 limit in sign-off | 13.5 ps (limit 50) | 10.9 ps (limit 41.65) | met |
| SLVT share | limit 25% (plan 2% and 12%) | 321 of 60,619 logic cells, 0.53% | 2,168 of 62,791, 3.45% | met |
| Power on the sign-off's workload, delay 0, TT | `txps`: at most 57.0 mW (20% below release 1.2); grade: near 65 mW (plan) | 53.91 mW, 24.3% below | 65.77 mW | met / -- |
| Power to budget per copy, delay 64, TT | `txps`: at most 65.74 mW; grade: at most 78.957 mW (10% below release 1.3) | 64.83 mW, 9.3% below release 1.2 (probe, run 156) | 78.956 mW, 10.0% below release 1.3 (probe, run 156) | met |
| Static drop, each rail | at most 3% | delay 0: 0.83% VDD, 0.44% VSS (run 154); delay 64: 1.44% VDD, 0.89% VSS (run 156) | delay 0: 0.54% VDD, 0.47% VSS (run 155); delay 64: 1.72% VDD, 1.06% VSS (run 156) | met |
| Starting utilization | 46% | 46.38% at the floorplan, 50.44% final | 46.48% at the floorplan, 50.76% final | met |
| Outline, pins, pin order, M9 straps | as release 1.2 | equal to the hashed release 1.2 abstract (`check-lef-identity`) | equal (`check-lef-identity`) | met |
| Cell count | about 50,000 | 52,447 logic cells in synthesis, 7,051 registers | 52,547, 7,051 registers | met |
| Liberty agreement at SS, TT and FF | 10 ps or 3% | worst +4.5 ps (SS), +3.0 ps (TT), +2.5 ps (FF) | worst +5.0 ps (SS), +3.3 ps (TT), +2.7 ps (FF) | met |
| Hand-off views | GDS, LEF, netlist, SPEF, SDC per mode, Liberty x3 | all built: `make final views handoff-sdc` | all built: `make GRADE=1200 final views handoff-sdc` | met |

The power at TT by group, in mW, is listed below for release 1.9 of
`txps` (its whole sign-off, run 154, and the probes at delays 0, 16 and 64
of run 156) and of `txps_1200` (run 155, and the probes of run 156), each
on the same layout, split by `make power-split`. The macro
powers of the limits stand in every column (9.0 mW at 1.0 GHz, 10.8 mW at
1.2 GHz). The grade's release 1.7 split is in run record 24, section 1.

| Group | `txps` sign-off | delay 0 | delay 16 | delay 64 | `txps_1200` sign-off | delay 0 | delay 16 | delay 64 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| bulk-delay files | 0.258 | 0.258 | 5.662 | 11.047 | 0.258 | 0.258 | 6.752 | 13.226 |
| tap stores | 0.318 | 0.258 | 0.258 | 0.258 | 0.324 | 0.258 | 0.258 | 0.258 |
| macro powers of the limits | 9.000 | 9.000 | 9.000 | 9.000 | 10.800 | 10.800 | 10.800 | 10.800 |
| registers, lanes | 10.676 | 10.679 | 10.679 | 10.679 | 12.984 | 12.989 | 12.989 | 12.989 |
| registers, window | 0.484 | 0.483 | 0.483 | 0.483 | 0.630 | 0.632 | 0.632 | 0.632 |
| registers, output stage | 0.800 | 0.792 | 0.792 | 0.792 | 1.300 | 1.293 | 1.293 | 1.293 |
| registers, other units | 0.266 | 0.240 | 0.188 | 0.249 | 0.312 | 0.281 | 0.220 | 0.293 |
| data-path logic | 18.932 | 19.096 | 19.090 | 19.113 | 23.598 | 23.770 | 23.763 | 23.790 |
| repair buffers | 6.922 | 6.892 | 6.892 | 6.892 | 8.043 | 8.059 | 8.059 | 8.059 |
| clock buffers and gates | 5.072 | 5.065 | 5.077 | 5.136 | 5.885 | 5.879 | 5.905 | 5.965 |
| hold buffers | 0.641 | 0.599 | 0.597 | 0.659 | 0.973 | 0.926 | 0.917 | 1.017 |
| port buffers | 0.547 | 0.521 | 0.521 | 0.521 | 0.662 | 0.632 | 0.632 | 0.632 |
| tie, spare, fill, tap, decap | 0.001 | 0.001 | 0.001 | 0.001 | 0.001 | 0.001 | 0.001 | 0.001 |
| Total | 53.915 | 53.883 | 59.238 | 64.828 | 65.769 | 65.778 | 72.221 | 78.956 |

A chip must budget each copy at the delay-64 figure. At 1.0 GHz this is
64.83 mW (64.828), 9.3% below release 1.2's 71.46 mW by the same probe,
within the aim of 8%. The grade's is 78.96 mW (78.956), 10.0% below
release 1.3's 87.73 mW by the same probe, within the aim of 10% (78.957
mW) by 0.001 mW, and 1.18 mW below release 1.7's 80.14 mW (run record
24). The layout ECO of release 1.9 added 0.004 mW to release 1.8's 78.952
mW, and 0.003 mW at 1.0 GHz (run record 25). The grade's own check
`check-power-listed` fails when the probe reads more than 78.96 mW to
0.01 mW, so it would pass up to 78.964 mW, above the aim; the figure
here is the probe's own.

The own checks of both levels passed, and each failing case failed as it
must (run 156 at both levels):

| Own check | `txps` | `txps_1200` |
|---|---|---|
| Clock tree at SS | sinks 321.4 to 346.9 ps, mean 334.5 ps, skew 25.5 ps; memory pins 324.4 to 337.2 ps | sinks 301.6 to 333.7 ps, mean 318.5 ps, skew 32.2 ps; memory pins 301.6 to 333.7 ps; early port branch 321 sinks |
| SLVT share, starting utilization | 0.53%, 46.38% | 3.45%, 46.48% |
| Scan flush, four-state reset | 8 chains, none faulty; reset check passed | the same |
| Spare cells | 480 in 32 clusters, farthest register 18.52 um (at most 20) | farthest register 18.56 um |
| Liberty agreement, hand-off SDC | every arc within 10 ps; both modes' SDC time as written | the same |
| Abutment, neighbour timing | copies abut; sync bus 268.3 and 180.3 ps of 470 ps | copies abut; sync bus 279.2 and 180.1 ps of 387 ps |
| LEF against release 1.2's abstract | outline, pins, pin order and straps the same | the same |
| Gating, chained copies | memories clocked only when used; chain at 1.0 ns | the same; chain at 1.0 and 0.833 ns |
| Power at delay 64 against its listed figure | -- | 78.956 mW against 78.96 mW, to 0.01 mW; the failing cases fail |
| Gaps at short metal edges, whole die | none below the kit's rules (94 measured, on M3); the failing case fails | none (93 measured, on M3) |
| Final layout against its release's hashes | DEF, netlist, SPEF equal to release 1.9's | equal to release 1.9's |

Open for release 1.9:

- The grade's power ECO gave slack for power down to its recovery margin:
  its setup at SS fell from +39.4 ps in release 1.7 to +16.5 ps, its
  register to `sync_out` path from 235.9 to 279.2 ps of its 387 ps, and its
  earliest sink, tap store 1's clock pin, from 302.9 to 301.6 ps, 1.6 ps
  inside the window (run records 24 and 25). Its power at delay 64 meets
  the aim by 0.001 mW (78.956 against 78.957 mW, 10% below 87.73 mW).
- The whole-die gap check measures M2, M3, M8 and M9 only; M1 and M4 to M7
  are left to the sign-off's DRC, which reads about a fifth of the die's
  windows in each draw. On M1 the router's V1 landing pads on the cells'
  pins leave gaps at short edges, of the classes that the flow's own `gcd`
  block shows, and they are left (integration notes, section 17.4; run
  record 26). The macros have no drawn layout, so no gap to their metal is
  measured in the GDS; in `txps` one M3 line end stands 25 nm from tap
  store 0's abstract, at the kit's 25 nm to a long edge and 1 nm inside
  the router's stricter line-end rule (run record 25).
- Three terms of the crossing have no effect in a simulation without
  delays, and a mutant that drops them survives the sign-off's control
  draw (Known weaknesses).
- The gating check reads RTL simulation only, and the hold margins (+14.9
  and +14.3 ps) are left to the chip's flat timing, which the closing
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
| 1.6 | `txps` | +92.2 ps | +14.6 ps | 307.8 to 332.4 ps | 54.26 mW | 65.18 mW | 0.53% |
| 1.6 | `txps_1200` | +54.0 ps | +14.4 ps | 315.4 to 348.4 ps | 67.94 mW | 81.13 mW | 10.65% |
| 1.7 | `txps` | +95.1 ps | +14.9 ps | 321.4 to 346.9 ps | 53.91 mW | 64.83 mW | 0.53% |
| 1.7 | `txps_1200` | +39.4 ps | +14.4 ps | 302.9 to 332.8 ps | 66.95 mW | 80.14 mW | 8.96% |
| 1.8 | `txps_1200` | +16.5 ps | +14.2 ps | 301.0 to 333.7 ps | 65.76 mW | 78.95 mW | 3.45% |

Release 1.3 was the grade's first signed-off release, release 1.4 gated
the memory clocks of the grade and release 1.5 those of the 1.0 GHz level,
both from the RTL of release 1.4. Releases 1.4 and 1.5 can let a write
sampled in the first 2 ns of a short `rst_n` pulse land after the reset,
which release 1.6 mends. Release 1.6 can execute a write that it ended
with ERROR when `hclk` stops after an `rst_n` pulse before the clk side is
ready and a second pulse falls within the stop, which release 1.7 mends.
The grade's release 1.7 draws 80.14 mW at delay 64, above its aim of
78.96 mW, which release 1.8 meets. Releases 1.7 of `txps` and 1.8 of the
grade break the kit's M7 width and M2, M3 line-end rules, which release
1.9 mends in metal alone.

## RTL freeze

The RTL and the outline were frozen at commit a9b3748, and the outline is
fixed in `flow/config.mk` (die 223.56 x 111.78 um, core 214.92 x 103.14 um,
die_area_um2 24,990 in the sign-off placement figures). The RTL changed in
commit 3e5fc60, for the review findings R12 and R14 (`doc/design_review.rst`),
in commits 706c604 and 871795f for release 1.1, in commit e0b5534 for
release 1.2, in commit 914967c for the 1.2 GHz grade (the reset bypass
in kept cells, called for by the `rst_n` class of run 56), and in commit
7a275a6 for release 1.4 of the grade (the memories' clock gates, called for
by the power split of run 70), in commit d285bb8 for release 1.6 of
both levels (the crossing's reset-seen level and settle time, called for
by a write that a short `rst_n` pulse let land after the reset, review
finding C1), and in commit ce454c0 for release 1.7 of both levels (the
crossing's reset query, in place of the settle time, called for by a write
that an `hclk` stop let act after its ERROR, review finding C3). Release
1.5 of the 1.0 GHz level took the RTL of release 1.4 unchanged, and
release 1.8 of the grade that of release 1.7, and release 1.9 of both
levels that of release 1.7, so both levels are built
from the RTL of `rtl/`. The RTL of releases 1.0 to 1.2
is rebuilt in a checkout of 88e6797, whose `make start-rtl` writes it from the committed differences.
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
- On the RTL of releases 1.4 to 1.9 the default draw's mutant 9 (runs 89,
  105, 118, 119, 130, 131, 144, 154 and 155) inverts the test enable of tap store 1's clock gate, so the
  store is clocked in every cycle and no pin changes. The locked bench
  cannot catch it; the gating check, run on a copy of the RTL with that
  change, fails (run record 20, section 8). Any mutant that holds a
  memory's gate open is of this kind.
- Three terms of the crossing have no effect in a simulation without
  delays: the request and the ready in the set of reset seen, and the
  request in the rise of ready. The request terms keep one `hclk` cycle
  between the drop of a stale request and the rise of reset seen against
  skew between the synchronizers, and the ready term restates what the
  order of the exchange ensures. A mutant that drops any of them, or both
  request terms, passes the bench, and the sign-off's control draw leaves
  mutant 98 (reset seen set on the query alone) as a survivor at both
  levels (run record 23, section 3). This was reasoned through, not
  proved. The bench's short-reset part writes at phases that drift with
  `hclk`.
- The insertion delay is set by whole root buffers of about 22 ps each.
  In release 1.9 the grade's earliest sink (tap store 1's clock pin) lies
  1.6 ps inside the window's 300 ps, and the 1.0 GHz level's latest 3.1
  ps inside its 350 ps (run records 23 to 25). The
  late-branch sizing of release 1.6 stays in route repair, and found no
  late register in release 1.7. Hold repair on the extracted layout pads
  endpoints that meet hold narrowly, 859 hold buffers at the grade for 3
  endpoints below the margin.
- The grade's power ECO sizes each cell by the setup slack through it at
  SS, one cell at a time in netlist order, not by a power figure. It
  weighs the slower edges that a smaller cell gives its loads only for
  drivers of mostly XOR2 and XNOR2 inputs, and the probe judges the result
  as a whole, 0.001 mW inside the aim in release 1.9. The layout tool's own power
  recovery is not used, since it took its steps back whole at some
  margins and not at others (run record 24, section 4). The figure that
  `check-power-listed` holds the probe to is a make variable
  (`POWER_LISTED_MW` in `scripts/power.mk`) that a release sets.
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
  does not name them, so the share of windows that the draws covered is
  not known; releases 1.7 and 1.8 passed it with an M7 pad past the kit's
  width at 40 places. The flow's deck never measures a gap between a
  short and a long edge, which `check-metal-gaps` measures on M2, M3, M8
  and M9 over the whole die; its rules are those that the deck words, and
  the kit's design rule manual was not read for them (run record 25).
- The layout ECO holds M2 and M3 line ends to 26 nm ahead, 1 nm more than
  the kit's 25 nm to a long edge, so that ends on adjacent tracks keep 31
  nm corner to corner. A line end at 25 nm or more from a macro's
  abstract is left (one, in `txps`). The ECO runs after every repair; a
  later change to the routed database would need it again.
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
- `flow/repair_common.tcl` repeats the legalization of new cells of
  `flow/eco_spares.tcl`, and the sizing of the memory branches in
  `flow/route_repair.tcl` repeats that of `flow/clock_gated_memories.tcl`
  on extracted wires.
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
the final layout, the own checks on it, the abutment check, the gap check
at short metal edges, the gating check at 1.0 ns, the comparison of the
final layout with release 1.9's hashes, and the failing cases of all of
them. On a third share of
the cores it runs, for the 1.2 GHz grade, `lock`, `design` and `bench` at
0.833 ns, the flow through placement with the floorplan and scan check,
`--early` on the placed DEF, the equivalence of the placed netlist, the
chained-copies bench at both periods with its failing case, and the gating
check with its failing case, and the failing cases of the check that holds
the grade's power at delay 64 to its listed figure. `.ci/run` splits the
cores by `nproc`. Its
last runs are listed in the run record of each release.

CI needs about 4 GB of free disk. `make ci` sets `FLOW_SCRATCH=drop`,
under which each layout stage empties the layout tool's results folder of
databases, layouts, DEF and SPEF once it has copied out its own, and after
each target the simulator images of that target's stream are dropped. It
prints the disk at its start and end.

CI leaves to `make signoff` the grade's flow after placement, the whole
sign-off of both levels (timing, drop, DRC, LVS, equivalence, gate
simulation), the views and their checks, the hand-off SDC, the LEF
comparison with release 1.2's abstract, the grade's layout ECO, its gap
check and the comparison of its layout with release 1.9's, the power
probes, the check of the grade's
probe against its listed figure and the neighbour timing.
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
| `make GRADE=1200 power-eco` | the grade's power ECO on its repaired layout (`flow/power_eco.tcl`), from which its layout ECO starts |
| `make layout-eco` | the layout ECO on the last routed database (`tools/layout_eco.tcl`, `flow/line_end_rules.lef`): M7 pads of the files' cut arrays, M2 and M3 line ends; the final layout starts from it |
| `make check-metal-gaps`, `check-metal-gaps-bad` | every gap at a short edge of M2, M3, M8 and M9 in the final GDS against the kit's rules, and its failing case |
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
| `make check-release`, `check-release-bad` | the level's final DEF, netlist and SPEF against its release's hashes (1.9 at both levels) |
| `make GRADE=1200 check-power-listed`, `check-power-listed-bad` | the grade's probe at delay 64 against the figure listed for it (`scripts/power.mk`), and its failing cases |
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
| `flow/` | flow settings and hook scripts (floorplan, pins, grid, scan, clock tree, spares, repair after routing, the grade's power ECO) of both levels, the reference abstract and the views |
| `release/` | SHA-256 of release 1.2's abstract and of the final layouts of releases 1.4 (the grade), 1.5 (the 1.0 GHz level), 1.6 and 1.7 (both), 1.8 (the grade) and 1.9 (both) |
| `scripts/` | the own checks, the power split, the M1 gap measure and the check and make includes |
| `tools/` | everything that names a specific tool |
| `signoff/` | sign-off configuration and locked limits of both grades, the power probe configuration of each level, and the pending list of the project's own targets |
| `designs/` | the design files of the 1.2 GHz grade and of the power probe of each level |
| `doc/` | specification, interface definition, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
