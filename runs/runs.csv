run,date,level,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,cell area um2,cells,note
001-tile-proto,2026-12-25,sca_tile,place,0.0714,0.0,0.0089,-,-,4443.3,27832,stand-in RTL (6063 flops) before the tile RTL compiled; ideal clocks
002-tile-outline,2026-12-25,sca_tile,place,0.0172,0.0,0.0093,-,-,6490.4,43190,first tile RTL (7872 flops); die 76.140 x 152.280 um against about 55 x 110 planned
003-tile-place,2026-12-25,sca_tile,place,0.0465,0.0,0.0104,-,-,6506.8,42509,tile RTL with 7984 flops; chains of 499; equivalence proved; own check 28 passed
004-tile-scan-limit,2026-12-25,sca_tile,floorplan,-,-,-,-,-,-,-,tile RTL with 8004 flops; stitching stops: 8004 flops exceed 16 chains of 500
005-tile-scan-limit,2026-12-25,sca_tile,place,0.0342,0.0,0.0092,-,-,6506.9,42723,same RTL as 004 with 501 flops a chain allowed to read timing; own check fails on the chain length
006-top-rtl-first,2026-12-25,sca_top,place,-0.1567,-2.0551,0.0068,-,-,9516.7,65608,first top RTL (55266 own cells); tile stand-in 55 x 110 um; second global placement after the stitch; chains of 821 allowed
007-top-single-place,2026-12-25,sca_top,place,-0.0886,-0.6593,0.0085,-,-,8939.7,59008,one timing-driven global placement before the stitch; level-3 weight feeder placed two levels south of its SRAM
008-top-level-bands,2026-12-25,sca_top,place,0.0352,0.0,0.0071,-,-,8926.9,59121,global placement steered into level bands; 49208 own cells; own check fails on 14 chains of 821 flops
009-top-tile-outline,2026-12-25,sca_top,place,-0.1984,-1.3633,0.0254,-,-,9076.2,61133,as 008 with a 76.14 x 152.28 um tile stand-in; die 212.328 x 644.220 um; func-mode scan_out paths fail
010-tile-pes,2026-12-25,sca_tile,synth,-,-,-,-,-,-,36960,trial synthesis with 8 PEs; PES_PER_TILE set to 6 (estimate 29300 cells)
011-tile-six-pes,2026-12-25,sca_tile,place,0.0243,0.0,0.0104,-,-,5095.9,33750,PES_PER_TILE 6: synthesis 30964 cells and 6240 flops; die 67.230 x 134.460 um; 16 chains of 390; equivalence proved; own check 30 passed
012-top-six-pes,2026-12-25,sca_top,place,-0.8558,-77.2439,0.0076,-,-,8212.1,60756,six-PE top on the real tile views; drain settings sent in one cycle up the spine miss by 856 ps; die 194.508 x 572.940 um
013-top-level-settings,2026-12-25,sca_top,place,-0.0257,-0.2325,0.0090,-,-,8439.6,60444,drain settings registered per level and scan outputs gated by scan_en; 36557 own cells and 9942 flops after synthesis; worst path s_axis into the loader's word count
014-tile-route,2026-12-25,sca_tile,route,0.0296,0.0,0.0096,0,0,5206.3,35054,first routed tile with slack from sign-off; every gate-level test fails on scan_out in func mode so power and IR drop were not run
015-tile-scan-gate,2026-12-25,sca_tile,route,0.0313,0.0,0.0076,0,0,5207.3,35061,scan outputs gated by scan_en ahead of their port buffers; sign-off passes all but the record
016-tile-clock-gates,2026-12-25,sca_tile,route,0.0372,0.0,0.0098,0,0,5228.9,35360,RTL clock gates kept as ICGx2 and hold margin 10 ps; scan shift passes on the routed netlist; sign-off open on the record alone
020-top-route,2026-12-25,sca_top,gds,0.0911,0.0,0.0071,0,0,8804.7,63052,clock trees with the tiles balanced by their views and the SRAMs on leaf buffers of their own; no global-route capacity held back; crosstalk cures off; 56 ports moved off the M5 straps; scan_out nets renamed and ports buffered
021-top-signoff,2026-12-25,sca_top,signoff,0.1100,0.0,0.0071,0,0,8804.7,63052,whole sign-off of run 020: 25 checks pass with DRC clean of all but stock rules; rtl (unpaired registers) and IR drop (1.57% VDD) fail and record is open; shift-mode scan_out of the tile chains unconstrained; levels passes on the GDS remade with the tile of its own passing run
022-top-names-views,2026-12-25,sca_top,signoff,0.0841,0.0,0.0002,0,0,8635.9,61526,level-0 spine signals registered under their own names and tile views with scan_en free; whole sign-off passes all but the static drop on VSS (1.61%)
031-top-bump-mesh,2026-12-25,sca_top,signoff,-,-,-,0,0,-,-,M8 and M9 straps of 2.0 um every 8 um for each rail; power and ir only on the tile views of run 016 with each tile at 15.2 mW: drop 1.05% VDD and 0.87% VSS
032-tile-clones,2026-12-25,sca_tile,signoff,0.0318,0.0,0.0102,0,0,5259.5,35457,100 arithmetic registers cloned by place (104 copies) to at most 16 sinks; core sized for 62% (62.6% routed); die 65.880 x 131.760 um; SIGNOFF PASS
033-tile-clones-cts,2026-12-25,sca_tile,signoff,0.0439,0.0,0.0054,0,0,5244.1,35357,clones made at the clock tree stage on the proved placed netlist and put on the chains behind their registers; placed netlist equivalent; SIGNOFF PASS
034-top-signoff-pass,2026-12-25,sca_top,signoff,0.0602,0.0,0.0129,0,0,8364.7,59955,supply meshes and 15 ps hold margin on the tile of run 032; port buffers kept through repair; drop 1.03% VDD 0.69% VSS; SIGNOFF PASS
035-top-flat,2026-12-25,sca_top,signoff,0.0667,0.0,0.0093,0,0,8779.5,62600,top on the tile of run 033: SIGNOFF PASS; flat timing of both levels meets at SS and FF in both modes (worst +21.6 ps hold at SS and +9.2 ps at FF inside a tile)
036-dead-cells,2026-12-25,sca_tile,signoff,0.0201,0.0,0.0085,0,0,5278.2,35443,cells that the scan stitch left driving nothing removed (17); SIGNOFF PASS
036-dead-cells,2026-12-25,sca_top,signoff,0.0824,0.0,0.0133,0,0,8813.8,63114,cells that the scan stitch left driving nothing removed (27); SIGNOFF PASS; drop 1.42% VDD 0.89% VSS; flat timing met in both modes at SS and FF
037-make-signoff,2026-12-25,sca_top,signoff,0.0824,0.0,0.0133,0,0,8813.8,63114,make signoff on a clean clone of ece763f: both levels SIGNOFF PASS with their records compared; every own check passes; 80 minutes
038-feeder-rate,2026-12-25,sca_top,bench,-,-,-,-,-,-,39534,feeders read the next word into a register of their own: dead activations leave at two a cycle (drift layer 4: 359 cycles against 354; was 455); top 39534 cells after synthesis against the limit of 42000
039-rtl-register-copies,2026-12-25,sca_tile,signoff,0.0279,0.0,0.0096,0,0,5204.9,34762,hand-made register copies made single registers; 73 registers cloned with 144 copies; die 65.34 x 130.68 um; SIGNOFF PASS
040-top-south-rails,2026-12-25,sca_top,signoff,0.0550,0.0,0.0137,0,0,9559.2,65194,ports clear of the M5 straps in the floorplan; drop 0.70% VDD 0.75% VSS (run 040a on the old tile: 0.56% and 0.57%); first clock trunk; every check passes but record
041-top-clock-trunk,2026-12-25,sca_top,signoff,0.0885,0.0,0.0134,0,0,9584.6,65191,clock trunk with a buffer for each branch; drop 0.71% VDD 0.77% VSS; 196.85 mW; every check passes but record (figures recorded after it)
042-bench-floods-mutants,2026-12-25,sca_top,bench,-,-,-,-,-,-,-,floods and mirror layers and white-box clock-gate watches; survivors 14 and 91 remain in the sign-off draw
043-routed-top-check,2026-12-25,sca_top,signoff,-,-,-,-,-,-,65191,routed-top target check 39 of 39; SLVT routed: tile 3.4% top 3.5%
044-release-1.0,2026-12-25,sca_tile,signoff,0.0279,0.0,0.0096,0,0,5204.9,34762,release 1.0: make signoff on a clean clone of 6c56acb with the release bars; SIGNOFF PASS; equal to run 039
044-release-1.0,2026-12-25,sca_top,signoff,0.0885,0.0,0.0134,0,0,9584.6,65191,release 1.0: make signoff on a clean clone of 6c56acb with the release bars; SIGNOFF PASS with every own check; equal to run 041; 83 minutes
045-eco-interrupt,2026-12-25,sca_top,signoff,0.0885,0.0,0.0134,0,0,9584.6,65191,release 1.1 ECO on the routed top of run 044: irq also on SETTINGS_ERROR; 1 cell added 1 removed 7 nets rerouted 0 moved; SIGNOFF PASS (--record); interrupt run fails on 1.0 RTL
046-release-1.1,2026-12-25,sca_tile,signoff,0.0279,0.0,0.0096,0,0,5204.9,34762,release 1.1: make signoff on a clean clone of c9a15e8 with the release bars; tile of release 1.0; SIGNOFF PASS
046-release-1.1,2026-12-25,sca_top,signoff,0.0885,0.0,0.0134,0,0,9584.6,65191,release 1.1: changed top (signoff/sca_top_eco.toml) SIGNOFF PASS 31 checks with frozen and ECO goals; every own check passed; 69 minutes
047-top-analysis,2026-12-26,sca_top,analysis,0.0885,0.0,0.0134,0,0,9584.6,65191,release 1.1's routed top (run 046) by group and unit at the workload: registers 15.09 of the own 26.93 mW; 21715 repair buffers from timing-driven placement and crosstalk buffering
048-clock-gates,2026-12-26,sca_top,route,-,-,-,0,0,9650.8,64824,702 inferred clock gates on 10279 registers and RTL enables; power 187.88 mW (was 196.85); ports equal to release 1.1 on every bench run; 5590 hold buffers
049-repair-buffers,2026-12-26,sca_top,signoff,0.1064,0.0,0.0048,0,0,7948.6,48416,no crosstalk buffering before routing and no buffers kept from timing-driven placement; r3 fails clock slew behind gates and the clock arrival goals
050-gate-trees,2026-12-26,sca_top,route,-,-,-,0,0,8163.2,49189,trees behind the 167 gates whose registers span over 25 um; SRAM clocks off gated leaves; port register arrival 588.4 and 213.3 ps at SS
051-release-1.2,2026-12-26,sca_tile,signoff,0.0279,0.0,0.0096,0,0,5204.9,34762,release 1.2: make signoff on a clean clone of c19d119 with the release bars; tile of release 1.0; SIGNOFF PASS
051-release-1.2,2026-12-26,sca_top,signoff,0.0926,0.0,0.0115,0,0,8163.2,49189,release 1.2: new top inside release 1.1's abstract; SIGNOFF PASS 31 checks with frozen and goals; power 187.84 mW; every own check passed; 75 minutes
052-clock-arrival,2026-12-26,sca_top,analysis,-,-,-,-,-,-,-,clock arrival of releases 1.1 and 1.2 on both extractions; the flow and sign-off agree on the same wires; sign-off's extraction lumps a long run's coupling on one end (+31.6 and +16.2 ps at the mean)
053-eco-spares,2026-12-26,sca_top_eco,signoff,0.0926,0.0,0.0115,0,0,8163.2,49189,irq also on WRITE_IGNORED through spare_7_7 (AO21x1) in metal alone; no cell added removed moved or resized; 5 nets rerouted on M1 to M6; SIGNOFF PASS 30 checks
054-release-1.3,2026-12-26,sca_tile,signoff,0.0279,0.0,0.0096,0,0,5204.9,34762,release 1.3: make signoff on a clean clone of 5360ab9 with the release bars; tile of release 1.0; SIGNOFF PASS
054-release-1.3,2026-12-26,sca_top_eco,signoff,0.0926,0.0,0.0115,0,0,8163.2,49189,release 1.3: irq on WRITE_IGNORED through one spare in metal alone on release 1.2's top from c19d119; SIGNOFF PASS 31 checks with frozen and goals; every own check passed; 82 minutes; CI 16 of 16 in 1258 s
055-trunk-derivation,2026-12-26,sca_top,route,-,-,-,0,-,-,-,trials of the trunk's rule: 0.16 um read at five times the resistance by OpenROAD's extraction; 0.288 um left 5 violations; at the layer's width and 0.288 um spacing no coupling but 20% more ground capacitance in OpenROAD's extraction (+10.4 ps); derivation of the trunk and its expected arrivals; clock agreement fails 16 items on release 1.3
056-trunk-layouts,2026-12-26,sca_top,signoff,0.1128,0.0,0.0110,0,0,8178.1,49640,release 1.4 layouts: trunk held on its sites and SPEF from OpenROAD's extraction (agreement 55 of 55 at 0.0 ps); setup margin 70 ps (+41.1 to +112.8 ps); SIGNOFF PASS 30 checks with --record; power 187.70 mW; fab_clk 18 ps early of its derived band at SS and 3679 hold buffers listed open
057-release-1.4,2026-12-26,sca_tile,signoff,0.0279,0.0,0.0096,0,0,5204.9,34762,release 1.4: make signoff on a clean clone of 5386369 with the release bars; the tile of release 1.3 byte for byte; SIGNOFF PASS
057-release-1.4,2026-12-26,sca_top,signoff,0.1128,0.0,0.0110,0,0,8178.1,49640,release 1.4: new top with the rebuilt clock trunk and OpenROAD's extraction; SIGNOFF PASS 31 checks with frozen and goals; clock agreement 55 of 55; three target items open in signoff/pending; 84 minutes; CI 13 of 13 in 1246 s
058-hold-cause,2026-12-26,sca_top,signoff,-,-,-,-,-,-,-,release 1.4's 3679 hold buffers classed: 3401 from the repair in func and 103 with scan_en free; D pins through logic 38% and input ports 23% the largest classes and scan hops 17%; 1403 of 1812 ends meet hold on sign-off's wires without their buffers; the estimate read the clock 20% late
059-hold-layouts,2026-12-26,sca_top,signoff,0.1064,0.0,0.0056,0,0,7919.6,46542,release 1.5 trials t15a to t15j: hold on the routed top's extraction without padding (635 cells); fab_clk stage after the tree (202.5 ps at SS against 203.2); trunk routed first and again where its spacing fails (clean); sign-off on t15j all checks passed but record before --record
060-tile-extraction,2026-12-26,sca_tile,signoff,0.0227,0.0,0.0096,-,-,-,-,the tile extracted by OpenROAD against the router: 8.8% less capacitance and 2% more resistance; view arcs within 1 ps on average and 14.3 ps at most; tile slack positive both ways
061-release-1.5,2026-12-26,sca_tile,signoff,0.0279,0.0,0.0096,0,0,5204.9,34762,release 1.5: make signoff on a clean clone of ae43625 with the release bars; the tile of release 1.3 byte for byte; SIGNOFF PASS
061-release-1.5,2026-12-26,sca_top,signoff,0.1064,0.0,0.0056,0,0,7919.6,46542,release 1.5: hold repaired on the routed top's extraction (635 cells); fab_clk stage after the tree (202.5 ps at SS against 203.2); trunk spacing clean; SIGNOFF PASS 31 checks with frozen and goals; clock agreement 55 of 55; no item open; 88 minutes; CI 13 of 13 in 1224 s
062-grade-1200-study,2026-12-26,sca_tile,study,-0.0763,-7.4132,0.0096,-,-,-,-,release 1.5's tile at 0.8333 ns on sign-off's wires: 223 ends fail in the drain and the PEs; SLVT on the failing cones recovers 70 of 76 ps at 10.5%
062-grade-1200-study,2026-12-26,sca_top,study,0.0022,0.0,0.0056,-,-,-,-,release 1.5's top at 0.8333 ns keeps +2.2 ps; flat -76.3 ps with 1784 ends all inside the tiles; crossings +110.9 ps in and +70.4 ps out
063-grade-1200-first-pass,2026-12-26,sca_tile_1200,signoff,0.0362,0.0,0.0103,0,0,5167.0,33461,first pass at 0.8333 ns: synthesis at high effort; placed +20.0 ps; die 64.80 x 129.60 um; 17.09 mW; all checks pass but the record row; one fanout item of the target check
063-grade-1200-first-pass,2026-12-26,sca_top_1200,signoff,0.0806,0.0,0.0053,0,0,8019.1,46469,first pass: flat +30.8 ps; 207.93 mW; 442 hold cells; fails on one slew pin (331 against 320 ps) and its levels and record items; core_clk port mean 15.7 ps early at SS; no RTL change needed
064-release-1.5-digest,2026-12-26,sca_top,signoff,0.1064,0.0,0.0056,0,0,7919.6,46542,make signoff on a clean clone of 972eb2a: release 1.5's netlists and layouts equal their digest; SIGNOFF PASS at both levels; every own check; 94 minutes; CI 15 of 15 in 1331 s with the grade's lock design and bench
065-grade-1200-slew,2026-12-26,sca_top_1200,signoff,0.0806,0.0,0.0053,0,0,8019.1,46470,slews repaired on the extracted wires in the hold stage: one buffer on the 201 um net; SIGNOFF PASS 30 checks; clock agreement 55 of 55; release 1.5's digest equal at the same commit
066-grade-1200-fanout,2026-12-27,sca_tile_1200,signoff,0.0214,0.0,0.0100,0,0,5165.2,33521,setup repair after the clone stage rebuilds no cones and copies no gates: every arithmetic pipeline register at 16 sinks or fewer; SIGNOFF PASS with --record; product to accumulator +21.4 ps
067-grade-1200-clock-plan,2026-12-27,sca_top_1200,study,0.0823,0.0,-,-,-,7974.8,46547,leaf trees with stronger buffers took the port registers' clock 30 to 52 ps early at SS; BUFx2 and BUFx4 chains ahead of the interface port registers and NDR half; references kept; study B5 equals the released top
068-grade-1200-release-layouts,2026-12-27,sca_top_1200,signoff,0.0822,0.0,0.0052,0,0,7974.8,46547,SIGNOFF PASS at both grade levels with --record; top-final-check 162 of 162; 208.48 mW; 735 hold cells; flat +15.8 ps; sign-off port skew 40.2 of 41.7 ps
069-release-1.6,2026-12-27,sca_top_1200,signoff,0.0822,0.0,0.0052,0,0,7974.8,46547,make signoff on a clean clone of b87d25a: SIGNOFF PASS --release at sca_tile sca_top sca_tile_1200 sca_top_1200; every own check of both grades; digest equal; agreement 55 of 55 twice; exit 0 in 13146 s; CI 15 of 15 in 1089 s
