030 Own checks seen to fail
===========================

Each of the project's own checks was run once on a bad input, to show
that it can fail. The bad inputs were made in ``build/`` and are not
kept.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Check
     - Bad input
     - Result
   * - ``make tile-check``
     - Placed DEF with ``r_valid`` moved to the north edge
     - Fails on the pin side
   * - ``make tile-check``
     - Chain list with a chain of 501 flops
     - Fails on the chain length
   * - ``make tile-floorplan``
     - SDC that names a port that does not exist
     - Stops on the unmatched name
   * - ``make tile-place``
     - SDC without output delays
     - Stops with 117 unconstrained endpoints
   * - ``make tile-place``
     - One VDD pin disconnected
     - Stops in the supply check
   * - ``make tile-place``
     - An overlapping cell
     - Fails in the placement check
   * - ``make top-check``
     - Placed DEF with ``irq`` off the south edge, tile 3 unmirrored, a chain that mixes clocks, a chain ending on a synchronizer's first stage, broken chain links
     - Fails on each
   * - ``make xcheck``
     - Tile RTL copy whose ``r_step`` register has lost its reset
     - ``XCHECK FAIL sca_tile: 2 cycles with unknown control outputs``
   * - ``python3 model/test_model.py``
     - Model copy that rounds ties half up instead of to even
     - 4 of 9 checks fail (multiply against NumPy and against exact fractions, sum to FP32, FP32 to E4M3)

The tile's runs came from the first tile RTL (runs 003 to 005), the
top's from run 008, and the four-state and model checks from the six-PE
RTL and model.
