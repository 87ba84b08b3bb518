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

The picture is the routed top of run 036 (`make pictures`).
`doc/images/sca_tile.png` shows the routed tile of the same run.

## Status

Both levels **are signed off**. `signoff run signoff/sca_tile.toml`
gives SIGNOFF PASS (26 checks passed) on the routed tile of run 036, and
`signoff run signoff/sca_top.toml` gives SIGNOFF PASS (29 checks passed)
on the routed top of run 036, which holds eight copies of that tile. The
pending list `signoff/pending` is empty. The project's own checks pass
on the same layouts: the routed tile's targets (`make tile-final-check`),
flat timing of the top with its tiles in both modes at SS and FF
(`make flat-timing`), the scan shift of every chain of the final
netlists (`make scan-shift SCAN_STAGE=6_final`) and the four-state check
after reset (`make xcheck`). `make signoff` on a clean clone gave the
same verdicts and figures in 80 minutes (run 037). The figures below come from commit fca748d
and the runs named with them (`runs/`, `runs/signoff-*.txt`,
`runs/gatesim-*.txt`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.9375 ns, 5% OCV, 28 ps uncertainty | tile +20.1 ps; top +82.4 ps; flat +15.2 ps | 036 |
| Hold at FF (and SS, TT) | 8 ps uncertainty | tile +8.5 ps; top +13.3 ps; flat +10.3 ps | 036 |
| Fabric clock | 2.5 ns, 75 ps uncertainty | met (top, func) | 036 |
| Shift mode | 100 MHz, chains of at most 500 flops | met; tile 16 chains of 390 to 437, top 24 of 400 or 401 (core) and 2 of 240 (fabric), every chain of the final netlists flushed in simulation | 036 |
| Clock-pin slew at TT | at most 60 ps | tile 44.5 ps; top 45.4 ps | 036 |
| Skew at the tile pins, flat, SS | | -30.8 to +30.2 ps between top and tile registers | 036 |
| Static IR drop | 1.0% tile, 1.5% top | tile 0.55%; top 1.42% on VDD, 0.89% on VSS | 036 |
| Tile cells | about 26,000 | 30,964 after synthesis, 35,443 routed (6 PEs) | 011, 036 |
| Top's own cells | about 14,000 | 36,503 after synthesis | 036 |
| Tile utilization | 62% | 62.8% of the core rows, routed | 036 |
| Tile outline | about 55 x 110 um, 2:1 | 65.88 x 131.76 um | 036 |
| Top outline | about 170 x 475 um | 191.81 x 562.14 um | 036 |
| Channels between tiles | at most 10 um | 5 um | 036 |
| SLVT share | at most 28% of cells | tile 8.3% at placement, top 2.0% after synthesis | 036 |
| Arithmetic pipeline fanout | at most 16 sinks a flop | at most 16; 100 registers cloned (104 copies, `build/sca_tile/clones.txt`) | 036 |
| Peak throughput | one MAC per PE per cycle | 48.00 MACs per cycle with 48 PEs, on the routed netlist too | 036 |
| Compare-and-advance | 1 cycle | 1 cycle, on the routed tile too | 036 |
| Match to accumulator | at most 5 cycles | 4 cycles | tile bench `+test=workload` |
| Tile drain | at most 13 cycles | 11 cycles, on the routed tile too | 036 |
| Power at the workload | | tile 15.5 mW; top 194.4 mW with the tiles and SRAMs | 036 |

The RTL is frozen at commit 5308e42 (see the specification); coverage
(90% of lines and branches) passes at both levels and runs in CI. The
powers and drops count the SRAM at the 3 mW that the specification
gives, and paths through the SRAM rest on its typical-only timing view
with a 10% derate, so those figures are estimates.

Known weaknesses: the top's drop on VDD has little margin (1.42%
against 1.5%). Its worst point lies in the row of port buffers on the
south edge and moved with their placement from 1.03% to 1.42% over runs
034 to 036. The tile is 19% over its planned cells and the top's own
logic 2.6 times, so both outlines grew. With many dead activations the
activation feeders deliver about 1.5 entries per cycle where the model
assumes two, so such layers run up to 30% longer than predicted (the
bench leaves that layer's cycle count unchecked). PEs drift only by
their buffer depth (design review R9). Four mutants of the tile's RTL
survive in the top's draw; the tile's own bench catches its draw with no
survivor (runs 035 and 036). The register clones are proved by the
sign-off's equiv and rtl checks, and the placed netlist that CI proves
with the equivalence tool has none (run 033).

## Using the repository

You need the machine's tools: the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, OpenSTA, KLayout, Verilator and Python 3 with NumPy.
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
| `make tile-final-check` | Holds the routed tile to its utilization, Vt, pin, layer and fanout targets |
| `make flat-timing` | Times the routed top with each tile's own netlist and parasitics, both modes at SS and FF |
| `make handoff` | Gathers GDS, LEF, Liberty, netlist, SPEF, SDC and the record of clones of both levels in `build/handoff/` |
| `make pictures` | The layout pictures in `doc/images` |
| `make signoff` | Both levels from the RTL to GDS and their hand-off views, every own check, and the sign-off of the tile and then the top; fails at the end if any of them failed |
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
