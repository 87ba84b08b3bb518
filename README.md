# Iguana-SCA

Iguana-SCA is a sparse convolution array for FP8 (E4M3) data on ASAP7 at
1,066.67 MHz. Eight tiles of six processing elements each compute one
output position for six output channels, output-stationary, by merging
sorted fibers of nonzero weights and activations and adding the matched
products exactly into 50-bit accumulators. The top holds the eight fiber
SRAMs (256 x 128), their feeders and the register spine between two rows
of four tiles, with an AHB-Lite control port and two AXI4-Stream ports on
its south edge. The tile (`sca_tile`) is hardened once and placed eight
times in the top (`sca_top`).

![The routed top: eight tiles in two rows around the spine of SRAMs, feeders and register slices](doc/images/sca_top.png)

The picture is the routed top of run 022 (`make pictures`, power grid
left out). `doc/images/sca_tile.png` shows the routed tile.

## Status

The tile **is signed off**: `signoff run signoff/sca_tile.toml` gives
SIGNOFF PASS (27 checks passed) on the routed tile of run 016. The top
**is not signed off**: its whole sign-off run (run 022) passes every check but the static IR drop on VSS, 1.61% against 1.5%. Its open items, each with its
figure and cause, are listed in `signoff/pending`. The figures below come
from commit d971672 (the tile's layout is unchanged since 6dc41ac) and the runs named with them (`runs/`,
`runs/signoff-*.txt`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.9375 ns, 5% OCV, 28 ps uncertainty | tile +37.2 ps; top +84.1 ps | 016, 022 |
| Hold at FF (and SS, TT) | 8 ps uncertainty | tile +9.8 ps; top +0.2 ps (+3.4 at SS, +2.6 at TT) | 016, 022 |
| Fabric clock | 2.5 ns, 75 ps uncertainty | met (top, func) | 022 |
| Shift mode | 100 MHz, chains of at most 500 flops | met; tile 16 chains of 390, top 24 of 400 or 401 (core) and 2 of 240 (fabric), every chain flushed in simulation | 016, 022 |
| Clock-pin slew at TT | at most 60 ps | tile 44.0 ps; top 40.0 ps | 016, 022 |
| Static IR drop | 1.0% tile, 1.5% top | tile 0.29%; top 1.31% on VDD and **1.61% on VSS (open)** | 016, 022 |
| Tile cells | about 26,000 | 30,964 after synthesis, 35,360 routed (6 PEs) | 011, 016 |
| Top's own cells | about 14,000 | 36,684 after synthesis | 022 |
| Tile utilization | 62% | 59.8% of the core, routed | 016 |
| Tile outline | about 55 x 110 um, 2:1 | 67.23 x 134.46 um | 011 |
| Top outline | about 170 x 475 um | 194.51 x 572.94 um | 013 |
| Channels between tiles | at most 10 um | 5 um | 013 |
| SLVT share | at most 28% of cells | tile 8.2%, top 2.5% after synthesis | 011, 022 |
| Peak throughput | one MAC per PE per cycle | 48.00 MACs per cycle with 48 PEs | top bench `+test=workload` |
| Compare-and-advance | 1 cycle | 1 cycle | tile bench `+test=workload` |
| Match to accumulator | at most 5 cycles | 4 cycles | tile bench `+test=workload` |
| Tile drain | at most 13 cycles | 11 cycles | tile bench `+test=workload` |
| Power at the workload | | tile 15.2 mW; top 192.3 mW with the tiles and SRAMs | 016, 022 |

The RTL is frozen at commit 5308e42 (see the specification); coverage
(90% of lines and branches) passes at both levels and runs in CI.

Also open: the flat timing across both levels and the fanout check of
the arithmetic pipelines (the project's own scripts for them are not
written yet), the record of clones, a make target that gathers the hand-off views
(they lie in `build/`, see `doc/integration.rst`), and the top's own
abstract and Liberty views. Known weaknesses: the tile is 19%
over its planned cells and the top's own logic 2.6 times, so both
outlines grew; with many dead activations the activation feeders deliver
about 1.5 entries per cycle where the model assumes two, so such layers
run up to 30% longer than predicted (the bench leaves that layer's cycle
count unchecked); PEs drift only by their buffer depth (design review
R9).

## Using the repository

You need the machine's tools: the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator and Python 3 with NumPy.
The ASAP7 platform is read where it is installed (`$FLOW_HOME`).

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-check, sign-off of sources, benches, coverage and mutants at both levels, the four-state check after reset, the tile and top flows through placement, equivalence of the placed tile, the target checks, the scan shift simulation, and early sign-off of constraints at both levels |
| `make tile-place`, `make top-place` | A level through synthesis, floorplan, power grid, scan and placement |
| `make tile-route`, `make top-gds` | A level through clock tree, routing, fill and GDS |
| `make xcheck`, `make scan-shift` | The four-state check after reset, and the scan shift simulation of every chain |
| `make tile-eqcheck` | Proves the placed tile's netlist equal to the RTL |
| `make tile-check`, `make top-check` | Holds the placed levels to the floorplan and scan targets |
| `make tile-views` | The tile's abstract and timing views for the top |
| `make pictures` | The layout pictures in `doc/images` |
| `make signoff` | Both levels from the RTL to GDS, the own checks, and the sign-off of the tile and then the top |
| `signoff run signoff/sca_tile.toml` | The tile's sign-off (likewise `sca_top`) |

`build/` holds every result and is never committed. Every stage is redone
when the content of its inputs changes. The tools that each step uses are
listed in `tools/README.rst`. The sign-off command `signoff` is the
project's sign-off and is needed for `make ci`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock gate and synchronizer wrappers), `tile/`, `top/` |
| `tb/` | The self-checking testbenches of both levels and simulation models |
| `model/` | The bit-exact reference model, its self-check and the vector generators |
| `tests/cases/` | Vectors written by the generators (each file names its generator) |
| `constraints/` | SDC of each level, by mode |
| `flow/` | The implementation scripts, one per stage, and the target checks |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | Sign-off configurations and the locked limits |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | The table of runs and a record of each run that decided something |
