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

The picture is the routed design of release 1.2 (runs 50 and 51; its cells
and placement are those of run 34, release 1.1): tap stores upright in
their own halves with pins east, bulk-delay files beside the west symbol
pins, the 16 lanes' sample pins in stripes on the east edge and the sync
pins near the east end of the north and south edges. It is made by `make
figure` from the final DEF, with the close-up of the release 1.2 fix
(integration notes, section 9.2).

## Status

The macro comes in two levels, built from one RTL. `txps` runs the sample
clock at 1.0 GHz and is at **release 1.2**, unchanged. `txps_1200` runs it
at 1.2 GHz (0.833 ns) for 9.6 GBd subcarriers, with the function, latency,
throughput, pins, pin order, outline and M9 grid of release 1.2
(specification, section 9; integration notes, section 11), and is at
**release 1.4**, which gates the clocks of its memories to save power
(specification, section 9.8; integration notes, section 12). A column
holds copies of one level only.

| Release | Level | Commit | Sign-off run | Record | Rebuilt by |
|---|---|---|---|---|---|
| 1.0 | `txps` | 1c68ba7 | run 27 | `runs/14_release.rst` | `make start` (`build/txps/start`) |
| 1.1 | `txps` | b95a9ad | run 37 | `runs/15_release_1_1.rst` | `make eco-final` (`build/txps/eco/final`) |
| 1.2 | `txps` | 0f480b3 | run 51 | `runs/16_release_1_2.rst` | `make final` (`build/txps/final`), from this commit too |
| 1.3 | `txps_1200` | 975b9b5 | run 68 (release), run 67 (record) | `runs/19_grade_closure.rst` | `make GRADE=1200 final` in a checkout of 975b9b5 (run 70) |
| 1.4 | `txps_1200` | acae641 | run 90 (release), run 89 (record) | `runs/20_power_recovery.rst` | `make GRADE=1200 final` (`build/txps_1200/final`) |

The release commit of release 1.4 is **acae641**. The grade's figures
below come from the layout of run 88, built by `make GRADE=1200 final` from
the committed files, and its whole sign-off, run 89 (`make GRADE=1200
record`). `make signoff` in a clean checkout of acae641 with an empty build
folder rebuilt both levels' layouts, equal to run 88's and to release 1.2's (run 69),
signed off both under `--release` side by side (**SIGNOFF PASS**, 29
passed for the grade and 30 for the 1.0 GHz level), ran every own check,
view and view check, the gating check and the power probe at delay 64
with the same figures, and ended with exit 0 after 75 minutes (run 90,
run record 20, section 10). After acae641, commit 78c01df makes the
writing of the release RTL safe for make calls side by side, which CI
needed; commits 4bf0253 and 45c7017 keep CI's build folder within 4 GB, and
1be734c adds the gating check's sweep of every delay (run record 20,
section 11). None of them changes a layout: on 1be734c the grade's final
DEF, netlist and SPEF and the 1.0 GHz level's start, release 1.1 and final
DEF equal those built from acae641, and the power probe at delay 64 gives
79.240 mW again (runs 93 to 95). The 1.0 GHz level's figures are those of
release 1.2 (runs 50 and 51): its start, release 1.1 and final DEF,
netlist and SPEF built from this commit equal those built from 975b9b5,
which run 69 found equal to release 1.2's own.

`make signoff` builds both levels' final layouts side by side, signs both
off under the release bars (`--release`) side by side, and then runs each
level's own checks, views and their checks, for the grade also the gating
check and the power probe at delay 64. Only a SIGNOFF PASS of the sign-off
command (`signoff`, a tool that the project needs) is signed off.

### Release 1.4: power recovery of the 1.2 GHz grade

![1.2 GHz grade, routed](doc/figures/txps_1200_final.png)

The picture is the routed layout of release 1.4 (run 88, `make GRADE=1200
figure-grade`), with the floorplan, macros and pins of release 1.2.

Each tap store is clocked only in the cycles in which the version loader
or a register access uses it, the first bulk-delay file only at delays 1
to 64, and the second file with the relay register only at 32 to 64. The
function at the pins, the register map, the latency and the pins are
unchanged. In the layout each memory has a gated clock branch of its own
(a tap buffer on the tree, the gate, one buffer at the memory pins), the
clock tree is built of BUFx8, and hold is repaired to 14 ps after routing
(run record 20).

The grade's whole sign-off of the release 1.4 layout ended in **SIGNOFF
PASS** with 28 checks passed (run 89, `make GRADE=1200 record`, which
wrote the grade's figures to `runs/signoff.csv`).

| Target | Specification or plan | Measured (run) | State |
|---|---|---|---|
| Throughput, latency | 8 symbols per cycle, at most 11 cycles | 8 and 7 (bench at 0.833 ns, run 89) | met |
| Sample clock at SS with 5% OCV | 1.2 GHz | setup +44.3 ps (func), +5,300 ps (shift), run 89 | met |
| Fabric clock at SS | 500 MHz | met in run 89 | met |
| Hold at FF, func and shift | at least +10 ps | +12.7 ps in both (run 89) | met |
| Insertion delay at SS | every `clk` sink within 300 to 350 ps, the six memory clock pins included | 312.0 to 338.5 ps, mean 331.5 ps; memory pins 325.5 to 334.1 ps (own check, run 88) | met |
| Clock skew at SS | at most 80 ps | 26.5 ps (own check), 26.9 ps (sign-off) | met |
| Port registers against the mean arrival | ASAP7 limit in sign-off (41.65 ps) | 18.3 ps (run 89) | met |
| SLVT share | plan 12%, limit 25% | 5,454 of 60,571 logic cells, 9.00% (run 88) | met |
| Power to budget per copy, TT, delay 64 | at least 10% below release 1.3's 87.73 mW by the same probe (at most 78.96 mW) | 79.24 mW, 9.68% below (probe, runs 87 and 88) | **missed**, pending |
| Power on the sign-off's workload, delay 0 | near 65 mW (plan) | 66.05 mW (run 89) | -- |
| Static drop, each rail | at most 3% | delay 0: 0.64% (run 89); delay 64: see the power table | met |
| Starting utilization | 46% | 46.49% at the floorplan, 50.7% final | met |
| Outline, pins, M9 straps | as release 1.2 | equal in the abstract (`check-lef-identity`) | met |
| Cell count | about 50,000 | 52,240 logic cells, 7,045 registers | met |
| Liberty agreement at SS, TT and FF | 10 ps or 3% | worst +4.7 ps (SS), +3.1 ps (TT), +2.6 ps (FF); `rst_n` not judged | met |
| Hand-off views | GDS, LEF, netlist, SPEF, SDC per mode, Liberty x3 | all built: `make GRADE=1200 final views handoff-sdc` | met |

The power of the grade at TT by group, in mW, is listed below: release 1.3
by the sign-off (run 70) and by the probe at delay 64 (run 71), and
release 1.4 by the sign-off (run 89) and by the probe at delays 0, 16 and
64 (run 88). The macro powers of the limits (10.8 mW) stand in every
column.

| Group | Release 1.3, sign-off (run 70) | Release 1.3, delay 64 (run 71) | Release 1.4, sign-off (run 89) | Release 1.4, delay 0 (run 88) | Release 1.4, delay 16 (run 88) | Release 1.4, delay 64 (run 88) |
|---|---|---|---|---|---|---|
| bulk-delay files | 13.19 | 13.23 | 0.26 | 0.26 | 6.75 | 13.22 |
| tap stores | 6.73 | 6.72 | 0.32 | 0.26 | 0.26 | 0.26 |
| macro powers of the limits | 10.80 | 10.80 | 10.80 | 10.80 | 10.80 | 10.80 |
| registers, lanes | 12.33 | 12.33 | 12.64 | 12.65 | 12.65 | 12.65 |
| registers, window | 0.95 | 0.95 | 0.91 | 0.91 | 0.91 | 0.91 |
| registers, output stage | 1.55 | 1.54 | 1.73 | 1.72 | 1.72 | 1.72 |
| registers, other units | 0.30 | 0.28 | 0.31 | 0.28 | 0.22 | 0.29 |
| data-path logic | 23.87 | 24.08 | 23.41 | 23.59 | 23.59 | 23.62 |
| repair buffers | 9.68 | 9.70 | 8.72 | 8.73 | 8.73 | 8.73 |
| clock buffers and gates | 6.22 | 6.22 | 5.58 | 5.58 | 5.60 | 5.65 |
| hold buffers | 1.27 | 1.30 | 0.69 | 0.65 | 0.64 | 0.73 |
| port buffers | 0.61 | 0.58 | 0.69 | 0.66 | 0.66 | 0.66 |
| tie, spare, fill, tap, decap | 0.00 | 0.00 | 0.00 | 0.00 | 0.00 | 0.00 |
| **Total** | **87.50** | **87.73** | **66.05** | **66.08** | **72.52** | **79.24** |

Release 1.3 draws the same power at every delay, because its memories take
every clock edge. In release 1.4 a copy at delay 0 draws what the sign-off
measures, and a copy at 32 to 64 the most, so a chip must budget each
copy at the delay-64 figure, 79.24 mW, and not at the signed-off 66.05 mW.
The drop at that power is 1.72% on VDD and 1.07% on VSS, at the first
bulk-delay file, as in release 1.3; at delay 16 the same, and at delay 0
0.63% and 0.63%.

The own checks of the grade passed on the layout of run 88:

| Check | Figure |
|---|---|
| `make GRADE=1200 checks` | clock tree as above; SLVT 9.00%; utilization 46.49%; 8 of 8 chains shift; reset check clean; 480 spare cells in 32 clusters, none in use, farthest register 18.49 um |
| `make GRADE=1200 check-liberty` | every arc of the three views within its limit |
| `make GRADE=1200 check-handoff-sdc` | both modes time again as written; 2 clocks and 482 ports as the grade's limits |
| `make GRADE=1200 check-lef-identity` | outline, pins, their shapes and the M9 shapes of each net equal to release 1.2's |
| `make GRADE=1200 check-abutment` | 10 sync pin pairs meet, 80 M9 straps continue |
| `make GRADE=1200 sync-hold` | register to `sync_out` 241.2 ps and `sync_in` to register 166.7 ps, each of 387 ps; the path 390.6 of 803 ps |
| `make chain-periods` | 16 chained copies swap on one frame inside the window at 1.0 and 0.833 ns |
| `make GRADE=1200 check-gating`, `check-gating-bad` | each store clocked only with its chip enable (88 and 86 edges in 147,460 cycles); first file only at delays 1 to 64, second file and relay register only at 32 to 64, on the bench's bulk-delay run and on the sweep of every delay from 0 to 64 (each file clocked at every delay that uses it); the bad case fails on both runs, on the sweep at each of the delays 1 to 31 (run record 20, section 11) |

Open for release 1.4:

- The power to budget at delay 64 is 9.68% below release 1.3's, short of
  the aim of 10% by 0.28 mW, after the attempts listed in run record 20,
  section 5 (clock tree cells, hold margins, placement and repair
  settings, power recovery). The bulk-delay files (13.2 mW, their Liberty
  clock energy) and the repair buffers that carry the window's decoded
  symbols to the 16 lanes (8.8 mW, placed by the timing-driven placement)
  are what limits it. The item stands in `signoff/pending`.
- The gating check reads RTL simulation, not the final netlist. Its sweep
  visits every delay from 0 to 64, each from a reset; a gate that is wrong
  only right after a DELAY write without a reset is seen only at the
  delays that the bench's bulk-delay run writes (0 to 5, 30 to 34, 40 and
  62 to 64).
- The hold margin of +12.7 ps is left to the chip's flat timing to
  confirm; no top exists here to measure it.

### Release 1.3 of the grade (superseded by release 1.4)

This section keeps the record of release 1.3, whose figures come from runs
66 to 68 on commit 975b9b5. A checkout of that commit rebuilds it (run 70).

The grade was built from the RTL of `rtl/` by `make GRADE=1200 final` in
`build/txps_1200`, with the release floorplan and flow settings and the
changes of `flow/config_1200.mk` and `flow/grade.mk`, and is configured for
sign-off in `signoff/txps_1200.toml` with its locked limits
`signoff/txps_1200.limits.toml`. The constraint files are those of the
1.0 GHz level, with the period and the sync budgets as parameters. The RTL
differs from release 1.2's in one place: the reset bypass of each domain is
built from kept kit cells, an equivalent form, so that `rst_n` reaches no
register but its synchronizer in functional mode (run record 19).

The release commit is **975b9b5**. `make signoff`, run in a clean
checkout of it with an empty build folder, rebuilt both levels' final
layouts side by side, signed off each under the release bars and ran each
level's own checks, views and their checks; it ended with exit 0 after 73
minutes (run 68, run record 19, section 9). The grade's sign-off ended in
**SIGNOFF PASS** with 29 checks passed, the record comparison with
`runs/signoff.csv` among them, and release 1.2's in SIGNOFF PASS with 30.
The figures below are those of run 68, which equal those of the record
run 67 (`make GRADE=1200 record` on the layout of run 66; excerpts of both
in `runs/signoff_excerpt_1200.txt`), and of the own checks and views of
the same layout.

| Target | Specification | Measured | State |
|---|---|---|---|
| Throughput, latency | 8 symbols per cycle, at most 11 cycles | 8 and 7 (bench at 0.833 ns) | met |
| Sample clock at SS with 5% OCV | 1.2 GHz | setup slack +56.4 ps (func), +5,356 ps (shift) | met |
| Fabric clock at SS | 500 MHz | met in the same run | met |
| Hold at FF | no violation | +5.0 ps (func and shift), into a bulk-delay file's write address | met |
| Insertion delay at SS | 300 to 350 ps, every `clk` sink | 320.0 ps; every sink within 307.9 to 339.1 ps, the early branch's 321 sinks within 310.9 to 324.2 ps (own check, run 66) | met |
| Clock skew at SS | at most 80 ps | 31.2 ps (own check), 24.2 ps (sign-off) | met |
| Port registers against the mean arrival | ASAP7 limit in sign-off (41.65 ps) | 10.8 ps | met |
| SLVT share | at most 25% (plan 12%) | 6,758 of 63,552 logic cells, 10.63% (own check) | met |
| Static IR drop, sustained stream at 0.833 ns | at most 3% per rail | VDD 1.72% (12.0 mV), VSS 1.06% (7.4 mV), both at the first bulk-delay file | met |
| Power at TT, sustained stream | about 86 mW (plan) | 87.50 mW, 1,278 to 4,888 ns of the workload | -- |
| Starting utilization | 46% | 46.44% at the floorplan, 51.5% final | met |
| Outline | as release 1.2 | 223.56 x 111.78 um (sign-off goals) | met |
| Pins, shapes, M9 straps | as release 1.2 | equal in the abstract (`check-lef-identity`) | met |
| Cell count | about 50,000 | 52,229 logic cells, 7,045 registers | met |
| Liberty agreement at SS, TT and FF | 10 ps or 3% | worst +4.6 ps (SS), +3.1 ps (TT), +2.5 ps (FF); `rst_n` not judged | met |
| Hand-off views | GDS, LEF, netlist, SPEF, SDC per mode, Liberty x3 | all built: `make GRADE=1200 final views handoff-sdc` | met |

The own checks of the grade, each seen to fail on a bad input, passed on
the layout of run 66 and again in the release run 68, with the same
figures:

| Check | Figure |
|---|---|
| `make GRADE=1200 checks` | clock tree as above; SLVT 10.63%; utilization 46.44%; 8 of 8 chains shift; reset check clean; 480 spare cells in 32 clusters, none in use, farthest register 18.52 um |
| `make GRADE=1200 check-liberty` | every arc of the three views within its limit |
| `make GRADE=1200 check-handoff-sdc` | both modes time again as written; 2 clocks and 482 ports as the grade's limits |
| `make GRADE=1200 check-lef-identity` | outline, 486 pins, their shapes and the 122 M9 shapes of each net equal to release 1.2's; only the RVT implant blockages differ |
| `make GRADE=1200 check-abutment` | 10 sync pin pairs meet, 80 M9 straps continue |
| `make GRADE=1200 sync-hold` | register to `sync_out` 194.8 ps and `sync_in` to register 149.1 ps, each of 387 ps; the path 324.2 of 803 ps; hold at FF at least 100.6 ps with the early derate |
| `make chain-periods` | 16 chained copies swap on one frame inside the window at 1.0 and 0.833 ns |

The grade's SLVT cells by class, its slack by class before and after
routing, and the runs that closed it are in `runs/19_grade_closure.rst`.
The final adder and stage 1 met after routing (+49.0 and +49.6 ps), so no
register moved between stages.

Closed in this release:

- The `rst_n` class (-274.6 ps on 1,182 endpoints at global route) left
  functional timing with no exception added; `crossings` still finds the
  reset scheme, and the scan and reset checks pass.
- Detailed routing, repair on extracted wires as a scripted stage, SLVT
  back to LVT where the slack allows, the early clock branch and the SRAM
  branch inside the insertion window, chains restitched after the branch.
- The grade's views, hand-off SDCs and their checks, the abstract compared
  with release 1.2's, the chained bench at both periods, the abutment and
  spare checks.
- Review findings G1, G2 and G4 are covered by runs 63 and 67.

Open for the grade:

- Hold at FF has +5.0 ps, against +12.7 ps in release 1.2, on a path into
  an SRAM whose view is typical only. The sign-off command's guide to
  closing (ASAP7, at 20,000 cells and more) reports hold inside a block 4
  to 6 ps worse in flat timing of a top than in the block alone, so the
  margin may not survive at the chip; no top exists here to measure it.
- The Vt recovery returned 445 of 7,204 SLVT cells at one margin of 30 ps;
  3,145 SLVT cells lie on no endpoint's worst path. No finer pass was made.
- The items of the integration notes, section 10, hold for the grade too.

### Release 1.2: the 1.0 GHz level

Release 1.2 is the current release of the 1.0 GHz level, and release 1.3
leaves it as it is. Since then `rtl/` holds the grade's reset bypass, an
equivalent form; the level's layout and its `equiv` reference keep the
release 1.2 RTL, which `release/rtl_1_3.diff` gives back, and `make final`
still gives the final DEF of run 51 (run record 19, section 1). In
release 1.2 a read of the CLIP status register
at 0x1010 now returns it and clears it in one step (interface definition,
section 7.5), so that software no longer loses the clips between its read
and its clear. Release 1.2 is a metal-only ECO on the routed layout of
release 1.1 (commit b95a9ad), which was a functional ECO on release 1.0
(commit 1c68ba7; its README named a tag `v1.0`, which was not kept).
`make final` rebuilds release 1.0 from its own RTL, applies the release
1.1 ECO and then the release 1.2 fix: two spare cells of cluster 5 take
the new term of the clear, and only M1, V1, M2, V2 and M3 are rewired
(`runs/16_release_1_2.rst`). No cell is added, removed, moved or resized,
fill and taps included, and the sign-off command checks that under
`[frozen]`, with base layers and every layer from V3 up held to release
1.1.

The release commit is **0f480b3**. `make signoff`, run in a clean
checkout of it with an empty build folder, rebuilt release 1.0 from its
own RTL, the release 1.1 ECO and the release 1.2 fix (each final DEF equal
to the development build's), ran the sign-off command under its release
bars (`--release`) and then the project's own checks, the chained copies,
the hand-off views and their checks and the abutment check. It ended in
**SIGNOFF PASS** after 60 minutes (run 51 of `runs/runs.csv`, record
`runs/16_release_1_2.rst`, excerpt `runs/signoff_excerpt.txt`): 30 checks
pass, `frozen`, `equiv`, `rtl` and the record check against
`runs/signoff.csv` among them, and four have nothing to judge (no antenna
rules in the kit, no rebuilt views, no lower level, no project faults).
Every own check passed in the same command. The figures below are those
of run 51, which equal those of the record run 50. On the release 1.3
commit 975b9b5, `make signoff` rebuilt this level and passed `--release`
again with 30 checks and the same figures (run 68), and its final DEF,
netlist and SPEF equal those rebuilt from 0f480b3 (run 69, run record 19,
section 9).

| Target | Specification | Measured | State |
|---|---|---|---|
| Throughput | 8 symbols per cycle | 8 (bench workload) | met |
| Latency, bulk delay 0 | at most 11 cycles | 7 (bench workload) | met |
| Sample clock at SS with 5% OCV | 1.0 GHz | setup slack +68.8 ps, every mode | met |
| Fabric clock at SS | 500 MHz | met in the same run | met |
| Hold at FF | no violation | +12.7 ps (func and shift) | met |
| Insertion delay at SS | 300 to 350 ps, as the specification, section 6.2, defines it | 325.0 ps (own check); every sink between 310.2 and 346.2 ps (views) | met |
| Clock skew at SS | at most 80 ps | 21.6 ps with the SRAM clock pins (own check), 21.4 ps (sign-off) | met |
| Port registers against the mean arrival | ASAP7 limit in sign-off | 13.2 ps | met |
| SLVT share | at most 25% of cells | 43 of 63,104 cells, 0.07% (own check) | met |
| Static IR drop | at most 3% per rail | 1.43% VDD, 2.49% VSS, on the sustained stream | met |
| Starting utilization | 46% | 45.99% at the floorplan, 51.15% final | met |
| Outline | 2:1, west to east | 223.56 x 111.78 um die (24,990 um2), core 214.92 x 103.14 um | frozen |
| Cell count | about 50,000 | 52,194 logic cells, 7,045 registers at TAPS=32 | met |
| Liberty agreement at SS, TT and FF | 10 ps or 3%, at the chip's slews and loads | worst +4.9 ps (SS), +3.3 ps (TT), +2.7 ps (FF) over five points a corner; `rst_n` not judged | met |
| Hand-off views | GDS, LEF, netlist, SPEF, SDC per mode, Liberty x3 | all built: `make final`, `make views`, `make handoff-sdc` | met |

### Changes against release 1.1

| Item | Release 1.1 (run 37) | Release 1.2 (run 51) |
|---|---|---|
| Read of CLIP | returns CLIP | returns CLIP and clears it, keeping the clip of its own edge |
| Write of CLIP, other registers, samples, pins | -- | unchanged |
| Cells (sign-off's frozen figures) | -- | 0 added, 0 removed, 0 resized, 0 moved; 5 nets rerouted |
| Masks | -- | M1 (via landings), V1, M2, V2, M3; V3 and above, and the base layers, unchanged |
| Spare cells | 480 in 32 clusters | `spare_5_1` (INVx1) and `spare_5_6` (NAND2x1) in use; 446 logic cells and flops left, every register within 18.68 um of a cluster |
| Setup at SS, hold at FF | +68.8 ps, +12.7 ps | +68.8 ps, +12.7 ps |
| Power at TT, 0 to 5,245 ns of the workload | 62.0 mW | -- |
| Power at TT, sustained stream 1,312 to 5,245 ns | 71.26 mW (run 49) | 71.26 mW |
| IR drop, VDD / VSS, sustained stream | 1.43% / 2.49% (run 49) | 1.43% / 2.49% |
| `clk` at SS, min / mean / max (views) | 310.2 / 324.9 / 346.2 ps | 310.2 / 324.9 / 346.2 ps |
| Skew over all `clk` sinks at SS (own check) | 21.6 ps | 21.6 ps |

The earlier releases stay buildable from this checkout (table above), and
their records stay in `runs/`.

A user of release 1.1 changes software only: CLIP is read once and its
word used as it is, without the write of 1 that release 1.1 needed, and
the chip's register description marks it as cleared by a read
(integration notes, section 9.3). The pins, outline, abstract, grid,
clock tree, scan chains and sync bus are those of release 1.1.

Power is now taken on the sustained random stream of the workload, from
the start of its rate measurement to its end, where every lane filters
random symbols at full rate. The figures of releases 1.0 and 1.1 (60.8 and
62.0 mW) were averaged over the reset, the tap loads and the idle filter
before the stream as well. On the new window release 1.1 gives 71.26 mW,
and the drop stays at 1.43% and 2.49%, whose worst points lie at a
bulk-delay register file.

The insertion delay is quoted once, as the specification defines it: the
mean arrival at the register and SRAM clock pins from an ideal edge at the
`clk` pin, extracted, without port driver or on-chip variation, each sink
midway between its early and late arrival. The min and max are the
earliest early and latest late arrival, which the Liberty views carry as
clock tree path arcs. The sign-off command's clock latency also counts the
port's BUFx4 driver and the 5% late derate, and is not compared with the
window.

Coverage is 100% of lines and branches, and the benches catch 100% of the
30 drawn mutants and 90% of the 20 in control logic (survivors 96 and 115,
as in release 1.1). Power is an estimate because the SRAMs have typical
views only. The macro is a single hardened level, so flat timing across
levels does not apply. The DRC deck of the sign-off command checks a fifth
of the die's windows a run, which in runs 48, 50 and 51 held none of the fix's
shapes; `make check-patch-drc` runs the same deck on the fix's window
before and after the fix.

The project's own checks measure what the sign-off command does not. Each
was seen to fail on a bad input (its `-bad` target). The figures are from
the layout of runs 50 and 51.

| Check | Target | Figure | Failing case |
|---|---|---|---|
| `make check-clock-tree` | clk at SS: insertion 300 to 350 ps, skew at most 80 ps | 325.0 ps, 21.6 ps; tree paths 310.3 to 346.2 ps; hclk 73.1 ps | `check-clock-tree-bad` |
| `make check-slvt` | SLVT at most 25% of logic cells | 43 of 63,104 | `check-slvt-bad` |
| `make check-utilization` | 46% at the floorplan | 45.99%, 48.18% placed (release 1.0), 51.15% final | `check-utilization-bad` |
| `make check-scan` | every chain shifts a known pattern through | 8 of 8 chains (981 to 996 flops on clk, 130 on hclk) | `check-scan-bad` |
| `make check-reset` | no unknown control output after reset, zero data while invalid | 0 faults | `check-reset-bad` |
| `make check-spares` | a spare cluster within 20 um of every register, mix complete, unused inputs tied, unused outputs open, the fix's cells in use | 480 cells in 32 clusters, 2 in use, farthest register 18.68 um | `check-spares-bad` (far clusters; the fix read without its plan) |
| `make check-patch-drc` | the kit's DRC deck adds no marker in the window of the release 1.2 fix | 788 markers before and after, 0 added | `check-patch-drc-bad` (a 10 nm M2 square) |
| `make metal-eco` | the fix changes no layer that its plan holds, and its wiring has no fault but the cut's one stub | M1, V1, M2, V2, M3 changed; 1 dead end | `metal-eco-bad` (M3 held) |
| `make check-floorplan` | floorplan and scan targets of the placed start design | 0 failures | `check-floorplan-bad` |
| `make chain` | 16 chained copies swap on one frame inside the window (R5), also after one copy was reset alone (R14) | all 16 on the target frame | `chain-bad` |
| `make check-liberty` | each view loads without a message; port arcs and clock tree arcs within 10 ps or 3% of flat timing at five points a corner | all arcs agree | `check-liberty-bad` (three cases) |
| `make check-handoff-sdc` | each hand-off SDC times again as the session that wrote it | func and shift agree in endpoints and slack | `check-handoff-sdc-bad` |
| `make check-abutment` | two stacked copies: sync pins meet, M9 straps continue, edge spacing kept | 10 pin pairs, 80 straps, nearest shape 0.037 um (rule 0.024 um) | `check-abutment-bad` |
| `make sync-hold` | neighbour hold margin of the sync bus, for the integration notes | 123.1 ps at FF (109.9 ps with a 0.95 early derate) | -- |

### Closed for release 1.2

- The clear on read of CLIP, in the specification (section 3.3), the
  interface definition (sections 7.5, 8.3, 9.1 and 9.2), the model and the
  bench, with the review of the change plan in the review table (R27 to
  R37, each with its test or run).
- The metal-only ECO on the release 1.1 layout, as one make target from
  committed files, signed off against its start with `frozen` (base layers
  and every layer from V3 up kept), and `equiv` and `rtl` against the new
  RTL.
- The power window of the sign-off: the sustained stream, for release 1.1
  and 1.2 alike; the drop stays under 3% on both rails.

### Open

- The items under known weaknesses below.
- The kit's DRC deck on two abutted copies, and timing at more than one
  extraction corner (integration notes, section 10).

## RTL freeze

The RTL and the outline were frozen at commit a9b3748, and the outline is
fixed in `flow/config.mk` (die 223.56 x 111.78 um, core 214.92 x 103.14 um,
die_area_um2 24,990 in the sign-off placement figures). The RTL changed in
commit 3e5fc60, for the review findings R12 and R14 (`doc/design_review.rst`),
in commits 706c604 and 871795f for release 1.1, in commit e0b5534 for
release 1.2, in commit 914967c for the 1.2 GHz grade (the reset bypass
in kept cells, called for by the `rst_n` class of run 56), and in commit
7a275a6 for release 1.4 of the grade (the memories' clock gates, called for
by the power split of run 70). `release/rtl_1_1.diff` to
`release/rtl_1_4.diff` (written by `make release-diff`) hold the four
changes, and the flow takes them out again to rebuild the release 1.2
reference netlist and releases 1.0 and 1.1, the starts of the two ECOs.
The 1.0 GHz level's design file names the release 1.2 RTL so rebuilt. A later RTL change needs a reason
from a report, a review finding, a failing test or a release, named in its
commit, and a new `make release-diff`.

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
- On the grade's RTL of release 1.4 the default draw's mutant 9 (run 89)
  inverts the test enable of tap store 1's clock gate, so the store is
  clocked in every cycle and no pin changes. The locked bench cannot catch
  it; the gating check, run on a copy of the RTL with that change, fails
  (run record 20, section 8). Any mutant that holds a memory's gate open is
  of this kind.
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
- The ECO takes a sink as unchanged only when random simulation and the
  SAT sweep of the miter agree; a sink that the sweep does not settle is
  patched, so the patch may be larger than the change, never smaller. The
  proof that the patched layout is the new RTL is the sign-off command's
  `equiv` and `rtl`, not the patch step.
- The patch copies its cones from a fresh synthesis, so it duplicates logic
  that the release already holds (the read data mux, the address decode)
  instead of reusing it: 1,054 gates and 113 isolation buffers for a
  change of 33 registers. The cones are placed at the mean of the pins that
  they reach and only legalized. Setup fell from +77.8 ps to +68.8 ps on
  the release's own worst path, `cfg_shift` to the sample registers, whose
  net took an isolation buffer's pin and was routed again.
- The new registers went into the chain whose flop lay nearest, which left
  chains 0 to 6 at 981 to 996 flops instead of 981 or 982.
- The spare flops are on no chain and their clock is tied; a fix that uses
  one must clock and stitch it. No fix has used one. The spare check measures from register
  centre to cluster centre, not along a route, and takes any tie cell as
  the driver of a spare input.
- The list of removed cells that the frozen check excepts is generated from
  the ECO's record and committed; the final step fails when they differ, so
  a change to the patch needs `make frozen-list` and a new commit.
- The new cones keep the synthesized flavours, 43 SLVT cells among them,
  whereas the release's repair used LVT only.
- The release 1.2 fix maps the RTL change onto the netlist by hand, in
  `flow/metal_eco.toml`; the stage checks that the start is the netlist
  that the plan names, and `equiv` and `rtl` prove the result, but no tool
  derived the mapping.
- The fix's routing holds every other wire by making it special in a
  scratch copy, and the router's count in that copy holds markers of the
  copy's own making (special wiring over pins taken off the scratch nets).
  The patched layout is judged by the wiring check, `check-patch-drc` and
  the sign-off command, not by that count. One M3 stub of the cut
  `access_wdata[0]` net is left as a dead end (record 16, section 3.1).
- The fix passes through DEF, which carries no `dont_touch` mark, so the
  release 1.2 database holds none on the spare cells (integration notes,
  section 9.4).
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
- The `rst_n` sweep across row writes never meets a new row written with a
  zero low word after the reset (interface definition, section 9.1), at
  either period. Round 4 of `r1_reset_in_flight` shows its outcome only as
  OKAY or ERROR, not whether the read executed. At 1.0 ns the bench's
  timed starts span most of a cycle, so the three reads cut by `hresetn`
  meet `hclk` at different phases.
- The bench's saturation checks run two streams of 65,600 cycles, which
  take most of the workload run's time and of the gate-level runs'.
- The bench cannot reach the clip limits at shift 5 (the largest sum at
  TAPS=32 is 12,288), cannot tell the priority of `rst_n` over a clear in
  the same edge at the pins, and a mutant that drops the reset of the clip
  flags is masked by the reset of the sums' valid.
- The grade's neighbour check (`sync-hold`) applies no derate to the upper
  copy's setup arcs, since the views carry none, so that copy's part is
  optimistic by its OCV share (about 20 ps at SS). It takes the mean clock
  arrival from the views, not from the sign-off's reference pin, with a
  clock slew of zero.
- The chained bench's check that no two clock edges meet has no failing
  case, since its clocks are built so that they cannot meet. The grade's
  reset bad case is chosen by the level, not by the netlist's content, and
  the clock tree check asks the early branch for one sink at least.
- `flow/route_repair.tcl` repeats the extraction of `flow/eco.tcl` and the
  legalization of new cells of `flow/eco_spares.tcl`, which build the
  release 1.1 layout and were left as they are.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (`lock`, `design`, `bench`,
`coverage`, `mutants`) on cores of their own, beside the floorplan and scan
check and the equivalence of the placed netlist with the RTL on the release
1.0 start, the early sign-off on its placed DEF, the flow to the start, the
release 1.1 ECO and the release 1.2 fix to the final layout, the own checks
on it, the abutment check, and the failing cases of all of them. On a third
share of the cores it runs, for the 1.2 GHz grade, `lock`, `design` and
`bench` at 0.833 ns, the flow through placement with the floorplan and scan
check, `--early` on the placed DEF, the equivalence of the placed netlist,
the chained-copies bench at both periods with its failing case, and the
gating check with its failing case. The lock of both levels is checked
there. `.ci/run` splits the cores by
`nproc`. Its last runs are listed in the run record of each release. On the release
1.4 commit acae641 it passed 15 of 16 targets: the 1.0 GHz level's
function checks and the flow beside them wrote the release 1.2 RTL at once
and collided. Commit 78c01df renames each file into place, and on it CI
passed 16 of 16 targets in 11 minutes from a clean clone with an empty
HOME (run record 20, section 10).

CI needs about 4 GB of free disk. `make ci` sets `FLOW_SCRATCH=drop`,
under which each layout stage empties the layout tool's results folder of
databases, layouts, DEF and SPEF once it has copied out its own, and the
ECO stages drop their intermediate DEF and SPEF; after each target the
simulator images of that target's stream are dropped. It prints the disk
at its start and end. On 4f56fee another host ran out of disk after 310 s;
here that commit's CI grew its build folder to 9.8 GB, and on 1be734c to
4.0 GB at most, passing 16 of 16 targets in 21 minutes from a clean clone
with an empty HOME (runs 91 and 93, run record 20, section 11).

CI leaves to `make signoff` the grade's flow after placement and the whole
sign-off of both levels (timing, drop, DRC, LVS, equivalence, gate
simulation, and the frozen comparison of release 1.2), `check-patch-drc`,
the views and their checks, the hand-off SDC, the LEF comparison and the
neighbour timing. `make signoff` builds both final layouts from a clean
checkout, side by side, runs the whole sign-off of each under the release
bars, side by side too, and then each level's own checks, one level after
the other, since their bench targets share a build folder. `make record`
(with `GRADE=1200` for the grade) runs one level's whole sign-off and
writes its figures to `runs/signoff.csv`, which a release run is held to.

Without `GRADE`, or with `GRADE=1000`, a target serves the 1.0 GHz level;
with `GRADE=1200` it serves the grade, under `build/txps_1200`. The stages
of releases 1.0 to 1.2 (`start`, the `eco-*` and `fix-*` targets,
`metal-eco`, `figure`) serve the 1.0 GHz level only.

Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist and cell counts under `build/txps/synth` |
| `make floorplan`, `make place` | floorplan with scan flops, macros, pins and grid; placed design |
| `make cts`, `make route`, `make start` | clock tree, routed design, and the release 1.0 layout under `build/txps/start` |
| `make eco-synth`, `make eco-patch`, `make eco-route`, `make eco-final` | release 1.1: its RTL synthesized, the patch of changed cones, the patched and routed database and the release 1.1 layout under `build/txps/eco` |
| `make fix-synth`, `make metal-eco` | release 1.2: its RTL synthesized (the reference of the equivalence check), the spare-cell patch routed on M1 to M3 under `build/txps/fix` |
| `make final` | the release 1.2 final DEF, GDS, netlist, SPEF and chain list under `build/txps/final` |
| `make frozen-list`, `make release-diff` | the release 1.1 frozen check's list of removed cells; the RTL differences of releases 1.1 and 1.2 |
| `make equivalence` | placed netlist proved equal to the RTL |
| `make early` | early sign-off on the placed DEF |
| `make checks`, `make checks-bad` | the own checks, and their failing cases |
| `make chain` | the chained-copies simulation |
| `make views`, `make check-liberty` | abstract LEF and Liberty at SS, TT and FF under `build/views`, and their agreement check |
| `make handoff-sdc`, `make check-handoff-sdc` | hand-off SDC of each mode under `build/handoff`, and its check |
| `make check-abutment`, `make sync-hold` | two stacked copies checked at their common edge; neighbour hold margin |
| `make signoff` | both levels' final layouts, each level's whole sign-off under the release bars, its own checks, views and their checks |
| `make record`, `make GRADE=1200 record` | one level's whole sign-off, writing `runs/signoff.csv` |
| `make figure` | the picture above and the close-up of the release 1.2 fix |
| `make GRADE=1200 synth`, `floorplan`, `place`, `cts`, `groute`, `route` | the 1.2 GHz grade's stages under `build/txps_1200` |
| `make GRADE=1200 route-repair`, `final` | the grade's repair on the extracted routed layout, and its final DEF, GDS, netlist, SPEF and chain list under `build/txps_1200/final` |
| `make GRADE=1200 views`, `handoff-sdc`, `check-lef-identity` | the grade's views under `build/txps_1200/views` and `handoff`, and its abstract compared with release 1.2's |
| `make chain-periods` | the chained copies at 1.0 and 0.833 ns |
| `make GRADE=1200 figure-grade` | the grade's picture above |
| `make GRADE=1200 report-classes CLASS_STAGE=place`, `cts`, `groute` or `final` | setup and hold by path class, slack histogram, worst paths and SLVT cells of the grade (or, without GRADE, of the 1.0 GHz build) |
| `make GRADE=1200 early`, `equivalence`, `check-floorplan`, `signoff-function` | the grade's early sign-off, equivalence, floorplan check and function checks |
| `make GRADE=1200 check-gating`, `check-gating-bad` | the memories' clock edges on the bench's workload and bulk-delay runs and on the probe bench's sweep of every delay, and the failing cases with the second file's gate forced open |
| `make GRADE=1200 power-probe POWER_DELAY=64`, `power-probes`, `power-split`, `power-groups-bad` | power and drop at TT with the probe bench's stream at a bulk delay, the split by group of any power run, and its failing inputs |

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
| `flow/` | flow settings and hook scripts (floorplan, pins, grid, scan, clock tree), the release 1.1 ECO stage, the release 1.2 fix's plan and routing, the grade's settings and its repair after routing |
| `release/` | the RTL differences of releases 1.1 to 1.4, and the release 1.1 frozen check's exceptions |
| `scripts/` | the own checks, the release 1.1 patch and exception list, the release 1.2 patch, splice and pictures |
| `tools/` | everything that names a specific tool |
| `signoff/` | sign-off configuration and locked limits of both grades, the power probe's configuration, and the pending list of the project's own targets |
| `designs/` | the design files of the 1.2 GHz grade and of its power probe |
| `doc/` | specification, interface definition, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
