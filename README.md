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

The picture is the routed design of run 25: tap stores upright in their own
halves with pins east, bulk-delay files beside the west symbol pins, the 16
lanes' sample pins in stripes on the east edge and the sync pins near the
east end of the north and south edges. It is made by `make figure` from the
final DEF.

## Status

This is **release 1.0** of the macro, at commit 1c68ba7 (tag `v1.0`).
`make signoff`, run in a clean checkout of that commit with an empty build
folder, built the layout from the RTL, ran the sign-off command under its
release bars (`--release`) and then the project's own checks, the chained
copies, the hand-off views and their checks and the abutment check. It
ended in **SIGNOFF PASS** after 50 minutes (run 27 of `runs/runs.csv`,
record `runs/14_release.rst`, excerpt `runs/signoff_excerpt.txt`): 29 checks
pass, including the record check against `runs/signoff.csv`, and five have
nothing to judge (no frozen start, no antenna rules in the kit, no rebuilt
views, no lower level, no project faults). Every own check passed in the
same command. The figures below are those of run 27, on the layout of run
25.

The table compares the specification's targets with what was measured.

| Target | Specification | Measured | State |
|---|---|---|---|
| Throughput | 8 symbols per cycle | 8 (bench workload) | met |
| Latency, bulk delay 0 | at most 11 cycles | 7 (bench workload) | met |
| Sample clock at SS with 5% OCV | 1.0 GHz | setup slack +77.8 ps, every mode | met |
| Fabric clock at SS | 500 MHz | met in the same run | met |
| Hold at FF | no violation | +13.2 ps (func and shift) | met |
| Insertion delay at SS | 300 to 350 ps, as the specification, section 6.2, defines it | 322.6 ps | met |
| Clock skew at SS | at most 80 ps | 42.2 ps with the SRAM clock pins, 23.8 ps over the registers (sign-off) | met |
| Port registers against the mean arrival | ASAP7 limit in sign-off | 16.0 ps | met |
| SLVT share | at most 25% of cells | 0 cells (own check) | met |
| Static IR drop | at most 3% per rail | 1.43% VDD, 2.49% VSS | met |
| Starting utilization | 46% | 45.99% at the floorplan, 50.3% routed | met |
| Outline | 2:1, west to east | 223.56 x 111.78 um die (24,990 um2), core 214.92 x 103.14 um | frozen |
| Cell count | about 50,000 | 51,327 logic cells, 7,012 registers at TAPS=32 | met |
| Liberty agreement at SS, TT and FF | 10 ps or 3%, at the chip's slews and loads | worst +4.6 ps (SS), +3.2 ps (TT), +2.7 ps (FF) over five points a corner; `rst_n` not judged | met |
| Hand-off views | GDS, LEF, netlist, SPEF, SDC per mode, Liberty x3 | all built: `make final`, `make views`, `make handoff-sdc` | met |

The insertion delay is quoted once, as the specification defines it: the
mean arrival at the register and SRAM clock pins from an ideal edge at the
`clk` pin, extracted, without port driver or on-chip variation, each sink
midway between its early and late arrival. The SS Liberty view and the own
clock tree check both give 322.6 ps (run 27). The sign-off command's clock
latency, 347.7 ps, also counts the port's BUFx4 driver and the 5% late
derate, and is not compared with the window.

Coverage is 100% of lines and branches, and the benches catch 100% of the
30 drawn mutants and 90% of the 20 in control logic. Power on the workload
is 60.8 mW at TT, an estimate because the SRAMs have typical views only.
The macro is a single hardened level, so flat timing across levels does not
apply. The DRC deck checks 56 of the die's 276 windows a run. Five further
seeds were run on the same layout, and all passed (`runs/14_release.rst`,
section 5).

The project's own checks measure what the sign-off command does not. Each
was seen to fail on a bad input (its `-bad` target). The figures are from
run 27.

| Check | Target | Figure | Failing case |
|---|---|---|---|
| `make check-clock-tree` | clk at SS: insertion 300 to 350 ps, skew at most 80 ps | 322.6 ps, 42.2 ps; tree paths 309.2 to 363.1 ps; hclk 73.1 ps | `check-clock-tree-bad` |
| `make check-slvt` | SLVT at most 25% of logic cells | 0 of 61,465 | `check-slvt-bad` |
| `make check-utilization` | 46% at the floorplan | 45.99%, 48.18% placed, 50.31% final | `check-utilization-bad` |
| `make check-scan` | every chain shifts a known pattern through | 8 of 8 chains (981/982 flops on clk, 130 on hclk) | `check-scan-bad` |
| `make check-reset` | no unknown control output after reset, zero data while invalid | 0 faults | `check-reset-bad` |
| `make check-floorplan` | floorplan and scan targets of the placed design | 0 failures | `check-floorplan-bad` |
| `make chain` | 16 chained copies swap on one frame inside the window (R5), also after one copy was reset alone (R14) | all 16 on the target frame | `chain-bad` |
| `make check-liberty` | each view loads without a message; port arcs and clock tree arcs within 10 ps or 3% of flat timing at five points a corner | all arcs agree | `check-liberty-bad` (three cases) |
| `make check-handoff-sdc` | each hand-off SDC times again as the session that wrote it | func and shift agree in endpoints and slack | `check-handoff-sdc-bad` |
| `make check-abutment` | two stacked copies: sync pins meet, M9 straps continue, edge spacing kept | 10 pin pairs, 80 straps, nearest shape 0.037 um (rule 0.024 um) | `check-abutment-bad` |
| `make sync-hold` | neighbour hold margin of the sync bus, for the integration notes | 123.0 ps at FF (109.9 ps with a 0.95 early derate) | -- |

### Closed for release 1.0

- The insertion delay has one definition and one figure, aimed at the
  middle of the window, in the views and the own check alike.
- Each Liberty view carries minimum and maximum clock tree path arcs on
  `clk` and `hclk`, checked against flat timing.
- The Liberty agreement is judged at the driver's slew and a slow one, and
  at 5 fF and 20 fF.
- The hand-off SDC is one file a mode, written by the timer and standing
  alone.
- The abutment of two stacked copies is checked, and the neighbour hold
  margin is in the integration notes (section 2.1).
- The locked limits hold the frozen outline, and `lock` and `goals` pass.

### Open

- The items under known weaknesses below.
- The kit's DRC deck on two abutted copies, and timing at more than one
  extraction corner (integration notes, section 8).

## RTL freeze

The RTL and the outline were frozen at commit a9b3748, and the outline is
fixed in `flow/config.mk` (die 223.56 x 111.78 um, core 214.92 x 103.14 um,
die_area_um2 24,990 in the sign-off placement figures). Since then the RTL
has changed once, in commit 3e5fc60, for the review findings R12 and R14
(`doc/design_review.rst`); the layout was rebuilt from it with the same
outline and settings. A later RTL change needs a reason from a report, a
review finding or a failing test, named in its commit.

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
- The SRAM clock pins arrive 29 to 35 ps after the registers' mean at SS,
  which doubles the skew over all sinks (42.2 ps against about 22 ps).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (`lock`, `design`, `bench`,
`coverage`, `mutants`), the floorplan and scan check, the equivalence of the
placed netlist with the RTL, the early sign-off on the placed DEF, the flow
to the final layout, the own checks on it, the abutment check, and the
failing cases of all of them. It passed (14 targets) in 13 minutes from a
clean checkout of commit f316b04 with an empty HOME. `make signoff` builds the final
layout from a clean checkout, runs the whole sign-off under the release
bars and then the own checks, the chained copies, the views and their
checks and the abutment check. `make record` runs the whole sign-off and
writes its figures to `runs/signoff.csv`, which a release run is held to.
Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist and cell counts under `build/txps/synth` |
| `make floorplan`, `make place` | floorplan with scan flops, macros, pins and grid; placed design |
| `make cts`, `make route`, `make final` | clock tree, routed design, final DEF, GDS and netlist |
| `make equivalence` | placed netlist proved equal to the RTL |
| `make early` | early sign-off on the placed DEF |
| `make checks`, `make checks-bad` | the own checks, and their failing cases |
| `make chain` | the chained-copies simulation |
| `make views`, `make check-liberty` | abstract LEF and Liberty at SS, TT and FF under `build/views`, and their agreement check |
| `make handoff-sdc`, `make check-handoff-sdc` | hand-off SDC of each mode under `build/handoff`, and its check |
| `make check-abutment`, `make sync-hold` | two stacked copies checked at their common edge; neighbour hold margin |
| `make signoff` | the whole sign-off under the release bars, the own checks, the views and their checks, from the final layout |
| `make record` | the whole sign-off, writing `runs/signoff.csv` |
| `make figure` | the picture above |

Each stage reruns only when the content of its inputs changes. `build/` may
be a link to a cache folder, and is never committed.

The project needs the installed sign-off command `signoff` (configuration in
`signoff/txps.toml`, which includes the locked limits `signoff/txps.limits.toml`),
OpenROAD-flow-scripts with its ASAP7 platform, KLayout, ImageMagick for the
picture, and the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst`, where their versions and the step each one runs are
listed. Only a SIGNOFF PASS of the whole run signs the design off.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, chained-copies testbench, the macros' simulation models |
| `model/` | bit-exact Python reference model |
| `tests/` | model vectors, bad inputs of the own checks, scan and reset testbenches |
| `constraints/` | SDC for the func and shift modes and for the flow |
| `flow/` | flow settings and hook scripts (floorplan, pins, grid, scan, clock tree) |
| `scripts/` | the own checks |
| `tools/` | everything that names a specific tool |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface definition, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
