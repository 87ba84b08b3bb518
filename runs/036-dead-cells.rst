036 Cells left driving nothing taken out
========================================

Flat timing of run 035 listed the drivers without parasitics. Besides
the unused carry outputs of full adders, 26 buffers and a tie cell in
the top, and a tie cell in the tile, drove nothing. The RTL ties every
``scan_out`` and scan input low, synthesis buffers such ties, and once
the stitch takes the pins over, the ties and their buffers are left
without a load.

Fix
---

``sweep_dead_drivers`` in ``flow/common/scan_stitch.tcl`` now runs
after the stitch at both levels and takes out tie cells, buffers and
inverters whose outputs reach nothing, repeating until none is left. It
removed 17 cells in the tile and 27 in the top. Both levels were rebuilt
from placement and judged again, and flat timing and the scan shift of
the final netlists were run again.

Result
------

``signoff run signoff/sca_tile.toml -j 6 --record``: SIGNOFF PASS, 26
checks passed. ``signoff run signoff/sca_top.toml -j 8 --record``:
SIGNOFF PASS, 29 checks passed. The placed tile is proved equal to the
RTL, every chain of both final netlists shifts (16 and 154), the
four-state check passes, and the routed tile meets its own targets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 033 and 035
     - Run 036
   * - Tile setup at SS, func (ps)
     - +43.9
     - +20.1
   * - Tile hold at FF (ps)
     - +5.4
     - +8.5
   * - Tile utilization, routed (%)
     - 62.4
     - 62.8
   * - Tile drop, worst rail (%)
     - 0.43
     - 0.55
   * - Top setup at SS, func (ps)
     - +66.7
     - +82.4
   * - Top hold at FF (ps)
     - +9.3
     - +13.3
   * - Top drop, VDD and VSS (%)
     - 1.12 and 0.82
     - 1.42 and 0.89
   * - Power, tile and top (mW)
     - 15.3 and 192.9
     - 15.5 and 194.4
   * - Flat worst setup at SS and hold at FF (ps)
     - +36.2 and +9.2
     - +15.2 and +10.3
   * - Drivers without parasitics in flat timing
     - 173
     - 114, all unused adder outputs

The tile's setup moved with its placement, which the removed cells
changed, and flat timing reads the tile's worst path 4.9 ps worse than
the tile alone. The top's worst drop on VDD lies in the row of port
buffers on the south edge and moves with their placement: 1.03%, 1.12%
and 1.42% over runs 034 to 036, against the top's 1.5%. That margin is
thin and is listed in the README.

Flat timing, slack in ps:

.. list-table::
   :header-rows: 1

   * - Paths
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - Setup, worst of all
     - +15.2
     - +271.1
     - +3695.8
     - +4327.4
   * - Setup into and out of the tiles
     - +170.3, +85.3
     - +491.8, +491.5
     - +4265.3, +3695.8
     - +4573.8, +4327.4
   * - Hold, worst of all
     - +21.1
     - +10.3
     - +21.1
     - +10.3
   * - Hold into and out of the tiles
     - +169.1, +147.2
     - +72.5, +64.5
     - +169.1, +147.2
     - +72.5, +64.5
   * - Skew at the tile pins, into and out of the tiles
     - -30.8 to -9.7, +11.1 to +30.2
     - -26.7 to +3.1, -1.7 to +26.1
     - as func SS
     - -26.7 to +4.0, -1.7 to +26.1

The same four mutants of the tile's RTL survive in the top's draw as in
run 035.
