063 The 1,200 MHz grade: first pass of both levels
==================================================

The 1,200 MHz grade was laid out for the first time at commit 972eb2a.
Its derivation (The 1,200 MHz grade in the specification) was committed
in 23c51d2, before its first floorplan. Both levels
went from synthesis to GDS and views, and ``make signoff-1200`` then ran
the own checks, ``signoff run`` of ``sca_tile_1200`` and ``sca_top_1200``
in both modes, and the clock agreement.

The run
-------

.. code-block:: sh

   make GRADE=1200 THREADS=8 tile-place                     # 26 s
   make GRADE=1200 THREADS=8 tile-route tile-views tile-sdc  # 44 s
   make GRADE=1200 THREADS=8 top-gds top-views              # 3 min 19 s
   make signoff-1200 THREADS=8                              # 85 min 48 s

The top's first try stopped in its clock tree stage: the tree builder
gave ``fab_clk``'s free registers four buffer levels below the tap, one
more than for release 1.5's netlist, so with the delay stage they stood
five levels down and the stage's count refused it. The stage is now a
setting (``TOP_FAB_STAGE``, 1 for the 1,066 MHz top and 0 for the grade),
and the grade builds no stage. ``fab_clk`` then reached its port
registers at 195.8 ps at SS and 122.6 ps at FF, within the band around
the references of 203.2 and 126.7 ps.

Figures
-------

Setup is at SS and hold at FF, both in func. The placed figures are the
flow's placement reports, with the estimated wires and ideal clocks and
before any timing repair (placement runs only repair of slews and loads).
The routed figures are sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - Tile, placed
     - Tile, routed
     - Top, placed
     - Top, routed
   * - Setup WNS at SS
     - +20.0 ps
     - +36.2 ps
     - -175.7 ps
     - +80.6 ps
   * - Hold WNS at FF
     - +0.7 ps
     - +10.3 ps
     - +4.8 ps
     - +5.3 ps
   * - Shift setup at SS
     -
     - +4,022.4 ps
     -
     - +3,553.9 ps
   * - Cells (no taps or fill)
     - 31,723
     - 33,461
     - 41,227
     - 46,469
   * - Synthesized cells
     - 29,019
     - 29,019
     - 35,932
     - 35,932
   * - SLVT share
     - 9.6%
     - 5.3%
     - 8.9%
     - 16.4%
   * - Cell area
     - 4,974.5 um2
     - 5,167.0 um2
     - 7,053.1 um2
     - 8,019.1 um2
   * - Die
     - 64.80 x 129.60 um
     - 8,398.1 um2
     - 189.65 x 553.50 um
     - 104,970.2 um2
   * - Core area
     - 8,189.3 um2
     - 8,189.3 um2
     - 104,970.2 um2
     - 104,970.2 um2
   * - Utilization (own script)
     - 61.3%
     - 63.6%
     - 34.0% of rows
     - 82.6% of the core
   * - Power at the workload
     -
     - 17.09 mW
     -
     - 207.93 mW
   * - Static IR drop
     -
     - 0.43%
     -
     - 0.93%
   * - Clock insertion, mean at SS
     -
     - 225.4 ps
     -
     - 523.4 ps (sign-off's middle mean)
   * - Clock skew (sign-off)
     -
     - 17.1 ps
     -
     - 64.2 ps

Flat timing (``make flat-timing``, on the flow's SPEF of both levels) gave
+30.8 ps of setup at SS, all inside the tiles, +157.2 ps into the tiles and
+102.0 ps out of them, and hold of +11.6 ps at SS and +5.3 ps at FF. Shift
mode gave the same worst slacks. On sign-off's SPEF flat setup is
+36.2 ps, the crossings keep +161.9 ps into the tiles and +106.1 ps out
(register to register), and hold +63.2 and +39.1 ps at FF. Release 1.5 at
0.8333 ns had read -76.3 ps flat (run 062).

Classes
-------

``make -f flow/study/grade_pass/study.mk THREADS=4`` times the grade's
layouts by the classes of run 062, on sign-off's SPEF after routing (27
minutes of sessions; ``GRADE_WIRES=flow`` takes the flow's SPEF instead).
Its tile, top and flat slacks equal sign-off's within 0.2 ps. At placement the tile's classes all
meet: the drain's FP32 scale multiply binds at +20.0 ps (24 cells), then
the PE product and accumulator (+34.8 ps), the drain's stage 4 (+35.2 ps)
and the compare-and-advance loop (+81.1 ps). After routing, on sign-off's
SPEF, the same four classes lead with no failing end: drain stage 4
+36.2 ps (22 cells), product and accumulator +36.4 ps, the scale multiply
+38.9 ps and compare-and-advance +39.6 ps, then drain stage 1 (+62.7 ps).
The router's own SPEF reads them 5 to 8 ps worse (+30.8 ps at the scale
multiply). The tile's ports keep at least +85.0 ps (inputs) and
+109.9 ps (outputs).

The top at placement fails before its timing repair: the feeders
(1,084 ends, -175.7 ps, ``credit_count`` to ``out_valid``, 12 cells and
900.9 ps of them), the SRAM addresses (21, -175.1 ps), the level settings
(22, -171.1 ps), the stream ports (94, -165.8 ps at ``m_axis_tready``),
the scan ports (30, -135.3 ps), control (12, -45.5 ps), the tile outputs
(2, -39.8 ps) and the clock gates' enables (11, -25.4 ps). After the tree
and its repair the top reads +67.8 ps at SS, and routed, on the flow's
SPEF, its closest classes are the stream ports (+80.7 ps), the clock
gates (+89.0 ps), the feeders (+97.7 ps) and the tile outputs
(+100.3 ps). Release 1.5's top read -301.8 ps at the same placement stage
at 0.9375 ns (CI dry run of run 061) and signed off at +106.4 ps.

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL sca_tile_1200 (not signed off): 27 passed; failed: record
   SIGNOFF FAIL sca_top_1200 (not signed off): 27 passed; failed: electrical, levels, record
   clock agreement: 55 passed, 0 failed
   signoff-1200: failed: tile-final-check top-final-check sca_tile_1200 sca_top_1200

.. list-table:: Failing items
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Item
   * - ``sca_tile_1200`` record
     - ``runs/signoff.csv`` had no row for the level. The run with
       ``--record`` that follows writes it.
   * - ``sca_top_1200`` electrical
     - One pin over the slew limit at SS in both modes:
       ``rebuffer93465/A`` at 331.1 ps against 320 ps. An ``INVx4`` of
       setup repair (``rebuffer84041``, at y = 138 um) drives 201 um of
       wire up to that buffer, which feeds ``scan_in[9]`` of tile 6. The
       flow's repair of slews ran on the global routes, and the hold
       repair after routing leaves slews alone.
   * - ``sca_top_1200`` levels
     - The tile's run said FAIL (its record alone).
   * - ``sca_top_1200`` record
     - No row for the level yet.
   * - ``make tile-final-check``
     - 10 passed, 1 failed: the arithmetic pipeline's registers may
       drive at most 16 sinks, and ``g_pe[3].u_pe.u_product.product[36]``
       drives 20 (``g_pe[4]``'s 18). The clone stage cloned 144
       registers over 15 sinks at the tree, and repair after it gave
       these two more loads.
   * - ``make top-final-check``
     - 161 passed, 1 failed: ``core_clk`` reaches the port registers at
       553.0 ps at SS on average against the reference of 568.7 ps
       +- 10 ps (15.7 ps early). At FF it is 359.3 ps (362.0), and
       ``fab_clk`` 195.8 and 122.6 ps (203.2 and 126.7). The interface
       registers alone average 546.8 ps at SS. Sign-off's own mean is
       523.4 ps against the goal of at most 546.0 ps.

Both levels were then run once more with ``--record``, which wrote their
rows into ``runs/signoff.csv`` (excerpts in
``runs/signoff-sca_tile_1200.txt`` and ``runs/signoff-sca_top_1200.txt``):

.. code-block:: text

   SIGNOFF PASS sca_tile_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL sca_top_1200 (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``levels`` check then found the tile's run passing, and its one
failing item is the slew pin above.

Every goal passed: at the tile ``power_mw`` 17.09 (at most 17.5),
``cell_area_um2`` 5,167.0 (5,260), ``placed_cells`` 33,461 (35,100) and
``synth_cells`` 29,019 (29,300); at the top ``power_mw`` 207.93 (213.0),
``cell_area_um2`` 8,019.1 (8,110), ``placed_cells`` 46,469 (47,600),
``synth_cells`` 35,932 (37,000), ``setup_slack_func_SS_ns`` 0.0806 (at
least 0.065), ``clock_arrival_core_clk_func_SS_ns`` 0.5234 (0.5460) and
``clock_arrival_fab_clk_func_SS_ns`` 0.1838 (0.2107). Sign-off's
``clocks`` passed at both levels (H6), ``sdc`` and ``slack`` at the tile
with the budgets given as shares (H3), and ``size`` and ``goals`` at both
(H4).

The other own checks passed: the top's 442 hold cells (at most 900),
both equivalence checks, the spare check
(15 items), the trunk spacing (12 nets, 361 shapes, none within
0.288 um), the scan shift of every chain on the traced lists (16 tile
chains, 154 top chains), the trace faults (5 and 7 caught) and the clock
agreement (55 items).

Decision
--------

No RTL change is needed for the grade. With synthesis at the new period
(effort ``high``), the tile places at +20.0 ps before any timing repair,
against the gate of -42 ps, and flat timing of the routed grade reads
+30.8 ps. The top's placed figure, -175.7 ps, comes before its timing
repair, which the flow makes at the tree stage: after it the top reads
+67.8 ps, and sign-off reads +80.6 ps on the routed top, over the 65 ps
that a fix on the spare cells needs. The 1,066 MHz grade and the lock
therefore stay as they are.

The closest classes are the drain's FP32 scale multiply and the PE
product and accumulator, about 31 ps clear at SS flat. Should closure
need more, the scale multiply has a cycle-exact change: part of its
partial-product reduction moves back across the register of stage 2,
which keeps +88 ps, and the drain's latency and ports stay as they are.
The accumulator is a one-cycle loop whose sticky overflow flag needs the
whole sum in every cycle, so its levers are placement and the Vt rather
than the RTL. Neither change is proposed here.

Open after this run
-------------------

* The top's one slew pin needs an ECO on the routed top or a repair of
  slews after the hold repair. It is the only item that keeps
  ``sca_top_1200`` from SIGNOFF PASS. Run 065 repairs slews in the hold
  stage, and the top then passes.
* Two product registers drive more than 16 sinks in the tile.
* ``core_clk``'s mean at the top's port registers is 15.7 ps early at SS
  against the reference that the derivation kept. The tiles' clock is
  3.6 ps earlier than release 1.5's at SS (225.4 against 229.0 ps), and
  the leaf trees of the new netlist are shallower near the ports. The
  reference or the trees must be derived again.
* Sign-off's ``clocks`` passed, but the top's scan port registers reach
  595.9 ps late at SS, 42.9 ps past the mean of all port registers on
  the late arrival (sign-off's middle arrival gives a port skew of
  30.5 ps against 41.7 ps). The scan ports' leaf trees hold the band's
  headroom.
* Sign-off's equivalence check rests 60 of the tile's 18,920 compare
  points (the drain's ``s3_high``) on random cycles, as on release 1.5's
  tile. The project's own check proves both netlists.
