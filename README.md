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
pictures`). Release 1.3 changes five of its nets around one spare gate,
which `doc/images/sca_top_eco.png` shows (`make eco-picture`).
`doc/images/sca_tile.png` shows the routed tile of run 039.

## Status

**Release 1.3.** Both levels are signed off with nothing open. Release
1.3 raises `irq` also on STATUS.WRITE_IGNORED, as a metal-only ECO on
release 1.2's routed top: one spare AO21x1 is rewired, and every cell,
the clock tree, the scan chains and the abstract stay as release 1.2
has them. `make signoff` on a clean clone of commit 5360ab9 built
the tile, release 1.2's top from its commit c19d119 in a worktree, and
the ECO, ran every own check on the changed top, and then `signoff run
signoff/sca_tile.toml --release` and `signoff run
signoff/sca_top_eco.toml --release` (run 054,
`runs/054-release-1.3.rst`). The pending list `signoff/pending` is
empty. The figures below come from commit 5360ab9 and the runs
named with them (`runs/`, `runs/signoff-*.txt`, `runs/gatesim-*.txt`);
later commits change only `runs/`, the documents and this file.

### Releases

Each release is rebuilt and signed off from its own commit:

| Release | Commit | What it is | Rebuild |
|---|---|---|---|
| 1.0 | 6c56acb | The first layout of both levels | `git worktree add ../iguana-1.0 6c56acb && cd ../iguana-1.0 && make signoff` |
| 1.1 | c9a15e8 | 1.0 with `irq` also on SETTINGS_ERROR, as an ECO on 1.0's routed top | `git worktree add ../iguana-1.1 c9a15e8 && cd ../iguana-1.1 && make signoff` |
| 1.2 | c19d119 | The top laid out anew for power and area, with spares; 1.1's function | `git worktree add ../iguana-1.2 c19d119 && cd ../iguana-1.2 && make signoff` |
| 1.3 | 5360ab9 | 1.2 with `irq` also on WRITE_IGNORED, on one spare gate in metal alone | `make signoff` |

### Release notes, 1.3

- The change (`doc/interface.rst`). `irq` is high while IRQ_EN is 1 and
  any of DONE, ABORTED, SETTINGS_ERROR or WRITE_IGNORED is 1. A START
  that meets a running layer, or the edge that sets DONE, now interrupts
  the driver. A CTRL write while BUSY whose ACCUMULATE or RELU differs
  from the running layer's raises `irq` mid-layer, so the interface asks
  drivers to write CTRL while BUSY as read-modify-write, to clear
  WRITE_IGNORED in the handler and to write START again only once BUSY
  reads 0.
- RTL and bench. `rtl/` and `tb/` stay as release 1.2's. The change is
  `eco/rtl.patch` and `eco/tb.patch`, applied to a copy by `make
  eco-sources`. The bench's new task forces the START that meets DONE,
  writes while BUSY, IRQ_EN alone in a ReLU layer, masking and a fabric
  reset. It runs alone as `+test=ignored` and, since sign-off allows
  twelve runs, after the interrupt checks in `+test=interrupt`. Both fail
  on release 1.2's RTL (292 and 291 errors) and pass on the patched RTL
  (`make eco-run-check`, in CI).
- Spare mapping (run 053). `make eco-route` builds release 1.2's routed
  top from c19d119 in a worktree (`make eco-base`), synthesizes the
  patched RTL with release 1.2's settings, and searches the fewest spare
  gates over the layout's nets (`flow/eco/spare_map.py`). It found the
  new next state of `irq` as one AO21 over the next states of IRQ_EN and
  WRITE_IGNORED and the old next state, and took `spare_7_7`, 77.8 um
  from the four pins it joins. `flow/eco/rewire.tcl` lifts dont_touch on
  that spare alone, rewires it and refuses any change to a cell. The
  router wired the five changed nets on M1 to M6 with no violation, and
  nothing else changed.
- Checks. Sign-off's `frozen` check holds the base layers, ports, pins,
  pin order, outline and clock tree against release 1.2's routed DEF and
  the supply layers M8, M9, V7 and V8, with goals of no cell added,
  removed, moved or resized and at most 8 nets rerouted (5). `make
  eco-spare-check` holds the used spare to the ECO's record and every
  other one tied and dont_touch. The routed netlist is proved equal to
  the patched RTL (`make eco-eqcheck`), flat timing, the scan shift and
  the target check pass as in release 1.2.
- Views. `make handoff` gives release 1.3's views. The LEF and both
  SDC files are release 1.2's byte for byte, and no Liberty value moved
  by more than 0.23 ps, but for one shift-mode table at TT that the
  writer sampled at other slews (run 053). The GDS changes on M1 to M6
  and V1 to V5 alone.
- The clock arrival that sign-off and the flow disagree on was traced
  to the two extractions (run 052). Sign-off's extraction hangs the
  coupling capacitance of a long straight run on one end of it, and the
  trunk's long runs read several picoseconds slower there than on the
  flow's extraction, which spreads it along the wire. Timed on the same
  wires, the flow and sign-off agree at every register within 0.001 ps.
  Moving the flow onto sign-off's extraction would shift the `core_clk`
  port arcs by about 17 ps and fail three of the eight arrival
  comparisons with release 1.1, so it is written up for a later release
  and not made.

| Target | Specification | Release 1.2 (run 051) | Release 1.3 | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 0.9375 ns, 5% OCV, 28 ps uncertainty | tile +27.9 ps; top +92.6 ps; flat +23.1 ps | tile +27.9 ps; top +92.6 ps; flat +23.1 ps | 054 |
| Hold at FF (and SS, TT) | 8 ps uncertainty | tile +9.6 ps; top +11.5 ps; flat +9.3 ps | tile +9.6 ps; top +11.5 ps; flat +9.3 ps | 054 |
| Shift mode | 100 MHz, chains of at most 500 flops | flat setup +26.1 ps, hold +9.3 ps; 154 top chains flushed | the same | 054 |
| Fabric clock | 2.5 ns, 75 ps uncertainty | met | met; the changed path into `irq` +425.5 ps at SS (+505.6) | 053 |
| Clock-pin slew at TT | at most 60 ps | top 44.4 ps | top 44.4 ps | 054 |
| Clock arrival at the port registers, SS | within 10 ps of release 1.1 | `core_clk` 588.4 ps, `fab_clk` 213.3 ps (sign-off's own 565.8 ps, recorded) | unchanged (clock tree frozen) | 054 |
| Power at the workload | at most 192.0 mW (release goal) | 187.84 mW | 187.84 mW | 054 |
| Top's own cell area, routed cells | at most 8,800 um2 and 56,000 (1.2 goals) | 8,163.2 um2, 49,189 | unchanged (no cell added or removed) | 054 |
| ECO size | no cell changed, at most 8 nets rerouted (release goals) | - | 0 cells added, removed, moved or resized; 5 nets rerouted; 1 of 198 spare gates | 054 |
| Static IR drop | 1.0% tile, 1.5% top | top 0.69% VDD, 0.86% VSS; tile 0.37%, 0.38% | the same | 054 |
| Tile | about 26,000 cells, 62%, at most 8,700 um2 | 30,357 cells after synthesis, 63.0% of the core rows, 65.34 x 130.68 um | unchanged, byte for byte | 054 |
| Top outline | at most 108,000 um2 | 190.73 x 557.82 um | unchanged (frozen) | 054 |
| SLVT share | at most 28% of cells | tile 3.4%, top 9.0% | unchanged | 054 |
| Peak throughput | one MAC per PE per cycle | 48.00 MACs per cycle with 48 PEs | 48.00 | 054 |
| Spare cells | one group within 50 um of every cell | 18 groups, worst distance 48.7 um | 17 groups whole, one AO21x1 used in group 7 | 054 |

The powers and drops count the SRAM at the 3 mW that the specification
gives, and paths through the SRAM rest on its typical-only timing view
with a 10% derate, so those figures are estimates.

What stays open in release 1.3:

- Sign-off's own mean clock arrival still differs from the flow's, on
  `core_clk` by 16 to 34 ps, because the two extract the trunk's long
  runs differently (run 052). The clock report on the flow's extraction
  holds the arrival that the port budgets count from, and sign-off's
  figure is recorded by goals without bounds. Which extraction the
  integrator's 10 ps band is held on must be chosen before the flow
  moves to sign-off's.
- The bench forces the START that meets DONE but not a setting written
  in that edge. The locked bench's fabric reset task checks `irq` at the
  reset's third edge before that edge's update, so it would fail a
  correct design whose `irq` is high when the reset comes. No run
  reaches that case, and the new task samples after each edge instead
  (run 053).
- The spare search is by simulation, and the proofs of the routed
  netlist (`make eco-eqcheck`, sign-off's `equiv` and `rtl`) show the
  mapping right. A change that needs more than two gates, a register or
  a reset takes the cell mode (`ECO_MODE=cells`), which is not
  metal-only.
- A fix on an x1 spare at the reach costs 120 to 150 ps (specification,
  Spare cells), more than the top's worst setup slack, so a `core_clk`
  fix needs a nearer group or an x2 gate.
- Three mutants survive the top's sign-off draw: the two PE clock-gate
  mutants of release 1.0 and the settings' load enable stuck at 1
  (survivor 95) of release 1.2. Each changes power alone, and the
  project's white-box watches catch them in its own simulator (`make
  settings-watch` for survivor 95), but sign-off's bench rules keep
  such watches out of its draw.
- Release 1.0's other weaknesses remain, below.

### Release notes, 1.2

Release 1.2 (commit c19d119, run 051) laid out the top anew inside
release 1.1's abstract: clock gates inferred on 10,279 of 11,875
registers, no crosstalk buffering before routing and no buffers kept
from timing-driven placement, small trees behind the gates, and 18
groups of spare cells. Power fell from 196.85 to 187.84 mW, cell area
from 9,584.6 to 8,163.2 um2 and routed cells from 65,191 to 49,189, with
release 1.1's function cycle for cycle (`make lockstep`) and the
integrator's abstract, port budgets and clock arrival kept.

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
| `make ci` | The test command: model self-check, sign-off of sources, benches, coverage and mutants at both levels, the changed top's sources, bench and new runs on both RTLs, the four-state check after reset, the tile and top flows through placement, equivalence of the placed tile, the target checks, the scan shift simulation, and early sign-off of constraints at both levels |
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
| `make eco-base` | Release 1.2's routed top, built from its commit in a worktree, with its tile checked against this checkout's |
| `make eco-sources`, `make eco-route` | The patched copy of the RTL and bench, and the ECO on release 1.2's routed top: synthesis, spare search, rewiring and routing of the changed nets (`ECO_MODE=cells` places new cells instead) |
| `make eco-run-check` | The new bench runs on release 1.2's RTL (must fail) and on the patched RTL (must pass) |
| `make eco-checks` | The changed top's own checks: target check, spare check against the ECO's record, equivalence with the patched RTL, flat timing, scan shift, four-state check and the new runs |
| `make eco-picture` | The picture of the change around the used spare |
| `make handoff` | Gathers release 1.3's GDS, LEF, Liberty, netlist, SPEF, SDC and the record of clones in `build/handoff/` |
| `make pictures` | The layout pictures in `doc/images` |
| `make signoff` | The tile, release 1.2's top and the ECO from the RTL to GDS with the hand-off views, every own check, and the sign-off of the tile and then the changed top with the release bars; fails at the end if any of them failed |
| `signoff run signoff/sca_tile.toml` | The tile's sign-off (likewise `sca_top_eco`, release 1.3's top, which needs `make eco-base` for its frozen check, and `sca_top`, release 1.2's layout built from this checkout, which needs `make release-1.1-floorplan`) |

`build/` holds every result and is never committed. Every stage is redone
when the content of its inputs changes. The tools that each step uses are
listed in `tools/README.rst`. The sign-off command `signoff` is the
project's sign-off and is needed for `make ci`.

## Layout of the repository

| Folder | Content |
|---|---|
| `designs/` | The design descriptions of the tile and of release 1.3's top for sign-off (release 1.2's top is `design.json`) |
| `eco/` | Release 1.3's change: the RTL and bench patches, applied to a copy |
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock gate and synchronizer wrappers), `tile/`, `top/` |
| `tb/` | The self-checking testbenches of both levels and simulation models |
| `model/` | The bit-exact reference model, its self-check and the vector generators |
| `tests/` | Vectors written by the generators (each file names its generator), the four-state, scan shift, lockstep and settings-watch benches |
| `constraints/` | SDC of each level, by mode |
| `flow/` | The implementation scripts, one per stage, the target checks, the ECO stages (`flow/eco/`) and the clock arrival study of run 052 (`flow/study/`) |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | Sign-off configurations and the locked limits |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | The table of runs and a record of each run that decided something |
