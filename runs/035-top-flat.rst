035 Top on the final tile, and flat timing
==========================================

The top was rebuilt from synthesis on the views of the tile of run 033
and judged by ``signoff run signoff/sca_top.toml -j 8 --record``:
SIGNOFF PASS, 29 checks passed (``runs/signoff-sca_top.txt``). The
netlist bench's workload on the routed top is in
``runs/gatesim-sca_top.txt``.

Four mutants of the tile's RTL survive in the top's draw (a PE clock
gate's enable stuck at 1, the PE's clock enable stuck at 1, a head
buffer's candidate condition inverted and the drain's read-valid reset
value inverted). The first two change only when a PE's clock runs. The
top's bench does not reach the other two, which the tile's bench, with
no survivors, catches at the tile's ports.

Flat timing
-----------

``make flat-timing`` ran ``flow/top/flat.tcl`` in the static timer on
the routed top's netlist and parasitics with each of the eight tile
copies given the routed tile's own netlist and parasitics, one session
for each mode and corner, about five minutes each. Slack in ps:

.. list-table::
   :header-rows: 1

   * - Paths
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - Setup, worst of all
     - +36.2
     - +265.5
     - +3723.0
     - +4343.0
   * - Setup into the tiles
     - +147.4
     - +492.7
     - +4308.0
     - +4579.5
   * - Setup out of the tiles
     - +82.2
     - +493.9
     - +3723.0
     - +4343.0
   * - Hold, worst of all
     - +21.6
     - +9.2
     - +21.6
     - +9.2
   * - Hold into the tiles
     - +172.3
     - +77.0
     - +176.9
     - +81.0
   * - Hold out of the tiles
     - +118.4
     - +45.5
     - +118.4
     - +45.5

The worst path of all lies inside a tile in each case: setup from the
drain's scale operand to its low product word, and hold on a scan link
from a clone in the drain. The tile alone read +43.9 ps setup at SS
(sign-off, run 033), and flat timing reads the same paths 7.7 ps worse,
within the tile's margin. Hold inside the tiles is not worse flat than
alone (+9.2 ps at FF against the tile's own +5.4 ps, whose worst path
starts at a tile input that the top drives from a register).

Clocks at the registers on the tile pins, at SS (the worst 2000 setup
paths each way, ps):

.. list-table::
   :header-rows: 1

   * - Paths
     - Launch insertion
     - Capture insertion
     - Skew, capture less launch
   * - Into the tiles
     - 594 to 612
     - 573 to 588
     - -28.8 to -9.5
   * - Out of the tiles
     - 572 to 588
     - 595 to 613
     - +10.3 to +31.7

The tiles' registers are clocked 10 to 30 ps before the top's, which the
port budgets (45% of the period to the tile) absorb with the margins
above. At FF the spread is -23.4 to +25.8 ps.

What was not checked
--------------------

173 drivers have no parasitics in the flat runs: 139 carry outputs
(``CON``) of full adders that drive nothing, 26 buffers in the top that
the scan stitch left driving nothing (with the tie cell that feeds them),
and one tie cell in each tile copy likewise. They time nothing. The shift-mode runs search
the same path kinds with ``scan_en`` at 1 and ignore the functional
budgets, which sign-off judges.
