002 Tile outline from the first tile RTL
=========================================

The first run on the tile RTL (7,872 flops) used ``make tile-place`` with the
outline sized from the synthesized area. Synthesis reported 5,778.8 um2 of
cells:

.. code-block:: text

   synth: 39911 cells, 7872 flops, 8 clock gates, SLVT 5.9%

The floorplan then chose a die of 76.140 x 152.280 um:

.. code-block:: text

   flow: cells 5778.8 um2, 7872 flops add 573.9 um2 as scan flops, core target 11270.8 um2
   flow: die 76.140 x 152.280 um

Cause
-----

The planned tile of about 55 x 110 um assumed some 26,000 cells. The tile RTL
synthesizes to 1.5 times that. A synthesis that keeps the module borders
(run in the stand-in folder only to count) shows where the cells are:

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Area um2
   * - ``sca_pe`` (one of 8, with its two heads and product)
     - 4,186
     - 592
   * - ``sca_drain``
     - 3,525
     - 476
   * - ``sca_abuf``
     - 1,920
     - 280
   * - ``sca_tile`` (pin registers and glue)
     - 1,777
     - 293

Each PE holds its 480 weight buffer flops and two 16-to-1 head reads of
30-bit elements, one into its own buffer and one into the shared activation
buffer. These alone are about 1,400 cells a PE.

Fix
---

The flow keeps the 62% final utilization and lets the outline follow the
area, at 2:1. The top must plan for the larger tile, or the PE heads must
shrink. Placement met timing at this size.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - This run
   * - Cells after synthesis
     - about 26,000
     - 39,911
   * - Die
     - about 55 x 110 um
     - 76.140 x 152.280 um
   * - Utilization at placement
     -
     - 57.7%
   * - Setup WNS at placement (ideal clocks)
     -
     - +0.0172 ns

Not checked: routing, the clock tree and hold after it.
