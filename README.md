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

The picture is the routed layout of release 1.5 (run 104, `make figure`):
tap stores upright in their own halves with pins east, bulk-delay files
beside the west symbol pins, the 16 lanes' sample pins in stripes on the
east edge and the sync pins near the east end of the north and south
edges, as in every release since 1.0.

## Status

The macro comes in two levels, built from the one RTL in `rtl/`. `txps`
runs the sample clock at 1.0 GHz and is at **release 1.5**, which gates
the clocks of its memories to save power, as the grade does (specification,
section 10; integration notes, section 13). `txps_1200` runs it at
1.2 GHz (0.833 ns) for 9.6 GBd subcarriers and is at **release 1.4**
(specification, sections 9 and 9.8; integration notes, sections 11 and
12). Both levels have the function, latency, throughput, pins, pin order,
outline, M9 grid and abstract of release 1.2, so a column planned with
release 1.2 takes either. A column holds copies of one level only.

| Release | Level | Commit | Sign-off run | Record | Rebuilt by |
|---|---|---|---|---|---|
| 1.0 | `txps` | 1c68ba7 | run 27 | `runs/14_release.rst` | `make start` in a checkout of 88e6797 |
| 1.1 | `txps` | b95a9ad | run 37 | `runs/15_release_1_1.rst` | `make eco-final` in a checkout of 88e6797 |
| 1.2 | `txps` | 0f480b3 | run 51 | `runs/16_release_1_2.rst` | `make final` in a checkout of 88e6797 (run 97) |
| 1.3 | `txps_1200` | 975b9b5 | run 68 (release), run 67 (record) | `runs/19_grade_closure.rst` | `make GRADE=1200 final` in a checkout of 975b9b5 (run 70) |
| 1.4 | `txps_1200` | acae641 | run 90 (release), run 89 (record) | `runs/20_power_recovery.rst` | `make GRADE=1200 final` (`build/txps_1200/final`) |
| 1.5 | `txps` | a535e0f | run 109 (release), run 105 (record) | `runs/21_release_1_5.rst` | `make final` (`build/txps/final`) |

Releases 1.0 to 1.2 were built as a chain: release 1.0 from its own RTL,
release 1.1 as a functional ECO on it and release 1.2 as a metal-only fix
on release 1.1. Chips carry release 1.2, so the chain stays buildable in
a checkout of commit 88e6797, whose README describes it. In run 97 a fresh
checkout of 88e6797 rebuilt the start, release 1.1 and final DEF, the
final netlist and the SPEF equal byte for byte to an earlier build of the
same commit (run 96). Release 1.2's abstract, written once from that
commit (`make reference-abstract`), is the reference of both levels' LEF,
and its SHA-256 is committed in `release/txps_1_2.lef.sha256`.

The figures of release 1.5 below come from the layout of run 104, built
by `make final` from the files of the release commit a535e0f, its
recorded whole sign-off, run 105 (`make record`), and the power probe, run
106; the release run 109 gave the same figures. The grade's figures
are those of release 1.4 (runs 88 and 89). Its final DEF, netlist and SPEF
are held to release 1.4's by their SHA-256 (`release/txps_1200_1_4.sha256`,
`make check-grade-release`), and run 107 rebuilt them equal on this commit.

`make signoff` builds both levels' final layouts and release 1.2's
abstract side by side, compares the grade's layout with release 1.4's,
signs both levels off under the release bars (`--release`) side by side,
and then runs each level's own checks with their failing cases, views and
their checks, the LEF comparison with release 1.2's abstract, the gating
check and the power probe at delay 64. Only a SIGNOFF PASS of the
sign-off command (`signoff`, a tool that the project needs) is signed off.

The release run of 1.5, run 109, was `make signoff` in a clean checkout of
the release commit a535e0f with an empty build folder, on a host that had
never built the project. It ended with exit 0 after 82 minutes. The
reference abstract matched its hash; the grade's final DEF, netlist and
SPEF matched release 1.4's hashes, and the 1.0 GHz level's flow figures
were those of run 104. Both levels ended in SIGNOFF PASS under
`--release` with 29 checks passed each and the record comparison 19 of
19 against `runs/signoff.csv`. Every own check, failing case, view check,
LEF comparison and gating check passed, and the probe at delay 64 read
65.23 mW (drop 1.44% and 0.89%) for `txps` and 79.24 mW (1.72% and
1.07%) for the grade, as the tables below state. The final DEF, netlist
and SPEF of `txps` that run 109 built are hashed in
`release/txps_1_5.sha256`, and `make signoff` and CI now compare each new
build of the level with them (`make check-release-1-5`); the files of run
104 were not hashed and are not kept, so runs 104 and 109 are known equal
only by their flow and sign-off figures.

### Release 1.5: the 1.0 GHz level on the one RTL

Release 1.5 of `txps` is a new layout of the 1.0 GHz level from the RTL
of release 1.4, with no change to the RTL. Each tap store is clocked only
in the cycles in which the version loader or a register access uses it,
the first bulk-delay file only at delays 1 to 64, and the second file with
the relay register only at 32 to 64. The layout takes the grade's flow at
the 1.0 GHz period: a planned gated branch for each memory, a tree of
BUFx8 aimed at 340 ps, M5 and M6 VSS straps over the bulk-delay files,
hold repaired to 14 ps after routing, and the spare cells of release 1.1.
The level's settings are `flow/config_1000.mk` and
`constraints/txps_flow_1000.sdc`, and its sign-off configuration is
`signoff/txps.toml` (run record 21).

The whole sign-off of the release 1.5 layout ended in **SIGNOFF PASS**
with 28 checks passed (run 105, `make record`, which wrote the level's
figures to `runs/signoff.csv`; excerpt in `runs/signoff_excerpt.txt`).

| Target | Specification or plan | Measured (run) | State |
|---|---|---|---|
| Throughput, latency | 8 symbols per cycle, at most 11 cycles | 8 and 7 (bench at 1.0 ns, run 105) | met |
| Sample clock at SS with 5% OCV | 1.0 GHz | setup +90.5 ps (func), +5,199 ps (shift), run 105 | met |
| Fabric clock at SS | 500 MHz | met in run 105 | met |
| Hold at FF, func and shift | at least +10 ps | +11.9 ps in both (run 105) | met |
| Insertion delay at SS | every `clk` sink within 300 to 350 ps, the six memory clock pins included | 305.8 to 338.4 ps, mean 322.6 ps; memory pins 316.8 to 321.4 ps (own check, run 104) | met |
| Clock skew at SS | at most 80 ps | 32.6 ps (own check) | met |
| Port registers against the mean arrival | ASAP7 limit in sign-off (50 ps) | 17.0 ps (run 105) | met |
| SLVT share | plan 2%, limit 25% | 320 of 61,657 logic cells, 0.52% (run 104) | met |
| Power on the sign-off's workload, delay 0 | at least 20% below release 1.2's 71.26 mW (at most 57.0 mW) | 54.27 mW, 23.8% below (run 105) | met |
| Power to budget per copy, TT, delay 64 | at least 8% below release 1.2's 71.46 mW by the same probe (at most 65.74 mW) | 65.23 mW, 8.7% below (probe, runs 99 and 106) | met |
| Static drop, each rail | at most 3% | delay 0: 0.68% VDD, 0.41% VSS (run 105); delay 64: 1.44%, 0.89% (run 106) | met |
| Starting utilization | 46% | 46.43% at the floorplan, 50.87% final | met |
| Outline, pins, pin order, M9 straps | as release 1.2 | equal to the hashed release 1.2 abstract (`check-lef-identity`) | met |
| Cell count | about 50,000 | 52,428 logic cells in synthesis, 7,045 registers | met |
| Liberty agreement at SS, TT and FF | 10 ps or 3% | worst +4.1 ps (SS), +2.8 ps (TT), +2.2 ps (FF); `rst_n` not judged | met |
| Hand-off views | GDS, LEF, netlist, SPEF, SDC per mode, Liberty x3 | all built: `make final views handoff-sdc` | met |

The power of the 1.0 GHz level at TT by group, in mW, is listed below:
release 1.2 by its whole sign-off (run 98) and by the probe at delays 0, 16
and 64 (run 99), and release 1.5 by its whole sign-off (run 105) and by
the probe (run 106). The macro powers of the limits (9.0 mW at 1.0 GHz)
stand in every column. The grade's table follows in its own section.

| Group | Release 1.2, sign-off (run 98) | Release 1.2, delay 0 | Release 1.2, delay 16 | Release 1.2, delay 64 | Release 1.5, sign-off (run 105) | Release 1.5, delay 0 | Release 1.5, delay 16 | Release 1.5, delay 64 |
|---|---|---|---|---|---|---|---|---|
| bulk-delay files | 11.018 | 11.018 | 11.042 | 11.046 | 0.258 | 0.258 | 5.661 | 11.047 |
| tap stores | 5.647 | 5.638 | 5.638 | 5.638 | 0.319 | 0.258 | 0.258 | 0.258 |
| macro powers of the limits | 9.000 | 9.000 | 9.000 | 9.000 | 9.000 | 9.000 | 9.000 | 9.000 |
| registers, lanes | 10.807 | 10.816 | 10.816 | 10.816 | 10.190 | 10.194 | 10.194 | 10.194 |
| registers, window | 0.403 | 0.403 | 0.403 | 0.403 | 0.546 | 0.545 | 0.545 | 0.545 |
| registers, output stage | 0.712 | 0.703 | 0.703 | 0.703 | 0.804 | 0.794 | 0.794 | 0.794 |
| registers, other units | 0.258 | 0.231 | 0.179 | 0.236 | 0.260 | 0.233 | 0.181 | 0.242 |
| data-path logic | 19.428 | 19.594 | 19.588 | 19.612 | 19.098 | 19.270 | 19.264 | 19.287 |
| repair buffers | 7.289 | 7.295 | 7.295 | 7.297 | 7.814 | 7.815 | 7.815 | 7.815 |
| clock buffers and gates | 5.291 | 5.286 | 5.266 | 5.286 | 4.883 | 4.877 | 4.885 | 4.950 |
| hold buffers | 0.833 | 0.790 | 0.778 | 0.881 | 0.850 | 0.819 | 0.817 | 0.885 |
| port buffers | 0.572 | 0.541 | 0.541 | 0.541 | 0.247 | 0.218 | 0.218 | 0.218 |
| tie, spare, fill, tap, decap | 0.001 | 0.001 | 0.001 | 0.001 | 0.001 | 0.001 | 0.001 | 0.001 |
| **Total** | **71.259** | **71.313** | **71.248** | **71.460** | **54.268** | **54.281** | **59.633** | **65.234** |

Release 1.2 draws the same power at every delay, because its memories take
every clock edge. In release 1.5 the tap stores give 5.4 mW at every delay
and the bulk-delay files 10.8 mW at delay 0 and 5.4 mW at delay 16; at
delay 64 both files are in use. The tree of BUFx8 gives 0.4 mW and the
port buffers 0.3 mW, while the repair buffers take 0.5 mW more. A chip
must budget each copy at the delay-64 figure, 65.23 mW. The drop at that
power is 1.44% on VDD and 0.89% on VSS, at the first bulk-delay file
(release 1.2: 1.44% and 2.50%), and at delay 0 0.68% and 0.41%.

The own checks of the level passed on the layout of run 104, and each
failing case failed as it must:

| Check | Figure |
|---|---|
| `make checks`, `checks-bad` | clock tree as above; SLVT 0.52%; utilization 46.43%; 8 of 8 chains shift; reset check clean; 480 spare cells in 32 clusters, none in use, farthest register 18.82 um |
| `make check-liberty` | every arc of the three views within its limit |
| `make check-handoff-sdc` | both modes time again as written; 2 clocks and 482 ports as the level's limits |
| `make check-lef-identity`, `check-lef-identity-bad` | outline, pins, pin shapes, signal pin order and the M9 shapes of each net equal to release 1.2's; a pin moved one track, a pin written out of order and a reference with one byte changed are refused |
| `make check-abutment` | 10 sync pin pairs meet, 80 M9 straps continue |
| `make sync-hold` | register to `sync_out` 187.5 ps and `sync_in` to register 162.1 ps, each of 470 ps |
| `make chain` | 16 chained copies swap on one frame inside the window at 1.0 ns |
| `make check-gating`, `check-gating-bad` | at 1.0 ns each store clocked only with its chip enable (90 and 86 edges in 146,662 cycles); first file only at delays 1 to 64, second file and relay register only at 32 to 64, on the bench's bulk-delay run and on the sweep of every delay; the bad case fails on both runs |
| `make power-probe`, `power-groups-bad` | the figures of the power table; damaged inputs of the split, and a gate renamed to an unknown ECO kind, refused |

Open for release 1.5:

- The items of the grade's release 1.4 below that concern the gating check
  and flat timing hold here too: the gating check reads RTL simulation
  only, and the hold margin of +11.9 ps is left to the chip's flat timing
  to confirm.
- The power at delay 64 meets its aim by 0.51 mW. The bulk-delay files'
  Liberty clock energy (11.0 mW at delay 64) is what limits it.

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
by the sign-off (run 70) and by the probe at delays 0 and 64 (run 71) and
16 (run 110, on release 1.3 rebuilt from 975b9b5), and release 1.4 by the
sign-off (run 89) and by the probe at delays 0, 16 and 64 (run 88). The
macro powers of the limits (10.8 mW) stand in every column.

| Group | Release 1.3, sign-off (run 70) | Release 1.3, delay 0 (run 71) | Release 1.3, delay 16 (run 110) | Release 1.3, delay 64 (run 71) | Release 1.4, sign-off (run 89) | Release 1.4, delay 0 (run 88) | Release 1.4, delay 16 (run 88) | Release 1.4, delay 64 (run 88) |
|---|---|---|---|---|---|---|---|---|
| bulk-delay files | 13.19 | 13.19 | 13.22 | 13.23 | 0.26 | 0.26 | 6.75 | 13.22 |
| tap stores | 6.73 | 6.72 | 6.72 | 6.72 | 0.32 | 0.26 | 0.26 | 0.26 |
| macro powers of the limits | 10.80 | 10.80 | 10.80 | 10.80 | 10.80 | 10.80 | 10.80 | 10.80 |
| registers, lanes | 12.33 | 12.33 | 12.33 | 12.33 | 12.64 | 12.65 | 12.65 | 12.65 |
| registers, window | 0.95 | 0.95 | 0.95 | 0.95 | 0.91 | 0.91 | 0.91 | 0.91 |
| registers, output stage | 1.55 | 1.54 | 1.54 | 1.54 | 1.73 | 1.72 | 1.72 | 1.72 |
| registers, other units | 0.30 | 0.27 | 0.21 | 0.28 | 0.31 | 0.28 | 0.22 | 0.29 |
| data-path logic | 23.87 | 24.06 | 24.05 | 24.08 | 23.41 | 23.59 | 23.59 | 23.62 |
| repair buffers | 9.68 | 9.70 | 9.70 | 9.70 | 8.72 | 8.73 | 8.73 | 8.73 |
| clock buffers and gates | 6.22 | 6.22 | 6.20 | 6.22 | 5.58 | 5.58 | 5.60 | 5.65 |
| hold buffers | 1.27 | 1.23 | 1.21 | 1.30 | 0.69 | 0.65 | 0.64 | 0.73 |
| port buffers | 0.61 | 0.58 | 0.58 | 0.58 | 0.69 | 0.66 | 0.66 | 0.66 |
| tie, spare, fill, tap, decap | 0.00 | 0.00 | 0.00 | 0.00 | 0.00 | 0.00 | 0.00 | 0.00 |
| **Total** | **87.50** | **87.59** | **87.52** | **87.73** | **66.05** | **66.08** | **72.52** | **79.24** |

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

### Release 1.2 of the 1.0 GHz level (superseded by release 1.5)

Release 1.2 made a read of the CLIP status register at 0x1010 return it
and clear it in one step (interface definition, section 7.5). It is a
metal-only fix on the routed layout of release 1.1 (commit b95a9ad), which
was a functional ECO on release 1.0 (commit 1c68ba7): two spare cells of
cluster 5 take the new term of the clear, and only M1, V1, M2, V2 and M3
were rewired (`runs/16_release_1_2.rst`). Its release commit is
**0f480b3**, its release run 51 (**SIGNOFF PASS**, 30 checks, excerpt of
that time in `runs/signoff_excerpt.txt` of 88e6797). A checkout of
88e6797 rebuilds it with `make final`, signs it off with its frozen-layer
table, and runs its own checks, among them `make check-patch-drc` on the
fix's window; its README gives the figures below and the checks of the
chain. On this host its whole sign-off passed again with the same figures
(run 98).

| Target | Specification | Release 1.2 (runs 51 and 98) |
|---|---|---|
| Sample clock at SS with 5% OCV | 1.0 GHz | setup +68.8 ps |
| Hold at FF | no violation | +12.7 ps (func and shift) |
| Insertion delay at SS | 300 to 350 ps | every sink 310.2 to 346.2 ps, mean 325.0 ps |
| Clock skew at SS | at most 80 ps | 21.6 ps (own check) |
| SLVT share | at most 25% | 43 of 63,104 cells, 0.07% |
| Power at TT, delay 0 | -- | 71.26 mW (71.46 mW at delay 64 by the probe) |
| Static drop | at most 3% per rail | 1.43% VDD, 2.49% VSS, at the first bulk-delay file |
| Starting utilization | 46% | 45.99% at the floorplan, 51.15% final |
| Cell count | about 50,000 | 52,194 logic cells, 7,045 registers |
| Liberty agreement | 10 ps or 3% | worst +4.9 ps (SS), +3.3 ps (TT), +2.7 ps (FF) |

## RTL freeze

The RTL and the outline were frozen at commit a9b3748, and the outline is
fixed in `flow/config.mk` (die 223.56 x 111.78 um, core 214.92 x 103.14 um,
die_area_um2 24,990 in the sign-off placement figures). The RTL changed in
commit 3e5fc60, for the review findings R12 and R14 (`doc/design_review.rst`),
in commits 706c604 and 871795f for release 1.1, in commit e0b5534 for
release 1.2, in commit 914967c for the 1.2 GHz grade (the reset bypass
in kept cells, called for by the `rst_n` class of run 56), and in commit
7a275a6 for release 1.4 of the grade (the memories' clock gates, called for
by the power split of run 70). Release 1.5 of the 1.0 GHz level takes
the RTL of release 1.4 unchanged, so both levels are now built from the
RTL of `rtl/`. The RTL of releases 1.0 to 1.2 is rebuilt in a checkout of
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
- On the RTL of releases 1.4 and 1.5 the default draw's mutant 9 (runs 89
  and 105) inverts the test enable of tap store 1's clock gate, so the
  store is clocked in every cycle and no pin changes. The locked bench
  cannot catch it; the gating check, run on a copy of the RTL with that
  change, fails (run record 20, section 8). Any mutant that holds a
  memory's gate open is of this kind.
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
check at 1.0 ns, the comparison of the final layout with release 1.5's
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
layout with release 1.4's, the power probes and the neighbour timing.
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
| `make check-grade-release`, `check-grade-release-bad` | the grade's final DEF, netlist and SPEF against release 1.4's hashes |
| `make check-release-1-5`, `check-release-1-5-bad` | the 1.0 GHz level's final DEF, netlist and SPEF against release 1.5's hashes (run 109) |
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
| `release/` | SHA-256 of release 1.2's abstract, of release 1.4's final layout (the grade) and of release 1.5's (the 1.0 GHz level) |
| `scripts/` | the own checks, the power split and the check and make includes |
| `tools/` | everything that names a specific tool |
| `signoff/` | sign-off configuration and locked limits of both grades, the power probe configuration of each level, and the pending list of the project's own targets |
| `designs/` | the design files of the 1.2 GHz grade and of the power probe of each level |
| `doc/` | specification, interface definition, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
