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

The picture is the routed top of run 041, drawn without its supply wiring
and signal wires, with the tiles and SRAMs outlined (`make pictures`).
`doc/images/sca_tile.png` shows the routed tile of run 039. Release 1.1
adds one cell to the top and removes one, so the picture stands for both
releases.

## Status

**Release 1.1.** Both levels are signed off with nothing open. Release
1.1 is release 1.0 with one engineering change on its routed top: `irq`
also rises on STATUS.SETTINGS_ERROR, so that a start refused for its
settings interrupts the driver (see `doc/interface.rst`). `make signoff`
on a clean clone of commit c9a15e8 built release 1.0 as before, made the
change on its routed top, ran every own check of the tile and of the
changed top, and then `signoff run signoff/sca_tile.toml --release` and
`signoff run signoff/sca_top_eco.toml --release`, which both gave
SIGNOFF PASS (28 and 31 checks, the record of `runs/signoff.csv`, the
`frozen` check and the ECO's goals among them) in 69 minutes (run 046,
`runs/046-release-1.1.rst`). The pending list
`signoff/pending` is empty. Release 1.0's own configuration,
`signoff/sca_top.toml`, still builds and runs (`make signoff-1.0`).
The figures below come from commit c9a15e8 and the runs named with them
(`runs/`, `runs/signoff-*.txt`, `runs/gatesim-*.txt`); later commits
change only `runs/`, the documents and this file.

### Release notes, 1.1

- `irq` is high while IRQ_EN is 1 and DONE, ABORTED or SETTINGS_ERROR is
  1. Release 1.0 left out SETTINGS_ERROR. Nothing else changes: no port,
  offset, bit, reset value or timing of another register.
- The change is an ECO (run 045). The RTL, testbench and scripts of
  release 1.0 stay as they are. The RTL and testbench changes are
  patches in `eco/`, which `make eco-sources` applies to a copy. The
  layout change is a scripted set of stages in `flow/eco/` and
  `flow/eco.mk` on `build/sca_top/6_final.odb`: synthesis of the patched
  RTL, the changed register's cone mapped onto the layout, the new cell
  placed with every start cell locked, the changed nets rerouted, then
  fill, GDS and views.
- On the routed top, 1 cell was added and 1 removed, 7 nets were
  rerouted, and no start cell moved or changed size. Sign-off's `frozen`
  check held the ports, pins, pin order, outline, placement, clock tree
  and the supply layers M8, M9, V7 and V8 to release 1.0's, and the
  ECO's own goals (`signoff/sca_top_eco.toml`, derived in the
  specification) passed.
- The testbench has a new run, `+test=interrupt`, which fails on release
  1.0's RTL and passes on release 1.1's (`make eco-interrupt-check`, also
  in CI). The changed top's routed netlist is proved equal to the
  patched RTL (`make eco-eqcheck`), and sign-off proves it against the
  patched RTL's netlist.
- Timing, power, drop, clock insertion delay and port skew of the top
  are those of release 1.0 (run 045 compares them).
- `make handoff` gives release 1.1: the tile's views as before and the
  changed top's, with the record of the change (`sca_top_eco.txt`).

What stays open in release 1.1 is what release 1.0 left, below, and one
item of the change itself. The ECO's two layout scripts and its make
rules repeat about ten lines each of the top's stage scripts (reading
the libraries and views) and of `flow/top.mk`. They were left so,
because moving that code into a shared file would change release 1.0's
scripts and make its stages run again.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.9375 ns, 5% OCV, 28 ps uncertainty | tile +27.9 ps; top +88.5 ps; flat +23.1 ps (inside a tile), +138.6 ps into the tiles, +134.6 ps out of them | 046 |
| Hold at FF (and SS, TT) | 8 ps uncertainty | tile +9.6 ps; top +13.4 ps; flat +9.3 ps | 046 |
| Fabric clock | 2.5 ns, 75 ps uncertainty | met (top, func) | 041 |
| Shift mode | 100 MHz, chains of at most 500 flops | met; tile 16 chains of 382 to 474 flops, top 154 chains, every chain of the final netlists flushed in simulation | 046 |
| Clock-pin slew at TT | at most 60 ps | tile 38.8 ps; top 37.8 ps | 039, 041 |
| Clock insertion delay at SS | | `core_clk` 586.6 ps to the top's registers, 340.7 ps to the tile pins; `fab_clk` 217.4 ps | 041 |
| Skew at the interface port registers, SS | at most the setup uncertainty | `core_clk` 9.7 ps, `fab_clk` 2.8 ps; tile registers 0 to 29 ps ahead of the top's across the tile pins (flat) | 041, 044 |
| Static IR drop | 1.0% tile, 1.5% top | tile 0.37% VDD, 0.38% VSS; top 0.71% VDD, 0.77% VSS | 039, 046 |
| Tile cells | about 26,000 | 30,357 after synthesis, 34,762 routed (6 PEs) | 039 |
| Top's own cells | about 14,000 | 39,912 after synthesis of release 1.0, 39,373 for the patched RTL of release 1.1 (sign-off limit 42,000); 65,191 routed | 041, 046 |
| Tile utilization | 62% | 63.0% of the core rows, routed | 039 |
| Tile outline | at most 8,700 um2 | 65.34 x 130.68 um, 8,538.6 um2 | 039 |
| Top outline | at most 108,000 um2 | 190.73 x 557.82 um, 106,390 um2 | 041 |
| Channels between tiles | at most 10 um | 4.9 to 5.1 um | 041 |
| SLVT share | at most 28% of cells | tile 3.4%, top 3.5%, on the routed netlists | 039, 041 |
| Arithmetic pipeline fanout | at most 16 sinks a flop | at most 16; 73 registers cloned with 144 copies (`build/sca_tile/clones.txt`), no copies in the RTL | 039 |
| Peak throughput | one MAC per PE per cycle | 48.00 MACs per cycle with 48 PEs | 041 |
| Dead elements | removed two a cycle | 1.89 a cycle for dense streams in the feeder's own check; every flood layer within the model's tolerance | 038, 042 |
| Compare-and-advance | 1 cycle | 1 cycle | tile bench `+test=taps` |
| Match to accumulator | at most 5 cycles | 4 cycles | tile bench `+test=workload` |
| Tile drain | at most 13 cycles | 11 cycles | tile bench `+test=workload` |
| Power at the workload | | tile 15.22 mW; top 196.85 mW with the tiles and SRAMs | 039, 046 |
| Release 1.1 ECO size | at most 2 cells added, 2 removed, none moved or resized, 12 nets rerouted | 1 added, 1 removed, 0 moved, 0 resized, 7 nets rerouted | 045, 046 |
| Release 1.1 frozen items | release 1.0's ports, pins, pin order, outline, placement, clock tree, M8, M9, V7 and V8 | unchanged, but for the one removed cell listed in the configuration | 045, 046 |

The RTL was frozen at commit 5308e42 (see the specification) and changed
after the freeze only with a record: the feeders (run 038) and the
tile's register copies (run 039). Release 1.1 changes it only through
`eco/rtl.patch`, applied to a copy. The powers and drops count the SRAM at
the 3 mW that the specification gives, and paths through the SRAM rest
on its typical-only timing view with a 10% derate, so those figures are
estimates.

### Release notes, 1.0

Release 1.0 was signed off by run 044 (`runs/044-release-1.0.rst`):
`make signoff` on a clean clone of commit 6c56acb gave SIGNOFF PASS at
both levels (28 and 30 checks) with every own check passed, in 83
minutes. The release holds the RTL of both levels, the reference model and the
self-checking benches, the constraints of both modes, the flow that takes
each level from the RTL to GDS, and the hand-off that `make handoff`
gathers for each level: GDS, LEF, Liberty at SS, TT and FF, the routed
netlist, one SPEF (sign-off extracts one parasitic corner), the SDC of
each mode as timed, and the record of clones. The integration notes
(`doc/integration.rst`) say which views are estimates.

Since the first signed-off layouts (run 036) the release has changed
these, each with its record in `runs/`:

- The activation and weight feeders take the next word into a register of
  their own, so dead activations leave at two a cycle as specified (run
  038). The bench checks every layer's cycles and has floods of dead
  elements at every entry position of a word (run 042).
- The tile's RTL keeps no register copies; placed cloning makes them all
  (run 039).
- The top's ports stand clear of the M5 supply straps, which gives the
  south rails their vias back and took the top's drop from 1.42% to 0.71%
  (run 040).
- The top's clocks run on a trunk built from the floorplan (run 041).
- The routed top has its own target check and clock report (run 043).

Known weaknesses:

- Two mutants of the tile's RTL survive in the top's sign-off draw: a PE
  clock gate's enable stuck at 1, and the PE's clock enable stuck at 1.
  They change power only. The bench's white-box watches of the gated
  clocks catch both in the project's simulator, but sign-off's bench
  rules keep those watches out of its build (run 042).
- The designed clock trunk costs 44 to 54 ps more insertion delay at SS
  than the tree builder's own tree did, and `fab_clk` about 70 ps more,
  for sharper edges at the sinks (run 041).
- Sign-off's RTL-to-netlist proof leaves 60 of 18,879 compare points of
  the tile and 1 of 42,023 of the top to random simulation (run 044).
- The tile is 17% over its planned cells and the top's own logic 2.9
  times its plan, so both outlines grew (see the specification).
- PEs drift only by their buffer depth (design review R9): a PE whose
  weight fiber shares its indices with a far sparser neighbour waits for
  it, up to about 169 cycles for a tap of 20 to 39.

## Using the repository

You need the machine's tools: the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, OpenSTA, KLayout, Verilator and Python 3 with NumPy.
The ASAP7 platform is read where it is installed (`$FLOW_HOME`).

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-check, sign-off of sources, benches, coverage and mutants at both levels, sign-off of the release 1.1 sources and bench and its interrupt check, the four-state check after reset, the tile and top flows through placement, equivalence of the placed tile, the target checks, the scan shift simulation, and early sign-off of constraints at both levels |
| `make tile-place`, `make top-place` | A level through synthesis, floorplan, power grid, scan and placement |
| `make tile-route`, `make top-gds` | A level through clock tree, routing, fill and GDS |
| `make xcheck`, `make scan-shift` | The four-state check after reset, and the scan shift simulation of every chain |
| `make tile-eqcheck` | Proves the placed tile's netlist equal to the RTL |
| `make tile-check`, `make top-check` | Holds the placed levels to the floorplan and scan targets |
| `make tile-views` | The tile's abstract and timing views for the top |
| `make tile-final-check` | Holds the routed tile to its utilization, Vt, pin, layer and fanout targets |
| `make top-clock-report`, `make top-final-check` | The routed top's clock insertion delay, skew and slew at SS, TT and FF, and its own targets (Vt, channels, ports, macros, port-register skew) |
| `make flat-timing` | Times the routed top with each tile's own netlist and parasitics, both modes at SS and FF |
| `make eco-sources`, `make eco-route` | The patched copy of the RTL and testbench, and the release 1.1 change on the routed top, through fill, in `build/sca_top_eco/` |
| `make eco-checks` | The changed top's targets, equivalence with the patched RTL, flat timing, scan shift, four-state check, and the interrupt run on both releases' RTL |
| `make handoff` | Gathers GDS, LEF, Liberty, netlist, SPEF, SDC and the records of clones and of the change for release 1.1 in `build/handoff/` |
| `make pictures` | The layout pictures in `doc/images` (needs ImageMagick's `magick`) |
| `make signoff` | Release 1.1: both levels from the RTL to GDS, the change on the top and the hand-off views, every own check, and the sign-off of the tile and then the changed top with the release bars; fails at the end if any of them failed |
| `make signoff-1.0` | The same for release 1.0, with `signoff/sca_top.toml` |
| `signoff run signoff/sca_tile.toml` | The tile's sign-off (likewise `sca_top` for release 1.0 and `sca_top_eco` for release 1.1, which needs `make eco-sources` first) |

`build/` holds every result and is never committed. Every stage is redone
when the content of its inputs changes. The tools that each step uses are
listed in `tools/README.rst`. The sign-off command `signoff` is the
project's sign-off and is needed for `make ci`.

## Layout of the repository

| Folder | Content |
|---|---|
| `eco/` | The patches of release 1.1 to the RTL and the top testbench |
| `designs/` | The design descriptions of the tile and of release 1.1's top for sign-off |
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
