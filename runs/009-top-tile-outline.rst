009 Top outline with the larger tile
====================================

The tile's first placed outline is 76.140 x 152.280 um, not 55 x 110 um. Run
009 repeats run 008 with a tile stand-in of that size. The floorplan derives
the die from the tile, so it grew to 212.328 x 644.220 um:

.. code-block:: text

   flow: tile 76.140 x 152.280 um, die 212.328 x 644.220 um

Cause
-----

The spine and channels keep their widths, and each level is 42 um taller.
The top's own logic hardly changes, so row utilization falls from 55.2% to
34.4%, but the ports stay on the south edge and the northern tiles are now
about 620 um from them. In func, the tiles' scan outputs reach the south edge
only through the slow buffer chains that ``repair_design`` builds:

.. code-block:: text

   160.5  160.5 v g_tile[7].u_tile/scan_out[2] (sca_tile)
   ...
   -198.4   slack (VIOLATED)

The one core path that fails runs from ``m_axis_tready`` through the collector
into ``u_ctrl.format_error`` (-18.1 ps), behind the 420 ps input budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - 008 (55 x 110 um tile)
     - 009 (76.14 x 152.28 um tile)
   * - Die (um)
     - 170.046 x 475.200
     - 212.328 x 644.220
   * - Row utilization
     - 55.2%
     - 34.4%
   * - Setup WNS (ns)
     - +0.0352
     - -0.1984
   * - Setup TNS (ns)
     - 0.0
     - -1.3633
   * - Failing endpoints
     - 0
     - 20 ``scan_out`` and 1 flop

Fix
---

None in this stage. The ``scan_out`` paths carry nothing in func and meet in
shift, and timing repair after the clock tree is expected to rebuffer them.
The ``m_axis_tready`` path needs the RTL to register the accepted last beat
before it reaches ``sca_core_ctrl``. The die of 212 x 644 um exceeds the
planned 170 x 475 um and must be agreed with the integrator.

Not checked: the real tile views, routing, and the power grid's drop over the
larger die.
