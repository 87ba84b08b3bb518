Design review
=============

The plan was reviewed against the requirements before the RTL was
written, by reviewers who had no part in it, and again later from the
plan alone. Each row below is a fault that a reviewer showed with a
concrete case. The fix is in the specification, and the last column
names the test or run that covers it. Findings R1 to R10 come from the
first review, S1 to S5 from the second, and T1 to T7 from a review of
the signed-off layouts of run 036. C1 to C5 come from a review of the
plan of release 1.2 before it was handed on, and D1 to D15 from a
second review of that plan, by a reviewer who was given only the
requirements and the plan (the specification's "Engineering changes").
E1 to E6 come from a review of the plan of release 1.3, by one reviewer
with no part in it, before it was handed on, F1 to F7 from a review
of the plan of release 1.4 in the same way, G1 to G5 from a review of
the plan of release 1.5, H1 to H7 from a review of the plan of the
1,200 MHz grade, and I1 to I5 from a review of the plan of release 1.6,
the grade's closure and release.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - The credit loop to a level-3 tile was counted as 10 cycles. Counted register by register it is 11 to 14, so buffers of 10 sustain only 53 to 61 MACs per cycle in a dense layer.
     - serious
     - The loop is counted register by register in the specification (13 cycles) and every buffer holds 16 elements.
     - Top bench ``+test=workload``: ``FIGURE peak_macs_per_cycle`` of 48 with 48 PEs, and the goal ``peak_macs_per_pe`` at 1.0.
   * - R2
     - Back-to-back layers: when the drain clears sum k, PE k's clock gate is off, so the clear is lost and layer 2 adds onto layer 1. A sticky NaN never clears. A PE whose power-up state shows no work never sees its reset.
     - serious
     - The PE's clock gate is also enabled during reset, in the start cycle and while the drain reads and clears its sum.
     - Top bench ``+test=fp8`` (back-to-back layers, NaN in the first only); tile bench ``+test=backtoback``. The same runs pass on the synthesized and final netlists from three random starts and from all ones (sign-off gatesim, run 044).
   * - R3
     - Activation {5} against weights {3, 9} took 3 cycles against a + w - 1 = 2, and a = 0 with w = 100 took 100 cycles.
     - serious
     - Each element carries a last-of-fiber bit, the last compare advances both heads, and dead elements are removed two per cycle with no step of their own.
     - Tile bench ``+test=taps`` step counts for matching, disjoint (a = w = 20, 39 steps), a = w = 1 unmatched, and a = 0 with w = 1, 5 and 100 (0 steps), on the RTL and on the synthesized and final netlists (sign-off gatesim, run 044; excerpt in ``runs/gatesim-sca_tile.txt``).
   * - R4
     - With word-aligned fibers, one-entry fibers need one SRAM read per tap per stream, so two streams on one port take 2T cycles for T taps.
     - serious
     - Fibers are packed back to back with a last bit per entry, and an empty fiber is one zero entry with its last bit set.
     - Top bench ``+test=drift`` (one-entry and empty fibers over many taps), LAYER_CYCLES within the model's tolerance.
   * - R5
     - A 3x3 layer of 150-entry fibers needs 450 words for one buffer's two streams, against 256, and the sums are cleared at the drain.
     - serious
     - An accumulate bit keeps the sums and skips the drain, so a layer runs in passes over groups of taps. The buffer capacity is stated.
     - Top bench ``+test=passes``, equal to the model's one-pass result.
   * - R6
     - With ten PEs, channels 8 and 9 have no weight buffer and a tile's results no longer fit one beat, and the drain takes 14 cycles. With six, a beat holds six results.
     - serious if P is not 8
     - Channel k lies in buffer k mod 4 and results form one FP8 sequence, packed eight to a beat. After the first tile synthesis PES_PER_TILE was set to 6, so a layer gives six beats and the drain takes 11 cycles. The RTL is written for 6 to 8 PEs; 9 and 10, which would need the two-lane drain, are not built.
     - Both benches at PES_PER_TILE = 6 (top bench six-beat packing in every run; tile bench ``+test=workload`` drain latency of 11 cycles).
   * - R7
     - 200 taps from word 128 wrap past word 255 into another stream, and a stream whose last fiber never ends makes the feeder circle forever.
     - serious
     - The feeder never wraps. At the end of its buffer or on a reserved bit it sets FORMAT_ERROR and sends the end element. TAPS of 0 is a settings error.
     - Top bench ``+test=errors``: missing last fiber, start word near 255, TAPS of 0 and 255, unsorted indices.
   * - R8
     - A fabric reset after one layer drops the start toggle and starts a layer nobody asked for. A core reset in layer 2 drops the done toggle and reports done for a layer cut short.
     - serious
     - Start and done use four-phase request and acknowledge handshakes. Each reset is synchronized into the other domain and clears that side's handshake flops. A layer cut short by a core reset is reported as ABORTED.
     - Top bench ``+test=resets``: each reset alone in mid-layer and in each cycle of a start and a done crossing, both together, at the minimum length, and an access right after each reset. The run passes on the final netlist from three random starts and from all ones (sign-off gatesim, run 044).
   * - R9
     - An activation fiber spread over 0 to 3800 against a weight fiber of 0 to 149 in PE 0 makes PE 1, whose weight fiber holds the same 20 indices, wait for PE 0, so its tap takes about 169 cycles against 20 to 39.
     - serious, no full fix
     - Streams are shared by design, and a fiber of buffering per stream (about 39,000 bits a tile) does not fit. The per-tap count is the PE's own, with streams that deliver. The model predicts the coupled array's layer cycles. The weakness stays.
     - Tile bench ``+test=taps``; top bench ``+test=drift``, which completes with LAYER_CYCLES within the model's tolerance.
   * - R10
     - A reserved header bit or a zero-valued entry inside a fiber had no stated outcome.
     - minor
     - A reserved bit is a format error and ends the stream. A zero entry makes no element.
     - Top bench ``+test=errors``.
   * - S1
     - Accumulate passes can overflow the 50-bit sum: 14 passes of 768 products of 448 x 448 wrap to a negative sum with no error.
     - serious
     - Each PE has a sticky overflow flag, kept over passes, sent with the beat and reported as STATUS.OVERFLOW. At least 10,699 of the largest products are exact.
     - Top bench ``+test=passes``; tile bench ``+test=overflow``.
   * - S2
     - A fabric reset alone left the old layer running and its partial sums in place, so the next layer could add to them or take its done.
     - serious
     - The synchronized fabric reset clears the core's datapath (feeders, credits, slices, tiles, drain and collector) after any offered beat is accepted, and starts are held off until the clear is over.
     - Top bench ``+test=resets``: fabric reset in mid-layer and after an accumulate pass, then a fresh layer from zero sums.
   * - S3
     - The top's IR-drop analysis had no figure for the tiles' current, so with timing-only views the tiles would draw nothing.
     - serious
     - The top's static IR analysis counts each tile at the power of its own sign-off run (the sign-off's default for a hardened block), from the tile bench's workload.
     - Top sign-off ``ir`` (run 044): with every tile at its own run's 15.22 mW the drop is 0.71% on VDD and 0.77% on VSS, within the top's 1.5%. The first grid read 1.61% on VSS (run 022), the M8 and M9 meshes were made denser (run 031), and the south rails got their vias back (run 040).
   * - S4
     - A START written while the core side is in reset was accepted but never reached the core, leaving BUSY set with no DONE or ABORTED.
     - serious
     - While the fabric's copy of the core reset is asserted (STATUS.CORE_RESET), a START write gets an ERROR response and changes nothing.
     - Top bench ``+test=resets``: START during and just after a core reset.
   * - S5
     - An accumulate pass sends no beat, so a layer end defined by the last beat never came, and feeders having sent their end elements is too early.
     - serious
     - Each tile has a registered ``r_done`` output, high when every PE has finished and its multiply pipeline is empty. An accumulate pass ends when all eight are high.
     - Top bench ``+test=passes`` (the first pass ends with DONE and no beat); tile bench ``+test=accumulate``.
   * - T1
     - In the top bench's dead-activation layer the activation feeders delivered 1.49 entries a cycle against the two that the specification states, and the layer's cycle count was left unchecked (455 cycles against 354).
     - serious
     - Each feeder reads the next word into a register of its own as soon as that register is free, and reloads the current word from it with no bubble.
     - Top bench ``+test=drift`` with the layer's cycles checked again (358), and ``+test=floods``: floods of 1 to 600 dead activations and dead weights at every entry position of a word (run 038).
   * - T2
     - Four mutants of the tile's RTL survived the top's bench: a PE clock gate's enable stuck at 1, the PE's clock enable stuck at 1, a head buffer's candidate condition inverted, and the drain's read-valid reset value inverted. Nothing showed that a gate ever stops its clock.
     - moderate
     - Better tests, with the design and the draw unchanged.
     - Top bench: ``+test=floods`` mirror layers for the head buffer, and white-box watches of each PE's gated clock between layers and of each tile's ``r_data`` outside a drain, with a core reset during a drain read in ``+test=resets`` (run 042).
   * - T3
     - The top's VDD drop was 1.42% against 1.5% and followed the placement of the south-edge port buffers, because ports on the M5 straps had cut 31 of 36 straps short of the bottom rails.
     - serious
     - The floorplan keeps every port three tracks clear of the straps, and the grid stage stops the flow if a strap misses the lowest rail.
     - Top sign-off ``ir`` on two placements: 0.56% and 0.70% on VDD, worst point no longer at the south edge (run 040).
   * - T4
     - The top's core clock tree was one run of the tree builder from the port, with no structure from the floorplan.
     - moderate
     - A scripted trunk up the spine's centre line with two balanced branches and a tap at each level, and one tap for ``fab_clk``, with the tree builder below the taps.
     - ``make top-clock-report`` before and after: insertion delay, skew and slew at every tree pin at SS, TT and FF, and the OCV cost of the worst path (run 041).
   * - T5
     - The RTL copied seven registers of the drain and the PE for fanout, so the record of clones was incomplete.
     - minor
     - Each is one register, and the product's sign and carry in come from its top bit. Placed cloning makes every copy.
     - Proofs of the new RTL against the old, ``make tile-eqcheck``, and the tile's sign-off (run 039).
   * - T6
     - The SLVT share was measured at placement and after synthesis, and the routed top had no check of its own targets.
     - moderate
     - The routed netlists are counted, and ``make top-final-check`` holds the routed top to its SLVT share, channels, port edge, macro sides, orientations and pin edges, and the skew and insertion delay at its port registers.
     - ``make tile-final-check`` and ``make top-final-check``, seen to fail on edited inputs (run 043).
   * - T7
     - Routing moved 56 south-edge ports off the M5 straps, so ``pin_order.txt`` was not the layout's, and the top's picture showed only the supply meshes.
     - minor
     - The floorplan places the ports clear of the straps and routing only checks them. The pictures hide the supply wiring and outline the macros.
     - ``flow/top/route.tcl`` stops on a port beside a strap (run 040); ``make pictures``.
   * - C1
     - The top bench's white-box watch binds to every ``sca_clkgate``, fails unless exactly 48 are watched and fails on any gated edge between layers, and its file list names only the present RTL files. A top gate written as ``sca_clkgate`` would fail every run.
     - serious
     - The top's gates are inferred by synthesis from register enables (``ICGx5``), and the RTL keeps to its files.
     - The locked bench, every run, on the RTL and both netlists, with 48 PE gates watched (sign-off ``bench`` and ``gatesim``, run 051).
   * - C2
     - Copying the lock puts release 1.1's bench patch into ``tb/``, so the ECO build, CI's ECO steps, hand-off and sign-off fail, and no landing can be green.
     - serious
     - The change is folded into the RTL, ``+test=interrupt`` joins the bench's runs, and release 1.1's patches, configuration and ECO steps leave CI, sign-off and hand-off. Releases 1.0 and 1.1 rebuild from their commits.
     - CI of that landing, and the README's rebuild commands.
   * - C3
     - Gated flops stitched next to free ones capture late by the gate's delay, and the flow repaired hold in func alone. A gate with its test enable tied low stops its chain.
     - serious
     - Every gate's test enable is joined to ``scan_en``, hold is repaired in func and then with ``scan_en`` free, chains keep each gate's flops together, and flat timing fails on a register without a rising clock edge.
     - Scan shift of every chain on the final netlist with gate models that ignore the functional enable; ``make top-final-check`` traces every test enable to ``scan_en``; flat timing and sign-off in shift at FF (run 051).
   * - C4
     - The port budgets count from the clock's arrival at the port registers. Gating them, or a lighter tree, moves that arrival.
     - serious
     - The interface registers stay ungated, and the gates' own trees are balanced against the free ones, which brings the arrival back to release 1.1's.
     - ``make top-final-check`` (no gated interface register, mean arrival at the port registers at SS and FF within 10 ps of release 1.1's) and sign-off's ``clocks`` (runs 050 and 051).
   * - C5
     - The ECO stages place new cells and relay fill, so they can't use spares under frozen base layers.
     - minor
     - Release 1.2 places and checks the spares. Mapping a fix onto them is the next change's work.
     - ``make top-spare-check``, seen to fail on edited inputs (run 051).
   * - D1
     - The new enables change what the top holds between valid beats. Only a comparison with release 1.1 at the ports, cycle by cycle, would show that its function there is unchanged, and the bench checks results on valid beats alone.
     - serious
     - Both tops are run side by side on every bench run and every output is compared at every clock edge, four-state.
     - ``make lockstep``, all twelve runs (run 048).
   * - D2
     - If the settings moved one stage per START, drains north of level 0 would use the previous layer's settings.
     - serious
     - None needed. Each level loads on the start pulse delayed to that level (``level_cfg_start``), which reaches it in the cycle that the settings do. The specification now says so.
     - ``make lockstep``, ``make settings-watch`` and the bench's layer sequences with changing settings (``+test=workload``, ``drift``, ``passes``).
   * - D3
     - Gated registers arrive later than free ones, so a mean over every register moves, and the two references (586.6 and 581.6 ps) are different means.
     - serious
     - The check holds the mean over the port registers and over every top register, at SS and FF, to the clock report of release 1.1, and the skew at the interface registers. Sign-off's own mean is recorded, not held, because its extraction and the clock report's disagree on the change by 18 ps (run 051).
     - ``make top-final-check`` (run 051).
   * - D4
     - The power target had no derivation from the enables' duty, and activity without the gates' nets would fall back to default rates.
     - serious
     - Power is measured on the routed netlist with activity from sign-off's own netlist run at the workload. Every pin was annotated.
     - Sign-off ``power``, with ``unannotated.txt`` empty (runs 048 and 051).
   * - D5
     - A gate whose test enable the scan stage missed passes the chain shift only if its functional enable happens to be 1.
     - serious
     - The target check traces every gate's test enable to ``scan_en`` and counts the gates against synthesis, and the shift simulation's gate models ignore the functional enable.
     - ``make top-final-check`` and ``make scan-shift SCAN_STAGE=6_final`` (run 051).
   * - D6
     - The reviewer doubted that the timer passes no edge through a gate whose test enable is held at 1.
     - minor
     - It was measured: with ``scan_en`` held at 1 on release 1.1's netlists, 37,000 of 62,011 register clock pins had no rising arrival in the timer, and none with the case on the scan flops' SE pins. Sign-off times them on its own.
     - Flat timing in shift (run 051).
   * - D7
     - Hold repair named modes but not corners.
     - minor
     - None needed: the flow's repairs run with the SS and FF corners loaded together.
     - Sign-off ``slack`` in shift at FF (run 051).
   * - D8
     - The spare count did not follow from the list.
     - minor
     - The specification gives four ties a group, as the flow fills them in order (17 cells a group).
     - ``make top-spare-check``.
   * - D9
     - The spares' delay budget was set against release 1.1's slack.
     - minor
     - A goal holds release 1.2's setup slack at SS to at least 65 ps, the delay of a fix at the reach.
     - Sign-off ``goals`` (run 051).
   * - D10
     - No run shows that the spares can take a fix, and the spare flop has no reset.
     - minor
     - Mapping a fix onto the spares is the next change's work (C5). The spare flop's limits are written in the specification. Sign-off's equivalence passes with the spare flops in the netlist.
     - Sign-off ``equiv`` (run 051).
   * - D11
     - The frozen check sees the DEF only, and the Liberty view's port capacitance and drive could move.
     - minor
     - Every port keeps its port buffer, and the views of both releases were compared.
     - Comparison of the SS views' port figures (run 051).
   * - D12
     - The ``synth_cells`` goal one cell below release 1.1 showed nothing, and nothing bounded the hold buffers.
     - minor
     - ``synth_cells`` is held below 37,000, and the target check holds the hold buffers to 3,600 and the gates to synthesis's count.
     - Sign-off ``goals`` and ``make top-final-check`` (run 051).
   * - D13
     - Two breakdowns in the plan did not add up.
     - note
     - The rest of each is stated.
     - None.
   * - D14
     - A later ECO's frozen reference built from the working checkout moves with it.
     - note
     - The specification asks for the reference to be built from release 1.2's commit in a worktree of its own, as for release 1.1.
     - ``make eco-base`` builds release 1.2's top from c19d119 and checks its tile against this checkout's (runs 053, 054).
   * - D15
     - 48 PE gates mean six PEs a tile, against eight in the plan.
     - note
     - None: ``PES_PER_TILE`` = 6 was set after the first synthesis (run 010) and is in the specification.
     - None.
   * - E1
     - Untying a spare's M1 pins redraws V1 and M2 at every pin, and the patch destroys each changed net's whole wire, so a ``[frozen]`` list of every layer outside a chosen range fails at the first pin.
     - serious
     - ``[frozen]`` holds only M8, M9, V7 and V8, with ``base_layers``. The router gets the design's layers, M2 to M7, and the route stage writes the layers that the changed nets use.
     - Sign-off ``frozen`` with ``base_layers`` (run 054); ``eco_layers.txt``, M1 to M6 and V1 to V5 (run 053).
   * - E2
     - A CTRL write of IRQ_EN alone during a ReLU layer differs in RELU, so it sets WRITE_IGNORED and from release 1.3 raises ``irq`` mid-layer, and a handler that writes START again while BUSY is entered again until the layer ends.
     - serious
     - The interface asks the driver to write CTRL while BUSY as read-modify-write, to clear WRITE_IGNORED in its handler and to write START again only once BUSY reads 0, and the release note says so.
     - Top ``+test=ignored`` and ``+test=interrupt``, the step that writes IRQ_EN alone during a ReLU layer and expects ``irq`` with BUSY at 1 (run 053).
   * - E3
     - Aligning the flow's extraction with sign-off's would move the mean arrival at the port registers by 15 to 18 ps and every port arc of the views, where the release promises that only the ``irq`` arc changes.
     - serious
     - The study is analysis only. Release 1.3's views come from release 1.2's stages unchanged, and a fix found in the flow is written up with its effect on the port arcs, for a later change.
     - Run 052; the integration notes' list of changed views, and the views of both releases compared (run 053).
   * - E4
     - The spares are dont_touch, and the database refuses to connect such an instance.
     - minor
     - The rewire stage lifts dont_touch on the chosen spares alone and refuses any other change of it, and the spare check expects exactly those spares free.
     - ``make eco-spare-check``, item ``dont touch``, seen to fail on an edited list (run 053).
   * - E5
     - The 65 ps of a fix on a spare at the reach assumed an x2 drive, and the groups' AO21x1 and AO22x1 give about 90 ps with the gate.
     - minor
     - The delay is derived again for the x1 gates: about 90 ps for the spare's stage and 120 to 150 ps with the source net's new load.
     - The specification ("Spare cells"); sign-off's setup slack into ``u_regs.irq``, 505.6 to 425.5 ps at SS (run 053).
   * - E6
     - Release 1.2's CI took 1,134 s against 20 minutes, and the plan adds steps on a second top with no time figure.
     - minor
     - CI adds the changed top's sources, its lock, design and bench, and its new run on both RTLs, within 30 minutes.
     - The CI dry run on a clean clone, timed (run 054).
   * - F1
     - Sign-off's arrival figure is the middle of early and late, and the clock report gives late only; on the same wires the two differ by 39.4 ps on ``core_clk``, and 2 ps on each of five trunk nets in series cannot fit a 3 ps mean.
     - serious
     - The agreement check compares middle with middle over the same registers, each trunk net's wire delay within 0.5 ps, and the mean within 3 ps for each clock at SS.
     - ``make clock-agreement``: fails 16 items on release 1.3's layout (16.2 ps at the top's registers, run 055) and passes on release 1.4's (runs 056, 057).
   * - F2
     - The agreement and slew figures were to come from a run record measured once, while a later change lays the trunk out again, and nothing checked slew on sign-off's wires.
     - serious
     - An own check in ``make signoff``, after the top's sign-off run, reads that run's SPEF and the flow's, and checks net delay, slew and the means on the layout being signed; a missing input fails it.
     - ``make clock-agreement`` in ``make signoff`` (run 057); seen to fail on release 1.3's layout (run 055) and on a missing SPEF (run 056).
   * - F3
     - The target check held the arrival within 10 ps of release 1.1's, and a new trunk moves it by tens of picoseconds either way.
     - serious
     - The specification derives the expected arrivals (Clock trunk) and the check's band moves to them, as an interface change with new reference arrivals in the integration notes; sign-off's goal keeps ``core_clk`` no later than release 1.3's.
     - ``make top-final-check`` at SS and FF and the goals (runs 056, 057). ``core_clk`` lands within 8 ps of the derivation at both corners; ``fab_clk`` lands 18 ps early at SS, outside the band, because the tree builder gave its tree one level less than release 1.3's (a listed miss).
   * - F4
     - Release 1.3 signed off at 0.20073 ns of ``fab_clk`` arrival, above the planned bound of 0.2007.
     - serious
     - The bound is release 1.3's figure with 10 ps, at most 0.2107.
     - Sign-off ``goals`` on the release run (run 057).
   * - F5
     - After the fold, ``make lockstep``'s file guard prints that ``sca_ahb_regs.sv`` differs but exits 0, and both tops share the new file.
     - minor
     - Lockstep is retired: the lock holds release 1.3's RTL, and sign-off's ``equiv`` and ``rtl`` prove the netlist against it.
     - Sign-off ``lock``, ``equiv`` and ``rtl`` (run 057).
   * - F6
     - M6 and M7 take only 0.032, 0.16, 0.288 um and wider, so a double-width rule is illegal, and the router's layer range applies to every clock net.
     - minor
     - The rule is derived over the legal widths, the trunk's nets get a layer range of their own, and a listing gives each trunk net's layers and widths.
     - The routing trials of run 055 (0.16 and 0.288 um); ``flow/top/trunk_wires.py`` after finishing (``6_final_trunk.txt``); sign-off ``routing`` and ``drc`` (run 057).
   * - F7
     - Under the new lock, earlier releases' commits differ from the locked RTL and testbench, so their ``make signoff`` cannot reach SIGNOFF PASS here.
     - minor
     - The README says that earlier releases rebuild their layouts and views from their commits and that their verdicts stand in their run records.
     - The README's release table.
   * - G1
     - Every reader of the chains (the scan-shift check at the final stage, the spare check, the hand-off) took the list that placement wrote, and the final target check left chain items to the scan-shift simulation, which checks only length and polarity. A stitch that kept the lengths would pass with a wrong list.
     - serious
     - ``flow/scan_trace.py`` traces each chain in the routed netlist from its ``scan_in`` through SI and QN to its ``scan_out``, and fails on a break, a fork, a loop, a shared flop or a scan flop on no chain. The scan-shift check at ``SCAN_STAGE=6_final``, the spare check, ``make top-final-check`` and ``make handoff`` read the traced lists. The target check holds on them the placed stage's chain items: one clock, at most 500 flops, no synchronizer's first stage at an end, every scan flop once, each link as listed.
     - ``make top-final-check`` seen to fail on a list with two flops swapped, and ``make scan-trace-faults`` in ``make signoff`` (run 059); the scan shift of every chain on the final netlists (run 061).
   * - G2
     - A second stitch after the clock tree with today's procedure would leave the spare flops held, bypass release 1.2's ``scan_en`` gates and port buffers, write each chain twice into an appended list, and strand the tree stage's hold buffers on hops that no longer exist.
     - serious
     - No chain is stitched again. Run 058 found the scan hops holding 620 of release 1.4's 3,679 hold buffers, no class of hop over 7%, and 360 of their 409 ends meeting hold on sign-off's wires without them; the count came from the repair's estimates and from the input ports. Hold is now repaired once, on the routed top's extraction, with no hold repair before it, and every reader of the chains takes the traced lists (G1).
     - Hold counts by class (runs 058, 059); the four-state check, the scan shift and the spare check on the final netlist (run 061).
   * - G3
     - Release 1.4's notes told integrators to count ``fab_clk`` from the layout's 184.9 ps (SS) and 116.9 ps (FF). Landing on the 203.2 ps reference moves ``fab_clk`` and every AHB and ``irq`` arc, so "the integrator redoes nothing" would hide an interface change.
     - serious
     - The integration notes give ``fab_clk``'s move and the move of every ``fab_clk`` arc against release 1.4's views at SS and FF, and the derivation carries each fix's effect on the ``core_clk`` means.
     - The target check's band at SS and FF on the release run, and the views compared with release 1.4's (run 061).
   * - G4
     - The hold-buffer bound of 1,200 was fixed before the cause was measured and the fix derived.
     - minor
     - The bound is the derived count with a stated margin: 687 cells from run 058's ends on sign-off's wires, 900 with 30% for layout-to-layout spread, below 1,200.
     - ``make top-final-check`` on the release run (run 061).
   * - G5
     - Calling the trunk spacing check a stand-in for part of sign-off's routing check reads as a copy of a sign-off check.
     - minor
     - It is described as a check of the design's own rule, the trunk's 0.288 um spacing, which sign-off does not measure.
     - ``make top-trunk-spacing``, seen to fail on release 1.4's DEF and on an edited copy (run 059).
   * - H1
     - The fallback of an RTL change could not be made while ``rtl/`` must equal the lock, and it would move release 1.5's levels. The gate came only after a full first pass, so a grade that the RTL can't reach would cost a whole pass to find.
     - serious
     - The SLVT gain is measured first, on release 1.5's routed tile with its failing cones swapped to SLVT and timed at 0.8333 ns on the same wires. An RTL change, if needed, goes into the one RTL of both grades with the lock moved to it, and the 1,066 MHz grade is laid out again inside release 1.5's abstract.
     - The SLVT measurement (run 062: 70 of 76 ps at 10.5% SLVT); the first-pass record's decision (run 063).
   * - H2
     - The constraints, the target check's periods and arrivals and the placement targets are written for 0.9375 ns, and the stages hash them, so a period variable would rebuild release 1.5's levels with nothing to show them unchanged. The top's sources file was written from whichever top was built last.
     - serious
     - The grade has its own constraints, sources file, clock targets (``flow/top/targets_1200.toml``) and settings (``flow/grade_1200.mk``), and its own build folders. ``flow/release-1.5.sha256`` holds release 1.5's synthesis netlists, final DEF and GDS (GDS without dates), and ``make signoff`` compares them.
     - ``make release-digest-check`` and ``make release-digest-faults`` (a changed DEF, netlist and GDS fail, a changed date passes) in ``make signoff``; ``sca_top``'s ``record`` and ``frozen`` on the release run (run 064).
   * - H3
     - The tile's port budgets were written as 0.5156 ns in its configuration while the constraints give 55% of the period, so a copied configuration would hold the grade's tile to the old figure.
     - serious
     - The grade's tile configuration gives the budgets as ``input_pct`` and ``output_pct`` of 55%, and the specification derives the share again from the crossing margins measured on release 1.5 at 0.8333 ns (+110.9 ps into the tiles, +70.4 ps out, +70.8 ps inside).
     - Sign-off's ``sdc`` and ``slack`` at ``sca_tile_1200``; flat timing of the grade's top at SS (run 063).
   * - H4
     - The grade's limits carried no outline, and the tile's synthesis bound admitted three times the plan.
     - serious
     - The locked limits give die-area goals of 9,400 and 115,000 um2 and a synthesis ratio of 1.0 for the tile. The specification derives the expected outline, 64.80 x 129.60 um for the tile and 189.65 x 553.50 um for the top.
     - Sign-off's ``goals`` and ``size`` at both levels of the grade (run 063).
   * - H5
     - The budget treated the top as closed. Its +106.4 ps came from repair aimed at 70 ps, and it is +2.2 ps at the new period, while flat timing, which binds, was left out of the gate.
     - serious
     - The specification derives the top's margin at the new period (65 ps, since a spare fix's delay does not shrink) and its levers: synthesis at 0.8333 ns, repair to 70 ps with SLVT and sizing, placement. Flat timing is part of the gate.
     - Flat timing in ``func`` and ``shift`` at SS and FF in the first-pass record (run 063); the top's margin in the specification.
   * - H6
     - Sign-off's band for the port registers shrinks to 41.7 ps at the new period, so trees that pass today could fail it.
     - minor
     - Release 1.5's spread was measured first (7.2 ps in the tile, 33.4 ps over all the top's port registers at SS), the trees keep their 25 ps skew aim, and placement aims at -42 ps.
     - Sign-off's ``clocks`` at both levels of the grade (run 063).
   * - H7
     - CI already took 1,224 s, and two more levels need their checks.
     - minor
     - CI adds ``lock``, ``design`` and ``bench`` for the grade's two configurations, and its time is measured on a clean clone.
     - The CI dry run in run 064.
   * - I1
     - The tile's clone and repair stages are shared with release 1.5, so a change of their order rebuilds release 1.5's tile and fails its digest. Moving the clones after repair leaves them unrepaired or off the scan chains after hold repair, and a blanket dont_touch on cloned nets blocks hold buffers on their scan hops.
     - serious
     - The clone stage stays. ``TILE_CLONE_FANOUT_KEPT``, which the grade sets and release 1.5 leaves off, has setup repair after the clone stage rebuild no cones and copy no gates, the two moves that added sinks; it may still buffer and size. No net is held dont_touch.
     - ``make tile-final-check`` on the grade's routed tile (1,534 registers at 16 sinks or fewer); ``make release-digest-check`` after the change; the tile's setup by class and hold at FF (run 066).
   * - I2
     - Delay added to the leaf trees to move ``core_clk`` from 553.0 to 568.7 ps at SS grows by about two thirds of that at FF, taking FF near the band's edge, and costs setup on the paths that the port registers launch.
     - serious
     - The SS-only cause was measured: the leaf trees below the taps took stronger buffers on the grade's netlist, and the trunk, the Vt and the tiles' latency did not move the clock. Trees of other cells could not be aimed finely, so chains of ``BUFx2`` and ``BUFx4`` delay the interface port registers alone, chosen from trial layouts for the most room at FF (studies B4 and B5), with release 1.5's references kept.
     - ``make top-final-check`` at SS and FF on the released top, and its setup by class against the 65 ps margin (runs 067 and 068).
   * - I3
     - The clock item would be settled on the first pass's top, while the tile fix re-lays out the tile and the top's arrivals follow the tile.
     - serious
     - The tile was fixed and signed off first (run 066). The plan for both clocks at SS and FF was derived on that tile's views and committed (c5161cc) before the top that release 1.6 signs was laid out, once.
     - ``make top-final-check`` for both clocks; the plan's commit before the top's layout (run 068).
   * - I4
     - The grade's derivation said a spare fix costs about 90 ps and kept a 65 ps margin, which read as a margin smaller than a fix.
     - minor
     - The derivation says that the 65 ps is an x2 spare gate at the 50 um reach on a ``core_clk`` path, and that the x1 gates serve ``fab_clk`` paths alone.
     - The top's setup goal (at least 0.065 ns) on the release run (run 069).
   * - I5
     - ``record`` holds figures within 2% of ``runs/signoff.csv``, whose grade rows were the first pass's, so a clean-clone ``--release`` run of new layouts would fail ``record`` at both grade levels, and the time of a whole sign-off came partly from stages already built.
     - serious
     - The final layouts were signed off with ``--record`` and their rows committed; ``make signoff`` on a clean clone of that commit then signs off all four levels, timed with every build.
     - The release run's record with its time (run 069).

Every bench run named above passes in the sign-off's bench check at
both levels, on the RTL and on the netlists (run 044).

The reviewers also worked these through and found them sound: the
deadlock argument, the exact product grid and the 50-bit range for one
layer, match to accumulator in four cycles, the tile drain at 13 cycles
with eight PEs, tile and top area at 62%, pin counts against the pin
edges, spine wiring tracks, single-cycle spine paths, port budgets and
the IR-drop split.
