016 Tile clock gates kept and hold margin raised
=================================================

After run 015 the routed netlist held clock gates that the RTL does not
name. Repair had sized the six ``ICGx2_ASAP7_75t_R`` cells up to ICGx4,
ICGx5 and ICGx8DC in LVT and SLVT, and the project's own netlist
simulations model ICGx2_ASAP7_75t_R alone. The scan shift check,
run by hand on the routed netlist, stopped there:

.. code-block:: text

   scan: FAIL no model for ... ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_L ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL

Fix
---

The clock-tree stage sets dont_touch on the clock gates, so they stay as
instantiated. Behind the smaller gates the tree is about 16 ps later and
its clock-pin slew 8 ps higher, and hold at FF dropped to +6.8 ps. Flat
timing at the top can read hold inside a block some 4 to 6 ps worse than
the block alone, so the hold margin of repair was raised from 5 to 10 ps.
The final netlist is also written without fill cells now.

.. list-table::
   :header-rows: 1

   * - Figure
     - 015 (gates sized, 5 ps)
     - Gates kept, 5 ps
     - 016 (gates kept, 10 ps)
   * - Setup slack at SS (ps)
     - +31.3
     - +23.9
     - +37.2
   * - Hold slack at FF (ps)
     - +7.6
     - +6.8
     - +9.8
   * - Clock latency at SS (ps)
     - 203
     - 219
     - 220
   * - Clock skew, port skew (ps)
     - 12.6, 6.5
     - 14.0, 6.8
     - 14.2, 7.1
   * - Clock-pin slew at TT (ps)
     - 35.8
     - 43.9
     - 44.0
   * - Cells, cell area (um2)
     - 35,061, 5,207.3
     - 35,195, 5,217.7
     - 35,360, 5,228.9
   * - Power (mW), IR drop
     - 15.10, 0.27%
     - 15.20, 0.29%
     - 15.22, 0.29%

All figures are sign-off's. With the gates kept, the scan shift check
passes all 16 chains of 390 flops on the routed netlist.

The whole sign-off run of run 016 ends with ``SIGNOFF OPEN``: 26 checks
passed, and only the record is open, on the pending list, until a run
with ``--record`` writes the tile's row into ``runs/signoff.csv``.
The worst setup path is a PE accumulator addition
(``g_pe[4].u_pe.sum[0]`` to ``sum[36]``). Why its slack moved by 13 ps
between the two runs with kept gates was not traced.
