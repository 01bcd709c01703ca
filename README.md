# TXPS: transmit pulse-shaping macro

`txps` is the transmit pulse-shaping and dispersion-precompensation filter of
a 400G coherent DSP, built as one ASAP7 hard macro that the chip places 16
times in a column. Each cycle of the 1.0 GHz sample clock it takes eight
16QAM symbols, delays them by 0 to 64 cycles in two register-file macros,
filters them with a 32-tap complex FIR filter at two samples per symbol,
and drives 16 complex 10-bit samples. The taps come from two 256x64 SRAM
tap stores through shadow registers that swap at a frame start. A 32-bit
AHB-Lite slave on a 500 MHz fabric clock reaches the stores and registers.

![Placed layout](doc/figures/txps_placed.png)

The picture is the placed design of run 12 (tap stores upright in their
halves with pins east, bulk-delay files beside the west symbol pins), made
by `make figure` from the placed DEF.

## Status

The design is **not signed off**. It has been taken through detailed
placement only. Clock trees, routing, GDS, the full sign-off run and the
hand-off views are not built yet.

The table compares the specification's targets with what has been measured.
Figures come from run 12 of `runs/runs.csv` at commit 79fa306 unless the
row says otherwise.

| Target | Specification | Measured | State |
|---|---|---|---|
| Throughput | 8 symbols per cycle | 8 (bench workload, sign-off `bench`) | met |
| Latency, bulk delay 0 | at most 11 cycles | 7 (bench workload) | met |
| Sample clock setup at SS, OCV 5% | 1.0 GHz | +60.8 ps WNS, placed, ideal clocks | open: no tree, no routing |
| Fabric clock setup at SS | 500 MHz | +822.3 ps WNS, placed, ideal clocks | open: no tree, no routing |
| Hold at FF | no violation | not run | open |
| Cell count | about 50,000 | 51,316 logic cells at TAPS=32 | met |
| SLVT share | at most 25% of cells | 3.2% after synthesis | open: layout adds cells |
| Starting utilization | 46% | 46.0% at the floorplan, 48% placed | met |
| Outline | 2:1, west to east | 223.56 x 111.78 um die | not frozen |
| Insertion delay at SS | 300 to 350 ps | not built | open |
| Clock skew | at most 80 ps | not built | open |
| Static IR drop | at most 3% per rail | not run | open |
| Liberty agreement | 10 ps or 3% | no views yet | open |
| Mutants | 85% of 30, 70% of 20 in control | passed (sign-off `mutants`) | met |

The macro is a single hardened level, so flat timing across levels does not
apply.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (`lock`, `design`, `bench`,
`mutants`), the flow through detailed placement, the floorplan and scan
check and its failing case, the equivalence of the placed netlist with the
RTL, and the early sign-off on the placed DEF. Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist and cell counts under `build/txps/synth` |
| `make floorplan` | floorplan with scan flops, macros, pins and grid |
| `make place` | placed design, its timing in func mode and the scan chains |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make equivalence` | placed netlist proved equal to the RTL |
| `make early` | early sign-off on the placed DEF |
| `make figure` | the picture above |

Each stage reruns only when the content of its inputs changes. `build/` may
be a link to a cache folder, and is never committed.

The project needs the installed sign-off command `signoff` (configuration in
`signoff/txps.toml`, which includes the locked limits `signoff/txps.limits.toml`),
OpenROAD-flow-scripts with its ASAP7 platform, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, where their
versions and the step each one runs are listed. Only a SIGNOFF PASS of the
whole run signs the design off.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and the macros' simulation models |
| `model/` | bit-exact Python reference model |
| `tests/cases/` | model vectors and the floorplan check's bad layout |
| `constraints/` | SDC for the func and shift modes and for the flow |
| `flow/` | flow settings and hook scripts (floorplan, pins, grid, scan) |
| `scripts/` | the floorplan and scan check |
| `tools/` | everything that names a specific tool |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface definition, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
