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

![Top level after placement: eight tiles around the spine of SRAMs](doc/images/sca_top_place.png)

The picture is the placed top of run 013 (`make pictures`), with the power
grid left out. `doc/images/sca_tile_place.png` shows the placed tile.

## Status

The design is **not signed off**. Both levels are synthesized, floorplanned,
scan-stitched and placed at the real clock. Clock trees, routing, GDS and
the whole sign-off run are open. The figures below come from commit
`FIGURES_COMMIT` and the runs named with them (see `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 0.9375 ns at SS, 5% OCV, 28 ps uncertainty | tile placed WNS +24.3 ps, top placed WNS -25.7 ps (ideal clocks) | 011, 013 |
| Fabric clock | 2.5 ns, 75 ps uncertainty | met at placement | 013 |
| Tile cells | about 26,000 | 30,964 after synthesis (6 PEs) | 011 |
| Top's own cells | about 14,000 | 36,557 after synthesis | 013 |
| Tile utilization | 62% final | 58.2% at placement, outline sized for 62% | 011 |
| Channels between tiles | at most 10 um | 5 um | 013 |
| SLVT share | at most 28% per level | tile 8.2%, top 3.1% at placement | 011, 013 |
| Scan chains | at most 500 flops | tile 16 x 390, top 24 x 370 (core) and 2 x 240 (fabric) | 011, 013 |
| Peak throughput | one MAC per PE per cycle | 48.00 MACs per cycle with 48 PEs | top bench `+test=workload` |
| Compare-and-advance | 1 cycle | 1 cycle | tile bench `+test=workload` |
| Match to accumulator | at most 5 cycles | 4 cycles | tile bench `+test=workload` |
| Tile drain | at most 13 cycles | 11 cycles | tile bench `+test=workload` |
| Static IR drop | 2.5% (1.0% tile, 1.5% top) | not analysed yet | |
| Setup and hold at SS and FF, both modes | no violation | not run yet (no clock tree) | |

Open items are listed in `signoff/pending` once the sign-off has run at a
level, and in the closing sections of `doc/design_review.rst` and `runs/`.

## Using the repository

You need the machine's tools: the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator and Python 3 with NumPy.
The ASAP7 platform is read where it is installed (`$FLOW_HOME`).

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-check, sign-off of sources, benches and mutants at both levels, the tile and top flows through placement, equivalence of the placed tile, the target checks, and early sign-off of constraints at both levels |
| `make tile-place`, `make top-place` | A level through synthesis, floorplan, power grid, scan and placement |
| `make tile-eqcheck` | Proves the placed tile's netlist equal to the RTL |
| `make tile-check`, `make top-check` | Holds the placed levels to the floorplan and scan targets |
| `make tile-views` | The tile's abstract and timing views for the top |
| `make pictures` | The layout pictures in `doc/images` |
| `signoff run signoff/sca_tile.toml` | The tile's sign-off (likewise `sca_top`) |

`build/` holds every result and is never committed. Every stage is redone
when the content of its inputs changes.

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
