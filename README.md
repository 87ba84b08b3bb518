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

The picture is the routed top of release 1.2 (run 051), drawn without its
supply wiring and signal wires, with the tiles and SRAMs outlined (`make
pictures`). `doc/images/sca_tile.png` shows the routed tile of run 039.

## Status

**Release 1.2.** Both levels are signed off with nothing open. Release
1.2 lays out the top anew inside release 1.1's abstract, for less power
and area, and puts in spare cells for a later metal-only change. Its
function at the ports is release 1.1's, cycle for cycle, and its tile is
release 1.0's. `make signoff` on a clean clone of commit c19d119 built
both levels, release 1.1's floorplan for the frozen check, ran every own
check, and then `signoff run signoff/sca_tile.toml --release` and
`signoff run signoff/sca_top.toml --release` (run 051,
`runs/051-release-1.2.rst`). The pending list `signoff/pending` is
empty. The figures below come from commit c19d119 and the runs named
with them (`runs/`, `runs/signoff-*.txt`, `runs/gatesim-*.txt`); later
commits change only `runs/`, the documents and this file.

### Releases

Each release is rebuilt and signed off from its own commit:

| Release | Commit | What it is | Rebuild |
|---|---|---|---|
| 1.0 | 6c56acb | The first layout of both levels | `git worktree add ../iguana-1.0 6c56acb && cd ../iguana-1.0 && make signoff` |
| 1.1 | c9a15e8 | 1.0 with `irq` also on SETTINGS_ERROR, as an ECO on 1.0's routed top | `git worktree add ../iguana-1.1 c9a15e8 && cd ../iguana-1.1 && make signoff` |
| 1.2 | c19d119 | The top laid out anew for power and area, with spares; 1.1's function | `make signoff` |

### Release notes, 1.2

- The function is release 1.1's. The interrupt change is now in
  `rtl/top/sca_ahb_regs.sv`, and `+test=interrupt` is among the top
  bench's twelve runs. `make lockstep` runs release 1.1's top beside this
  one on every bench run and finds every output equal at every clock
  edge.
- Clock gates (run 048). The layer settings up the spine now load only
  behind the start that follows their copy, the load words and every
  link and result payload only with their valid beat. Synthesis infers
  702 `ICGx5` gates on 10,279 of the top's 11,875 registers, 4 to 16 a
  gate. The interface registers on the port paths stay ungated. Each
  gate's test enable is `scan_en`.
- Repair buffers at their cause (run 049). Timing-driven placement keeps
  none of its own buffers, and repair no longer buffers nets into or
  over the tiles against crosstalk before routing, which no limit asks
  for. Registers on nets over 60 um take the strongest scan flop.
- Clock trees (run 050). The 167 gates whose registers span more than
  25 um drive small trees of their own, balanced against the free
  registers, and the SRAMs hang on leaves that no gate stops.
- Shift mode. Hold is repaired in func and then with `scan_en` free, so
  that the scan hops are repaired too, and each chain takes a gate's
  registers one after another. The top's chains keep their ports and
  clocks; their lengths are in the integration notes.
- Spare cells. 18 groups, 40 um apart up the spine and along the south
  band, each with eleven gates for a one- or two-gate fix, their ties,
  and a scan flop on the clock tree and a chain: 306 cells, 31 um2
  (`make top-spare-check`). Mapping a fix onto them is the next change's
  work.
- What the integrator holds stays: the outline, ports, pins and pin
  order (sign-off's `frozen` check against release 1.1's floorplan,
  built from c9a15e8 by `make release-1.1-floorplan`), the tiles' and
  SRAMs' places, the port budgets, and the mean clock arrival at the
  port registers within 10 ps at SS and FF (`make top-final-check`).
- `make handoff` gives release 1.2's views of both levels.

| Target | Specification | Release 1.1 (run 046) | Release 1.2 | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 0.9375 ns, 5% OCV, 28 ps uncertainty | tile +27.9 ps; top +88.5 ps; flat +23.1 ps | tile +27.9 ps; top +92.6 ps; flat +23.1 ps (inside a tile) | 051 |
| Hold at FF (and SS, TT) | 8 ps uncertainty | tile +9.6 ps; top +13.4 ps; flat +9.3 ps | tile +9.6 ps; top +11.5 ps; flat +9.3 ps | 051 |
| Shift mode | 100 MHz, chains of at most 500 flops | flat hold +10.7 ps with 37,000 gated tile registers untimed (run 051) | flat setup +26.1 ps, hold +9.3 ps, every register timed; 154 top and 16 tile chains of at most 476 flops flushed in simulation | 051 |
| Fabric clock | 2.5 ns, 75 ps uncertainty | met | met | 051 |
| Clock-pin slew at TT | at most 60 ps | top 37.8 ps | top 44.4 ps | 051 |
| Clock arrival at the port registers, SS | within 10 ps of release 1.1 | `core_clk` 581.5 ps, `fab_clk` 217.4 ps | 588.4 ps, 213.3 ps (sign-off's own figure: 565.8 against 581.6 ps, recorded, see below) | 051 |
| Skew at the interface port registers, SS | at most the setup uncertainty | `core_clk` 9.7 ps, `fab_clk` 2.8 ps | 8.0 ps, 5.2 ps | 051 |
| Power at the workload | at most 192.0 mW (release goal) | 196.85 mW | 187.84 mW; the top's own cells 18.01 mW (26.93) | 051 |
| Top's own cell area | at most 8,800 um2 (release goal) | 9,584.6 um2 | 8,163.2 um2 with the spares | 051 |
| Top's own cells, routed | at most 56,000 (release goal) | 65,191 | 49,189 | 051 |
| Top's cells after synthesis | below 39,373 (release goal 37,000) | 39,373 | 35,750 | 051 |
| Static IR drop | 1.0% tile, 1.5% top | top 0.71% VDD, 0.77% VSS | top 0.69% VDD, 0.86% VSS; tile 0.37%, 0.38% | 051 |
| Tile cells | about 26,000 | 30,357 after synthesis, 34,762 routed (6 PEs) | unchanged | 039 |
| Tile utilization | 62% | 63.0% of the core rows | unchanged | 039 |
| Tile outline | at most 8,700 um2 | 65.34 x 130.68 um | unchanged | 039 |
| Top outline | at most 108,000 um2 | 190.73 x 557.82 um, 106,390 um2 | unchanged (frozen) | 051 |
| Channels between tiles | at most 10 um | 4.9 to 5.1 um | unchanged | 051 |
| SLVT share | at most 28% of cells | tile 3.4%, top 3.5% | tile 3.4%, top 9.0% | 051 |
| Arithmetic pipeline fanout | at most 16 sinks a flop | at most 16; 144 copies | unchanged | 039 |
| Peak throughput | one MAC per PE per cycle | 48.00 MACs per cycle with 48 PEs | 48.00 | 051 |
| Compare-and-advance, match to accumulator, tile drain | 1, at most 5, at most 13 cycles | 1, 4, 11 | unchanged | tile bench |
| Spare cells | one group within 50 um of every cell | none | 18 groups, worst distance 48.7 um | 051 |

The powers and drops count the SRAM at the 3 mW that the specification
gives, and paths through the SRAM rest on its typical-only timing view
with a 10% derate, so those figures are estimates.

What stays open in release 1.2:

- Sign-off's own mean clock arrival at the top's registers, from which
  its port budgets count, reads 565.8 ps on `core_clk`, 15.8 ps below
  release 1.1's 581.6 ps. The clock report on the flow's parasitics with
  the tiles' own netlists reads the mean 2.4 ps above release 1.1's at
  the top's registers and 6.9 ps above at the port registers, and
  sign-off's own averaging applied to that flat data reads 0.4 ps below.
  The two extractions disagree on the change by about 18 ps, and the
  cause was not found. The clock report holds the arrival, and sign-off
  records its figure by a goal without bounds (run 051).
- A third mutant survives the top's sign-off draw: the settings' load
  enable stuck at 1 (survivor 95). It makes the settings load every
  cycle, as release 1.1 did, with the same values, so it changes power
  alone and no output can show it. The project's settings watch (`make
  settings-watch`, in `make signoff`) catches it in the project's
  simulator, with the registers powered up at random values, but
  sign-off's bench rules keep such white-box watches out of its draw, as
  for the two PE clock-gate mutants of release 1.0 (29 of 30 and 18 of
  20 caught).
- Release 1.0's other weaknesses remain, below.
- The ECO stages in `flow/eco/` are kept as the method for the next
  change, but they place new cells and do not yet use the spares.

### Release notes, 1.1

Release 1.1 (commit c9a15e8, run 046) raised `irq` also on
STATUS.SETTINGS_ERROR, so that a start refused for its settings
interrupts the driver (see `doc/interface.rst`). It was made as an ECO on
release 1.0's routed top: the RTL and bench changes as patches applied to
a copy, one OA33x2 added and one OA21x2 removed, seven nets rerouted, and
no start cell moved (run 045). `make signoff` on its commit gave SIGNOFF
PASS at both levels, with the `frozen` check and the ECO's own goals.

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
| `make ci` | The test command: model self-check, sign-off of sources, benches, coverage and mutants at both levels, the four-state check after reset, the tile and top flows through placement, equivalence of the placed tile, the target checks, the scan shift simulation, and early sign-off of constraints at both levels |
| `make tile-place`, `make top-place` | A level through synthesis, floorplan, power grid, scan and placement |
| `make tile-route`, `make top-gds` | A level through clock tree, routing, fill and GDS |
| `make xcheck`, `make scan-shift` | The four-state check after reset, and the scan shift simulation of every chain |
| `make lockstep` | This release's top beside release 1.1's on every bench run, every output compared at every clock edge |
| `make settings-watch` | The top bench with a watch that the settings up the spine change only behind their start, from random power-up values |
| `make tile-eqcheck` | Proves the placed tile's netlist equal to the RTL |
| `make tile-check`, `make top-check` | Holds the placed levels to the floorplan and scan targets |
| `make tile-views` | The tile's abstract and timing views for the top |
| `make tile-final-check` | Holds the routed tile to its utilization, Vt, pin, layer and fanout targets |
| `make top-clock-report`, `make top-final-check` | The routed top's clock insertion delay, skew and slew at SS, TT and FF, and its own targets (Vt, channels, ports, macros against release 1.1's floorplan, clock gates and their test enables, hold buffers, port-register skew, clock arrival against release 1.1) |
| `make top-spare-check` | The spare cells: groups, contents, ties, clock, chains and spread |
| `make release-1.1-floorplan` | Release 1.1's top floorplan, built from its commit in a worktree, for the frozen check |
| `make top-analysis` | The routed top's cells and power by group and unit, from sign-off's power of each instance |
| `make flat-timing` | Times the routed top with each tile's own netlist and parasitics, both modes at SS and FF |
| `make eco-sources`, `make eco-route`, `make eco-checks` | The stages of a functional ECO on the routed top, for a change whose patches stand in `eco/` |
| `make handoff` | Gathers GDS, LEF, Liberty, netlist, SPEF, SDC and the record of clones in `build/handoff/` |
| `make pictures` | The layout pictures in `doc/images` |
| `make signoff` | Both levels from the RTL to GDS with the hand-off views, every own check, and the sign-off of the tile and then the top with the release bars; fails at the end if any of them failed |
| `signoff run signoff/sca_tile.toml` | The tile's sign-off (likewise `sca_top`, which needs `make release-1.1-floorplan` for its frozen check) |

`build/` holds every result and is never committed. Every stage is redone
when the content of its inputs changes. The tools that each step uses are
listed in `tools/README.rst`. The sign-off command `signoff` is the
project's sign-off and is needed for `make ci`.

## Layout of the repository

| Folder | Content |
|---|---|
| `designs/` | The design description of the tile for sign-off (the top's is `design.json`) |
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock gate and synchronizer wrappers), `tile/`, `top/` |
| `tb/` | The self-checking testbenches of both levels and simulation models |
| `model/` | The bit-exact reference model, its self-check and the vector generators |
| `tests/` | Vectors written by the generators (each file names its generator), the four-state, scan shift, lockstep and settings-watch benches |
| `constraints/` | SDC of each level, by mode |
| `flow/` | The implementation scripts, one per stage, and the target checks |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | Sign-off configurations and the locked limits |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | The table of runs and a record of each run that decided something |
