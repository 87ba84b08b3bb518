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

The worst flat setup path lies inside a tile (+15.8 ps on the flow's
SPEF of the tile, +21.4 ps at the tile's sign-off). Shift mode, the trunk
spacing check, the scan shift simulation, the trace faults and the
clock agreement run again in the release run (run 069), which gives
their results.

Open after this run
-------------------

* Sign-off's ``core_clk`` port skew at SS is 40.2 ps against 41.7 ps:
  ``g_level[2].g_feeder[0].g_weight.u_weight.head[0][10]`` arrives 40.2
  ps after the mean of sign-off's 253 port registers. Run 063's top read
  30.5 ps. This run did not trace which clock path puts that register
  there.
* The top's registers sit 7.9 ps before their reference at SS.
