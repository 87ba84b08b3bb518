014 Tile clock tree, routing and first sign-off
================================================

The placed tile of run 011 (33,750 cells, 67.230 x 134.460 um) was taken
through ``make tile-cts``, ``make tile-route`` and ``make tile-views``, and
the routed tile was judged by a whole sign-off run. The clock tree,
routing and GDS steps each took under 15 seconds on 8 threads.

Clock tree
----------

The tree drives 6,240 scan flops, most of them behind the six PE clock
gates. It was built with LVT buffers (BUFx12, BUFx8 and BUFx4, a BUFx16f
at the root), a skew bound of 25 ps and a slew aim of 70 ps at the slow
corner. Clock wires are priced as M5 (19 ohm/um) in place of the
platform's 51 ohm/um, which would have sized the tree for far too much
delay.

.. code-block:: text

   [INFO CTS-0018]     Created 198 clock buffers.
   [INFO CTS-0901]  Latency 216.4 - 222.1 ps, skew 5.7 ps, largest slew at a register 51.3 ps, wire 9216 um

The SDC is read again behind the tree, so the port budgets count from the
mean clock arrival. Setup and hold are then repaired with the SS and FF
libraries loaded as two corners, with 5 ps of hold margin. Hold at FF
took about 660 buffers after the tree and 500 more on the global routes.

Routing
-------

With the platform's layer adjustment of 0.25 on M2 to M6, global routing
left two gcell edges 2 tracks over their adjusted capacity. At 0.15 it
ended with no overflow, and the routing script now stops on any. The
detailed route had no violations left after iteration 5, and no
signal wire lies above M6. The GDS is merged by KLayout from the DEF and
the kit's cell GDS, with every LEF named by its full path.

Sign-off
--------

.. code-block:: text

   FAIL  gatesim      9 of 18 items passed, 458 s
           fail final/test=taps: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle=10 layer=1 scan_out not low
   ERROR power        0 of 1 items passed, 326 s
   ERROR ir           0 of 1 items passed, 326 s
   SIGNOFF FAIL sca_tile (not signed off): 23 passed; failed: gatesim, power, ir, record

Timing, clocks, routing, DRC and LVS passed. Every gate-level run on the
final netlist failed, and with it the workload that power and IR drop
are computed from, because the stitched chains drive ``scan_out`` in
func mode (run 015). The record check fails because ``runs/signoff.csv``
has no row for the tile yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (extracted)
     - Sign-off
   * - Setup slack at SS (ps)
     - +22.7
     - +29.6
   * - Hold slack at FF (ps)
     - +7.7
     - +9.6
   * - Clock latency at SS (ps)
     - 181 to 225 (derated)
     - 203 (mean)
   * - Clock skew (ps)
     -
     - 13.3
   * - Clock-pin slew (ps)
     - 51.5 (SS)
     - 35.6 (TT)
   * - Cells, cell area (um2)
     - 35,054, 5,206.3
     - 35,054, 5,206.3
   * - Utilization
     - 59.5%
     - 59.5%
   * - Router violations, DRC markers
     - 0
     - 0, 0

The flow's setup slack is some 7 ps more pessimistic at SS than
sign-off's, and its hold slack at FF 2 ps.
