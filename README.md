# Iguana-SCA

Iguana-SCA is a sparse convolution array for FP8 (E4M3) data on ASAP7 at
1,066.67 MHz, and at 1,200 MHz as a second grade. Eight tiles of six
processing elements each compute one output position for six output
channels, output-stationary, by merging
sorted fibers of nonzero weights and activations and adding the matched
products exactly into 50-bit accumulators. The top holds the eight fiber
SRAMs (256 x 128), their feeders and the register spine between two rows
of four tiles, with an AHB-Lite control port and two AXI4-Stream ports on
its south edge. The tile (`sca_tile`) is hardened once and placed eight
times in the top (`sca_top`).

![The routed top: eight tiles in two rows around the spine of SRAMs, with the clock trunk up the spine's centre line](doc/images/sca_top.png)

The picture is the routed top of release 1.5 (runs 059 and 061), drawn
with its cells, the tiles and SRAMs outlined, and the clock trunk's wires
alone: the thin line up the spine's centre (`make pictures`).
`doc/images/sca_tile.png` shows the routed tile of run 039,
`doc/images/sca_top_eco.png` release 1.3's change around its spare gate,
and `doc/images/sca_tile_1200.png` and `doc/images/sca_top_1200.png` release
1.6's 1,200 MHz grade (run 068, `make GRADE=1200 pictures`).

## Status

**Release 1.6** adds the 1,200 MHz grade, `sca_tile_1200` and
`sca_top_1200`: the same RTL and testbench hardened with `core_clk` at
0.8333 ns (1,200.05 MHz), beside **release 1.5**, whose levels `sca_tile`
and `sca_top` stay byte for byte as they were (specification, The
1,200 MHz grade). `make signoff` signs off all four levels in one
command, each with `--release`, with every own check of both grades and
the digest of release 1.5's netlists and layouts. `make THREADS=8 signoff` on a clean clone of commit b87d25a gave
SIGNOFF PASS with `--release` at `sca_tile`, `sca_top`, `sca_tile_1200`
and `sca_top_1200` (28, 31, 28 and 30 checks, `record` included), every
own check of both grades, release 1.5's digest equal and both clock
agreements 55 of 55, and ended with exit 0 in 3 h 39 min (run 069). The
figures below come from that commit (runs 061 and 068 for the layouts,
which the release run rebuilt byte for byte). `signoff/pending` is
empty.

Release 1.6's grade, from the first pass (runs 062 to 065) to closure:

- The first pass needed no RTL change: with synthesis aimed at the new
  period the tile placed at +20.0 ps before timing repair (run 063).
- The tile's fanout rule (run 066). Setup repair after the clone stage
  rebuilt cones of logic whose cells read two product registers in more
  places (20 and 18 sinks against 16). The grade's setup repair after
  that stage now rebuilds no cones and copies no gates
  (`TILE_CLONE_FANOUT_KEPT`); every arithmetic pipeline register drives
  16 sinks or fewer on the routed tile.
- The top's clock plan (run 067). The grade's leaf clock trees came out
  of the tree builder with stronger buffers, which took 30 to 52 ps off
  the port registers' clock at SS and 8 to 22 ps at FF, while the trunk
  and the Vt were unchanged. Short chains of `BUFx2` and `BUFx4` ahead of
  `core_clk`'s interface port registers now put their mean on release
  1.5's references at both corners, so both grades share one clock plan.
  The clock nets into the tiles route at the default rule, because the
  tree's non-default rule overflowed a tile's clock pin by one track in
  three of six trial layouts. The plan was committed (c5161cc) before
  the released top was laid out, and that top's DEF is the plan's trial
  layout, byte for byte.
- The top keeps 65 ps of setup for a spare fix, which is an x2 spare gate
  at the 50 um reach on a `core_clk` path; x1 spares serve `fab_clk`
  paths.

| Target | Specification | Release 1.5 (`sca_tile`, `sca_top`; run 061, commit ae43625) | Release 1.6 grade (`sca_tile_1200`, `sca_top_1200`; run 068) |
|---|---|---|---|
| Core clock | 0.9375 ns (release 1.5), 0.8333 ns (grade); 5% OCV, 28 ps uncertainty | 1,066.67 MHz | 1,200.05 MHz |
| Setup at SS | top at least 65 ps (goal) | tile +27.9 ps; top +106.4 ps; flat +23.1 ps | tile +21.4 ps; top +82.2 ps; flat +15.8 ps (flow's wires) |
| Hold at FF | 8 ps uncertainty | tile +9.6 ps; top +5.6 ps; flat +5.6 ps | tile +10.0 ps; top +5.2 ps; flat +5.2 ps (flow's wires) |
| Hold cells in the top | at most 900 (target check) | 635 | 735 |
| Clock arrival at the port registers (late mean) | within 10 ps of the references at SS and FF | `core_clk` 572.0 / 364.0 ps, `fab_clk` 202.5 / 128.8 ps | `core_clk` 568.4 / 367.4 ps, `fab_clk` 203.1 / 125.9 ps |
| Clock arrival at the top's registers (late mean) | within 10 ps of the references at SS and FF | `core_clk` 574.9 / 368.8 ps | `core_clk` 561.3 / 364.1 ps (reference 569.2 / 361.5) |
| Register fanout in the tile's pipelines | at most 16 sinks | met | met (1,534 registers) |
| Power at the workload | grade: tile at most 17.5 mW, top at most 213.0 mW (goals) | tile 15.22 mW; top 187.53 mW | tile 17.11 mW; top 208.48 mW |
| Static IR drop | 1.0% tile, 1.5% top | tile 0.38%, top 0.94% | tile 0.36% VDD, 0.43% VSS; top 0.91% VDD, 0.81% VSS |
| Die | tile at most 8,700 / 9,400 um2, top at most 108,000 / 115,000 um2 | tile 65.34 x 130.68 um, top 190.73 x 557.82 um | tile 64.80 x 129.60 um, top 189.65 x 553.50 um |
| Cells (placed), cell area | grade goals: tile 35,100 and 5,260 um2; top 47,600 and 8,110 um2 | tile 34,762 and 5,204.9 um2; top 46,542 and 7,919.6 um2 | tile 33,521 and 5,165.2 um2; top 46,547 and 7,974.8 um2 |
| SLVT share | at most 28% | tile 3.4%, top 9.1% | tile 6.1%, top 13.0% |
| Peak throughput | one MAC per PE per cycle | 48 MACs a cycle, 51.2 GMAC/s | 48 MACs a cycle, 57.6 GMAC/s |

The powers and drops count the SRAM at the 3 mW that the specification
gives, and paths through the SRAM rest on its typical-only timing view
with a 10% derate, so those figures are estimates.

What stays open in release 1.6:

- The top's registers reach `core_clk` 7.9 ps before their reference at
  SS, inside the 10 ps band with 2.1 ps to spare: the grade's trees are
  faster at SS everywhere, and only the port registers are aimed.
- The `core_clk` port registers sit 5.4 ps late at FF against 0.3 ps
  early at SS: added buffer delay grows at FF by about 0.6 of its SS
  value, so no chain centres both corners.
- Sign-off's port skew of `core_clk` at SS is 40.2 ps against 41.7 ps
  (5% of the period): a register of level 2's weight feeder arrives
  40.2 ps after the mean of the 253 port registers. The top's scan port
  registers are the widest in the flow's own report (late arrivals from
  about 532 to 603 ps at SS).
- `fab_clk` needs no delay stage on the grade only because the tree
  builder gives its registers four levels; the clock tree stage stops at
  any other depth.
- Sign-off's equivalence check rests 60 of the grade tile's compare
  points (the drain's `s3_high`) on random cycles, as on release 1.5's
  tile; the project's own equivalence check proves both grade netlists.
- Carried over from release 1.5 (below): the top's hold margin at FF of
  a few picoseconds, the hold cells that setup repair puts in before
  routing, the trunk rule held by routing again, the two extractions,
  the bench items of release 1.3, the spare search by simulation, the x1
  spare fix cost, the mutant survivors 14, 91 and 95, and release 1.0's
  weaknesses.

### Releases

Each release's layouts and views rebuild from its own commit with `make
handoff`, and its sign-off verdict stands in its run record. The lock
now holds release 1.3's RTL and testbench, so a release before 1.3
differs from it, and its `make signoff` no longer reaches SIGNOFF PASS
here; its record is the run named.

| Release | Commit | What it is | Verdict | Rebuild of layouts and views |
|---|---|---|---|---|
| 1.0 | 6c56acb | The first layout of both levels | run 044 | `git worktree add ../iguana-1.0 6c56acb && cd ../iguana-1.0 && make handoff` |
| 1.1 | c9a15e8 | 1.0 with `irq` also on SETTINGS_ERROR, as an ECO on 1.0's routed top | run 046 | `git worktree add ../iguana-1.1 c9a15e8 && cd ../iguana-1.1 && make handoff` |
| 1.2 | c19d119 | The top laid out anew for power and area, with spares; 1.1's function | run 051 | `git worktree add ../iguana-1.2 c19d119 && cd ../iguana-1.2 && make handoff` |
| 1.3 | 5360ab9 | 1.2 with `irq` also on WRITE_IGNORED, on one spare gate in metal alone | run 054 | `git worktree add ../iguana-1.3 5360ab9 && cd ../iguana-1.3 && make handoff` |
| 1.4 | 5386369 | The top laid out anew with a rebuilt clock trunk and its SPEF extracted as sign-off extracts; 1.3's function | run 057 | `git worktree add ../iguana-1.4 5386369 && cd ../iguana-1.4 && make handoff` |
| 1.5 | ae43625 | The top laid out anew with hold repaired on the routed top's extraction and a delay stage on `fab_clk`; 1.3's function | runs 061, 064 | `make handoff` at ae43625, or at release 1.6's commit, which builds the same files (digest) |
| 1.6 | b87d25a | Release 1.5's levels unchanged, with the 1,200 MHz grade `sca_tile_1200` and `sca_top_1200` (the same RTL at 0.8333 ns) | runs 068, 069 | `make handoff` (both grades; and `make signoff`), here or in `git worktree add ../iguana-1.6 b87d25a` |

### Release notes, 1.5

- The cause (run 058). Release 1.4's 3,679 hold buffers came from the
  repair in func (3,401), setup repair (175) and the pass with
  `scan_en` free (103). Run 056 had read the log's order as 3,401 from
  the shift pass; the kit's SDFH cells check hold on SI in either mode,
  so the func repair already timed the scan hops. By the pin that they
  feed, 38% sat on D pins behind logic, 23% on the input ports' D pins,
  13% on SRAM inputs and 17% on scan hops, no class of hop over 7%. On
  sign-off's wires 1,403 of the 1,812 ends behind them meet hold without
  any buffer: the repair ran on the placement's and global routes'
  estimates, which put the clock about 20% later than the extracted
  wires, and the skews and the derate grew with it. The input ports need
  their delay, since the budget's minimum input delay of 0 counts from a
  register near the mean arrival that shares no clock path with them.
- Hold (specification, Release 1.5). Hold is repaired once, after
  detailed routing, on OpenROAD's extraction of the routed top
  (`flow/top/hold_eco.tcl`), with 5 ps of margin, the kit's delay cells
  HB1 to HB4 freed for it, the new cells legalized with every other cell
  held, and only the changed nets routed again. The router's hold repair
  pads every end near the margin unless told not to, which took 2,663
  cells where about 700 were needed; the tool layer turns that off. The
  derivation gave about 690 cells, and the target check's bound is 900.
- `fab_clk`. The tree builder gave its registers three buffer levels
  below the tap, where the references count four. A held stage of the
  trunk's buffer now stands between the tap and the tree, put in once the
  builder has built every tree from release 1.4's inputs, and the clock
  tree stage counts the levels (4) and stops on another count. Other
  ways moved the builder's trees for `fab_clk` and for `core_clk`'s taps 0
  and 1 by 14 to 36 ps (run 059).
- Trunk spacing. `make top-trunk-spacing` holds every other shape on M6
  and M7 at least 0.288 um from the trunk, the design's own rule, which
  sign-off's routing check does not measure (it holds the rule's nets to
  the LEF's spacing). Release 1.4's layout fails it in 88 places where
  the router wrote the rule as a taper. The trunk's nets are now routed
  first, and where the check fails on the routed DEF they and the nets
  beside them are routed again, for up to three rounds.
- Scan chains. `flow/scan_trace.py` traces every chain in the routed
  netlist from `scan_in` through SI and QN to `scan_out`; the scan shift
  check, the spare check, the target check's chain items and the
  hand-off (`sca_top_chains.txt`, `sca_tile_chains.txt`) read the traced
  lists. Release 1.5's chains are release 1.4's, flop for flop: nothing
  is stitched again, since the scan hops were not the cause.
- The tile is release 1.3's, byte for byte, with the router's
  extraction. Run 060 measured it against OpenROAD's: 8.8% less
  capacitance, view arcs within 1 ps on average and 14.3 ps at most; the
  integration notes give the figures.
- The interface. `fab_clk` reaches its port registers 17.6 ps later at
  SS and 11.9 ps later at FF than in release 1.4, and the input ports'
  hold arcs grow by about 54 ps at SS now that they carry no padding; the
  integration notes give every group's change against release 1.4's
  views.

| Target | Specification | Release 1.4 (run 057) | Release 1.5 | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 0.9375 ns, 5% OCV, 28 ps uncertainty; top at least 65 ps (release goal) | tile +27.9 ps; top +112.8 ps; flat +23.1 ps | tile +27.9 ps; top +106.4 ps; flat +23.1 ps | 061 |
| Hold at FF (and SS, TT) | 8 ps uncertainty | tile +9.6 ps; top +11.0 ps; flat +9.3 ps | tile +9.6 ps; top +5.6 ps; flat +5.6 ps | 061 |
| Shift mode | 100 MHz, chains of at most 500 flops | top setup +3,552.2 ps; flat hold +9.3 ps; 154 top chains flushed | top setup +3,505.4 ps; flat hold +5.6 ps; 154 top chains flushed on the traced lists | 061 |
| Hold cells in the top | designed: at most 900 (target check, derived 687) | 3,679, over release 1.4's bound of 3,600 | 635 (174 from setup repair, 461 from hold repair) | 061 |
| Clock arrival at the port registers (clock report, late) | within 10 ps of the derived reference at SS and FF | `core_clk` 573.5 ps (568.7), `fab_clk` 184.9 ps (203.2, missed) at SS; 365.3 (362.0) and 116.9 (126.7) at FF | `core_clk` 572.0 ps, `fab_clk` 202.5 ps at SS; 364.0 and 128.8 ps at FF | 061 |
| Clock arrival, sign-off's own mean (middle), SS | `core_clk` at most 546.0 ps, `fab_clk` at most 210.7 ps (release goals) | `core_clk` 536.0 ps, `fab_clk` 172.8 ps | `core_clk` 536.1 ps, `fab_clk` 189.5 ps | 061 |
| Hand-off against sign-off, mean arrival | within 3 ps; each trunk net within 0.5 ps | 0.0 ps on both clocks and every trunk net | 0.0 ps on both clocks and every trunk net | 061 |
| Trunk and tap input slew at SS | at most 70 ps on both extractions | 16 to 46 ps | at most 46.4 ps | 061 |
| Trunk spacing (own rule) | no other shape within 0.288 um on M6 and M7 | 88 pairs (found by this release's check) | none | 061 |
| Clock-pin slew at TT | at most 60 ps | top 47.6 ps | top 47.6 ps | 061 |
| Power at the workload | at most 187.7 mW (release goal) | 187.70 mW | 187.53 mW | 061 |
| Top's own cell area, placed cells | at most 8,030 um2 and 47,120 (release goals) | 8,178.1 um2, 49,640 | 7,919.6 um2, 46,542 | 061 |
| Static IR drop | 1.0% tile, 1.5% top | top 0.87% VDD, 0.97% VSS; tile 0.37%, 0.38% | top 0.87% VDD, 0.94% VSS; tile 0.37%, 0.38% | 061 |
| Tile | about 26,000 cells, 62%, at most 8,700 um2 | release 1.3's, byte for byte | release 1.3's, byte for byte | 061 |
| Top outline | at most 108,000 um2 | 190.73 x 557.82 um | unchanged (frozen) | 061 |
| SLVT share | at most 28% of cells | tile 3.4%, top 9.1% | tile 3.4%, top 9.1% | 061 |
| Peak throughput | one MAC per PE per cycle | 48.00 MACs per cycle with 48 PEs | 48.00 | 061 |
| Spare cells | one group within 50 um of every cell | 18 groups whole, worst distance 48.6 um | 18 groups whole, worst distance 48.6 um | 061 |

The powers and drops count the SRAM at the 3 mW that the specification
gives, and paths through the SRAM rest on its typical-only timing view
with a 10% derate, so those figures are estimates.

What stays open in release 1.5:

- Setup repair on the placement's estimate still puts in about 170 hold
  cells before routing, 122 of them at SRAM inputs, whose ends reach
  sign-off about 30 ps past the margin (run 059). The hold repair on the
  extraction cannot take them back.
- The top's hold slack at FF is +5.6 ps on sign-off's wires, the 5 ps
  margin of the repair and little more.
- The delay stage on `fab_clk` relies on the tree builder giving the
  tree that it gave release 1.4 from the same inputs. The clock tree
  stage stops if the levels change, but the arrival then needs a new
  derivation.
- The trunk keeps its rule only because it is routed again where the
  spacing check fails; the router alone wrote it as a taper at 80 to
  140 um of wire in some layouts (run 059).
- The router's own extraction, still used within the flow's stages and
  for the tile's SPEF, differs from OpenROAD's (runs 055, 060). Which is
  nearer silicon was not judged.
- Carried over from release 1.4: the bench items of release 1.3, the
  spare search by simulation, an x1 spare fix costing more than the worst
  setup slack, the three mutant survivors (14, 91 and 95), and release
  1.0's weaknesses (below).

### Release notes, 1.4

- The change (`doc/specification.rst`, Clock trunk and Release 1.4).
  Release 1.3's hand-off and its sign-off read `core_clk` 16.2 ps apart
  at the top's registers, and the trunk's inputs saw slews of up to
  103 ps at SS on sign-off's wires. The trunk now runs on M7 at the
  layer's own width, with no other wire within 0.288 um on M6 and M7, a
  layer range of its own (M6 to M7) and repeaters on runs over 110 um,
  so that no `core_clk` wire between two trunk buffers is over 68 um
  (`fab_clk`'s single run is 107 um). Its buffers
  are BUFx16f in SLVT, held on their sites on the spine's centre line.
  `flow/top/trunk_wires.py` lists each trunk net's wire by layer and
  width after finishing and fails on wire off the rule.
- The extraction. A wide rule was tried first: the platform's
  extraction rules give M6 and M7 at 0.032 um alone, and sign-off's
  extraction read a 0.16 um trunk net at five times the resistance that
  the router's did (run 055). On the layer's own width the trunk's runs
  carry no coupling, but the router's extraction still read about 20%
  less ground capacitance on them than sign-off's, which kept the two
  about 10 ps apart at the registers. The top's SPEF is therefore
  extracted by OpenROAD with the platform's rules and cut resistances
  (`flow/top/extract.tcl`), as sign-off extracts it. The views, the flat
  timing, the clock report and the hand-off read it.
- The agreement (`make clock-agreement`, in `make signoff` after the
  top's sign-off run). On the layout that is signed, every trunk net's
  wire delay and both clocks' mean arrivals (middle of early and late)
  are equal on the hand-off SPEF and sign-off's, and the trunk's input
  slews are 16 to 46 ps at SS. The check fails 16 items on release 1.3's
  layout (16.2 ps) and stops on a missing SPEF (runs 055, 056).
- The arrival. Sign-off's mean arrival fell to 536.0 ps on `core_clk`
  (release 1.3: 565.8 ps, goal at most 565.8) and to 172.8 ps on
  `fab_clk` (200.7 ps, goal at most 210.7). The reference arrivals that
  the port budgets count from are those that the specification derives
  for the new trunk, and the integration notes give them with what an
  integrator must redo. `core_clk` lands within 8 ps of them at SS and
  FF. `fab_clk` lands 18 ps early at SS (a listed miss, below).
- Timing. Repair now aims at 70 ps of setup slack, and hold repair keeps
  it, because with no margin hold buffers on the stem of
  `m_axis_tready` took the top to +41.1 ps at sign-off, under the goal's
  65 ps (run 056).
- Sources. `rtl/` and `tb/` hold release 1.3's change, as the lock does,
  and `eco/rtl.patch`, `eco/tb.patch`, `signoff/sca_top_eco.toml` and
  the ECO steps left CI, `make signoff` and `make handoff`. The ECO
  stages and the spare mapping stay for a later change (specification, A
  later change). `make lockstep` is retired: sign-off's `equiv` and
  `rtl` prove the netlist against the locked RTL.
- The tile is release 1.3's, byte for byte (`make tile-release-check`
  builds release 1.3's tile from its commit and compares the DEF, GDS
  with its dates left out, netlist, SPEF, clones and views).

| Target | Specification | Release 1.3 (run 054) | Release 1.4 | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 0.9375 ns, 5% OCV, 28 ps uncertainty; top at least 65 ps (release goal) | tile +27.9 ps; top +92.6 ps; flat +23.1 ps | tile +27.9 ps; top +112.8 ps; flat +23.1 ps | 057 |
| Hold at FF (and SS, TT) | 8 ps uncertainty | tile +9.6 ps; top +11.5 ps; flat +9.3 ps | tile +9.6 ps; top +11.0 ps; flat +9.3 ps | 057 |
| Shift mode | 100 MHz, chains of at most 500 flops | top setup +3,562.6 ps; flat hold +9.3 ps; 154 top chains flushed | top setup +3,552.2 ps; flat hold +9.3 ps; 154 top chains flushed | 057 |
| Clock arrival, sign-off's own mean (middle), SS | `core_clk` no later than 1.3's, `fab_clk` within 10 ps of it (release goals) | `core_clk` 565.8 ps, `fab_clk` 200.7 ps | `core_clk` 536.0 ps, `fab_clk` 172.8 ps | 057 |
| Hand-off against sign-off, mean arrival | within 3 ps; each trunk net within 0.5 ps (release) | `core_clk` +16.2 ps, `fab_clk` +1.2 ps; trunk nets up to +6.7 ps | 0.0 ps on both clocks and every trunk net | 057 |
| Trunk and tap input slew at SS | at most 70 ps on both extractions (release) | up to 103.3 ps on sign-off's wires | 16 to 46 ps | 057 |
| Clock arrival at the port registers (clock report, late) | within 10 ps of the derived reference at SS and FF (release) | `core_clk` 588.4 ps, `fab_clk` 213.3 ps at SS | `core_clk` 573.5 ps (derived 568.7), `fab_clk` 184.9 ps (derived 203.2, missed) at SS; 365.3 (362.0) and 116.9 (126.7) at FF | 056 |
| Clock-pin slew at TT | at most 60 ps | top 44.4 ps | top 47.6 ps | 057 |
| Power at the workload | at most 192.0 mW (release goal) | 187.84 mW | 187.70 mW | 057 |
| Top's own cell area, routed cells | at most 8,800 um2 and 56,000 (release goals) | 8,163.2 um2, 49,189 | 8,178.1 um2, 49,640 | 057 |
| Hold buffers in the top | at most 3,600 (target check) | 3,214 | 3,679, missed | 056 |
| Static IR drop | 1.0% tile, 1.5% top | top 0.69% VDD, 0.86% VSS; tile 0.37%, 0.38% | top 0.87% VDD, 0.97% VSS; tile 0.37%, 0.38% | 057 |
| Tile | about 26,000 cells, 62%, at most 8,700 um2 | 30,357 cells after synthesis, 63.0% of the core rows, 65.34 x 130.68 um | release 1.3's, byte for byte | 057 |
| Top outline | at most 108,000 um2 | 190.73 x 557.82 um | unchanged (frozen) | 057 |
| SLVT share | at most 28% of cells | tile 3.4%, top 9.0% | tile 3.4%, top 9.1% | 057 |
| Peak throughput | one MAC per PE per cycle | 48.00 MACs per cycle with 48 PEs | 48.00 | 057 |
| Spare cells | one group within 50 um of every cell | 17 groups whole, one AO21x1 used in group 7 | 18 groups whole, worst distance 48.6 um | 057 |

The powers and drops count the SRAM at the 3 mW that the specification
gives, and paths through the SRAM rest on its typical-only timing view
with a 10% derate, so those figures are estimates.

What stays open in release 1.4 (`signoff/pending` lists the first two
as three items of the target check under the project's own keys, and
`make top-final-check` prints them as open):

- `fab_clk` reaches its registers 18 ps before its derived reference at
  SS (184.9 against 203.2 ps at the port registers), outside the target
  check's 10 ps band, and 9.8 ps before it at FF. The trunk to the
  fabric tap lands within 1 ps of the plan; the tree builder gave the
  tree below the tap three levels where release 1.3's had four, and the
  derivation took release 1.3's trees as staying. With the tap left to
  legalization the tree had five levels and `fab_clk` arrived 21 ps late
  of the reference (run 056). With a repeater on the fabric run as well
  it arrived 31 ps late of the derived middle (run 055). The integration
  notes give the layout's figures.
- The top has 3,679 hold buffers against the target check's 3,600, set
  in release 1.2 from its 3,214. Nearly all are on scan inputs between
  gated and free registers, and layouts of the same netlist gave 3,640
  to 3,917, release 1.3's own scripts the most (run 056).
- The hand-off SPEF and sign-off agree because both now come from
  OpenROAD's extraction. The router's own extraction, which the flow
  still uses within its stages, reads about 20% less ground capacitance
  on the trunk's isolated M7 runs, 10 ps at the registers (run 055).
  Which of the two is nearer silicon was not judged.
- The bench forces the START that meets DONE but not a setting written
  in that edge. The locked bench's fabric reset task checks `irq` at the
  reset's third edge before that edge's update, so it would fail a
  correct design whose `irq` is high when the reset comes. No run
  reaches that case (run 053).
- The spare search is by simulation (run 053). A fix on an x1 spare at
  the reach costs 120 to 150 ps (specification, Spare cells), which the
  top's worst setup slack of 112.8 ps does not hold, so a `core_clk` fix
  needs a nearer group or an x2 gate.
- Three mutants survive the top's sign-off draw: the two PE clock-gate
  mutants of release 1.0 and the settings' load enable stuck at 1
  (survivor 95) of release 1.2. Each changes power alone, and the
  project's white-box watches catch them in its own simulator (`make
  settings-watch` for survivor 95), but sign-off's bench rules keep
  such watches out of its draw.
- Release 1.0's other weaknesses remain, below.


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
| `make ci` | The test command: model self-check, sign-off of sources, benches, coverage and mutants at both levels, the four-state check after reset, the tile and top flows through placement, equivalence of the placed tile, the target checks, the scan shift simulation, and early sign-off of constraints at both levels |
| `make tile-place`, `make top-place` | A level through synthesis, floorplan, power grid, scan and placement |
| `make tile-route`, `make top-gds` | A level through clock tree, routing, fill and GDS; the top's SPEF comes from OpenROAD's extraction, and its finishing lists the clock trunk's wires (`6_final_trunk.txt`) |
| `make xcheck`, `make scan-shift` | The four-state check after reset, and the scan shift simulation of every chain |
| `make settings-watch` | The top bench with a watch that the settings up the spine change only behind their start, from random power-up values |
| `make tile-eqcheck` | Proves the placed tile's netlist equal to the RTL |
| `make tile-check`, `make top-check` | Holds the placed levels to the floorplan and scan targets |
| `make tile-views` | The tile's abstract and timing views for the top |
| `make tile-final-check` | Holds the routed tile to its utilization, Vt, pin, layer and fanout targets |
| `make top-clock-report`, `make top-final-check` | The routed top's clock insertion delay, skew and slew at SS, TT and FF, and its own targets (Vt, channels, ports, macros against release 1.1's floorplan, clock gates and their test enables, hold buffers, port-register skew, clock arrival against the derived references) |
| `make clock-agreement` | After the top's sign-off run: each trunk net's wire delay, the trunk's input slews and both clocks' mean arrival on the hand-off SPEF and on sign-off's |
| `make top-eqcheck` | Proves the routed top's netlist equal to the RTL |
| `make tile-release-check` | Builds release 1.3's tile from its commit in a worktree and compares this checkout's tile with it, file by file |
| `make top-spare-check` | The spare cells: groups, contents, ties, clock, chains and spread |
| `make top-trunk-spacing` | The clock trunk's own spacing rule on the routed top: every other shape on M6 and M7 at least 0.288 um from the trunk |
| `make top-hold-classes` | The routed top's hold cells by the repair that made them and the pin that they feed, with their ends timed (`HOLD_CORNER`, `HOLD_STAGE`) |
| `make scan-trace-faults` | Faults that the scan chain trace and the target check must catch, on copies of both routed netlists |
| `make release-1.1-floorplan` | Release 1.1's top floorplan, built from its commit in a worktree, for the frozen check |
| `make top-analysis` | The routed top's cells and power by group and unit, from sign-off's power of each instance |
| `make flat-timing` | Times the routed top with each tile's own netlist and parasitics, both modes at SS and FF |
| `make eco-sources`, `make eco-route` | For a later change: the patched copy of the RTL and bench (patches in `eco/`, none now), and the ECO on this checkout's routed top: synthesis, spare search, rewiring and routing of the changed nets (`ECO_MODE=cells` places new cells instead) |
| `make eco-run-check` | A change's new bench runs (`ECO_RUNS`) on this release's RTL (must fail) and on the patched RTL (must pass) |
| `make eco-checks` | The changed top's own checks: target check, spare check against the ECO's record, equivalence with the patched RTL, flat timing, scan shift, four-state check and the new runs |
| `make eco-picture` | The picture of the change around the used spare |
| `make handoff` | Gathers release 1.5's GDS, LEF, Liberty, netlist, SPEF, SDC, scan chain lists and the record of clones in `build/handoff/`, and the 1,200 MHz grade's in `build/handoff_1200/` |
| `make pictures` | The layout pictures in `doc/images` |
| `make signoff` | Release 1.6: release 1.5's levels and the 1,200 MHz grade's, from the RTL to GDS with the hand-off views, every own check of both grades, the digest check of release 1.5's netlists and layouts, the sign-off of each tile and then its top with the release bars, and the clock agreement on each top's sign-off parasitics; fails at the end if any of them failed |
| `make release-digest-check`, `make release-digest-faults` | Compares the 1,066 MHz levels' synthesis netlists, final DEF and GDS (GDS without dates) with release 1.5's digest in `flow/release-1.5.sha256`, and shows the comparison failing on altered copies |
| `make GRADE=1200 TARGET` | Any target above for the 1,200 MHz grade's levels, in `build/sca_tile_1200` and `build/sca_top_1200`, with the settings of `flow/grade_1200.mk` |
| `make build-1200`, `make signoff-1200` | The 1,200 MHz grade alone: both levels to GDS and views; then its own checks, `signoff run` of `sca_tile_1200` and `sca_top_1200` with the release bars and the clock agreement, failing at the end if any failed |
| `signoff run signoff/sca_tile.toml` | The tile's sign-off (likewise `sca_top`, which needs `make release-1.1-floorplan` for its frozen check; `-D top_build=DIR` names another build of the top) |

`build/` holds every result and is never committed. Every stage is redone
when the content of its inputs changes. The tools that each step uses are
listed in `tools/README.rst`. The sign-off command `signoff` is the
project's sign-off and is needed for `make ci`.

## Layout of the repository

| Folder | Content |
|---|---|
| `designs/` | The design descriptions for sign-off of the tile and of the 1,200 MHz grade's levels (the top's is `design.json`) |
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock gate and synchronizer wrappers), `tile/`, `top/` |
| `tb/` | The self-checking testbenches of both levels and simulation models |
| `model/` | The bit-exact reference model, its self-check and the vector generators |
| `tests/` | Vectors written by the generators (each file names its generator), the four-state, scan shift and settings-watch benches |
| `constraints/` | SDC of each level, by mode |
| `flow/` | The implementation scripts, one per stage, the target checks, the clock agreement check, the ECO stages (`flow/eco/`), the clock arrival study of run 052, the trunk derivation of run 055, the hold derivation of run 058, the tile's extraction study of run 060 and the 1,200 MHz grade's studies of runs 062, 063 and 067 (`flow/study/`); the grade's settings in `flow/grade_1200.mk` |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | Sign-off configurations and the locked limits |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | The table of runs and a record of each run that decided something |
