068 The 1,200 MHz grade's release layouts, signed off with --record
=====================================================================

The layouts that release 1.6 signs: the tile of run 066 and the top laid
out once against the clock plan of run 067 (committed at c5161cc).

Build
-----

``make GRADE=1200 THREADS=8 build-1200`` at c5161cc built the top from
synthesis (the tile's views had changed) in 9 minutes. Its
``6_final.def`` has the SHA-256 of study B5's (c9539e94...). At f7f773e,
after the clone rule's repair options moved to the tool layer
(``PNR_CLONE_KEEP_ARGS``), the same command rebuilt the tile from its
clock tree stage and the top's GDS; the tile's and the top's final DEF
and netlist and the top's synthesis netlist kept their SHA-256, and
``make release-digest-check`` found release 1.5's six files equal
again. Only the GDS files changed, by their dates.

Sign-off
--------

``signoff run signoff/sca_tile_1200.toml -j 8 --record`` and then
``signoff run signoff/sca_top_1200.toml -j 8 --record`` at f7f773e:

.. code-block:: text

   SIGNOFF PASS sca_tile_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sca_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   goals (top): power_mw 208.48 (at most 213), cell_area_um2 7974.8 (at most 8110),
     placed_cells 46547 (at most 47600), synth_cells 35880 (at most 37000),
     setup_slack_func_SS_ns 0.082176 (at least 0.065),
     clock_arrival_core_clk_func_SS_ns 0.52388 (at most 0.546),
     clock_arrival_fab_clk_func_SS_ns 0.18948 (at most 0.2107)
   clocks (top): port_skew/func/SS/core_clk 0.040238 ns (at most 0.041665),
     g_level[2].g_feeder[0].g_weight.u_weight.head[0][10]$_DFFE_PP_/CLK at 0.5641, mean 0.5239

Both runs renewed their rows in ``runs/signoff.csv``, so that the
release run's ``record`` compares with these layouts. A first top run at
c5161cc failed ``levels`` alone (the tile's GDS had been written again
after the tile's run of run 066, with a new date, so no tile run had
judged it), and took the tiles' power out of the top's figure (71.6
mW); the tile's run was made again on the new GDS, and the top's after
it.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - ``sca_tile_1200``
     - ``sca_top_1200``
   * - Setup, func SS (sign-off)
     - +21.4 ps
     - +82.2 ps
   * - Hold, FF (sign-off)
     - +10.0 ps
     - +5.2 ps
   * - Power at the workload
     - 17.11 mW
     - 208.48 mW
   * - Static drop, VDD and VSS
     - 0.36%, 0.43%
     - 0.91%, 0.81%
   * - Cells, placed; synthesized
     - 33,521; 29,019
     - 46,547; 35,880
   * - Cell area
     - 5,165.2 um2
     - 7,974.8 um2
   * - SLVT share (target checks)
     - 6.1%
     - 13.0%
   * - Hold cells
     - 1,379
     - 735 (at most 900)
   * - Die
     - 64.80 x 129.60 um
     - 189.65 x 553.50 um

Own checks
----------

At c5161cc, on the same DEF and netlists: ``tile-eqcheck`` and
``top-eqcheck`` proved both netlists equal to the RTL (eqcheck exit 0),
``tile-final-check`` passed 11 items (1,534 arithmetic pipeline
registers at 16 sinks or fewer), and ``top-final-check`` passed 162
items, with the clock means:

.. code-block:: text

   PASS SS core_clk: mean arrival 568.4 ps at 381 port registers, derived 568.7 +- 10
   PASS SS fab_clk: mean arrival 203.1 ps at 372 port registers, derived 203.2 +- 10
   PASS SS core_clk: mean arrival 561.3 ps at 11413 top registers, derived 569.2 +- 10
   PASS SS fab_clk: mean arrival 203.6 ps at 480 top registers, derived 204.5 +- 10
   PASS FF core_clk: mean arrival 367.4 ps at 381 port registers, derived 362.0 +- 10
   PASS FF fab_clk: mean arrival 125.9 ps at 372 port registers, derived 126.7 +- 10
   PASS FF core_clk: mean arrival 364.1 ps at 11413 top registers, derived 361.5 +- 10
   PASS FF fab_clk: mean arrival 127.2 ps at 480 top registers, derived 128.2 +- 10
   PASS 735 hold buffers, at most 900

At f7f773e: ``top-spare-check`` passed 15 of 15 items, and ``make
flat-timing`` on the flow's wires read, in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Session
     - Setup, all
     - Into / out of the tiles
     - Hold, all
     - Hold inside the tiles
   * - func SS
     - +15.8
     - +141.8 / +138.1
     - +14.3
     - +26.8
   * - func FF
     - +197.5
     - +411.4 / +435.5
     - +5.2
     - +9.9
   * - shift SS
     - +3,615.5
     - +4,319.2 / +3,615.5
     - +14.3
     - +26.8

Shift mode at FF keeps +5.2 ps of hold. The worst flat setup path lies
inside a tile (+15.8 ps on the flow's SPEF of the tile, +21.4 ps at the
tile's sign-off). ``top-trunk-spacing`` found no violation on 12 nets
and 304 trunk shapes, the scan shift simulation passed 16 tile chains
and 154 top chains, and the trace faults were all caught (7 of 7). The
clock agreement runs in the release run (run 069).

Top by class, and flat timing on sign-off's wires
--------------------------------------------------

``make -f flow/study/grade_pass/study.mk THREADS=4
GRADE_BUILD=build/study_grade_r16`` timed the released layouts on
sign-off's extraction of each level. Its summary stops at the placement
section, whose worst tile path now launches from a tile pin rather than
capturing at one (``summary: no capture clock offset``), so the tables
below were printed from its routed sessions with ``classes.py``.

.. list-table:: ``sca_top_1200`` alone, func SS, worst setup by class, ps
   :header-rows: 1
   :widths: 36 12 52

   * - Class
     - Worst
     - Worst path
   * - Ports, AXI stream
     - +84.5
     - ``s_axis_tdata[51]`` into ``u_loader.write_data[51]``
   * - Feeder
     - +124.6
     - ``u_weight.hand_index[2]`` to ``u_weight.out_elem[1][25]`` (level 2)
   * - Control
     - +133.6
     - ``u_ctrl.layer_cycles[0]`` to ``layer_cycles[31]``
   * - Clock gate enables
     - +134.1
     - ``u_activation.word_position[2]`` to ``clockgate$_629/ENA``
   * - Out of the tile pins
     - +136.9
     - ``g_tile[3]`` ``r_step[4]`` to ``step_total[1]``
   * - Level settings
     - +137.7
     - ``level_write_data[2][21]`` to ``[3][21]``
   * - SRAM inputs
     - +142.1
     - ``level_write_valid[1]`` to the activation SRAM's ``addr_in[3]``
   * - Ports, scan
     - +146.6
     - ``scan_in[90]`` to tile 5's ``scan_in[10]``
   * - Into the tile pins
     - +161.5
     - ``level_scale[1][69]`` to tile 2's ``cfg_scale[69]``
   * - Spine slices
     - +198.8
     - ``g_weight[1]`` slice payload, level 1 to level 2

The top alone holds hold at +5.16 ps at FF (2,002 ends listed within
20 ps). Flat, with each tile's own netlist and sign-off's SPEF:

.. code-block:: text

   flat_func_SS: setup: worst 21.4 ps (inside the tiles), hold: worst 14.3 ps
   flat_func_SS: setup into_tiles: worst 138.7 ps, register to register 161.7 ps
   flat_func_SS: setup out_of_tiles: worst 142.8 ps, register to register 142.8 ps
   flat_func_FF: setup worst 198.1 ps, hold worst 5.2 ps
   flat_func_FF: hold into the tiles 58.6 ps, out of the tiles 45.5 ps

The worst flat paths are the tile's own product to accumulator class
(+21.4 ps), then the drain's stages 4 and 3 (+23.2 and +24.6 ps), as at
the tile's sign-off. Shift mode was timed flat on the flow's wires only
(above).

Open after this run
-------------------

* Sign-off's ``core_clk`` port skew at SS is 40.2 ps against 41.7 ps:
  ``g_level[2].g_feeder[0].g_weight.u_weight.head[0][10]`` arrives 40.2
  ps after the mean of sign-off's 253 port registers. Run 063's top read
  30.5 ps. This run did not trace which clock path puts that register
  there.
* The top's registers sit 7.9 ps before their reference at SS.
