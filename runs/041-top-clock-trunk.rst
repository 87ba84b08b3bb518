041 Clock trunk of the top
==========================

Until run 036 the top's core clock tree was one run of the tree builder
from the ``core_clk`` port, with nothing of the floorplan in its shape.
This run builds the distribution by script from the floorplan
(``flow/top/cts.tcl``) and leaves the tree builder to the leaves.

Structure
---------

``core_clk`` enters a buffer at its port and runs to the spine's centre
line, then up it through two buffers to the centre buffers midway
between levels 1 and 2. Two centre buffers, one for each branch, drive
two equal branches to the points midway between levels 0 and 1 and
between levels 2 and 3. Each of those buffers drives the taps of its two
levels over equal wires. A tap sits on the spine's centre line at the
middle of its level's tiles, and every ``core_clk`` sink of the level
(both tiles' clock pins, the spine registers and, hung after the tree,
both SRAMs) moves onto it. The south band hangs on level 0's tap. Every
tap is six buffers (BUFx16f) and the same length of wire from the port.
``fab_clk`` gets one buffer at its port and one tap at the middle of its
480 registers. ``clock_tree_synthesis -clk_nets`` then builds a tree
below each of the five taps only.

The first trunk had one centre buffer for both branches. It drove 270 um
of wire, and the slew at the far end of each branch reached 91.7 ps at
SS. A trial with BUFx24 and double-width wires on the trunk was slower
everywhere (368 ps to the tile pins against 348 at SS), and was dropped.
With a buffer for each branch, the far-end slew fell to 82 ps at SS and
the top's setup slack after routing rose from +51 to +82 ps in the
flow's own report.

Result
------

``make top-clock-report`` times the routed top flat (each tile copy with
its own netlist and parasitics) in ``func``, one session a corner, with
the sign-off derates. Run 036 is the stock tree (read on the layout of
run 037, which equals it); run 041 is the trunk. Figures in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS, 036
     - SS, 041
     - TT, 036
     - TT, 041
     - FF, 036
     - FF, 041
   * - ``core_clk`` to top registers, mean
     - 534.2
     - 586.6
     - 405.5
     - 448.1
     - 332.4
     - 368.8
   * - ``core_clk`` to tile clock pins, mean
     - 296.7
     - 340.7
     - 231.6
     - 269.9
     - 194.2
     - 230.0
   * - ``core_clk`` to tile registers, mean
     - 517.0
     - 571.2
     - 392.9
     - 438.0
     - 321.6
     - 362.4
   * - ``fab_clk`` to its registers, mean
     - 146.8
     - 217.4
     - 105.6
     - 163.7
     - 82.9
     - 133.2
   * - Skew at the interface port registers, ``core_clk``
     - 8.5
     - 9.7
     - 6.6
     - 4.9
     - 6.1
     - 3.0
   * - Skew at all port registers, ``core_clk``
     - 29.9
     - 44.2
     - 23.7
     - 32.3
     - 22.2
     - 24.7
   * - Worst clock slew at a sink
     - 64.5
     - 56.4
     - 46.6
     - 40.2
     - 38.2
     - 33.6
   * - Sinks over 60 ps
     - 3,956
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Worst slew at a tree cell pin
     - 85.1
     - 82.1
     - 79.3
     - 75.1
     - 77.3
     - 73.5
   * - Tree cell pins over 60 ps
     - 128
     - 12
     - 2
     - 4
     - 2
     - 4

The worst setup path at SS lies inside a tile in both runs. In run 036
it had +15.2 ps with the derates and +60.1 ps without, so OCV cost it
44.9 ps. In run 041 it has +23.1 ps and +70.9 ps, a cost of 47.9 ps.

The trunk costs 44 to 54 ps of insertion delay at SS over the stock
tree, because every tap is as far from the port as the top level's, and
the tree builder had spent less on the near levels. It gives sharper
edges at the sinks (none over 60 ps at SS, against 3,956) and a shape
that follows the floorplan and holds from run to run. The skew over all
port registers includes the tiles' first scan flops, which are clocked
up to 25 ps before the top's registers. ``fab_clk`` is 50 to 70 ps later
than the stock tree, because the port buffer and the tap come ahead of
the tree builder's own root buffer. At a period of 2.5 ns this was left
as it is.

The worst tree cell pin at TT and FF is the input of the buffer at the
end of the lower branch (75.1 ps at TT). Sign-off's ``clocks`` check,
which judges the slew at the registers, passes.
