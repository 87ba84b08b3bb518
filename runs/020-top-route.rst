020 Top clock trees, routing and GDS
====================================

The placed top (die 194.508 x 572.940 um, 62,375 cells) was taken through
``make top-cts``, ``make top-route`` and ``make top-gds`` on the views of
the routed tile (abstract with obstructions on M1 to M6 across the whole
tile, and SS and FF Liberty written one corner a session). Synthesis to
GDS took 1 minute 40 seconds on 4 threads: placement 19 s, clock trees
18 s, global routing with repair 11 s, detailed routing 14 s and the GDS
merge 24 s.

With the routed tile's views the placement reads -467.5 ps at SS. The
views now carry the tile's own clock tree (about 200 ps at SS), and with
ideal clocks at the top the tile's pins are clocked early by that much.
The worst paths are the func-mode ``scan_in`` wires to the level-3 tiles.
Both close once the top's tree is built, so this figure no longer
measures the placement.

Clock trees
-----------

Both trees are built with LVT buffers (BUFx12, BUFx8, BUFx4, a BUFx16f at
the root), a skew bound of 25 ps and a slew aim of 70 ps, with clock wires
priced as M5. The tiles go on the tree as macros, balanced by the clock
tree delay that their Liberty views give, so their registers and the
top's are clocked together.

.. code-block:: text

   [INFO CTS-0901]  Latency 293.1 - 515.4 ps, skew 222.3 ps, largest slew at a register 62.8 ps, wire 13635 um
   [INFO CTS-0901]  Latency 121.0 - 125.0 ps, skew 4.0 ps, largest slew at a register 46.6 ps, wire 748 um

The 222 ps of the core tree is the gap between the tiles' pins and the
top's registers, which the tiles' insertion delay takes up.

The tree builder would put the eight SRAMs on the tiles' macro tree. Their
clock pins are therefore taken off the clock before the tree is built,
and each is then hung on a BUFx8 of its own that shares the input of the
nearest leaf buffer. The first try put each SRAM straight on that leaf
net, where its 25 fF pin slowed the edge at 27 registers to 138 ps.

.. list-table::
   :header-rows: 1

   * - Arrival of core_clk at SS, routed (ps)
     - Min
     - Max
   * - Top's own registers (mean 520.0)
     - 508.9
     - 529.8
   * - Tile clock pins
     - 289.1
     - 298.2
   * - Tile registers, with the views' internal delay
     - 447.8
     - 529.8
   * - SRAM clock pins
     - 514.9
     - 524.9

The fab_clk tree reaches its 480 registers at 121.9 to 127.2 ps.

Routing
-------

Three faults stopped the first routes, and each is mended in the top's
own scripts:

- Global routing with 0.15 held back on M2 to M7 left 202 gcell edges
  over capacity, all in the gcells on the SRAMs' pin edges, where the
  tiles' wires also cross the SRAMs on M6. No capacity is now held back,
  and the first global route has no overflow.
- Repair on the global routes then added 22,245 buffers, because the
  router's repair sharpens every net into or over a hardened block against
  crosstalk, which no limit asks for. The spine at level 1 overflowed. The
  tool layer turns these cures off for the top.
- 28 ports on the south edge lay in the 72 nm between a VDD and a VSS
  strap on M5, and the router left a spacing violation at each. The
  routing script moves every port that comes within two tracks of a strap
  by whole tracks, to the nearest free place (56 ports, all within
  0.25 um).

Signal wires stay on M2 to M7, and the final DRC check of the router finds
no marker.

Netlist faults found by sign-off
--------------------------------

The first partial sign-off (structure, crossings and timing) found two
faults that the clock tree script now mends:

- When the scan outputs are gated, each ``scan_out`` port moves to a new
  net and the old net keeps the name ``scan_out[N]``. In a netlist written
  from the DEF, that name is the port, which then had two drivers and a
  loop through its AND gate (63 loops, 89 nets with two drivers, 63
  unlisted crossings). The 154 nets are renamed.
- ``core_rst_n`` and the 154 ``scan_out`` ports met logic with no buffer.
  Each now gets a BUFx4 at the port. The repair also buffers ``scan_en``,
  which reached tile 6 with a 295 ps edge against a 288 ps limit.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock trees
     - Final (extracted)
   * - Setup WNS at SS (ps)
     - -467.5 (ideal clocks)
     - +11.5
     - +91.1
   * - Setup TNS at SS (ps)
     - -7,968.4
     - 0
     - 0
   * - Hold WNS at SS (ps)
     - +14.0
     - +23.1
     - +15.5
   * - Setup WNS at FF (ps)
     -
     - +214.5
     - +270.4
   * - Hold WNS at FF (ps)
     -
     - +7.8
     - +7.1
   * - Worst clock-pin slew at SS (ps)
     -
     - 62.5
     - 61.2
   * - Cells
     - 62,375
     -
     - 63,052
   * - Cell area (um2)
     - 8,556.9
     -
     - 8,804.7
   * - Row utilization (%)
     - 38.8
     -
     - 39.8
   * - Global-route overflow
     -
     -
     - 0
   * - Router DRC markers
     -
     -
     - 0

Core utilization, with the tiles and SRAMs, is 83.1%. Hold repair added
825 buffers after the tree and 1,262 on the global routes, most of them
on scan hops between neighbouring flops.

Open points
-----------

The platform ships no GDS of ``fakeram_256x128``. The GDS holds a cell
with the SRAM's outline on the boundary layer alone, so the SRAM is a
black box there as in sign-off. Via cells of the tile's GDS that share a
name with the top's come in again with a ``$1`` suffix. The ports that
were moved no longer match ``pin_order.txt``, which the floorplan writes.
The floorplan should keep the ports off the M5 straps itself.
